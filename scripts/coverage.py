#!/usr/bin/env python3
"""Line coverage of the RTL under the top-level testbench, summed over the scenes given."""
import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests" / "top"))
import run_scenes  # noqa: E402

BUILD = ROOT / "build" / os.environ.get("COVERAGE_BUILD", "coverage")


def build(store_log2, jobs):
    """The bench with line coverage, one build for each frame store size that the scenes use."""
    files, stubs = run_scenes.source_files([])
    if stubs:
        sys.exit("coverage: the bench would use stubs for " + ", ".join(stubs))
    binary = run_scenes.store_binary(store_log2, BUILD)
    command = ["verilator", "--binary", "--timing", "-O2", "--x-initial", "0", "--x-assign", "0",
               "--coverage-line", "--timescale-override", "1ps/1ps", "--top-module", "tb_top",
               "-CFLAGS", "-O2", "--Mdir", str(binary.parent), "-j", str(jobs), "-o", "Vtb_top"]
    command += run_scenes.WAIVERS + run_scenes.parameters(store_log2) + [str(path) for path in files]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = BUILD / f"build_{binary.parent.name}.log"
    log.write_text(result.stdout)
    if result.returncode != 0 or not binary.is_file():
        sys.exit(f"coverage: verilator build failed, see {log}")


def run(scene):
    """One scene in the coverage build, checked in full as in the bench's own runs."""
    binary = run_scenes.store_binary(scene.get("store_log2", run_scenes.STORE_LOG2), BUILD)
    name, passed, reason, seconds = run_scenes.run_scene(scene, [], binary, BUILD)
    data = BUILD / name / "coverage.dat"
    print(f"{'PASS' if passed else 'FAIL'} {name} ({seconds:.0f} s){reason if passed else ': ' + reason}", flush=True)
    if not passed or not data.is_file():
        return None
    return data


def summarize(files):
    """Share of the RTL's line points reached by any scene. A point is counted once for its place in the
    source, so the copies that Verilator makes of a module for each set of parameters, and the builds with a
    smaller frame store, share it."""
    points = collections.Counter()
    for path in files:
        for line in path.read_text(errors="replace").splitlines():
            if not line.startswith("C "):
                continue
            match = re.match(r"C '(.*)' (\d+)$", line)
            if not match:
                sys.exit(f"coverage: unparsed line in {path}: {line[:80]}")
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
            if "/rtl/" not in fields.get("f", "") or fields.get("t", "line") not in ("line", "block", "branch"):
                continue
            points[(fields["f"], fields.get("l"), fields.get("n"), fields.get("t"))] += int(match.group(2))
    if not points:
        sys.exit("coverage: no RTL coverage points found")
    total = collections.Counter()
    hit = collections.Counter()
    missed = []
    for (name, line, _, _), count in sorted(points.items()):
        unit = name.split("/rtl/")[1].split("/")[0]
        total[unit] += 1
        hit[unit] += count > 0
        if count == 0:
            missed.append(f"rtl/{name.split('/rtl/')[1]}:{line}")
    for unit in sorted(total):
        print(f"{unit:8} {hit[unit]:5} of {total[unit]:5}  {100 * hit[unit] / total[unit]:5.1f}%")
    all_hit, all_total = sum(hit.values()), sum(total.values())
    print(f"{'rtl':8} {all_hit:5} of {all_total:5}  {100 * all_hit / all_total:5.1f}%")
    (BUILD / "missed.txt").write_text("".join(place + "\n" for place in missed))
    return all_hit / all_total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenes", nargs="*", help="scenes of the bench's list (default: every CI scene that is not a "
                                                  "planted fault)")
    parser.add_argument("--target", type=float, default=0.90)
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    table = run_scenes.load_scenes()
    names = arguments.scenes or [name for name, scene in table.items()
                                 if scene["set"] == "ci" and "expect_fail" not in scene]
    unknown = [name for name in names if name not in table]
    if unknown:
        sys.exit("coverage: unknown scenes " + ", ".join(unknown))
    error = run_scenes.generate(sorted({part for name in names for part in run_scenes.parts_of(table[name])}))
    if error:
        sys.exit("coverage: " + error)

    BUILD.mkdir(parents=True, exist_ok=True)
    for store_log2 in sorted({table[name].get("store_log2", run_scenes.STORE_LOG2) for name in names}):
        build(store_log2, arguments.jobs)
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        data = list(pool.map(run, [table[name] for name in names]))
    failed = [name for name, path in zip(names, data) if path is None]
    passed = [path for path in data if path is not None]
    if not passed:
        sys.exit("coverage: no scene passed in the coverage build")
    share = summarize(passed)
    if failed:
        print("coverage: left out of the figure, since they did not pass: " + ", ".join(failed))
    return 0 if share >= arguments.target and not failed else 1


if __name__ == "__main__":
    sys.exit(main())
