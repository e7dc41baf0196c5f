# Out-of-context placement of a 2048 x 144 beat SRAM

The FPGA body of `tm_sram_1c` with DEPTH 2048, WIDTH 144 and CODE 1, synthesized alone with
`synth_ecp5 -nowidelut` (`read_slang ... --top tm_sram_1c -G DEPTH=2048 -G WIDTH=144 -G CODE=1`)
and placed with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer
static --freq 67 --seed 1`.

| Figure | Value |
|---|---|
| DP16KD | 16 |
| LUT4 | 637 |
| DFF | 516 |
| Fmax of clk | 79.9 MHz after placement, 81.8 MHz after routing, against 67 MHz |

The critical path starts at a DP16KD output (4.26 ns clock to output), runs through the
syndrome and the correction of one bit (six LUT levels) and ends at the output register.
Inside the full design the same path will be longer, since the memory's 144 outputs fan into
logic placed around it.
