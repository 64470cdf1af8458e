#!/usr/bin/env python3
"""Per-file line coverage of rtl/ from merged Verilator coverage data of the stream runs."""

import argparse
import collections
import glob
import os
import re
import sys

STATEMENT_ARMS = ('if', 'else')


def read_points(path):
    points = []
    with open(path, errors='replace') as data:
        for number, line in enumerate(data, 1):
            if line.startswith('#') or not line.strip():
                continue
            match = re.match(r"C '(.*)' (\d+)$", line.rstrip('\n'))
            if not match:
                raise SystemExit(f'coverage_report: {path}:{number} is not a coverage record')
            fields = dict(item.split('\x02', 1) for item in match.group(1).split('\x01') if '\x02' in item)
            if 'f' not in fields or 't' not in fields:
                raise SystemExit(f'coverage_report: {path}:{number} has no file or type')
            points.append((fields, int(match.group(2))))
    return points


def line_numbers(text):
    numbers = set()
    for part in text.split(','):
        first, _, last = part.partition('-')
        numbers.update(range(int(first), int(last or first) + 1))
    return numbers


# A line counts once it was reached in some instance by every block that holds it.
# Ternary arms and empty else arms are branch coverage and are left out.
def line_coverage(points):
    counts = collections.defaultdict(lambda: collections.defaultdict(list))
    for fields, count in points:
        if 'S' not in fields:
            continue
        if fields['t'] == 'branch' and fields.get('o') not in STATEMENT_ARMS:
            continue
        if fields['t'] not in ('line', 'branch'):
            continue
        instance = (fields.get('page', ''), fields.get('h', ''))
        for number in line_numbers(fields['S']):
            counts[fields['f']][(number, instance)].append(count)

    files = {}
    for name, lines in counts.items():
        reached = collections.defaultdict(bool)
        for (number, _), hits in lines.items():
            reached[number] |= min(hits) > 0
        files[name] = (sum(reached.values()), len(reached), sorted(n for n, hit in reached.items() if not hit))
    return files


def design_file(name):
    return name.startswith('rtl/') and not name.startswith('rtl/prim/')


def compiled_files(model):
    dependencies = glob.glob(os.path.join(model, '*__ver.d'))
    if not dependencies:
        raise SystemExit(f'coverage_report: no Verilator dependency file in {model}')
    with open(dependencies[0]) as listing:
        names = {os.path.relpath(name) for name in listing.read().replace('\\\n', ' ').split() if name.endswith('.sv')}
    instrumented = set()
    for source in glob.glob(os.path.join(model, '*.cpp')):
        with open(source, errors='replace') as code:
            instrumented.update(re.findall(r'__vlCoverInsert\([^;]*?"([^"]+\.sv)"', code.read()))
    return {name for name in names if design_file(name)}, instrumented


def read_runs(path):
    runs = []
    summary = None
    with open(path, errors='replace') as listing:
        for line in listing:
            match = re.match(r'(PASS|FAIL|KNOWN FAIL) (\S+)((?: \+\S+)*): (.*)', line.rstrip('\n'))
            if match:
                runs.append((match.group(1), match.group(2), match.group(3).split(), match.group(4)))
            elif re.match(r'\d+ passed, \d+ failed$', line.strip()):
                summary = line.strip()
    if summary is None:
        raise SystemExit(f'coverage_report: {path} has no summary line, so the runner did not finish')
    return runs, summary


def percent(covered, total):
    return f'{100.0 * covered / total:5.1f}%' if total else '    -'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--variant', nargs=2, action='append', required=True, metavar=('NAME', 'FOLDER'),
                        help='variant and its coverage folder (model in short/, merged.dat, runs.txt, data/)')
    parser.add_argument('--merged', help='data of all variants merged, for the total')
    parser.add_argument('--minimum', type=float, default=90.0)
    args = parser.parse_args()

    problems = []
    columns = []
    expected = set()
    quiet = set()
    for name, folder in args.variant:
        merged = os.path.join(folder, 'merged.dat')
        if not os.path.isfile(merged):
            raise SystemExit(f'coverage_report: {merged} is missing')
        compiled, instrumented = compiled_files(os.path.join(folder, 'short'))
        files = {key: value for key, value in line_coverage(read_points(merged)).items() if design_file(key)}
        columns.append((name, files))

        # Verilator never registers the points of package functions
        for source in sorted(compiled):
            if source in files:
                continue
            if source in instrumented and not source.endswith('_pkg.sv'):
                problems.append(f'{name}: no coverage data for {source}, which the build instrumented')
            else:
                quiet.add(source)
        expected |= compiled

        runs, summary = read_runs(os.path.join(folder, 'runs.txt'))
        dumps = [os.path.basename(path) for path in glob.glob(os.path.join(folder, 'data', '*.dat'))]
        print(f'Variant {name}: {summary}, {len(dumps)} coverage files')
        for status, stream, options, note in runs:
            seed = next((option.split('=', 1)[1] for option in options if option.startswith('+seed=')), '1')
            prefix = f'{os.path.basename(stream).removesuffix(".stream")}-seed{seed}-'
            dumped = any(dump.startswith(prefix) for dump in dumps)
            if status != 'PASS' or not dumped:
                label = ' '.join([stream] + options)
                print(f'  {status} {label}: {note}' + ('' if dumped else ', no coverage data'))
    print()

    if args.merged:
        if not os.path.isfile(args.merged):
            raise SystemExit(f'coverage_report: {args.merged} is missing')
        total_files = {key: value for key, value in line_coverage(read_points(args.merged)).items()
                       if design_file(key)}
        for source in sorted(set().union(*(files for _, files in columns)) - set(total_files)):
            problems.append(f'{args.merged} has no data for {source}, which a variant has')
        columns.append(('all', total_files))
    total_name, total_files = columns[-1]

    width = max(len(name) for name in expected | set(total_files)) + 2
    print('File'.ljust(width) + ''.join(f'{name:>20}' for name, _ in columns))
    for source in sorted(expected | set(total_files)):
        cells = []
        for _, files in columns:
            covered, total, _ = files.get(source, (0, 0, []))
            cells.append(f'{covered:>6}/{total:<6} {percent(covered, total)}' if total else f'{"-":>20}')
        note = '  (no line points)' if source in quiet and source not in total_files else ''
        print(source.ljust(width) + ''.join(f'{cell:>20}' for cell in cells) + note)

    cells = []
    for _, files in columns:
        covered = sum(value[0] for value in files.values())
        total = sum(value[1] for value in files.values())
        cells.append(f'{covered:>6}/{total:<6} {percent(covered, total)}')
    print('Total'.ljust(width) + ''.join(f'{cell:>20}' for cell in cells))

    covered = sum(value[0] for value in total_files.values())
    total = sum(value[1] for value in total_files.values())
    if total == 0:
        problems.append('no design lines in the coverage data')
    elif 100.0 * covered / total < args.minimum:
        problems.append(f'total line coverage ({total_name}) {100.0 * covered / total:.1f}% is below {args.minimum:g}%')

    for problem in problems:
        print(f'coverage_report: FAIL: {problem}', file=sys.stderr)
    if not problems:
        print(f'coverage_report: total {100.0 * covered / total:.1f}% ({total_name}), minimum {args.minimum:g}%')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
