#!/usr/bin/env python3
"""Resources of each unit in a synthesized or routed ECP5 netlist, beside the requirements' table.

Cells are assigned to a unit by the hierarchical prefix of their name. Fails when the netlist
cannot be read, has no top module, or a unit of the table has no cell.
"""
import argparse
import collections
import json
import re
import sys

# unit, count, LUTs each, RAMs each, name patterns
UNITS = [
    ("RGMII MAC", 4, 2800, 4, [r"^u_chip\.g_mac\[\d\]\.", r"^g_rgmii\[\d\]\."]),
    ("Classifier and admission", 1, 2400, 4, [r"^u_chip\.u_classifier\."]),
    ("Write packer", 2, 5000, 16, [r"^u_chip\.g_side\[\d\]\.u_packer\."]),
    ("Descriptor manager", 1, 4500, 34, [r"^u_chip\.u_desc\."]),
    ("Read reassembler", 2, 4200, 16, [r"^u_chip\.g_side\[\d\]\.u_reasm\."]),
    ("Egress scheduler", 4, 1500, 1, [r"^u_chip\.g_side\[\d\]\.g_sched\[\d\]\."]),
    ("SDR SDRAM controller", 2, 2000, 2, [r"^u_chip\.g_sdram\[\d\]\.", r"^u_sdram\d\."]),
    ("Host bridge", 1, 2500, 4, [r"^u_chip\.u_host\."]),
    ("Trace capture", 1, 2000, 16, [r"^u_chip\.u_trace\."]),
]
KINDS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD")


def fail(message):
    print("unit_util.py: " + message)
    sys.exit(1)


def flat_cells(modules, name, prefix, out):
    for cell_name, cell in modules[name]["cells"].items():
        kind = cell["type"]
        full = prefix + cell_name
        if kind in modules and not kind.startswith("$") and modules[kind]["cells"]:
            flat_cells(modules, kind, full + ".", out)
        else:
            out.append((full, kind))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys or nextpnr JSON")
    args = parser.parse_args()

    try:
        modules = json.load(open(args.netlist))["modules"]
    except (OSError, ValueError, KeyError) as error:
        fail("cannot read %s: %s" % (args.netlist, error))
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail("%s has %d top modules" % (args.netlist, len(tops)))

    cells = []
    flat_cells(modules, tops[0], "", cells)

    # nextpnr writes packed cells: a TRELLIS_COMB is one LUT4 or half a carry
    counts = collections.defaultdict(collections.Counter)
    for name, kind in cells:
        unit = "other"
        for label, _, _, _, patterns in UNITS:
            if any(re.match(pattern, name) for pattern in patterns):
                unit = label
                break
        counts[unit][kind] += 1

    total = collections.Counter()
    for unit in counts.values():
        total.update(unit)
    print("%-26s %5s %9s %9s %6s %6s %7s %6s %8s" % ("unit", "count", "LUT4", "LUT est", "CCU2C",
                                                    "DPR", "FF", "DP16KD", "RAM est"))
    for label, count, luts, rams, _ in UNITS:
        unit = counts.get(label)
        if not unit:
            fail("no cell of %s in %s" % (label, args.netlist))
        lut4 = unit["LUT4"] + unit["TRELLIS_COMB"]
        print("%-26s %5d %9d %9d %6d %6d %7d %6d %8d" % (
            label, count, lut4, count * luts, unit["CCU2C"], unit["TRELLIS_DPR16X4"],
            unit["TRELLIS_FF"], unit["DP16KD"], count * rams))
    other = counts.get("other", collections.Counter())
    print("%-26s %5s %9d %9s %6d %6d %7d %6d %8s" % (
        "other (chip and top)", "", other["LUT4"] + other["TRELLIS_COMB"], "", other["CCU2C"],
        other["TRELLIS_DPR16X4"], other["TRELLIS_FF"], other["DP16KD"], ""))
    print("%-26s %5s %9d %9d %6d %6d %7d %6d %8d" % (
        "total", "", total["LUT4"] + total["TRELLIS_COMB"], sum(u[1] * u[2] for u in UNITS),
        total["CCU2C"], total["TRELLIS_DPR16X4"], total["TRELLIS_FF"], total["DP16KD"],
        sum(u[1] * u[3] for u in UNITS)))


if __name__ == "__main__":
    main()
