#!/usr/bin/env python3
"""Summarise the worst path of every clock in a nextpnr --report JSON: its delay against the
period, logic and routing time, LUT levels and carry steps, the units it starts and ends in, and
its longest net."""
import argparse
import json
import re
import sys


def unit(cell):
    """The instance a cell belongs to, from the first levels of its hierarchical name."""
    parts = cell.split(".")
    keep = 4 if parts[0] == "u_chip" and len(parts) > 1 and parts[1].startswith("g_side") else 3
    return ".".join(parts[:keep]) if len(parts) > 1 else "(top level)"


def clock(event):
    return re.sub(r"^(posedge|negedge) (\$glbnet\$)?", "", event).replace("$TRELLIS_IO_IN", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("--cross", action="store_true", help="include paths between clocks")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit("critical_paths.py: cannot read %s: %s" % (args.report, error))
    if "critical_paths" not in report or "fmax" not in report:
        sys.exit("critical_paths.py: %s lacks the critical_paths or fmax section" % args.report)

    constraints = {clock("posedge " + name): entry for name, entry in report["fmax"].items()}
    for path in report["critical_paths"]:
        source, sink = clock(path["from"]), clock(path["to"])
        if source != sink and not args.cross:
            continue
        segments = path["path"]
        if not segments:
            continue
        logic = sum(s["delay"] for s in segments if s["type"] != "routing")
        routing = sum(s["delay"] for s in segments if s["type"] == "routing")
        luts = sum(1 for s in segments if s["type"] == "logic" and s["from"]["port"] not in ("FCI", "FXA", "FXB"))
        carries = sum(1 for s in segments if s["type"] == "logic" and s["from"]["port"] == "FCI")
        nets = [s for s in segments if s["type"] == "routing"]
        longest = max(nets, key=lambda s: s["delay"]) if nets else None
        start, end = segments[0]["from"], segments[-1]["to"]
        if source == sink and source in constraints:
            entry = constraints[source]
            title = "%s: %.1f MHz against %.1f" % (source, entry["achieved"], entry["constraint"])
        else:
            title = "%s -> %s" % (source, sink)
        print(title)
        print("  %.2f ns = %.2f logic + %.2f routing, %d LUT levels, %d carry steps"
              % (logic + routing, logic, routing, luts, carries))
        print("  from %s (%d,%d) %s" % (unit(start["cell"]), start["loc"][0], start["loc"][1], start["cell"][:110]))
        print("  to   %s (%d,%d) %s" % (unit(end["cell"]), end["loc"][0], end["loc"][1], end["cell"][:110]))
        if longest is not None:
            print("  longest net %.2f ns (%d,%d) -> (%d,%d) %s"
                  % (longest["delay"], longest["from"]["loc"][0], longest["from"]["loc"][1],
                     longest["to"]["loc"][0], longest["to"]["loc"][1], longest["net"][:100]))
        files = []
        for s in segments:
            for text in s.get("sources", []):
                for name in re.findall(r"(rtl/[\w/]+\.sv:\d+)", text):
                    if name not in files:
                        files.append(name)
        if files:
            print("  source lines: " + ", ".join(files[:8]))


if __name__ == "__main__":
    main()
