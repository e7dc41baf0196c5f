#!/usr/bin/env python3
"""Run testbench cases in parallel and report one line per case."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time


def read_known_fail(path):
    known = {}
    if not path or not os.path.exists(path):
        return known
    with open(path) as f:
        for number, line in enumerate(f, 1):
            line = line.split('#', 1)[0].strip()
            if not line:
                continue
            name, _, reason = line.partition(' ')
            if not reason.strip():
                sys.exit(f'{path}:{number}: {name} has no reason')
            known[name] = reason.strip()
    return known


def run_case(binary, case, out_dir, timeout, coverage, seed=None):
    name = os.path.splitext(os.path.basename(case))[0]
    if seed is not None:
        name += f'.seed{seed}'
    log_path = os.path.join(out_dir, name + '.log')
    command = [binary]
    command += ['--selftest'] if case == 'selftest' else ['--case', case]
    if seed is not None:
        command += ['--seed', str(seed)]
    if coverage:
        command += ['--coverage', os.path.join(out_dir, name + '.dat')]
    start = time.time()
    try:
        with open(log_path, 'w') as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        code = result.returncode
        timed_out = False
    except subprocess.TimeoutExpired:
        code = None
        timed_out = True
    elapsed = time.time() - start

    with open(log_path, errors='replace') as log:
        text = log.read()
    lines = [line for line in text.splitlines() if line.startswith('RESULT ')]
    if timed_out:
        return name, False, f'timed out after {timeout} s', elapsed
    if len(lines) != 1:
        return name, False, f'no result line (exit code {code}), see {log_path}', elapsed
    verdict = lines[0].split()
    passed = len(verdict) > 1 and verdict[1] == 'PASS' and code == 0
    if passed:
        return name, True, ' '.join(verdict[2:]), elapsed
    if len(verdict) > 1 and verdict[1] == 'PASS':
        return name, False, f'PASS line but exit code {code}', elapsed
    return name, False, lines[0][len('RESULT '):], elapsed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('cases', nargs='*', help='case files; "selftest" runs the harness self-test')
    parser.add_argument('--bin', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--jobs', type=int, default=8)
    parser.add_argument('--timeout', type=int, default=1200, help='wall seconds per case')
    parser.add_argument('--known-fail', default=None)
    parser.add_argument('--coverage', action='store_true')
    parser.add_argument('--seeds', type=int, default=0, help='run each case at seeds 1 to N instead of its own seed')
    args = parser.parse_args()

    if not os.access(args.bin, os.X_OK):
        print(f'testbench binary {args.bin} is missing')
        print('0 passed, 1 failed')
        return 1
    os.makedirs(args.out, exist_ok=True)
    known = read_known_fail(args.known_fail)
    cases = ['selftest'] + args.cases if args.cases and not args.seeds else list(args.cases)
    if not cases:
        print('no cases given')
        print('0 passed, 1 failed')
        return 1
    runs = [(c, s) for c in cases for s in range(1, args.seeds + 1)] if args.seeds else [(c, None) for c in cases]
    names = {os.path.splitext(os.path.basename(c))[0] for c in cases}
    for name in known:
        if name not in names and not any(os.path.exists(os.path.join(folder, name + '.case')) for folder in ('tests/cases', 'tests/cases/full')):
            print(f'{args.known_fail} lists {name}, which has no case file')

    passed = failed = expected = unexpected = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run_case, args.bin, c, args.out, args.timeout, args.coverage, s) for c, s in runs]
        for future in concurrent.futures.as_completed(futures):
            name, ok, detail, elapsed = future.result()
            base = name.split('.seed')[0]
            listed = base in known
            if ok and not listed:
                passed += 1
                print(f'PASS  {name:28s} {elapsed:7.1f} s  {detail}', flush=True)
            elif ok and listed:
                failed += 1
                unexpected += 1
                print(f'XPASS {name:28s} {elapsed:7.1f} s  passes but is listed as failing: {known[base]}', flush=True)
            elif listed:
                failed += 1
                expected += 1
                print(f'XFAIL {name:28s} {elapsed:7.1f} s  {detail}  (listed: {known[base]})', flush=True)
            else:
                failed += 1
                unexpected += 1
                print(f'FAIL  {name:28s} {elapsed:7.1f} s  {detail}', flush=True)

    if expected:
        print(f'{expected} of the failures are listed in {args.known_fail}')
    print(f'{passed} passed, {failed} failed')
    return 1 if unexpected else 0


if __name__ == '__main__':
    sys.exit(main())
