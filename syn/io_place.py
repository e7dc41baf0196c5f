# Hold the SDRAM DQ output and enable registers beside their pads.
# nextpnr runs this file with --pre-place. It times no pad, so without a hold the placer puts
# these registers wherever their fabric inputs pull them, up to 5 ns of routing from the pad
# (runs/closure/05_crossings_and_io_run03.md). An ECP5 I/O cell has one clock for its
# registers and DQ is captured on clk_sdram_rd, so they cannot go into the I/O cell.
import re

PAD = re.compile(r"^u_sdram(\d)\.g_dq\[(\d+)\]\.u_pad$")
REGISTER = re.compile(r"^u_sdram(\d)\.g_dq\[(\d+)\]\.u_(out|hiz)$")
BEL = re.compile(r"^X(\d+)/Y(\d+)/")
REACH = 2


def apply(ctx):
    pads = {}
    registers = []
    for name, cell in ctx.cells:
        match = PAD.match(name)
        if match:
            bel = cell.attrs["BEL"] if "BEL" in cell.attrs else ""
            place = BEL.match(str(bel))
            if not place:
                raise RuntimeError("io_place: pad %s has no fixed bel (%r)" % (name, bel))
            pads[match.group(1, 2)] = (int(place.group(1)), int(place.group(2)))
        match = REGISTER.match(name)
        if match:
            registers.append((name, match.group(1, 2)))

    if len(pads) != 64 or len(registers) != 128:
        raise RuntimeError("io_place: found %d DQ pads and %d DQ registers, expected 64 and 128"
                           % (len(pads), len(registers)))

    for name, pin in registers:
        x, y = pads[pin]
        region = "io_" + name
        ctx.createRectangularRegion(region, max(x - REACH, 0), max(y - REACH, 0), x + REACH, y + REACH)
        ctx.constrainCellToRegion(name, region)
    print("io_place: %d DQ registers held within %d tiles of their pads" % (len(registers), REACH))


if "ctx" in globals():
    apply(ctx)
