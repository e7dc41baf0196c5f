# Register slices on the SDRAM buses

Every segment is striped over both SDRAM channels, so each packer writes 144-bit beats to
the controller on the far side of the die and each reassembler reads from it. In the HeAP
run of commit c373509 the worst `clk_core` path started at controller 0's `ch_up` on the
left edge and crossed the die in one cycle. `tm_chip` now puts `tm_slice` stages (skid
registers) on the write and read requests and the write data, and `tm_pipe` registers on
the write completions and read returns: two stages on a far-side bus and one on a near-side
bus. The status and event inputs of the host are registered in `tm_chip` as well.

## Latency assumptions of the units

We read the three units that sit on these buses for any fixed latency.

- `tm_packer_writer` keeps one request per channel (`req_valid`) until `wr_ready`, counts
  owed data beats from its own accepted requests, and marks a queue's slot done only on a
  completion with the queue's id. No latency is assumed.
- `tm_reasm_engine` reserves room in the channel 1 fill FIFO for every beat it has
  requested and frees it per beat that arrives. `tm_reasm_fill` takes beats only while its
  copy of `ch_up` is high. The extra stages make the reservation last longer but never make
  it short. No latency is assumed.
- `tm_sdram_front` takes a request only while `ch_up` is high and its slot is free, and
  takes write data only for the write it granted, so beats waiting in a slice for another
  write are never taken out of order.

## Channel stop

The packer and the reassembler see `ch_up` through the side's copy in `tm_chip` and a flop
of their own, two core cycles after the controller. When their copy falls they treat every
request they handed over before as lost and send it again. A request handed over while
their copy is low counts as sent (the packer's `taken_down`, the reassembler's `sent` bit,
which the fall clears only in its own cycle). The slices must therefore drop exactly the
requests handed over up to the cycle before the requesters see the fall, and carry every
later one to the controller.

`bus_flush` is a flop set to `side_ch_up && !ch_up`, so it is high for one cycle, the cycle
after the controller's `ch_up` falls. In that cycle the request slices hold `in_ready` and
`out_valid` low and empty every stage. For the rest of the stop they work normally. The
completion and read-return pipes are still cleared for the whole stop
(`!(ch_up && side_ch_up)`), which drops whatever was in flight when the channel went down.

A request in a slice when the channel goes down is dropped and sent again, so the
requesters would have nothing at the controller's port in the first cycle after the stop
unless one of them still held a request in its own register. In `sdram_reset_0` none did.
A packer write waited in the slice behind a full controller slot while the packer's engine
waited for data room, so the packer held nothing.

Both requesters now load their first lost request during the stop. It passes the slices
after the flush, counts as sent, and waits at the controller's port until `ch_up` rises.
The packer sends one such request per channel, because its engine is busy until the
request's beats are read after the stop. The reassembler can send several, limited by the
slice depth and, on channel 1, by its fill FIFO credit. It skips the cycle of the fall, in
which the channel 1 reservation is reloaded. The packer also never offers a data beat while
its copy of `ch_up` is low. Its data FIFO is cleared in that first cycle, but the head is
still valid, and a slice that took it would hand a stale beat to the first write after the
stop.

The cycles around a stop, counted from the first cycle with the controller's `ch_up` low
(cycle 0) and its rise (cycle R), are:

| Cycle | Controller `ch_up` | Side copy | Requester copy | `bus_flush` | Request slices |
|---|---|---|---|---|---|
| -1 | 1 | 1 | 1 | 0 | normal |
| 0 | 0 | 1 | 1 | 0 | take from the requesters, controller ready low |
| 1 | 0 | 0 | 1 | 1 | ready low, every stage emptied |
| 2 | 0 | 0 | 0 | 0 | requesters see the fall, a held request is taken and counts as sent |
| 3 to R-1 | 0 | 0 | 0 | 0 | the first lost requests are sent and wait at the controller's port |
| R | 1 | 0 | 0 | 0 | the controller takes the waiting request |
| R+1 | 1 | 1 | 0 | 0 | normal |
| R+2 | 1 | 1 | 1 | 0 | requesters send the other lost requests and new ones |

By the same count the rule holds for a stop of any length, although every stop in the
testbench lasts through an SDRAM initialisation. With `ch_up` low for cycle 0 alone, the
flush is in cycle 1, where the controller's ready is high but the slices show nothing, and
the requesters see the channel down in cycle 2 only, so whatever they hand over then is
delivered. The flush depends on the requesters' lag, so a change to their `ch_up` register
must move it as well. `bus_flush` and each stage's ready are flops, so no new combinational
path crosses the die. The request flush was a gate of two flops before.

We also considered tagging each slice entry with the requester's view of `ch_up` when it
was taken and dropping the entries tagged up. That drops the same requests with an extra
bit in every stage, so we kept the one-cycle flush.

## Results

| Check | Command | Result |
|---|---|---|
| lint of `tm_chip` | `make lint` | clean |
| slice cells, 1 and 2 stages | `make slice-test` | pass (68 and 136 beats dropped by 57 flushes), the seeded copy fails |
| four-state run | `make sim-4state` | no unknown control output in 1,950 core cycles after reset |
| packer unit tests | `make -C tests/unit/packer RTL=...` | 8 of 8 pass |
| reassembler unit tests | `make -C tests/unit/reasm VJ=1 RTL=...` | 13 of 13 pass |
| testbench cases | `make test TB_JOBS=3` | 51 of 52 pass, `rx_fifo_poison` fails as on the merged main |
| testbench cases, ASIC wrapper bodies | `make test-asic TB_JOBS=2` | 48 of 52 pass, merged main 46 of 52 |
| power-on with one reset pulse, 40 seeds | `make test-boot TB_JOBS=4` | 40 of 40 pass |
| channel stops at 8 seeds | `tb/run_tests.py --seeds 8` | `sdram_reset_0` 8 of 8, `proto_reset_stale_completion` 8 of 8, `sdram_reset_1` 1 of 8 |
| message model, resend allowed while a controller is down | `model/check_variant.sh` on a copy, `CONFIG=1` | pass, 2,435,610 states in 95 s |

The unit test Makefiles leave `tm_secded_locate.sv` and `tm_secded_flip.sv` out of their
`RTL` list and stop in lint, so both runs gave the list with those two files added on the
command line. The two channel-stop cases before and after:

| Case | Merged main | One-cycle flush | With the resend during the stop |
|---|---|---|---|
| `sdram_reset_0` | fail, no request at the port, none pending while down | fail, a stale request pending in cycle 0 only | pass, taken 0 cycles after `ch_up` rose, both stops |
| `sdram_reset_1` | fail, same | fail, same | pass, taken 0 cycles after `ch_up` rose, both stops |

The measure lines of the final run read:

```
MEASURE sdram0 channel stop: request pending at the controller in the last cycle before ch_up rose, pending in the first cycle after, taken
MEASURE sdram0 channel stop: first request taken 0 core cycles after ch_up rose
```

Two probes show that the testbench sees both hazards. With `bus_flush` tied low, stale
requests reach the controller after the stop. Without the gate on the packer's data valid, a
stale beat enters the next write.

| Probe | `sdram_reset_0` | `sdram_reset_1` | `proto_reset_stale_completion` |
|---|---|---|---|
| no request flush | fail, bad FCS | fail, bad FCS | fail, frames out of order |
| data valid not gated by `ch_up` | fail, bad FCS | fail, bad FCS | fail, bad FCS |

`slow_channel`, `phase_step` and `board_reset` pass in both probes.

With the ASIC wrapper bodies, `boot_single_reset`, `rx_fifo_poison`, `rxc_speed` and
`rxc_speed_change` fail with the same first failure before and after this change, and
`sdram_reset_0` and `sdram_reset_1` move from fail to pass.

## Timing of the two requesters

The changes add a term to the packer's pick (`want`) and fire, and change the reassembler's
resend candidates, so we ran both units out of context at 67 MHz, four seeds each, on the
merged main (exported to a scratch folder) and on this change. The command was
`make ooc-tm_packer BUILD=build/ooc_slice` and the same for `tm_reasm`. Fmax is the routed
figure.

| Unit | Commit | Fmax, seeds 1 to 4 (MHz) | LUT4 | FF | DP16KD | Worst path |
|---|---|---|---|---|---|---|
| `tm_packer` | merged main c34516d | 82.56, 80.04, 79.18, 80.70 | 8,291 | 4,318 | 16 | writer pick, `b_qid` to `b_qid` on every seed |
| `tm_packer` | this change | 77.13, 83.63, 81.04, 80.72 | 8,294 | 4,318 | 16 | writer pick to `b_qid` or `c_beats`, staging ring check on seed 3 |
| `tm_reasm` | merged main c34516d | 69.83, 74.13, 73.75, 71.21 | 5,987 | 2,804 | 16 | fill FIFO pointer to `pop`, `u_engine.s1_q` to `last_in` on seed 3 |
| `tm_reasm` | this change | 71.12, 73.53, 69.25, 71.71 | 5,978 | 2,804 | 16 | fill FIFO pointer to `pop` or through the credit to the request register |

Every seed meets 67 MHz before and after. The packer's seed 1 drops by 5.4 MHz on the same
pick path, with 10.05 ns of its 12.97 ns in routing, and seed 2 gains 3.6 MHz, so we read
both as placement spread.

```
clk-to-q  0.40  0.40 Source u_writer.b_qid_TRELLIS_FF_Q_2.Q
routing   0.94  1.33 Net chain_qid[2] (60,88) -> (59,84)
...
routing   1.14 12.67 Net u_writer.rd_any_LUT4_Z_D_..._LUT4_C_Z[2] (61,91) -> (60,83)
setup     0.00 12.97 Source u_writer.b_qid_TRELLIS_FF_Q_3.DI
2.91 ns logic, 10.05 ns routing
```

## Not checked

`sdram_reset_1` at seeds 1 to 4 and 6 to 8 stops before the channel reset, because no
request waits 200 cycles at controller 1 with reads held. It stops there on the merged main
as well, so the case only reaches its check at seed 5 and at its own seed. The netlist
smoke test could not run, because `make synth-chip` stops with `no valid mapping found for
memory tm_chip.g_sdram[1].u_sdram.u_wd_fifo.u_rf.mem`, and it stops the same way on the
merged main (on channel 0's FIFO). The whole chip was not placed and routed. The message model in
the repository still requires the controller to be up for a resend, and the run above used
a copy with that condition removed. The packer and reassembler mutant scripts were not run,
because they build from the same incomplete library list.
