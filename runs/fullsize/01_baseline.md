# First full-size run of the whole design

The first place and route of the complete design, with every unit landed (descriptor
manager, packer, reassembler and MAC included), from the tree of commit 274586c plus the
`keep` attribute on `tm_reset_sync` that the closure work had in its working copy.
`make BUILD=build/integ synth` then `make -j4 BUILD=build/integ PNR_FLAGS="--placer static
--router router2" pnr`, that is without the floorplan script, seeds 1 to 4 side by side.
Yosys took about 9 minutes.

## Utilisation

| Resource | Used | Available | Share | Requirement |
|---|---|---|---|---|
| LUT4 (nextpnr, logic, carry and RAM) | 60,319 | 83,640 | 72% | 51,000 (61%) |
| TRELLIS_COMB (packed logic cells) | 62,633 | 83,640 | 74% | |
| DFF | 32,321 | 83,640 | 38% | |
| DP16KD | 144 | 208 | 69% | 146 (70%) |
| TRELLIS_IO | 183 | 365 | 50% | 177 + oscillator and resets |
| DCCA (global clocks) | 10 | 56 | | |
| EHXPLLL | 2 | 4 | 50% | |

Yosys counted 44,501 LUT4, 3,061 CCU2C and 1,616 TRELLIS_DPR16X4 before packing.

## Timing, seed 2

Seed 2 was the only one whose router finished before this record. Hold: nextpnr reported
no violation.

| Clock | Achieved MHz | Required MHz | Result |
|---|---|---|---|
| clk_core | 47.68 | 50 | FAIL |
| clk_sdram | 111.99 | 125 | FAIL |
| clk_tx | 115.04 | 125 | FAIL |
| clk_tx90 | 143.84 | 125 | pass |
| clk_rx0 | 116.10 | 125 | FAIL |
| clk_rx1 | 84.82 | 125 | FAIL |
| clk_rx2 | 128.47 | 125 | pass |
| clk_rx3 | 111.76 | 125 | FAIL |
| clk_host | 110.85 | 60 | pass |

Worst path of each failing clock (`syn/critical_paths.py` on the JSON report):

```
clk_core: 20.97 ns = 5.88 logic + 15.09 routing, 9 LUT levels
  from u_chip.u_trace.u_ram (96,22) mem.0.13 to u_chip.u_trace.u_ram (34,29) u_check.rdata
clk_sdram: 8.93 ns = 1.66 logic + 7.27 routing, 7 LUT levels
  from g_sdram[1].u_sdram (124,73) u_cmd_fifo.r_ready to u_engine.g_bank[3].u_bank.act_next
clk_tx: 8.69 ns = 1.84 logic + 6.86 routing, 8 LUT levels
  from g_mac[1].u_mac (12,28) u_tx.cur_lo to (8,23) u_tx.cur_bad
clk_rx1: 11.79 ns = 0.76 logic + 11.03 routing, 2 LUT levels
  from g_mac[1].u_mac (19,9) u_rx.count to (60,23) u_rx.lanes
clk_rx3: 8.95 ns = 1.30 logic + 7.65 routing, 5 LUT levels
  from g_mac[3].u_mac (35,20) u_rx_buf.wr_data to (34,23) u_rx_buf.ecc_low_q
```

Routing dominates every failing path. The core clock's worst path is the trace RAM: its 17
block RAMs are spread over half the die (column 96 to column 34), and the 153 outputs meet
in the SECDED correction before the wrapper's output register. MAC 1's receive lanes were
placed at column 60, in the middle of the die, 41 columns from the rest of the MAC, and MAC
3's receive buffer was placed on the left although its PHY is on the right. These are
placement problems that the floorplan (`syn/floorplan.py`) is meant to remove.

## The other seeds

Seeds 1, 3 and 4 did not finish routing. They were stopped by hand after 55 minutes, when
router2's overuse had been growing for the last 20 minutes:

```
seed 1: iter=53  wires=1202475 overused=6078 overuse=6150
seed 3: iter=170 wires=1216718 overused=6280 overuse=6370
seed 4: iter=39  wires=1229257 overused=8258 overuse=8348
```

At 74% of the logic cells, with cells of a unit spread across the die, router2's
congestion on these placements is itself a limit.

The placement picture is `01_seed2_placement.png` (cells coloured by unit).

## What follows

The floorplan, and a register after the DP16KD outputs of the large beat memories so that
their routing gets a cycle of its own, are the fixes that this run points to.
