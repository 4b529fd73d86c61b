import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))

from stemmodel import model  # noqa: E402
from stemmodel.config import config_from_writes  # noqa: E402
from stemmodel.constants import TICK_PS, W  # noqa: E402
from stemmodel.vectors import unwrap  # noqa: E402


def read_fields(path, counts):
    if not path.is_file():
        raise ValueError('missing file %s' % path)
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) not in counts:
            raise ValueError('%s:%d: unparsed line %r' % (path, number, line))
        rows.append(fields)
    return rows


def closure_times(vectors):
    """Pin time after the origin, in ps, at which each position of a vector set closes (its end plus W)."""
    vectors = Path(vectors)
    timing = {fields[0]: fields[1] for fields in read_fields(vectors / 'timing.txt', (2,))}
    for key in ('origin', 'end_stamp'):
        if key not in timing:
            raise ValueError('%s lacks %s' % (vectors / 'timing.txt', key))
    origin = int(timing['origin'])
    end_time = unwrap(int(timing['end_stamp']), origin)
    writes = [(int(address, 16), int(value, 16)) for address, value in read_fields(vectors / 'regs.txt', (2,))]
    config = config_from_writes(writes)

    # The stamps are the scene's, so a stop keeps the stamp that the model used
    markers = []
    for fields in read_fields(vectors / 'markers.txt', (3, 5)):
        if fields[1] not in ('line', 'frame', 'stop'):
            raise ValueError('%s: unknown marker kind %r' % (vectors / 'markers.txt', fields[1]))
        markers.append((unwrap(int(fields[2]), origin), fields[1]))

    lines, _ = model.scan_lines(markers, config, end_time)
    positions = model.scan_positions(lines, config)
    close_ps = (positions['end'] + W - origin) * TICK_PS
    return {(int(frame), int(position)): float(time)
            for frame, position, time in zip(positions['frame'], positions['position'], close_ps)}


def write_closures(vectors, path):
    table = closure_times(vectors)
    with open(path, 'w') as handle:
        handle.write(''.join('%d %d %.1f\n' % (frame, position, time)
                             for (frame, position), time in sorted(table.items())))
    return len(table)


def main():
    parser = argparse.ArgumentParser(description='Closure time of every position of a vector set.')
    parser.add_argument('vectors', help='vector folder with timing.txt, regs.txt and markers.txt')
    parser.add_argument('output', help='file of "FRAME POSITION CLOSE_PS" lines')
    arguments = parser.parse_args()
    try:
        count = write_closures(arguments.vectors, arguments.output)
    except ValueError as error:
        print('error: %s' % error, file=sys.stderr)
        return 2
    print('%d positions' % count)
    return 0


if __name__ == '__main__':
    sys.exit(main())
