# tm_mac out of context

`make ooc-tm_mac` synthesizes the MAC alone (Yosys 0.69, `synth_ecp5 -nowidelut`) and places
and routes it with nextpnr-ecp5 0.11 (`--placer static`) on seeds 1 to 4 side by side. The
clocks come from `syn/ooc/tm_mac_clocks.py`: 67 MHz for `clk_core` and 167 MHz for `clk_rx` and
`clk_tx`, a third above 50 and 125 MHz.

## Cause and fix

On the starting commit (0887dbc) `clk_tx` missed 167 MHz on seeds 2 and 4. Both worst paths ran
from the transmit engine's state index through the pause-frame byte lookup into the line byte
register, eight LUT levels with 1.65 ns of logic and 4.4 to 4.5 ns of routing. The FCS byte of a
pause frame was also selected by the index from the CRC of the byte sent a cycle earlier, on
the same register. We now look the pause byte up one step ahead into its own register, let the
CRC take each pause byte in the step it is sent, and shift the FCS out of the CRC register, so
the line byte register sees only one-hot state gating of registered bytes.

The first placement after that change (ad5b38f) met `clk_tx` on every seed but missed `clk_rx`
on seed 1 (154.9 MHz). The worst path was the Gray decode of the read pointer returned from the
core, which Yosys built as one XOR chain through all ten bits (nine LUT levels). The decode now
takes two registered steps, which only delays the free space by a cycle.

The receive write port was changed for the full design, where `clk_rx1` reached 98.8 MHz on a
`wr_data` net of 4.9 ns into the check-bit encoders. The check bits are now encoded from the
front end's beat register in 16-bit groups and XORed a cycle later, so no `wr_data` bit feeds an
encoder and each step has at most two LUT levels. Out of context this path is the worst
`clk_rx` path on seed 4 only (1.48 ns logic, 3.36 ns routing). The full design was not placed
again here, so the figure at 125 MHz is not known.

## Results

| Seed | `clk_core` before | after | `clk_rx` before | after | `clk_tx` before | after |
|---|---|---|---|---|---|---|
| 1 | 86.5 | 87.9 | 194.3 | 200.2 | 169.7 | 168.9 |
| 2 | 86.2 | 86.4 | 179.1 | 193.3 | 164.0 | 168.0 |
| 3 | 83.2 | 90.6 | 188.8 | 193.7 | 172.0 | 166.7 |
| 4 | 89.2 | 85.7 | 189.8 | 207.0 | 162.3 | 170.1 |

Figures in MHz. Before is commit 0887dbc, after is commit 08a268e, whose MAC RTL is unchanged
in the later commits of this round. Every clock meets its target on at least three of four
seeds. `clk_tx` misses by 0.3 MHz on seed 3, and its margin is 1 to 2 % on the other seeds.
The run on ad5b38f, with the same transmit RTL, gave 173.3, 174.3, 173.8 and 171.6 MHz for
`clk_tx`, so placement alone moves it by about 4 %.

| Resource | before | after |
|---|---|---|
| LUT4 (Yosys) | 2,418 | 2,495 |
| TRELLIS_FF | 2,053 | 2,152 |
| CCU2C | 196 | 196 |
| TRELLIS_DPR16X4 | 135 | 135 |
| TRELLIS_COMB (nextpnr) | 3,814 | 3,891 |
| DP16KD | 4 | 4 |

The extra flip-flops are mainly the group check bits, the pointers and levels of the length
FIFO, the second Gray step and the pause byte register.

## Worst paths after the change

| Clock | Seeds | Path | Logic, routing |
|---|---|---|---|
| `clk_tx` | 1, 2, 4 | pause byte index (or `gigabit` through the step enable) into the pause byte register, 7 LUT levels | 1.65 ns, 4.2 to 4.3 ns |
| `clk_tx` | 3 | line and frame state into the line byte register, 7 LUT levels | 1.65 ns, 4.34 ns |
| `clk_rx` | 1, 2, 3 | frame verdict in `tm_mac_rx` (type and length compares into `len_bad`) | 2.02 ns, 3.0 to 3.2 ns |
| `clk_rx` | 4 | `beat_data` into the group check bits | 1.48 ns, 3.36 ns |
| `clk_core` | 1 to 4 | receive SRAM output (DP16KD, 4.26 ns clock to output) through the SECDED check of `tm_sram_2c` into `rerr_double` | 5.9 to 6.2 ns, 4.8 to 5.7 ns |

```
ERROR: Max frequency for clock   'clk_tx': 166.72 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock   'clk_rx': 193.69 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk_core': 90.56 MHz (PASS at 67.00 MHz)
```

(seed 3, the only miss)

## Not checked

Only these four seeds were run, and only out of context. The full design was not placed with
the new RTL, so whether `clk_rx` of each port now meets 125 MHz there is still open.
