#!/usr/bin/env python3
"""Check the LPF against the top-level ports, the board's banks and the package's clock pins."""
import argparse
import json
import os
import re
import sys

DB = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
HERE = os.path.dirname(os.path.abspath(__file__))

VOLTAGE = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8, "LVCMOS15": 1.5, "LVCMOS12": 1.2}

# board rules: the bank each interface must use, by port name
BANK_RULES = [
    (r"^phy_(rxc|rx_ctl|txc|tx_ctl|reset_n)\[[01]\]$", 7),
    (r"^phy_(rxd|txd)\[[0-7]\]$", 7),
    (r"^phy_(mdc|mdio)$", 7),
    (r"^phy_(rxc|rx_ctl|txc|tx_ctl|reset_n)\[[23]\]$", 2),
    (r"^phy_(rxd|txd)\[([89]|1[0-5])\]$", 2),
    (r"^sd0_", 6),
    (r"^sd1_", 3),
    (r"^(usb_|clk_osc$|board_reset_n$)", 0),
]
BANK_VOLTAGE = {7: 2.5, 2: 2.5, 6: 3.3, 3: 3.3, 0: 3.3}

# clock inputs and the ball functions that can take them
CLOCK_RULES = [
    (r"^clk_osc$", r"GPLL\d?T_IN|PCLKT"),
    (r"^usb_clk$", r"^PCLKT"),
    (r"^phy_rxc\[\d\]$", r"^PCLKT"),
]


def top_ports(path):
    text = open(path).read()
    header = text[text.index("module tm_fpga_top"):text.index(");")]
    ports = []
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*(//.*)?$")
    for line in header.splitlines():
        if not re.match(r"^\s*(input|output|inout)\b", line):
            continue
        match = pattern.match(line)
        if match is None:
            raise SystemExit("check_pins.py: cannot parse port line: %s" % line.strip())
        direction, _, msb, lsb, name = match.group(1, 2, 3, 4, 5)
        if msb is None:
            ports.append((name, direction))
        else:
            for bit in range(int(lsb), int(msb) + 1):
                ports.append(("%s[%d]" % (name, bit), direction))
    if not ports:
        raise SystemExit("check_pins.py: no ports found in %s" % path)
    return ports


def parse_lpf(path):
    locate = {}
    iobuf = {}
    frequency = {}
    errors = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.match(r'^LOCATE COMP "([^"]+)" SITE "([^"]+)";$', line)
        if match:
            if match.group(1) in locate:
                errors.append("line %d: %s located twice" % (number, match.group(1)))
            locate[match.group(1)] = match.group(2)
            continue
        match = re.match(r'^IOBUF PORT "([^"]+)"((?:\s+\w+=\w+)*);$', line)
        if match:
            iobuf[match.group(1)] = dict(item.split("=") for item in match.group(2).split())
            continue
        match = re.match(r'^FREQUENCY PORT "([^"]+)" ([\d.]+) MHZ;$', line)
        if match:
            frequency[match.group(1)] = float(match.group(2))
            continue
        errors.append("line %d: cannot parse: %s" % (number, line))
    return locate, iobuf, frequency, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", default=os.path.join(HERE, "tm_fpga_top.lpf"))
    parser.add_argument("--top", default=os.path.join(HERE, "..", "rtl", "fpga", "tm_fpga_top.sv"))
    parser.add_argument("--device", default="LFE5U-85F")
    parser.add_argument("--package", default="CABGA756")
    args = parser.parse_args()

    with open(os.path.join(DB, "ECP5", args.device, "iodb.json")) as handle:
        iodb = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    balls = {}
    for ball, loc in iodb["packages"][args.package].items():
        info = meta.get((loc["row"], loc["col"], loc["pio"]))
        if info is not None:
            balls[ball] = info

    ports = top_ports(args.top)
    locate, iobuf, frequency, errors = parse_lpf(args.lpf)
    names = {name for name, _ in ports}

    used = {}
    bank_voltage = {}
    for name, direction in ports:
        ball = locate.get(name)
        if ball is None:
            errors.append("%s has no pin" % name)
            continue
        if ball not in balls:
            errors.append("%s is on %s, which %s does not have" % (name, ball, args.package))
            continue
        if ball in used:
            errors.append("%s and %s share %s" % (used[ball], name, ball))
        used[ball] = name
        bank = balls[ball]["bank"]

        io_type = iobuf.get(name, {}).get("IO_TYPE")
        if io_type is None:
            errors.append("%s has no I/O standard" % name)
        elif io_type not in VOLTAGE:
            errors.append("%s has an unknown I/O standard %s" % (name, io_type))
        else:
            bank_voltage.setdefault(bank, {}).setdefault(VOLTAGE[io_type], []).append(name)

        rules = [want for pattern, want in BANK_RULES if re.search(pattern, name)]
        if not rules:
            errors.append("%s matches no bank rule" % name)
        elif bank != rules[0]:
            errors.append("%s is on %s in bank %d, but belongs in bank %d" % (name, ball, bank, rules[0]))

        for pattern, function in CLOCK_RULES:
            if re.search(pattern, name):
                if not re.search(function, balls[ball].get("function", "")):
                    errors.append("clock %s is on %s (%s), which is not a clock input of the right kind"
                                  % (name, ball, balls[ball].get("function", "no function")))
                if name not in frequency:
                    errors.append("clock %s has no FREQUENCY" % name)

    for name in list(locate) + list(iobuf) + list(frequency):
        if name not in names:
            errors.append("%s is constrained but is not a port of the top" % name)

    for bank, voltages in sorted(bank_voltage.items()):
        if len(voltages) > 1:
            errors.append("bank %d mixes VCCIO %s" % (bank, ", ".join("%.1f V" % v for v in sorted(voltages))))
        for voltage in voltages:
            if BANK_VOLTAGE.get(bank) is not None and voltage != BANK_VOLTAGE[bank]:
                errors.append("bank %d runs at %.1f V on the board, not %.1f V" % (bank, BANK_VOLTAGE[bank], voltage))

    for error in errors:
        print("check_pins.py: " + error)
    print("check_pins.py: %d ports, %d pins, %d errors" % (len(ports), len(used), len(errors)))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
