#!/usr/bin/env python3
"""Routed delays and margins of every external interface.

For each interface the pads are followed through the routed netlist to the first register on
the way in and back to the last register on the way out. The routed interconnect delays come
from syn/net_delays.py, the cell delays and the data-sheet figures are the assumed ones of the
timing budgets. A margin below zero, an interface with no pads, a pad with no register behind
it or a pin with no routed delay is an error.
"""
import argparse
import json
import re
import sys

# assumed cell delays in ns
CLOCK_TO_OUT = 0.6
LOGIC_DELAY = 0.45
INPUT_BUFFER = 1.0
OUTPUT_BUFFER = 2.5
SETUP = 0.2
HOLD = 0.1

SEQUENTIAL = ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC", "DP16KD")


def fail(message):
    print("io_timing.py: " + message)
    sys.exit(1)


def load(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read the %s %s: %s" % (what, path, error))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="nextpnr --write JSON of the routed design")
    parser.add_argument("--delays", required=True, help="routed delay of every cell input, from syn/net_delays.py")
    parser.add_argument("--report", required=True, help="nextpnr --report JSON of the same run")
    parser.add_argument("--list", action="store_true", help="print the slowest pads of every interface")
    args = parser.parse_args()

    report = load(args.report, "report")
    if not report.get("fmax"):
        fail("the report has no fmax section")
    netlist = load(args.netlist, "netlist")
    tops = [m for m in netlist.get("modules", {}).values() if m.get("attributes", {}).get("top")]
    if not tops:
        fail("the netlist has no top module")
    cells = tops[0].get("cells", {})

    pin_delay = {}
    try:
        for line in open(args.delays):
            cell, port, delay = line.rstrip("\n").split("\t")
            pin_delay[(cell, port)] = float(delay)
    except (OSError, ValueError) as error:
        fail("cannot read the delay file %s: %s" % (args.delays, error))
    if not pin_delay:
        fail("the delay file %s is empty" % args.delays)

    driver = {}
    users = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    driver[bit] = (name, port)
                elif directions.get(port) == "input":
                    users.setdefault(bit, []).append((name, port))

    def delay(cell, port):
        value = pin_delay.get((cell, port))
        if value is None:
            fail("no routed delay for %s.%s" % (cell, port))
        return value

    def forward(bit, depth=0):
        """(latest, earliest, register) from a pad's input net to the first registers."""
        found = []
        for cell, port in users.get(bit, []):
            kind = cells[cell]["type"]
            if kind in ("DCCA", "EHXPLLL", "TRELLIS_IO"):
                continue
            wire = delay(cell, port)
            if kind in SEQUENTIAL:
                found.append((wire, wire, cell))
            elif depth < 12:
                for out_port, bits in cells[cell]["connections"].items():
                    if cells[cell]["port_directions"].get(out_port) == "output":
                        for out in bits:
                            for late, early, register in forward(out, depth + 1):
                                found.append((wire + LOGIC_DELAY + late, wire + early, register))
        return found

    def backward(cell, port, depth=0):
        """(latest, earliest, register) from the last registers to a cell input."""
        bits = cells[cell]["connections"].get(port, [])
        if not bits or not isinstance(bits[0], int) or bits[0] not in driver:
            return []
        wire = delay(cell, port)
        source, source_port = driver[bits[0]]
        kind = cells[source]["type"]
        if kind in SEQUENTIAL:
            return [(wire, wire, source)]
        if kind == "TRELLIS_IO" or depth >= 12:
            return []
        found = []
        for in_port, in_bits in cells[source]["connections"].items():
            if cells[source]["port_directions"].get(in_port) != "input" or re.match(r"^(WCK|WRE|WD|WAD)", in_port):
                continue
            if in_bits and isinstance(in_bits[0], int):
                for late, early, register in backward(source, in_port, depth + 1):
                    found.append((wire + LOGIC_DELAY + late, wire + early, register))
        return found

    def clock_insertion(register):
        """Routed delay from the clock pin or PLL output to a register's clock input."""
        bits = cells[register]["connections"].get("CLK", [])
        if not bits or bits[0] not in driver:
            fail("register %s has no clock" % register)
        total = delay(register, "CLK")
        buffer, _ = driver[bits[0]]
        if cells[buffer]["type"] == "DCCA":
            in_bits = cells[buffer]["connections"].get("CLKI", [])
            source = driver.get(in_bits[0]) if in_bits else None
            total += delay(buffer, "CLKI")
            if source and cells[source[0]]["type"] == "TRELLIS_IO":
                total += INPUT_BUFFER
        return total

    pads = {name: cell for name, cell in cells.items() if cell["type"] == "TRELLIS_IO"}

    def pads_of(pattern):
        chosen = sorted(name for name in pads if re.match(pattern, name))
        if not chosen:
            fail("no pad matches %s" % pattern)
        return chosen

    def inputs(pattern):
        rows = []
        for pad in pads_of(pattern):
            bits = pads[pad]["connections"].get("O", [])
            paths = forward(bits[0]) if bits and isinstance(bits[0], int) else []
            if not paths:
                fail("input pad %s reaches no register" % pad)
            rows.append((pad, max(p[0] for p in paths), min(p[1] for p in paths),
                         sorted({cells[p[2]]["type"] for p in paths}), [p[2] for p in paths]))
        return rows

    def constant(pad):
        """A pad driven by a cell with no input connected, such as a tied strobe."""
        bits = pads[pad]["connections"].get("I", [])
        if not bits or not isinstance(bits[0], int) or bits[0] not in driver:
            return True
        source = cells[driver[bits[0]][0]]
        return not any(isinstance(bit, int) for port, connected in source["connections"].items()
                       if source["port_directions"].get(port) == "input" for bit in connected)

    def outputs(pattern, ports=("I", "IOLDO", "T", "IOLTO")):
        rows = []
        for pad in pads_of(pattern):
            paths = []
            for port in ports:
                if port in pads[pad]["connections"]:
                    paths += backward(pad, port)
            if not paths and constant(pad):
                print("%-34s constant, not timed" % pad)
                continue
            if not paths:
                fail("output pad %s has no register behind it" % pad)
            rows.append((pad, max(p[0] for p in paths), min(p[1] for p in paths),
                         sorted({cells[p[2]]["type"] for p in paths}), [p[2] for p in paths]))
        return rows

    failures = 0
    print("%-34s %-10s %7s %7s %7s %7s  %s" % ("interface", "registers", "late", "early", "setup", "hold", "result"))

    def verdict(interface, rows, setup, hold, note=""):
        nonlocal failures
        kinds = sorted({kind for row in rows for kind in row[3]})
        in_cell = [kind in ("IOLOGIC", "SIOLOGIC") for kind in kinds]
        place = "I/O cell" if all(in_cell) else "fabric" if not any(in_cell) else "mixed"
        late = max(row[1] for row in rows)
        early = min(row[2] for row in rows)
        ok = setup >= 0.0 and hold >= 0.0
        failures += 0 if ok else 1
        if args.list or not ok:
            for row in sorted(rows, key=lambda r: -r[1])[:4]:
                print("    %-30s late %.2f early %.2f from %s" % (row[0], row[1], row[2], row[4][0]))
        print("%-34s %-10s %7.2f %7.2f %7.2f %7.2f  %s%s" % (interface, place, late, early, setup, hold,
                                                           "PASS" if ok else "FAIL", note))

    # RGMII receive: centred DDR capture in the I/O cell, 0.5 ns each side before routing;
    # the spread of the routed pad delays over a port's pins comes off both sides
    for port in range(4):
        rows = inputs(r"^phy_(rxd\[(%s)\]|rx_ctl\[%d\])\$tr_io$" % ("|".join(str(4 * port + k) for k in range(4)), port))
        spread = max(r[1] for r in rows) - min(r[2] for r in rows)
        verdict("RGMII %d receive" % port, rows, 0.5 - spread, 0.5 - spread)

    # RGMII transmit: ODDR cells on clk_tx and clk_tx90, 0.5 ns setup and 0.7 ns hold
    for port in range(4):
        rows = outputs(r"^phy_(txd\[(%s)\]|tx_ctl\[%d\]|txc\[%d\])\$tr_io$" % (
            "|".join(str(4 * port + k) for k in range(4)), port, port))
        spread = max(r[1] for r in rows) - min(r[2] for r in rows)
        verdict("RGMII %d transmit" % port, rows, 0.5 - spread, 0.7 - spread)

    # SDRAM command and address: I/O registers, clock out of an ODDR, 2.0 and 2.7 ns
    for channel in range(2):
        rows = outputs(r"^sd%d_(clk|cke|cs_n|ras_n|cas_n|we_n|ba\[\d+\]|a\[\d+\]|dqm\[\d+\])\$tr_io$" % channel)
        spread = max(r[1] for r in rows) - min(r[2] for r in rows)
        verdict("SDRAM %d command" % channel, rows, 2.0 - spread, 2.7 - spread)

    # SDRAM write data: fabric registers, the route to the pad is the d of the budget
    for channel in range(2):
        rows = outputs(r"^u_sdram%d\.g_dq\[\d+\]\.u_pad$" % channel, ("I", "T"))
        verdict("SDRAM %d write data" % channel, rows, 2.0 - max(r[1] for r in rows),
                2.7 + min(r[2] for r in rows))

    # SDRAM read capture: I/O registers on clk_sdram_rd, 3.0 ns early and 1.1 ns late margin
    for channel in range(2):
        rows = inputs(r"^u_sdram%d\.g_dq\[\d+\]\.u_pad$" % channel)
        spread = max(r[1] for r in rows) - min(r[2] for r in rows)
        verdict("SDRAM %d read capture" % channel, rows, 1.1 - spread, 3.0 - spread)

    # host FIFO: I/O-cell or fabric registers on the CLKOUT clock, c, o and i of the budget
    period = 1000.0 / 60.0
    in_rows = inputs(r"^(g_usb_d\[\d\]\.u_pad|usb_rxf_n\$tr_io|usb_txe_n\$tr_io)$")
    out_rows = outputs(r"^(g_usb_d\[\d\]\.u_pad|usb_(rd_n|wr_n|oe_n|siwu_n)\$tr_io)$")
    registers = {r for row in in_rows + out_rows for r in row[4]}
    insertion = [clock_insertion(r) for r in registers if cells[r]["type"] in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC")]
    if not insertion:
        fail("no host FIFO register found")
    c_late, c_early = max(insertion), min(insertion)
    i_late = INPUT_BUFFER + max(r[1] for r in in_rows)
    i_early = INPUT_BUFFER + min(r[2] for r in in_rows)
    o_late = CLOCK_TO_OUT + max(r[1] for r in out_rows) + OUTPUT_BUFFER
    o_early = CLOCK_TO_OUT + min(r[2] for r in out_rows) + OUTPUT_BUFFER
    print("host FIFO clock insertion c %.2f to %.2f ns, input i %.2f to %.2f ns, output o %.2f to %.2f ns"
          % (c_early, c_late, i_early, i_late, o_early, o_late))
    verdict("host FIFO inputs", in_rows, period + c_early - (7.15 + 0.3 + i_late + SETUP),
            1.0 + 0.3 + i_early - (c_late + HOLD))
    verdict("host FIFO outputs", out_rows, (period - 8.0) - (c_late + o_late + 0.3), c_early + o_early + 0.3)

    print("io_timing.py: %d interfaces fail" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
