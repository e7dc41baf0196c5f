# Fix the SDRAM DQ output and enable registers in the slice beside their pad.
# nextpnr runs this file with --pre-place. It times no pad, so without a fixed place the placer
# puts these registers wherever their fabric inputs pull them, up to 5 ns of routing from the
# pad (runs/closure/05_crossings_and_io_run03.md). An ECP5 I/O cell has one clock for its
# registers and DQ is captured on clk_sdram_rd, so they cannot go into the I/O cell. A region
# of a few tiles around each pad did not legalise under HeAP, so each pin's two registers get
# one slice of their own (same clock, no set or reset, no enable), fixed by its bel name.
import re

PAD = re.compile(r"^u_sdram(\d)\.g_dq\[(\d+)\]\.u_pad$")
REGISTER = re.compile(r"^u_sdram(\d)\.g_dq\[(\d+)\]\.u_(out|hiz)$")
BEL = re.compile(r"^X(\d+)/Y(\d+)/PIO([A-D])$")
SEARCH = 4


def apply(ctx):
    flops = set()
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "TRELLIS_FF":
            flops.add(str(bel))
    columns = sorted({int(re.match(r"^X(\d+)/", name).group(1)) for name in flops})

    pads = {}
    registers = {}
    for name, cell in ctx.cells:
        match = PAD.match(name)
        if match:
            place = BEL.match(str(cell.attrs["BEL"]) if "BEL" in cell.attrs else "")
            if not place:
                raise RuntimeError("io_place: pad %s has no fixed bel" % name)
            pads[match.group(1, 2)] = (int(place.group(1)), int(place.group(2)), place.group(3))
        match = REGISTER.match(name)
        if match:
            registers.setdefault(match.group(1, 2), {})[match.group(3)] = cell

    if len(pads) != 64 or sorted(len(pair) for pair in registers.values()) != [2] * 64:
        raise RuntimeError("io_place: found %d DQ pads and %d DQ register pairs, expected 64 of each"
                           % (len(pads), len(registers)))

    # nearest logic column, the pad's own slice letter first, then outward
    taken = set()
    for pin, (x, y, letter) in sorted(pads.items()):
        column = min(columns, key=lambda c: abs(c - x))
        step = 1 if column > x else -1
        choices = []
        for dx in range(SEARCH):
            for dy in sorted(range(-SEARCH, SEARCH + 1), key=abs):
                for slice_letter in [letter] + [l for l in "ABCD" if l != letter]:
                    choices.append("X%d/Y%d/SLICE%s" % (column + step * dx, y + dy, slice_letter))
        for slice_name in choices:
            if slice_name in taken:
                continue
            if slice_name + ".FF0" in flops and slice_name + ".FF1" in flops:
                break
        else:
            raise RuntimeError("io_place: no free slice near pad %s" % (pin,))
        taken.add(slice_name)
        registers[pin]["out"].setAttr("BEL", slice_name + ".FF0")
        registers[pin]["hiz"].setAttr("BEL", slice_name + ".FF1")

    print("io_place: %d DQ register pairs fixed beside their pads" % len(taken))


if "ctx" in globals():
    apply(ctx)
