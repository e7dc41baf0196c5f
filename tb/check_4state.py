#!/usr/bin/env python3
"""Pass only on the four-state run's PASS line with no RTL error after the reset."""

import re
import sys

RESET_PS = 1_000_000


def main():
    lines = open(sys.argv[1], errors='replace').read().splitlines()
    errors = []
    for i, line in enumerate(lines):
        if line.startswith('ERROR:') or line.startswith('FATAL:'):
            time = None
            if i + 1 < len(lines):
                m = re.search(r'Time:\s*(\d+)', lines[i + 1])
                time = int(m.group(1)) if m else None
            if time is None or time >= RESET_PS:
                errors.append(f'{line} at {time} ps')
    for e in errors:
        print(e)
    passed = any(line.startswith('RESULT PASS') for line in lines)
    if errors or not passed:
        print('four-state run failed')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
