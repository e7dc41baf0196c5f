# SDRAM controller out of context

`clk_sdram` missed its 167 MHz target on every seed (148.5 to 160.9 MHz at commit 0887dbc).
The worst paths all ran through the engine's command choice: the column decision (`col_go`)
into the DQM and DQ enable pin registers, whose synchronous pin reset Yosys had merged into
the same LUTs, and the precharge and activate decisions into the bank machines' counters.
Every command's condition mixed terms that change only when a request or a bank changes with
the bus and FIFO flags of the current cycle, and each decision fanned out to the pins, the
request registers, four bank machines and the FIFO pops.

## Change

The request and channel terms of each command are now registered a cycle ahead (`c_ready`,
`c_pre_ready`, `c_act_ready`, `n_ready`), built from the next values of the registers they
read. The settle bits, which already marked a cycle after a request or bank change, block a
flag that is out of date in that cycle. DQM and the DQ enable are set whenever a WRITE of the
current request could go, without waiting for the decision. The bank machines take every
command registered, a cycle late, with loads two less, as they already did for column
commands. The drain condition is registered, and the row compare of the current request
against the four bank rows is a register fed from both candidate rows. The command spacing
is unchanged, and the unit test's efficiency figures stayed the same to the cycle at every
step (97.7%, 97.8%, 85.0% and 51.5%, `make -C tests/unit/sdram efficiency`, seed 1). They
were not measured again on the commit before the change. Assertions in the
engine check every command against its full condition and the registered compare against
the direct one.

## Results

`make ooc-tm_sdram_ctrl OOC_FREQ=167 OOC_SEEDS="1 2 3 4"` (one synthesis with
`synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --placer static` per seed, clocks from `syn/ooc/tm_sdram_ctrl_clocks.py`:
`clk_core` 67 MHz, `clk_sdram` and `clk_sdram_rd` 167 MHz). Final figures after routing.

| Commit | Seed | `clk_sdram` (MHz) | `clk_core` (MHz) |
|---|---|---|---|
| 0887dbc (before) | 1 | 148.5 | 101.5 |
| | 2 | 158.6 | 103.1 |
| | 3 | 160.9 | 97.7 |
| | 4 | 149.9 | 96.5 |
| 02afb28 (after) | 1 | 177.4 | 96.1 |
| | 2 | 167.5 | 103.0 |
| | 3 | 178.7 | 101.1 |
| | 4 | 176.4 | 101.7 |

Both clocks meet their targets on all four seeds at 02afb28. Seed 2 passes `clk_sdram` by
0.5 MHz.

| Resource (nextpnr, seed 1) | Before | After |
|---|---|---|
| LUT4 (logic, carry and distributed RAM) | 3,016 | 3,035 |
| TRELLIS_FF | 1,765 | 1,780 |
| TRELLIS_RAMW (crossing FIFOs) | 80 | 80 |
| DP16KD | 0 | 0 |

The steps in between, each on its own commit of this branch (seeds 1 and 4 only for the first
two), show how the limit moved:

| Step | Seeds 1, 2, 3, 4 (MHz) | Worst path afterwards |
|---|---|---|
| `c_ready` and DQM/DQ enable without `col_go` | 157.9, -, -, 144.5 | precharge and activate choice into the bank counters |
| bank counters from registered strobes | 148.6, -, -, 145.6 | bank flags (gated by the registered strobes) into the command pins |
| bank flags registered whole, precharge and activate ready flags | 149.1, 162.9, 157.0, 152.4 | read-in-flight count through the drain condition into the bank flags |
| drain condition registered, per-bank row compare | 165.4, 164.1, 149.6, 157.6 | request registers and bank flags through the settle bits into the ready flags |
| settle bits out of the ready flags' next state | 158.5, 156.5, 160.4, 161.5 | current request's row through the compare into the ready flags |
| registered row compare | 162.0, 175.3, 173.8, 152.1 | next request's row through the row multiplexer into the compare |
| compare on both rows, then choose | 177.4, 167.5, 178.7, 176.4 | see below |

## Worst paths at 02afb28

`clk_sdram`, as nextpnr reported them (source and sink cells traced to the RTL through the
`src` attributes of the synthesized netlist):

| Seed | Path | Delay |
|---|---|---|
| 1 | `n.row` through a 12-bit compare into `row_match` | 5.63 ns, 1.65 ns logic |
| 2 | `down_req` synchronizer output through `c_load`, `n_load` and the command FIFO pop into its `r_valid` register (`tm_afifo`) | 5.97 ns, 2.03 ns logic |
| 3 | `CAPTURE` copy (`tm_cfg_sync`) through the tap multiplexer into `tap` (`tm_sdram_rdpath`) | 5.60 ns, 1.48 ns logic |
| 4 | `n.row` through a 12-bit compare into `row_match` | 5.66 ns, 1.65 ns logic |

```
Info: Max frequency for clock 'clk_sdram': 167.48 MHz (PASS at 167.00 MHz)
Info: 2.03 ns logic, 3.94 ns routing
```

`clk_core` is limited by the front end on three seeds: a requester's valid through the round
robin and the command FIFO push into the enable of the request counters (10.4 ns on seed 1,
2.38 ns logic and 8.03 ns routing). On seed 2 it is the write-data FIFO output through the
beat check (`tm_beat_ecc_dec`) into `ecc_double`.

## Not checked

The `clk_sdram_rd` to `clk_sdram` transfer is not in this build, because its source is the
DQ input register in the FPGA top. The DQ output data and enable registers stay in the
fabric (the timing budgets page gives the reason), so their route to the pads is not timed
here either. The full design was not placed and routed on this branch.

# Poison table

The controller now keeps a table of beats written with an uncorrectable error and reads them
back with poisoned check bits (`tm_sdram_poison`, see the unit page). Read beats carry their
beat address through the read-data FIFO, and the read path holds the address of each READ in
one of eight slots while the tag in the capture delay line carries the slot number.

The first version had 16 fully associative entries and carried the whole 20-bit address in
every stage of the delay line. It added about 1,200 LUT4 and 900 flip-flops, most of them in
the table's two sets of 20-bit compares (805 LUT4 for the table alone, `synth_ecp5` of
`tm_sdram_poison` by itself, against 421 with eight entries). `clk_core` kept its margin, but
`clk_sdram` failed on three seeds. Its worst paths were the engine's own (the down request and
`any_col` into the bank machines' precharge flags, and the next row through the row compare),
with the same 1.65 to 1.84 ns of logic as before and more routing. With eight entries and the slot number in the delay line, `clk_sdram` passes
on three seeds and misses on seed 2 by 0.3 MHz.

`make ooc-tm_sdram_ctrl OOC_FREQ=167` (seeds 1 to 4, clocks from
`syn/ooc/tm_sdram_ctrl_clocks.py`, `clk_core` at 67 MHz and both SDRAM clocks at 167 MHz). The
before run is the same command on an export of bfc4a58. Final figures after routing.

| Commit | Seed | `clk_sdram` (MHz) | `clk_core` (MHz) |
|---|---|---|---|
| bfc4a58 (before) | 1 | 169.3 | 102.0 |
| | 2 | 171.0 | 101.1 |
| | 3 | 167.6 | 88.3 |
| | 4 | 152.8 | 99.4 |
| 73104b6 (16 entries) | 1 | 165.0 | 97.3 |
| | 2 | 164.7 | 96.8 |
| | 3 | 164.0 | 93.9 |
| | 4 | 168.1 | 98.1 |
| 7465497 (8 entries, slots) | 1 | 173.7 | 97.2 |
| | 2 | 166.7 | 99.7 |
| | 3 | 171.5 | 98.8 |
| | 4 | 182.2 | 93.7 |

Note that the base commit itself misses `clk_sdram` on seed 4, so the margin of this clock
was already thin.

| Resource (nextpnr, seed 1) | bfc4a58 | 73104b6 | 7465497 |
|---|---|---|---|
| LUT4 (logic, carry and distributed RAM) | 3,018 | 4,225 | 3,718 |
| TRELLIS_FF | 1,780 | 2,696 | 2,410 |
| TRELLIS_RAMW (crossing FIFOs) | 80 | 85 | 85 |
| DP16KD | 0 | 0 | 0 |

Worst paths at 7465497:

| Seed | `clk_sdram` | `clk_core` |
|---|---|---|
| 1 | down request synchronizer into a bank's precharge flag, 5.76 ns | request holding register through the round robin into a request counter, 10.3 ns |
| 2 | `any_col` into a bank's precharge flag, 6.00 ns | request holding register through the round robin into a request counter, 10.0 ns |
| 3 | next row through the compare into `c_conf_next`, 5.83 ns | write-data FIFO output through the beat check into the poison table's update register, 10.1 ns |
| 4 | down request synchronizer into a bank's precharge flag, 5.49 ns | request holding register through the round robin into a request counter, 10.7 ns |

```
Info: Max frequency for clock 'clk_sdram': 166.72 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock  'clk_core': 99.70 MHz (PASS at 67.00 MHz)
Info: 1.65 ns logic, 4.34 ns routing
```

The read lookup does not show among the worst `clk_core` paths, because the beat waits a
cycle in the return register while the table is searched.

We also ran 16 entries with the slot change (7465497 with `POISON_ENTRIES` set to 16, an
export that was not committed). `clk_sdram` reached 171.7, 177.1, 178.5 and 161.0 MHz and
`clk_core` 96.5, 95.9, 92.9 and 94.7 MHz on seeds 1 to 4, with 4,170 LUT4 on seed 1. So the
`clk_sdram` loss of the first version came from the full addresses in the delay line, and
sixteen entries also pass on three seeds, at about 450 LUT4 more than eight. We kept eight
entries for the area.

# Write-data FIFO in block RAM (2026-12-21)

The write-data crossing FIFO (`u_wd_fifo`, 16 x 144, `clk_core` to `clk_sdram`) moved from
distributed RAM to DP16KD behind a registered read port (`tm_afifo` with `REG_READ`). The
engine starts a column write on `r_level` of that FIFO, which counts only beats that can be
popped back to back, and the front end reserves room by `w_level`, which still counts every
beat until its pop. The read FIFO (`u_rd_fifo`, 16 x 154) was moved as well and then moved
back, for the timing below.

`make ooc-tm_sdram_ctrl` on seeds 1 to 4 side by side (`clk_core` 67 MHz, `clk_sdram` and
`clk_sdram_rd` 167 MHz). The base commit 3ac2414 and the two single-FIFO variants were run
with `syn/ooc/ooc.sh` from exported copies. Final figures after routing, `clk_sdram` in MHz.

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 3ac2414, both FIFOs distributed | 173.70 | **166.72** | 171.53 | 182.22 |
| both in block RAM, first `r_level` (041015d) | **162.34** | **163.13** | **160.21** | 168.10 |
| both in block RAM (8229bb0) | **162.34** | 167.98 | **166.53** | **157.85** |
| read FIFO alone in block RAM | 173.82 | 168.78 | **164.72** | 178.06 |
| write-data FIFO alone (final) | 169.61 | 177.84 | 174.46 | 172.89 |

Misses in bold. `clk_core` met 67 MHz in every run, from 88.0 to 103.6 MHz, and on the final
RTL it reached 101.81, 101.14, 92.19 and 94.84 MHz.

The first version computed `r_level` from this cycle's pop through the Gray decode and two
adders, and that path was the worst on seeds 1 to 3:

```
u_wd_fifo.g_reg.fptr -> port_next -> re -> visible - re + 2 (two CCU2C chains) -> r_level
Info: Max frequency for clock 'clk_sdram': 162.34 MHz (FAIL at 167.00 MHz)
```

8229bb0 picks `r_level` from two counts that come from registers, and no FIFO path was among
the worst after it. With both FIFOs in block RAM the misses were then the engine's own paths,
the next request's row through the bank compare into `c_conf_next` (seed 1, 6.16 ns, eight
LUT levels) and a settle bit through the bank flags into a bank's precharge register (seed 4,
6.34 ns). Those paths were not changed here, and they meet with either FIFO alone, so we read
the misses as placement spread from the nine DP16KD and their 300 head flip-flops beside the
engine. The read FIFO stays in distributed RAM, because the write-data FIFO alone met on every
seed and the read FIFO alone on three.

| Resource | Before (3ac2414) | After (write-data FIFO) | Both FIFOs |
|---|---|---|---|
| LUT4 | 2,786 | 2,838 | 2,814 |
| TRELLIS_FF | 2,410 | 2,574 | 2,738 |
| CCU2C | 211 | 218 | 221 |
| TRELLIS_DPR16X4 | 85 | 49 | 10 |
| DP16KD | 0 | 4 | 9 |

Yosys counts of the out-of-context synthesis. On the final RTL the worst `clk_sdram` paths
are the engine's: the next request's row into a bank's precharge flag (seeds 1 and 4, about
5.9 ns with 1.65 ns of logic), the output of `u_ctl_sync` through a carry chain (seed 2) and
the column strobe into the next command register (seed 3).

The efficiency test (`make -C tests/unit/sdram efficiency`, seed 1) gives 97.7%, 97.6%, 83.8%
and 51.4% of busy cycles on the final RTL, the same to the cycle as on 3ac2414. With both
FIFOs in block RAM it gave 97.8%, 97.9%, 84.0% and 50.2%, the last one lower because each
read beat reached the core a cycle later. The full design was not placed with this change.
