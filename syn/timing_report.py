#!/usr/bin/env python3
"""Print every clock's achieved and required frequency and the hold result of a nextpnr run.

Fails when the JSON report or the log lacks a section, a line cannot be parsed, a clock misses
its constraint or the log reports a hold violation.
"""
import argparse
import json
import re
import sys


def fail(message):
    print("timing_report.py: " + message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("log", help="nextpnr --log of the same run")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (args.report, error))
    for section in ("fmax", "critical_paths", "utilization"):
        if section not in report:
            fail("%s has no %s section" % (args.report, section))
    if not report["fmax"]:
        fail("%s lists no clock" % args.report)

    try:
        log = open(args.log).read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (args.log, error))

    # the log's last timing summary is the post-route one
    summary = [i for i, line in enumerate(log) if "Max frequency for clock" in line]
    if not summary:
        fail("%s has no timing summary" % args.log)
    last = summary[-1]
    start = last
    while start > 0 and "Max frequency for clock" in log[start - 1]:
        start -= 1
    logged = {}
    pattern = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
    for line in log[start:last + 1]:
        match = pattern.search(line)
        if match is None:
            fail("cannot parse: " + line.strip())
        logged[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))

    hold = 0
    for line in log:
        match = re.search(r"(\d+) Hold/min time violations", line)
        if match:
            hold = max(hold, int(match.group(1)))

    failed = False
    print("%-40s %10s %10s %6s" % ("clock", "achieved", "required", "result"))
    for clock, entry in sorted(report["fmax"].items()):
        try:
            achieved = float(entry["achieved"])
            required = float(entry["constraint"])
        except (KeyError, TypeError, ValueError):
            fail("cannot parse the fmax entry of %s" % clock)
        result = "PASS" if achieved >= required else "FAIL"
        if clock in logged and logged[clock][1] != result:
            fail("log and report disagree on %s" % clock)
        failed |= result == "FAIL"
        print("%-40s %10.2f %10.2f %6s" % (clock, achieved, required, result))
    missing = set(logged) - set(report["fmax"])
    if missing:
        fail("clocks in the log but not the report: " + ", ".join(sorted(missing)))

    print("hold: %d violations reported" % hold)
    failed |= hold > 0

    cross = [path for path in report["critical_paths"] if path.get("from", "").split()[-1:] != path.get("to", "").split()[-1:]]
    print("cross-domain worst paths in the report: %d (checked by syn/cdc_check.py)" % len(cross))
    if not any("Program finished normally" in line for line in log):
        print("nextpnr did not finish normally, see %s" % args.log)
        failed = True
    print("timing: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
