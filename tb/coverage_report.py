#!/usr/bin/env python3
"""Share of RTL lines covered, from a verilator_coverage lcov file."""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('info')
    parser.add_argument('sources', nargs='+')
    parser.add_argument('--min', type=float, default=90.0)
    args = parser.parse_args()

    wanted = {os.path.realpath(s) for s in args.sources}
    lines = {}
    current = None
    with open(args.info) as f:
        for raw in f:
            raw = raw.strip()
            if raw.startswith('SF:'):
                path = os.path.realpath(raw[3:])
                current = lines.setdefault(path, {}) if path in wanted else None
            elif raw.startswith('DA:') and current is not None:
                number, count = raw[3:].split(',')[:2]
                current[int(number)] = max(current.get(int(number), 0), int(count))
            elif raw == 'end_of_record':
                current = None

    if not lines:
        print('no RTL file of the list appears in the coverage data')
        return 1
    total = hit = 0
    print(f'{"file":48s} {"lines":>6s} {"hit":>6s} {"share":>7s}')
    for path in sorted(lines):
        found = len(lines[path])
        covered = sum(1 for c in lines[path].values() if c > 0)
        total += found
        hit += covered
        print(f'{os.path.relpath(path):48s} {found:6d} {covered:6d} {100.0 * covered / max(found, 1):6.1f}%')
    missing = sorted(os.path.relpath(p) for p in wanted if p not in lines)
    for path in missing:
        print(f'{path:48s} no coverage points')
    share = 100.0 * hit / total
    print(f'RTL line coverage {share:.1f}% ({hit} of {total} lines), required {args.min:.0f}%')
    return 0 if share >= args.min else 1


if __name__ == '__main__':
    sys.exit(main())
