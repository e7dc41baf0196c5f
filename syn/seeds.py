#!/usr/bin/env python3
"""Summarise the place-and-route seeds: the committed seed and at least one other must meet timing."""
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--committed", required=True)
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    results = {}
    for folder in args.folders:
        seed = re.sub(r"^.*seed_", "", folder.rstrip("/"))
        path = os.path.join(folder, "timing.txt")
        text = open(path).read() if os.path.exists(path) else ""
        clocks = re.findall(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(PASS|FAIL)$", text, re.M)
        verdict = re.search(r"^timing: (PASS|FAIL)$", text, re.M)
        hold = re.search(r"^hold: (\d+) violations", text, re.M)
        results[seed] = ("PASS" if verdict and verdict.group(1) == "PASS" else "FAIL", clocks, hold)
        exit_path = os.path.join(folder, "exit.txt")
        status = open(exit_path).read().strip() if os.path.exists(exit_path) else "unknown"
        reason = "stopped at the time limit" if status == "124" else "nextpnr exit %s" % status
        print("seed %s: %s" % (seed, results[seed][0] if verdict else "FAIL (no complete timing report, %s)" % reason))
        for clock, achieved, required, result in clocks:
            print("    %-36s %8s MHz of %8s  %s" % (clock, achieved, required, result))
        print("    hold violations: %s" % (hold.group(1) if hold else "unknown"))

    committed = results.get(args.committed, ("FAIL",))[0] == "PASS"
    others = [seed for seed, result in results.items() if seed != args.committed and result[0] == "PASS"]
    print("committed seed %s: %s, other seeds passing: %s" % (args.committed, "PASS" if committed else "FAIL",
                                                              ", ".join(others) or "none"))
    return 0 if committed and others else 1


if __name__ == "__main__":
    sys.exit(main())
