# tm_mac out of context

`make ooc-tm_mac` synthesizes the MAC alone (Yosys 0.69, `synth_ecp5 -nowidelut`) and places
and routes it with nextpnr-ecp5 0.11 (`--placer static`) on seeds 1 to 4 side by side. The
clocks come from `syn/ooc/tm_mac_clocks.py`: 67 MHz for `clk_core` and 167 MHz for `clk_rx` and
`clk_tx`, a third above 50 and 125 MHz.

## Cause and fix

On the starting commit (0887dbc) `clk_tx` missed 167 MHz on seeds 2 and 4. Both worst paths ran
from the transmit engine's state index through the pause-frame byte lookup into the line byte
register, eight LUT levels with 1.65 ns of logic and 4.4 to 4.5 ns of routing. The FCS byte of a
pause frame was also selected by the index, from the CRC of the byte sent a cycle earlier, into
the same register.

We made three changes to the transmit engine, placed after each:

1. ad5b38f: the pause byte is looked up one step ahead into its own register, the CRC takes
   each pause byte in the step it is sent, and the FCS is shifted out of the CRC register.
   `clk_tx` met on all four seeds (173.3, 174.3, 173.8, 171.6 MHz), but `clk_rx` missed on
   seed 1 (154.9 MHz) in the Gray decode of the returned read pointer, which Yosys built as
   one XOR chain through all ten bits. 08a268e decodes it in two registered steps.
2. 08a268e: `clk_rx` met on every seed, and `clk_tx` gave 168.9, 168.0, 166.7 and 170.1 MHz,
   a miss on seed 3. The worst paths now ran from the pause index through the byte lookup
   into the pause byte register (seven LUT levels).
3. 594e1dd: the byte after the pause byte is kept decoded, as constant bits and a one-hot
   pick of an address or quanta byte, and a single CRC update takes either the data byte a
   cycle late or the pause byte at once. This also removed one of two CRC trees.

The receive write port was changed for the full design, where `clk_rx1` reached 98.8 MHz on a
`wr_data` net of 4.9 ns into the check-bit encoders. The check bits are now encoded from the
front end's beat register in 16-bit groups and XORed a cycle later, so no `wr_data` bit feeds an
encoder and each step has at most two LUT levels. Out of context that path no longer appears
among the worst of any seed. The full design was not placed again here, so the figure at
125 MHz is not known.

## Results

| Seed | `clk_core` before | after | `clk_rx` before | after | `clk_tx` before | after |
|---|---|---|---|---|---|---|
| 1 | 86.5 | 89.3 | 194.3 | 193.7 | 169.7 | 177.2 |
| 2 | 86.2 | 90.1 | 179.1 | 194.0 | 164.0 | 182.2 |
| 3 | 83.2 | 87.7 | 188.8 | 181.7 | 172.0 | 177.2 |
| 4 | 89.2 | 87.4 | 189.8 | 193.6 | 162.3 | 172.1 |

Figures in MHz. Before is commit 0887dbc, after is commit 594e1dd. Every clock meets its
target on all four seeds. Seeds 1 and 3 ran together (`OOC_SEEDS="1 3"`) and seeds 2 and 4
together, to stay within four jobs beside another run, and both syntheses gave the same
netlist.

| Resource | before | after |
|---|---|---|
| LUT4 (Yosys) | 2,418 | 2,421 |
| TRELLIS_FF | 2,053 | 2,164 |
| CCU2C | 196 | 199 |
| TRELLIS_DPR16X4 | 135 | 135 |
| TRELLIS_COMB (nextpnr) | 3,814 | 3,827 |
| DP16KD | 4 | 4 |

The extra flip-flops are mainly the group check bits, the pointers and levels of the length
FIFO, the second Gray step and the pause byte registers.

## Worst paths after the change

| Clock | Seeds | Path | Logic, routing |
|---|---|---|---|
| `clk_tx` | 1, 3 | line and frame state of `tm_mac_tx` into its own registers, 7 LUT levels | 1.65 ns, 3.99 ns |
| `clk_tx` | 2, 4 | nibble phase counter into the TXC pattern register of the pin stage | 2.36 ns, 3.1 to 3.5 ns |
| `clk_rx` | 1, 3 | frame verdict in `tm_mac_rx` (type and length compares into `len_bad`) | 2.0 ns, 3.2 to 3.5 ns |
| `clk_rx` | 2 | length FIFO write pointer into its registered flags | 1.85 ns, 3.30 ns |
| `clk_rx` | 4 | synchronized hold into the front end's verdict registers | 1.29 ns, 3.87 ns |
| `clk_core` | 1 to 4 | receive SRAM output (DP16KD, about 4.3 ns clock to output) through the SECDED check of `tm_sram_2c` | 6.2 ns, 4.9 to 5.3 ns |

```
Info: Max frequency for clock   'clk_tx': 172.09 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock   'clk_rx': 193.57 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk_core': 87.37 MHz (PASS at 67.00 MHz)
```

(seed 4, the lowest `clk_tx`)

## Not checked

Only these four seeds were run, and only out of context. The full design was not placed with
the new RTL, so whether `clk_rx` of each port now meets 125 MHz there is still open.

# Transmit FIFO in block RAM (2026-12-21)

The transmit FIFO (`u_tx_fifo`, 32 x 139, `clk_core` to `clk_tx`) moved from distributed RAM
to DP16KD behind a registered read port (`tm_afifo` with `REG_READ`, commit 6641045, with the
`r_level` timing fix of 8229bb0). The transmit engine starts a frame on the synchronized eop
count or on `r_level`, and both stay safe, because `r_level` only counts beats that can be
popped back to back. A beat reaches the FIFO head one `clk_tx` cycle later than before.

`make ooc-tm_mac` on seeds 1 to 4 side by side, with `clk_core` at 67 MHz and `clk_rx` and
`clk_tx` at 167 MHz. The resources are the Yosys counts of the out-of-context synthesis.
Before is 3ac2414, synthesized from an exported copy and not placed.

| Resource | Before (3ac2414) | After |
|---|---|---|
| LUT4 | 2,404 | 2,262 |
| TRELLIS_FF | 2,211 | 2,374 |
| CCU2C | 191 | 205 |
| TRELLIS_DPR16X4 | 135 | 65 |
| DP16KD | 4 | 8 |

| Seed | `clk_core` | `clk_rx` | `clk_tx` |
|---|---|---|---|
| 1 | 93.99 | 203.00 | 172.71 |
| 2 | 99.20 | 202.92 | 179.99 |
| 3 | 100.22 | 198.57 | 177.71 |
| 4 | 102.59 | 199.84 | 187.02 |

Figures in MHz after routing. Every clock meets its target on all four seeds, and no reported
worst path touches the transmit FIFO. `clk_tx` is limited by the nibble phase counter into the
TXC pattern register (seeds 1 to 3) and by the engine's byte load into `cur_bad` (seed 4),
`clk_rx` by the frame verdict and the length FIFO flags, and `clk_core` by the receive SRAM's
SECDED check, as before. The first version of the FIFO, which computed `r_level` from this
cycle's pop through two carry chains, also met every clock here (lowest `clk_tx` 177.65 MHz)
but missed `clk_sdram` in the controller.

The full design was not placed with this change.

## FCS check ending a frame with TX_ER

The transmit engine's line byte, enable and error flag now pass one more register stage on
`clk_line`, and the error flag of a data frame's last byte is ORed with the CRC residue check,
so a frame whose FCS fails leaves with TX_ER on that byte (commit 17a622d). The residue
compare, which the end-of-frame counters already had, is shared.

`make ooc-tm_mac` with `OOC_SEEDS="1 2 3"` on 17a622d, three seeds because the task had three
cores, and the same target on an exported copy of 02e7a3a with seed 1 only. The resources are
the Yosys counts, and LUT4 (packed) is nextpnr's count of seed 1.

| Resource | Before (02e7a3a) | After (17a622d) |
|---|---|---|
| LUT4 | 2,404 | 2,385 |
| TRELLIS_FF | 2,211 | 2,223 |
| CCU2C | 191 | 193 |
| TRELLIS_DPR16X4 | 135 | 135 |
| DP16KD | 4 | 4 |
| LUT4, packed by nextpnr | 3,596 | 3,581 |

| Seed | `clk_core` before | `clk_core` after | `clk_rx` before | `clk_rx` after | `clk_tx` before | `clk_tx` after |
|---|---|---|---|---|---|---|
| 1 | 99.94 | 101.67 | 190.26 | 189.32 | 172.03 | 180.93 |
| 2 | not run | 101.31 | not run | 179.73 | not run | 171.82 |
| 3 | not run | 99.87 | not run | 186.29 | not run | 184.84 |

Figures in MHz after routing, against 67 and 167 MHz. Every clock meets its target on the
three seeds. The worst `clk_tx` path of seed 2 is still the nibble phase counter into
`tx_ctl`, and the new check is on no reported worst path. Seed 4 was not run, and the full
design was not placed with this change.
