Floorplan
=========

Each side of the die carries its own half of the buffer. Side 0 is on the left, beside banks
7 (PHYs 0 and 1) and 6 (SDRAM channel 0), and holds MACs 0 and 1, SDRAM controller 0, packer
0, reassembler 0 and the schedulers of ports 0 and 1. Side 1 mirrors it on the right beside
banks 2 and 3. The classifier, the descriptor manager and the trace unit sit in the centre
between the two sides, and the host bridge sits at the top beside bank 0. The only buses that
cross the die are the ones the architecture already has: every packer writes to both
controllers and every reassembler reads from both.

``syn/floorplan.py`` puts this plan into nextpnr. It runs after packing (``--pre-place``),
holds the logic cells and block RAMs of every unit in a rectangle of tiles, and checks that
the rectangles are large enough before it constrains anything. It is not part of the
default ``make pnr`` flow, because router2 did not converge on a placement made with it
(see Placer and router below) and the flow routes without it. It is used with
``make pnr PNR_PRE_PLACE=syn/floorplan.py PNR_FLAGS="--placer heap --router router1 --pre-place syn/floorplan.py"``.

Without the floorplan, both placers gather the same units around block RAM row 22 near the
top of the die, where the four receive FIFO RAMs, the trace RAM, the classifier and the host
counters meet, and that is where router2's overuse sits
(``runs/closure/04_congestion.md``). The default flow therefore uses HeAP with its density
cap lowered to 0.8, which spreads that band over more tiles.

The core reset (``rst_core_n``) reaches 12,534 flip-flops in every unit, far more than any
other net, and as a fabric net it was what kept router1 from finishing on some seeds
(``runs/closure/06_routing_cause.md``). ``syn/reset_global.py`` therefore puts every net with
4,000 or more LSR pins on a global network through a DCCA, in the same way nextpnr promotes a
clock. The reset thus uses 11 of the 16 global networks together with the ten clocks, and it
must have one of globals 0 to 7, the only ones that reach LSR pins. The script checks after
routing that it got one.

As built, the only cells that the flow places by hand are the 64 pairs of SDRAM DQ output
and enable registers. ``syn/io_place.py`` fixes each pair in the slice of the nearest logic
column beside its pad (x = 2 on the left, 124 on the right), before placement, because no
pad path is timed and a region of a few tiles around each pad did not legalise under HeAP.
Every other cell is placed by HeAP, and router1 routes the result (``runs/fullsize/06_router1.md``,
seeds 3, 4 and 1 met every clock). HeAP's placement of the final netlist with the default flow is
``runs/fullsize/06_router1_seed3_placement.png``: the MACs in the top corners, the host,
classifier, trace, descriptor manager and schedulers between them around block RAM row 22,
the reassemblers across the middle, the packers at the bottom centre and the SDRAM
controllers in the bottom corners. The arrangement below is the plan that
``syn/floorplan.py`` holds, and the placements of the routed runs of earlier commits are in
``runs/fullsize/`` and ``runs/closure/``.

Device
------

nextpnr numbers the tiles of the LFE5U-85F from x = 0 to 126 (left to right) and y = 0 to 95
(top to bottom). The figures below were read from nextpnr-ecp5 0.11 with a small script
over ``ctx.getBels()``.

================================= =====================================================
Resource                          Where
================================= =====================================================
logic (8 LUT4 and 8 FF per tile)  columns 2 to 124, 85 rows, so 680 LUT4 per column
block RAM (DP16KD)                rows 22, 46, 70 and 82, 52 sites each from x = 4 to
                                  120, about one site per 2.3 columns
multipliers                       rows 10, 34 and 58 (unused)
bank 7 (RGMII 0 and 1)            left edge, rows 11 to 44
bank 6 (SDRAM channel 0)          left edge, rows 47 to 86
banks 2 and 3                     right edge, the same rows
bank 0 (host FIFO)                top edge, x = 49 to 65
================================= =====================================================

Regions
-------

Rectangles are given as (x0, y0) to (x1, y1), both corners included. The cell counts are
those of the design of commit 26228f6 as the script printed them in run2 of
``runs/closure/03_floorplan_routing.md``, and the bels are the logic cells and block RAM
sites inside each rectangle.

============ ================= ========================================== ============= ======
Region       Tiles             Units held                                 Logic cells   DP16KD
============ ================= ========================================== ============= ======
mac_left     (2,2)-(34,45)     MACs 0 and 1, their RGMII fabric cells     5,984/10,824  8/14
sdram_left   (2,47)-(22,93)    SDRAM controller 0, its DQ registers       2,649/7,392   0/18
side_left    (2,2)-(54,93)     packer 0, reassembler 0, schedulers 0, 1   10,264/36,040 34/92
host         (36,2)-(90,30)    host bridge, registers, counters           6,972/11,880  2/23
centre       (40,14)-(86,93)   classifier, descriptor manager, trace      7,054/27,824  58/80
side_right   (72,2)-(124,93)   packer 1, reassembler 1, schedulers 2, 3   10,621/36,040 34/88
mac_right    (92,2)-(124,45)   MACs 2 and 3, their RGMII fabric cells     6,301/10,824  8/13
sdram_right  (104,47)-(124,93) SDRAM controller 1, its DQ registers       2,642/7,392   0/16
============ ================= ========================================== ============= ======

The rectangles follow from the pins and the block RAM rows. A MAC pair's receive FIFOs need
eight DP16KD, and row 22 is the only block RAM row level with bank 7, so ``mac_left`` spans
x = 2 to 34 to take the 14 sites of that row on the left. Its rows 2 to 45 cover the whole
of bank 7. An SDRAM controller has no block RAM and about 2,600 logic cells, so
``sdram_left`` is a narrow strip along bank 6, 21 columns wide, at 36% of its logic cells.
The side regions run the full height and reach the middle of the die (x = 54 and x = 72), so
that a packer or reassembler can sit next to the centre units and next to its own bank alike.
They contain the MAC and SDRAM regions of their side. The centre needs 58 block RAMs (37 for
the descriptor tables, 17 for the trace RAM and 4 for the classifier), and 47 columns give
80 sites in its four rows. The host rectangle covers the top rows on both sides of bank 0.
The side and centre regions overlap by 15 columns on each side, which leaves the placer room
to balance them.

Which cells are held
--------------------

Yosys names every cell after a net near it, and nextpnr renames some carry cells, so the
script labels cells in three steps:

1. A cell whose name starts with a unit's instance path (``u_chip.g_mac[2].`` and so on)
   takes that unit's region, and a renamed cell takes the region that most of the nets on its
   pins name.
2. A logic cell that feeds flip-flops or block RAMs within four LUT levels, through nets of at
   most eight loads, takes the region of most of them instead. Logic tends to carry the name
   of the unit that drives its inputs (a host counter LUT named after a MAC's event output,
   for example), and the registers it feeds tell where it belongs.
3. Every carry chain takes the region of most of its cells, because nextpnr places a chain
   as one cluster.

Only logic cells (LUT and carry) and block RAMs are then held. Flip-flops and distributed RAM
slices are labelled but left free, and follow their logic by wirelength. With flip-flops held
as well, the HeAP placer of nextpnr 0.11 found no legal tile for a distributed RAM slice of
SDRAM controller 0, with regions of any size and even with the RAM slices themselves free
(``runs/closure/03_floorplan_routing.md``). About 40 logic cells belong to no unit
(board-level reset and host strobe logic) and stay free as well.

Size check
----------

A region set can be overfilled even when each region alone is not, because regions overlap
and nest. Before constraining anything, the script sums the held cells of every set of
regions (all 255 of them) and compares the sum with the bels of their union. Held logic may
take at most 80% of the logic cells of any union, which leaves the rest for the free
flip-flops' slices and the 1,616 distributed RAM slices. Block RAMs may take every site. If a
set fails, the script prints it and raises an error, and nextpnr stops before placement. For
example, with ``mac_left`` cut to x = 2 to 16 it reports::

    floorplan: too full: mac_left: 5984 TRELLIS_COMB cells for 4920 bels
    floorplan: too full: mac_left: 8 DP16KD cells for 6 bels

In that design the fullest set is the union of all regions, at 62.8% of its logic cells, and
the fullest block RAM set is the centre at 72.5%.

Placer and router
-----------------

The floorplan needs HeAP (``--placer heap``), which clamps a held cell into its region while
it solves. The static placer ignores regions while it solves and enforces them only when it
legalises, by a random search outward from the solved position, and with this floorplan it
was still legalising after an hour.

With HeAP the floorplan places in 10 to 13 minutes, and the placer's estimate of ``clk_core``
improves (up to 49.3 MHz against 40.4 MHz without regions on the same netlist). Router2 did
not converge on any held placement, though. Its overused wires fell to about 4,700 and then
rose again on every seed and every set of regions tried: the rectangles above, rectangles 6
to 12 columns wider, and plain left and right halves. Without regions the same netlist routes
in 31 minutes. The runs and their figures are in ``runs/closure/03_floorplan_routing.md``.

Placement picture
-----------------

``syn/placement_png.py`` draws a small PNG from the routed JSON of every seed (the ``pnr``
target writes ``placement.png`` next to the report). Each tile is one block, coloured by the
unit that owns most of its cells and shaded by how full the tile is, and the regions are
outlined in black. It uses only the Python standard library.

=================== ==========
Unit                Colour
=================== ==========
MAC                 blue
SDRAM controller    orange
packer              red
reassembler         green
scheduler           yellow
classifier          purple
descriptor manager  cyan
trace               pink
host                brown
no unit             grey
=================== ==========
