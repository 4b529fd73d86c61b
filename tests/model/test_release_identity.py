import copy

import pytest

import release_digests
import summary

TABLE = release_digests.read_digests()
FILES = {path.stem: path for path, _ in release_digests.scene_files(release_digests.CHECKOUT)}
DRIFT = release_digests.bench_drift(release_digests.CHECKOUT)


def modules():
    from stemmodel import config, model, scene
    return config, model, scene


def digest(name, variant, model_modules=None):
    model_modules = model_modules or modules()
    case = release_digests.load(model_modules[2], FILES[name], variant, DRIFT)
    assert case is not None, f"{name} sets its own clock offsets, so it has no bench variant"
    return release_digests.digest_scene(model_modules, case)


def entry_param(key):
    marks = [pytest.mark.slow] if key[0] in release_digests.SLOW else []
    return pytest.param(key, marks=marks, id=f"{key[0]}-{key[1]}")


def test_digest_file_lists_scenes():
    assert len(TABLE) >= 40


@pytest.mark.parametrize("key", [entry_param(key) for key in sorted(TABLE)])
def test_mode_off_matches_release_1_0(key):
    name, variant = key
    assert name in FILES, f"scene {name} of release 1.0 is gone"
    got = digest(name, variant)
    summary.record(f"release identity {name} {variant}", f"{got['results']} results")
    assert got == TABLE[key]


def test_release_scenes_run_with_mode_off():
    from stemmodel.scene import build_config, load_case
    for name, path in FILES.items():
        if name in release_digests.SLOW or not any(key[0] == name for key in TABLE):
            continue
        assert build_config(load_case(str(path))).detector_mode == 0, name


# BAD INPUTS

def test_digest_catches_ring_4_in_a_result(monkeypatch):
    from stemmodel import model
    original = model.merge

    def ring_four(*arguments, **keywords):
        merged = original(*arguments, **keywords)
        merged["rings"] = copy.deepcopy(merged["rings"])
        merged["rings"][4, :1] = 1
        return merged
    monkeypatch.setattr(model, "merge", ring_four)
    got = digest("back_to_back", "file")
    assert got["result_digest"] != TABLE[("back_to_back", "file")]["result_digest"]


def test_digest_catches_changed_counter(monkeypatch):
    from stemmodel import model
    original = model.scan_lines

    def one_more_ignored(*arguments, **keywords):
        lines, counters = original(*arguments, **keywords)
        counters["markers_ignored"] += 1
        return lines, counters
    monkeypatch.setattr(model, "scan_lines", one_more_ignored)
    got = digest("four_columns", "file")
    assert got["counter_digest"] != TABLE[("four_columns", "file")]["counter_digest"]


def test_digest_catches_changed_stimulus():
    config, model, scene = modules()
    case = release_digests.load(scene, FILES["offset"], "file", DRIFT)
    case.data["seed"] += 1
    assert release_digests.digest_scene((config, model, scene), case)["stimulus_digest"] \
        != TABLE[("offset", "file")]["stimulus_digest"]
