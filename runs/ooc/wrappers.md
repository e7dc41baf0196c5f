# Out-of-context timing with the split beat correction

The FPGA bodies of `tm_sram_1c` and `tm_sram_2c` now locate the syndrome of a 144-bit beat
before the second-stage register and flip the faulty bit after it (commit 56b5fec). Before,
the DP16KD output (4.26 ns clock to output) went through the whole correction into that
register, which limited the packer to 65.4 MHz on one of four seeds. We ran the packer and the
reassembler out of context on four seeds at 67 MHz, and the 2,048 x 144 wrapper alone on two.

Commands, from the worktree at commit 56b5fec:

```
make ooc-tm_packer OOC_SEEDS="1 2"; make ooc-tm_packer OOC_SEEDS="3 4"
make ooc-tm_reasm OOC_SEEDS="1 2"; make ooc-tm_reasm OOC_SEEDS="3 4"
make ooc-tm_mac                     (at commit dac85e3, same RTL)
yosys: read_slang ... --top tm_sram_1c -G DEPTH=2048 -G WIDTH=144 -G CODE=1; synth_ecp5 -nowidelut
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 67 --seed 1 (and 2)
```

## Results

Routed Fmax of `clk` as nextpnr reported it after routing, target 67 MHz.

| Unit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|---|---|
| Write packer | 81.71 | 76.32 | 81.78 | 80.67 | 7,731 | 4,154 | 16 |
| Reassembler | 70.37 | 69.67 | 69.44 | 73.06 | 5,781 | 2,755 | 16 |
| `tm_sram_1c` 2,048 x 144, beat | 93.60 | 93.94 | | | 694 | 573 | 16 |
| MAC, `clk_core` | 95.65 | 99.21 | 98.64 | 100.51 | 3,586 | 2,099 | 4 |
| MAC, `clk_rx` (target 167) | 191.75 | 186.71 | 190.62 | 188.15 | | | |
| MAC, `clk_tx` (target 167) | 171.00 | 163.64 | 178.25 | 168.52 | | | |

Before the change, `runs/ooc_units.md` lists the packer at 70.1, 67.3, 68.8 and 65.4 MHz and
the reassembler at 71.7 and 70.7 MHz (seeds 1 and 2), and the wrapper alone at 81.8 MHz on
seed 1 (`runs/platform/wrapper_ooc.md`). Those packer and reassembler figures come from the
units' RTL of that time, which has changed since, so only the wrapper row compares like with
like. The LUT4 and FF figures are nextpnr's packed counts.

## Worst paths

nextpnr reports only the worst path of each clock. In every packer and reassembler run it no
longer starts at a wrapper.

| Run | Worst path | Logic / routing (ns) |
|---|---|---|
| Packer, seeds 1 to 4 | `u_writer.b_qid` to `u_writer.b_qid`, through the writer's pick of the next queue | 2.91 / 9.32 (seed 1), 2.91 / 10.19 (seed 2) |
| Reassembler, seeds 1, 3 | `u_engine.s1_q` to `u_engine.k1`, through a `u_commit` distributed RAM read and a carry chain | 4.78 / 9.43 (seed 1) |
| Reassembler, seed 2 | `u_fill.u_fifo.wptr` to `u_fill.u_fifo.pop`, through the engine's slot logic | 4.57 / 9.78 |
| Reassembler, seed 4 | `u_engine.s1_q` to the register-bus response | 3.42 / 10.27 |
| `tm_sram_1c` alone, seed 1 | DP16KD `DOB0` (4.26 ns) through the bypass multiplexer and the syndrome into `held_double`, seven LUT levels | 5.70 / 4.98 |
| MAC `clk_core`, seeds 1 to 4 | receive FIFO (`u_rx_buf.u_ram`, a `tm_sram_2c`) DP16KD output through the syndrome into `held_double` or `held_single` | 5.52 / 4.93 (seed 1) |

The MAC's `clk_core` path is the worst path that starts at a wrapper in these runs, at 10.45 ns
against the 14.9 ns period. Inside the
units, the wrapper's paths have at least the slack of the unit's reported worst path, but
their own figure is not reported. The new flip after the register adds one LUT level in front
of each consumer of `rdata`, which these runs include.

The MAC misses `clk_tx` on seed 2 (163.64 MHz against 167). That path runs from the transmit
logic (`u_tx.cur_sop`) into a register of the MAC's clock divider (`u_div`), not through an
SRAM wrapper. `runs/ooc_units.md` lists a `clk_tx` miss on two seeds before this change.

## Not run

The full-size place and route was not run with this change.
