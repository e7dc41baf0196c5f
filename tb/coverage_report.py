#!/usr/bin/env python3
"""Share of RTL lines covered, from a verilator_coverage lcov file."""

import argparse
import os
import re
import sys

FUNCTION = re.compile(r'^\s*function\s+(?:automatic\s+)?(?:[\w:]+\s*(?:\[[^\]]*\]\s*)*)?(\w+)\s*\(', re.M)


def constant_function_lines(sources):
    """Lines of functions that are called only to compute parameters.

    Verilator evaluates such a function while it elaborates, so its lines carry coverage
    points that no simulation can reach. A function counts as constant when it is called in
    its own file, every call there is inside a parameter or localparam declaration, and no
    other listed file calls it (a file with its own function of that name does not count).
    """
    texts = {path: open(path).read() for path in sources}
    defined = {path: set(FUNCTION.findall(text)) for path, text in texts.items()}
    found = {}
    for path, text in texts.items():
        lines = text.splitlines()
        functions = []
        start = None
        for number, line in enumerate(lines, 1):
            match = FUNCTION.match(line)
            if match and start is None:
                start, name = number, match.group(1)
            elif start is not None and re.match(r'^\s*endfunction', line):
                functions.append((name, start, number))
                start = None
        for name, first, last in functions:
            call = re.compile(r'\b' + name + r'\s*\(')
            calls = 0
            constant = True
            for match in call.finditer(text):
                line = text.count('\n', 0, match.start()) + 1
                if first <= line <= last:
                    continue
                calls += 1
                statement = text[max(text.rfind(';', 0, match.start()), text.rfind('#(', 0, match.start())) + 1:match.start()]
                if not re.search(r'\b(localparam|parameter)\b', statement):
                    constant = False
            elsewhere = any(call.search(other) for other_path, other in texts.items() if other_path != path and name not in defined[other_path])
            if calls and constant and not elsewhere:
                found.setdefault(path, set()).update(range(first, last + 1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('info')
    parser.add_argument('sources', nargs='+')
    parser.add_argument('--min', type=float, default=90.0)
    args = parser.parse_args()

    wanted = {os.path.realpath(s) for s in args.sources}
    constant = constant_function_lines(sorted(wanted))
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
    set_aside = []
    print(f'{"file":48s} {"lines":>6s} {"hit":>6s} {"share":>7s}')
    for path in sorted(lines):
        skipped = {n for n in lines[path] if n in constant.get(path, ())}
        if skipped:
            set_aside.append((path, len(skipped), sum(1 for n in skipped if lines[path][n] > 0)))
        counted = {n: c for n, c in lines[path].items() if n not in skipped}
        if not counted:
            continue
        found = len(counted)
        covered = sum(1 for c in counted.values() if c > 0)
        total += found
        hit += covered
        print(f'{os.path.relpath(path):48s} {found:6d} {covered:6d} {100.0 * covered / max(found, 1):6.1f}%')
    for path, count, reached in set_aside:
        print(f'{os.path.relpath(path):48s} {count} lines of parameter-only functions not counted ({reached} reached)')
    missing = sorted(os.path.relpath(p) for p in wanted if p not in lines)
    for path in missing:
        print(f'{path:48s} no coverage points')
    share = 100.0 * hit / total
    print(f'RTL line coverage {share:.1f}% ({hit} of {total} lines), required {args.min:.0f}%')
    return 0 if share >= args.min else 1


if __name__ == '__main__':
    sys.exit(main())
