# First whole-design synthesis and pack

`make synth pack` on the working tree in which the MAC, packer, reassembler, SDRAM controller,
scheduler, host and classifier RTL had landed. `tm_desc` and `tm_trace` were still port
skeletons, so their LUTs and block RAMs are missing from every figure here. Yosys 0.69 took
8 min 35 s of wall time and 1.5 GB.

## What broke on the way

The first try stopped in `read_slang` on a use of `residue_next` before its declaration in
`tm_packer_align.sv`, which its owner had already fixed in the tree by the next try.

`read_slang` does not know the ECP5 primitives. Yosys's `cells_bb.v` passed with `-v` covers the
PLL and DDR cells, but `TRELLIS_IO`, `OFS1P3DX` and `IFS1P3BX` live in the simulation library, so
`syn/ecp5_stubs.v` declares their ports. Without `(* blackbox *)` on those stubs, `read_slang`
took them as empty modules and flattened the 73 explicit pads (32 DQ per channel, 8 host data
pins and MDIO) and all 110 pad registers away without a warning. The cell statistics showed
no `TRELLIS_IO` at all, and with the attribute they show 73.

`tm_host` has inputs `desc_ready`, `ch_up` and `link_ok` that `tm_chip` does not connect, so
Yosys warns that they have no driver.

## Figures

| Resource | Used | Available | Share |
|---|---|---|---|
| LUT4 (logic, carry and RAM) | 60,374 | 83,640 | 72% |
| DFF | 27,622 | 83,640 | 33% |
| DP16KD | 90 | 208 | 43% |
| TRELLIS_IO | 183 | 365 | 50% |
| IOLOGIC | 156 | 224 | 69% |
| EHXPLLL | 2 | 4 | 50% |
| DCCA (global clocks) | 10 | 56 | |

All 156 I/O registers went into IOLOGIC: 20 IDDRX1F, 18 ODDRX1F on the RGMII and the two SDRAM
clocks, 46 command registers and 64 DQ capture registers. nextpnr promoted ten clocks to the
global network, as planned.

LUT equivalents by instance, from the cell names of the synthesized netlist (a carry cell
counts two LUTs and a distributed RAM four), all instances of a kind together:

| Instances | LUTs | Budget | DFF | DP16KD |
|---|---|---|---|---|
| 2 packers | 13,957 | 10,000 | 7,375 | 32 |
| 4 MACs | 13,744 | 11,200 | 7,350 | 16 |
| 2 reassemblers | 12,313 | 8,400 | 3,727 | 32 |
| 2 SDRAM controllers | 5,651 | 4,000 | 3,316 | 0 |
| host bridge (regs, commands, counters, FIFOs) | 5,100 | 2,500 | 2,850 | 2 |
| classifier | 2,726 | 2,400 | 1,248 | 4 |
| 4 schedulers | 1,701 | 6,000 | 913 | 4 |

With the descriptor manager (4,500) and the trace unit (2,000) still to come, the design would
reach about 67,000 LUTs, 80% of the device against the 61% target. The LUT figures include each
unit's SRAM check logic, about 480 LUTs per 144-bit memory.

## Not checked

No placement or routing was part of this run, so nothing here says whether timing closes.
