#!/usr/bin/env python3
"""List every clock-domain crossing of the routed design and check it against the permitted crossings.

The timing graph comes from nextpnr's detailed JSON report: each net with its driver, the clock
event that launches it, and every endpoint with its routed delay. Paths are followed backwards
through combinational cells from every clocked endpoint to the clocked drivers or pads that
feed it. A crossing passes when a rule below names it and its routed delay, with the assumed
cell delays, stays under the rule's bound. An unlisted crossing, a missing report section or a
clock of unknown frequency is an error.
"""
import argparse
import json
import re
import sys

# assumed cell delays in ns, above nextpnr's figures for speed grade 8
CLOCK_TO_OUT = {"TRELLIS_FF": 0.6, "IOLOGIC": 0.6, "SIOLOGIC": 0.6, "DP16KD": 4.5, "TRELLIS_COMB": 1.5}
LOGIC_DELAY = 0.45
SETUP = 0.2

# clock frequencies of the board top; nextpnr's report lists only clocks with paths inside them
DEFAULT_MHZ = {"clk_osc": 25.0, "clk_tx": 125.0, "clk_tx90": 125.0, "clk_core": 50.0, "clk_sdram": 125.0,
               "clk_sdram_rd": 125.0, "clk_host": 60.0, "clk_rx0": 125.0, "clk_rx1": 125.0, "clk_rx2": 125.0,
               "clk_rx3": 125.0}


def canonical(event):
    """Clock name and edge of an event such as 'posedge $glbnet$u_clocks.clk_core'."""
    match = re.match(r"^(posedge|negedge) (.+)$", event)
    if match is None:
        return None
    name = match.group(2)
    name = re.sub(r"^\$glbnet\$", "", name)
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    name = re.sub(r"^u_clocks\.", "", name)
    name = re.sub(r"^phy_rxc\[(\d)\]$", r"clk_rx\1", name)
    name = re.sub(r"^usb_clk$", "clk_host", name)
    return name, match.group(1)


def source_file(cell):
    src = cell.get("attributes", {}).get("src", "") if cell else ""
    return " ".join(re.findall(r"([\w.]+\.s?v):", src))


# permitted crossings: name, test on (source cell, destination cell, source file, destination
# file, destination port, destination type), bound in ns from (source period, destination period)
RULES = [
    ("reset synchronizer assertion",
     lambda s, d, sf, df, port, dtype: "tm_reset_sync.sv" in df and port == "LSR",
     lambda ts, td: float("inf")),
    ("synchronizer input",
     lambda s, d, sf, df, port, dtype: ("tm_sync.sv" in df or "tm_reset_sync.sv" in df) and port != "LSR",
     lambda ts, td: min(ts, td) - SETUP),
    ("configuration copy",
     lambda s, d, sf, df, port, dtype: "tm_cfg_sync.sv" in sf and "tm_cfg_sync.sv" in df,
     lambda ts, td: td - SETUP),
    ("dual-clock FIFO storage read",
     lambda s, d, sf, df, port, dtype: s is not None and s.get("in_afifo"),
     lambda ts, td: td - SETUP),
    ("TXC pattern into clk_tx90",
     lambda s, d, sf, df, port, dtype: "tm_fpga_rgmii_io.sv" in df,
     lambda ts, td: 6.0 - SETUP),
    ("SDRAM read transfer into clk_sdram",
     lambda s, d, sf, df, port, dtype: s is not None and s.get("type") == "IOLOGIC" and "tm_sdram_rdpath.sv" in df,
     # the capture edge may lie 0 to 90 degrees after clk_sdram, leaving 8 - 2 ns at worst
     lambda ts, td: 6.0 - SETUP),
    ("PLL phase step",
     lambda s, d, sf, df, port, dtype: dtype == "EHXPLLL" and port in ("PHASESTEP", "PHASEDIR"),
     lambda ts, td: float("inf")),
]


def load(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit("cdc_check.py: cannot read the %s %s: %s" % (what, path, error))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--netlist", required=True, help="nextpnr --write JSON of the same run")
    parser.add_argument("--lpf", help="LPF with FREQUENCY constraints on clock ports")
    parser.add_argument("--list", action="store_true", help="print every crossing, not only failures")
    args = parser.parse_args()

    report = load(args.report, "report")
    for section in ("fmax", "detailed_net_timings"):
        if section not in report:
            sys.exit("cdc_check.py: the report has no %s section" % section)
    netlist = load(args.netlist, "netlist")
    modules = netlist.get("modules", {})
    tops = [m for m in modules.values() if m.get("attributes", {}).get("top")] or list(modules.values())
    if not tops:
        sys.exit("cdc_check.py: the netlist has no module")
    cells = tops[0].get("cells", {})

    # clock periods
    period = {}
    for clock, entry in report["fmax"].items():
        try:
            period[canonical("posedge " + clock)[0]] = 1000.0 / float(entry["constraint"])
        except (KeyError, TypeError, ValueError, ZeroDivisionError):
            sys.exit("cdc_check.py: cannot parse the constraint of %s" % clock)
    if args.lpf:
        for line in open(args.lpf):
            match = re.match(r'^\s*FREQUENCY PORT "([^"]+)" ([\d.]+) MHZ;', line)
            if match:
                period.setdefault(canonical("posedge " + match.group(1))[0], 1000.0 / float(match.group(2)))
    for clock, mhz in DEFAULT_MHZ.items():
        period.setdefault(clock, 1000.0 / mhz)

    # timing graph
    nets = {}
    inputs = {}
    for entry in report["detailed_net_timings"]:
        try:
            net = entry["net"]
            nets[net] = entry
            for endpoint in entry["endpoints"]:
                inputs.setdefault(endpoint["cell"], []).append((net, float(max(endpoint["delay"])), endpoint["port"]))
        except (KeyError, TypeError, ValueError):
            sys.exit("cdc_check.py: cannot parse the net timing entry %s" % str(entry)[:200])

    # distributed RAM of a dual-clock FIFO: tm_afifo names its storage u_rf and its write
    # pointer synchronizer u_wptr_sync, and flattening keeps both names under the instance
    fifos = {name.split(".u_wptr_sync.")[0] for name in cells if ".u_wptr_sync." in name}
    for name, cell in cells.items():
        cell["in_afifo"] = "$DPRAM_COMB" in name and name.split(".u_rf.mem")[0] in fifos

    bit_names = {}
    for name, info in tops[0].get("netnames", {}).items():
        for bit in info.get("bits", []):
            if bit not in bit_names or len(name) < len(bit_names[bit]):
                bit_names[bit] = name

    def clock_at(cell, port):
        """Clock of a sequential cell's pin, from its clock connection."""
        kind = cell.get("type")
        if kind == "DP16KD" and str(cell.get("parameters", {}).get("DATA_WIDTH_A", "")).lstrip("0") in ("36", "100100"):
            # 36-bit mode: port A writes with both data halves, port B reads onto both outputs
            pin = "CLKA" if re.match(r"^(DIA|DIB|ADA|CEA|WEA|CSA)", port) else "CLKB"
        elif kind == "DP16KD":
            pin = "CLKB" if re.match(r"^(DOB|DIB|ADB|CEB|OCEB|WEB|RSTB|CSB)", port) else "CLKA"
        elif kind == "TRELLIS_COMB":
            pin = "WCK"
        else:
            pin = "CLK"
        bits = cell.get("connections", {}).get(pin, [])
        name = bit_names.get(bits[0]) if bits else None
        return canonical("posedge " + name)[0] if name else None

    def is_dpram(cell):
        return cell.get("type") == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM"

    write_pins = re.compile(r"^(WCK|WRE|WD\d*|WAD\d*|DI\d+)$")

    def capture_pin(cell, port):
        kind = cell.get("type")
        if kind in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC"):
            return port != "CLK"
        if kind == "DP16KD":
            return not port.startswith("CLK")
        if is_dpram(cell):
            return bool(write_pins.match(port)) and port != "WCK"
        return False

    sys.setrecursionlimit(200000)
    memo = {}

    def arrival(net, stack=()):
        """Latest arrival per launching domain: {domain: (ns, source cell)}."""
        if net in memo:
            return memo[net]
        entry = nets[net]
        driver = entry["driver"]
        cell = cells.get(driver, {})
        kind = cell.get("type")
        result = {}
        if kind in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC", "DP16KD"):
            domain = clock_at(cell, entry.get("port", ""))
            if domain is None:
                sys.exit("cdc_check.py: no clock found for %s" % driver)
            result[domain] = (CLOCK_TO_OUT.get(kind, 1.5), driver)
        elif kind == "TRELLIS_IO":
            result["pad"] = (0.0, driver)
        elif kind in ("EHXPLLL", "DCCA") or driver in stack:
            result = {}
        else:
            for source, delay, port in inputs.get(driver, []):
                if write_pins.match(port):
                    continue
                for domain, (time, origin) in arrival(source, stack + (driver,)).items():
                    total = time + delay + LOGIC_DELAY
                    if domain not in result or total > result[domain][0]:
                        result[domain] = (total, origin)
            # nets that nextpnr leaves out of the report (promoted resets, for one) still show
            # their latest launching clock at the driver
            launch = canonical(entry.get("event", ""))
            if launch is not None and launch[0] not in result:
                result[launch[0]] = (CLOCK_TO_OUT["TRELLIS_FF"] + LOGIC_DELAY, driver)
            # distributed RAM read data are launched by the write clock as well
            if is_dpram(cell):
                domain = clock_at(cell, "F")
                if domain and domain not in result:
                    result[domain] = (CLOCK_TO_OUT["TRELLIS_COMB"], driver)
        memo[net] = result
        return result

    crossings = {}
    for net, entry in nets.items():
        for endpoint in entry["endpoints"]:
            cell = cells.get(endpoint["cell"], {})
            if cell.get("type") == "EHXPLLL":
                capture = "pll"
            elif capture_pin(cell, endpoint["port"]):
                capture = clock_at(cell, endpoint["port"])
            else:
                continue
            for domain, (time, origin) in arrival(net).items():
                if domain == capture or domain == "pad":
                    continue
                key = (origin, endpoint["cell"], domain, capture)
                delay = time + float(max(endpoint["delay"]))
                if key not in crossings or delay > crossings[key][0]:
                    crossings[key] = (delay, endpoint["port"])

    failures = 0
    counts = {}
    for (origin, target, source_clock, dest_clock), (delay, port) in sorted(crossings.items()):
        src = cells.get(origin)
        dst = cells.get(target)
        sf = source_file(src)
        df = source_file(dst)
        dtype = dst.get("type") if dst else ""
        rule = next((r for r in RULES if r[1](src, dst, sf, df, port, dtype)), None)
        if dest_clock == "pll":
            bound = None
            status = "PASS" if rule is not None else "FAIL unlisted"
        elif source_clock not in period or dest_clock not in period:
            status = "FAIL unknown clock period"
            bound = None
        elif rule is None:
            status = "FAIL unlisted"
            bound = None
        else:
            bound = rule[2](period[source_clock], period[dest_clock])
            status = "PASS" if delay <= bound else "FAIL over bound"
        if status != "PASS":
            failures += 1
        name = rule[0] if rule else "unlisted"
        counts[name] = counts.get(name, 0) + 1
        if args.list or status != "PASS":
            print("%-26s %s -> %s  %s.%s <- %s  %.2f ns%s  %s" % (
                name, source_clock, dest_clock, target, port, origin, delay,
                "" if bound is None else " (bound %.2f)" % bound, status))

    for name, count in sorted(counts.items()):
        print("cdc_check.py: %4d crossings: %s" % (count, name))
    print("cdc_check.py: %d crossings, %d failures" % (len(crossings), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
