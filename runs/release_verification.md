# Verification runs for the release

## Commit d7dc38e, version 1.5

`make -k -j4 release TB_JOBS=3` from a fresh clone of commit d7dc38e, with an empty build folder,
on the 15-core build machine, 18:45 to 19:50, beside a few probe simulations (load 6 to 14).
Verilator 5.046, Icarus 13, Yosys 0.69 on one thread, rumur (Debian package), nextpnr-ecp5
0.11.1. The place-and-route part is `runs/fullsize/14_release_1_5.md`. One step failed:
`make ooc-all`, because the reassembler misses 67 MHz on seed 1 (66.4 MHz) and the SDRAM
controller's `clk_sdram` misses 167 MHz on seeds 3 and 4 (`runs/ooc_units.md`).

| Run | Command | Result |
|---|---|---|
| CI cases and harness self-test | `make test` | 101 of 101 cases and the harness self-test pass, none listed as failing |
| ASIC wrapper bodies | `make test-asic` | the same 101 cases and the self-test pass |
| power-on with one pulse | `make test-boot` | 40 of 40 seeds pass |
| line coverage | `make coverage` | 96.6% (4,743 of 4,910 lines), required 90% |
| four-state run | `make sim-4state` | no unknown control output in 1,950 core cycles after reset |
| protocol models | `make model` | 5 runs pass: `messages_skip` 56 s, `messages_skip_long` 30 s, `messages_reset` 82 s, `pipeline_all` 46 s, `pipeline_free` 27 s |
| SECDED equivalence | `make formal-secded` | encoder and syndrome equal to their reference bodies at the eight widths in use, the planted bug found |
| netlist smoke | `make synth-chip sim-netlist` | harness self-test and smoke pass on the netlist |
| full-length runs | `make test-full` | 29 of 29 pass (table below) |
| board top at its package pins | `make test-board` | 8 of 8 board cases and 39 of 39 `tm_chip` cases pass, each with the harness self-test |
| board-top planted fault | `make test-board-fault` | RXD nibbles swapped at the IDDRX1F: `board_smoke` fails with `tb.timeout`, caught |
| unit testbenches | `make unit-test` | every one of the ten passes, `age_since_rev` of the reassembler failing as listed there |
| scheduler at 1 Mb/s | `make unit-sched-long` | `rate_low` passes (19 s) |
| out of context | `make ooc-all` | fails: reassembler 66.4 MHz on seed 1, SDRAM controller `clk_sdram` on seeds 3 and 4 (`runs/ooc_units.md`) |
| place and route, crossings, interfaces, bitstream | `make pnr bitstream` | committed seed 3 and seed 2 meet every clock and hold, seeds 1 and 4 miss `clk_rx2`; 2,342 crossings and every interface pass; bitstream packs (run 14) |

| Case | Out | Loss, pause | Wall time |
|---|---|---|---|
| `full_1518` | 624.3 to 625.0 Mb/s per port, 5,438,994 of 5,440,512 bytes over 17.4 ms, shaping off | none | 77 s |
| `full_1518_throttled` | 602.7 Mb/s per port with the egress held by pause frames: the rate checks fire, as the case requires | none | 73 s |
| `full_64` | 624.4 to 625.1 Mb/s per port, 5,437,952 bytes out for 5,439,488 in over 17.4 ms | none | 70 s |
| `full_lockstep_2q` | 986.4 and 985.0 Mb/s on ports 1 and 3 (986.4 offered) | none | 39 s |
| `full_lockstep_3q` | 830.6 Mb/s on each of three ports (833.1 offered) | none | 38 s |
| `full_shape_32q` | all 32 queues shaped, 600.1 Mb/s per port | none | 119 s |
| `full_shape_rates` | 1.0, 880.2 and 965.2 Mb/s out on ports 1 to 3 over 25 ms, each within its bounds | none | 108 s |
| `full_shape_backlog` | queue 17 shaped to 100 Mb/s at 100.0 over 30 ms, the other queue of that port 4.0 Mb/s | none lost | 155 s |
| `latency_flush_limit` | six probes, 15.73 us at worst, early flush off | | 9 s |
| `latency_rated_probes_long` | 600 probes, 18.13 us at worst, mean 10.18 us | none | 164 s |
| `latency_overload_probes_long` | 600 probes, 15.62 us at worst, mean 10.04 us | none | 166 s |
| `latency_rated_probes_seed4`, `_seed5`, `_seed7` | 600 probes each, 17.05, 18.17 and 17.00 us at worst | none | 160 s each |
| `latency_overload_probes_seed1`, `_seed5`, `_seed6`, `_seed8` | 600 probes each, 16.67, 16.89, 16.50 and 16.47 us at worst | none | 165 s each |
| `latency_overload_short_seed*` (nine) | 12 probes each, 17.89 us at worst (seed 877) | none | 6 s each |
| `proto_free_pool` | held, then drained | none lost, pause only while held | 630 s |
| `admission_floor` | every port paused at the floor, then drained | none lost, free list never empty | 632 s |

The listed failures of 1.4 (`latency_overload_probes_seed5`, `latency_rated_probes_seed7`) and
the new first-frame and short overload cases that fail on 0b376aa all pass, and
`tests/known_fail.txt` lists no case.

## Commit 94e1bce, version 1.4

Only `make pnr bitstream` ran from a clean clone (run 13). The top-level cases ran on a build
of 94e1bce's RTL with the testbench change of the SDRAM stop cases: 88 of 88 CI cases passed
(`tb/run_tests.py --jobs 3`). The long latency probe cases ran at their own seeds and seeds 1
and 4 to 13 (`runs/sdram_request_latency.md`). The unit testbenches of the packer, the
reassembler, the SDRAM controller and the age scan pass at head. Not run on 1.4: test-full's
throughput cases, test-asic, test-boot, the board runs, coverage, the four-state run, the
netlist smoke test, the protocol models and ooc-all.

## Commit aa6955a, version 1.3

`make -k -j4 release TB_JOBS=3` from a fresh clone of commit aa6955a, with an empty build
folder, on the 15-core build machine, beside unit tests, a synthesis of another commit and one
`.ci/run` (load 5 to 12). Verilator 5.046, Icarus 13, Yosys 0.69 on one thread, rumur (Debian
package), nextpnr-ecp5 0.11.1. The place-and-route part is `runs/fullsize/12_release_1_3.md`.
Two steps failed. `make sim-4state` stopped in Icarus, which refuses a variable index into a
two-dimensional packed array in the packer's new age order (`tm_packer_writer.sv` lines 810,
834, 848 and 879, "Array index expressions must be constant here"), and `make ooc-all` failed
because `tm_sdram_ctrl` met clk_sdram on two of four seeds. Commits 4b77c6e and 098847f (merged
in c6948e0) write those vectors flat with concatenated indices; there `make sim-4state` passes,
`make test` passes 88 of 88 and the packer unit tests pass. Its synthesis is not the netlist
that was placed and routed: 56,499 LUT4 and 3,431 CCU2C against 56,398 and 3,426 at aa6955a,
the flip-flops and block RAMs equal. The first of the two, with computed indices, had given
56,859 LUT4.

| Run | Command | Result |
|---|---|---|
| CI cases and harness self-test | `make test` | 88 of 88 cases and the harness self-test pass, no listed failure among them |
| ASIC wrapper bodies | `make test-asic` | the same 88 cases and the self-test pass |
| power-on with one pulse | `make test-boot` | 40 of 40 seeds pass |
| line coverage | `make coverage` | 97.0% (4,727 of 4,872 lines), required 90% |
| four-state run | `make sim-4state` | fails at aa6955a: Icarus refuses the packer's variable indices (above); at c6948e0 no unknown control output in 1,950 core cycles after reset |
| protocol models | `make model` | 5 runs pass: `messages_skip` 72 s, `messages_skip_long` 42 s, `messages_reset` 106 s, `pipeline_all` 60 s, `pipeline_free` 37 s |
| netlist smoke | `make synth-chip sim-netlist` | harness self-test and smoke pass on the netlist (76 s) |
| full-length runs | `make test-full` | 14 pass, and `latency_overload_probes_seed1` fails as listed (table below) |
| board top at its pins | `make test-board` | 8 of 8 board cases and 39 of 39 `tm_chip` cases pass, each with the harness self-test |
| board-top planted fault | `make test-board-fault` | RXD nibbles swapped at the IDDRX1F: `board_smoke` fails with `tb.timeout`, caught |
| unit testbenches | `make unit-test` | every one of the nine passes (no make error) |
| scheduler at 1 Mb/s | `make unit-sched-long` | `rate_low` passes (37 s) |
| out of context | `make ooc-all` | fails: `tm_sdram_ctrl` meets clk_sdram (167 MHz) on seeds 2 and 4 only (157.2, 168.3, 162.2, 169.5 MHz); every other clock of every unit on four of four seeds (`runs/ooc_units.md`) |
| place and route, crossings, interfaces, bitstream | `make pnr bitstream` | not finished when this record was written: all four seeds still in router1 (run 12) |

| Case | Out | Loss, pause | SDRAM utilisation | Wall time |
|---|---|---|---|---|
| `full_1518` | 625.0 Mb/s on each port, 5,440,512 of 5,440,512 bytes over 17.4 ms, shaping off | none | 0.628, 0.628 | 143 s |
| `full_1518_throttled` | 602.7 Mb/s per port with the egress held by pause frames, 0.964 of the input: the rate checks fire, as the case requires | none | 0.619, 0.619 | 148 s |
| `full_64` | 624.7 to 625.0 Mb/s per port, 5,438,016 bytes out for 5,439,488 in over 17.4 ms | none | 0.665, 0.663 | 148 s |
| `full_lockstep_2q` | 985.0 Mb/s on each of ports 1 and 3 (986.4 offered), 0.9986 of the input | none | 0.498, 0.498 | 78 s |
| `full_lockstep_3q` | 830.6 Mb/s on each of three ports | none | 0.631, 0.631 | 84 s |
| `latency_flush_limit` | six probes, 19.01 us at worst, early flush off | | | 11 s |
| `latency_rated_probes_long` | 600 probes, 18.86 us at worst, mean 11.13 us | none | | 291 s |
| `latency_overload_probes_long` | 600 probes, 17.45 us at worst, mean 11.50 us | none | | 298 s |
| `latency_overload_probes_seed1` | 600 probes, 1 over 20 us (20.42 us), mean 11.70 us (listed failure) | none | | 300 s |
| `proto_free_pool` | held, then drained | none lost, pause only while held | | 1,062 s |
| `admission_floor` | every port paused at the floor, then drained | none lost, free list never empty | | 1,164 s |
| `full_shape_32q` | all 32 queues shaped, 600.1 Mb/s per port | none | 0.625, 0.625 | 204 s |
| `full_shape_rates` | 100.03 Mb/s at 100, 965.69 at 968.75 and 0.985 at 1.001 over 25 ms | none | 0.478, 0.478 | 188 s |
| `full_shape_backlog` | queue 17 shaped to 100 Mb/s at 99.99 over 30 ms, the other queue of that port 4.05 Mb/s | none lost | 0.024, 0.024 | 285 s |

`make -C model seeded` ran on the same clone during the release target and caught 10 of 10
seeded protocol bugs.

Latency cases of `make test` in this run, first byte out after the last byte in: `latency_idle`
8.04 to 8.31 us, `latency_loaded` 12.02 to 15.75 us, `latency_overload` 11.47 to 17.54 us,
`latency_worst` 13.96 to 16.34 us, `latency_rated_probes` 100 probes with 19.85 us at worst,
`latency_overload_probes` 100 probes with 18.08 us at worst.

`.ci/run` passed from a clean clone of commit c6948e0 (`env -i`, HOME set to a folder that does
not exist) in 12 min 27 s beside the release run, with 88 of 88 cases, the nine unit
testbenches (the reassembler's `age_since_rev` failing as listed there), the board-top smoke
case and 4 planted faults caught.

## Commit 8cee685, version 1.2

`make -k -j4 release TB_JOBS=3` from a fresh clone of commit 8cee685, with an empty build
folder, on the 15-core build machine, beside two `.ci/run` runs and other simulations and
out-of-context runs in its first hour (load 10 to 21). Verilator 5.046, Icarus 13, Yosys 0.69
on one thread, rumur (Debian package), nextpnr-ecp5 0.11.1. The place-and-route part is
`runs/fullsize/11_release_1_2.md`. The release target took 110 minutes and ended with exit
code 2, because the crossing check rejected the two PLL LOCK inputs of the capture phase
homing; with the rule of commit b41a2ca the check passes on the same routed design (run 11).
Every other step passed.

| Run | Command | Result |
|---|---|---|
| CI cases and harness self-test | `make test` | 86 of the 87 cases and the harness self-test passed, and `latency_overload_probes` failed as listed in `tests/known_fail.txt` (3 of 100 probes over 20 us, 21.41 us at worst) |
| ASIC wrapper bodies | `make test-asic` | the same 86 cases and the self-test passed, `latency_overload_probes` failed as listed |
| power-on with one pulse | `make test-boot` | 40 of 40 seeds pass |
| line coverage | `make coverage` | 96.9% (4,563 of 4,708 lines), required 90% |
| four-state run | `make sim-4state` | no unknown control output in 1,950 core cycles after reset |
| protocol models | `make model` | 5 runs pass: `messages_skip` 78 s, `messages_skip_long` 44 s, `messages_reset` 109 s, `pipeline_all` 64 s, `pipeline_free` 37 s |
| netlist smoke | `make synth-chip sim-netlist` | harness self-test and smoke pass on the netlist (91.3 s) |
| full-length runs | `make test-full` | 13 passed, and `latency_overload_probes_long` failed as listed (table below) |
| board top at its pins | `make test-board` | 8 of 8 board cases, `board_reset_phase` among them, and 39 of 39 `tm_chip` cases pass, each with the harness self-test |
| board-top planted fault | `make test-board-fault` | RXD nibbles swapped at the IDDRX1F: `board_smoke` fails with `tb.timeout`, caught |
| unit testbenches | `make unit-test` | every one of the nine passes (no make error) |
| scheduler at 1 Mb/s | `make unit-sched-long` | `rate_low` passes (48 s) |
| out of context | `make ooc-all` | every clock of every unit on three or four of four seeds (`runs/ooc_units.md`) |
| place and route, crossings, interfaces, bitstream | `make pnr bitstream` | all four seeds meet every clock with no hold violation; 2,343 crossings, 0 failures at b41a2ca; every interface passes; the bitstream packs |

The rate cases now measure over a window that opens once the buffer has filled and spans
whole turns of the queues (`doc/verification.rst`), so their figures are not comparable
with the 600 Mb/s floor of 1.1.

| Case | Out | Loss, pause | SDRAM utilisation | Wall time |
|---|---|---|---|---|
| `full_1518` | 625.0 Mb/s on each port, 5,440,512 of 5,440,512 bytes over 17.4 ms, shaping off | none | 0.628, 0.628 | 176 s |
| `full_1518_throttled` | 602.7 Mb/s per port with the egress held by pause frames, 0.964 of the input: the rate checks fire, as the case requires | none | 0.619, 0.619 | 169 s |
| `full_64` | 624.9 to 625.3 Mb/s per port, 5,440,320 bytes out for 5,439,488 in over 17.4 ms | none | 0.665, 0.663 | 97 s |
| `full_lockstep_2q` | 985.0 Mb/s on each of ports 1 and 3 (986.4 offered), 0.9986 of the input | none | 0.498, 0.498 | 51 s |
| `full_lockstep_3q` | 830.6 Mb/s on each of three ports | none | 0.631, 0.631 | 59 s |
| `latency_flush_limit` | six probes, 19.56 us at worst, early flush off | | | 8 s |
| `latency_rated_probes_long` | 600 probes, 19.29 us at worst, mean 11.95 us | none | | 246 s |
| `latency_overload_probes_long` | 600 probes, 23 over 20 us, 29.42 us at worst, mean 14.21 us (listed failure) | none | | 275 s |
| `proto_free_pool` | held, then drained | none lost, pause only while held | | 909 s |
| `admission_floor` | every port paused at the floor, then drained | none lost, free list never empty | | 1,094 s |
| `full_shape_32q` | all 32 queues shaped, 600.1 Mb/s per port | none | 0.625, 0.625 | 173 s |
| `full_shape_rates` | 100.03 Mb/s at 100, 966.18 at 968.75 and 0.985 at 1.001 over 25 ms | none | 0.478, 0.478 | 150 s |
| `full_shape_backlog` | queue 17 shaped to 100 Mb/s at 99.99 over 30 ms, the other queue of that port 4.0 Mb/s | none lost | 0.024, 0.024 | 222 s |

`make -C model seeded` ran on the same clone after the release target and caught 10 of 10
seeded protocol bugs (six of the message model, among them 5 and 6 of the skip endings, and
four of the pipeline model).

Latency cases of `make test` in this run, first byte out after the last byte in: `latency_idle`
8.04 to 8.31 us, `latency_loaded` 11.63 to 17.83 us, `latency_overload` 10.35 to 14.69 us,
`latency_worst` 14.82 to 15.67 us, `latency_rated_probes` 100 probes with 16.63 us at worst,
`latency_overload_probes` 100 probes with 3 over 20 us (21.41 us at worst).

`.ci/run` passed from a clean clone of commit a87f0f5, whose RTL is that of 8cee685
(`env -i`, HOME set to a folder that does not exist), in 15 min 43 s beside the release run,
with 86 of 87 cases passing and the listed failure, the nine unit testbenches, the board-top smoke case
and 4 planted faults caught.

## Commit dd89fa2, version 1.1

`make -k -j4 release TB_JOBS=3` from a fresh clone of commit dd89fa2, with an empty build
folder, on the 15-core build machine, beside a `.ci/run` for its first 25 minutes and other
simulations until about 23:30 (load 16 to 26 in its first hour). Verilator 5.046, Icarus 13,
Yosys 0.69 on one thread, rumur (Debian package), nextpnr-ecp5 0.11.1. The place-and-route
part is `runs/fullsize/10_release_1_1.md`. The release target took 101 minutes and ended with
exit code 0.

| Run | Command | Result |
|---|---|---|
| CI cases and harness self-test | `make test` | 75 passed, 0 failed (52 of 1.0, 19 shaping cases and their monitor self-test, 3 data-integrity cases and a status self-test) |
| ASIC wrapper bodies | `make test-asic` | 75 passed, 0 failed |
| power-on with one pulse | `make test-boot` | 40 of 40 seeds pass |
| line coverage | `make coverage` | 96.6% (4,480 of 4,637 lines), required 90%, the shaper's lines counted |
| four-state run | `make sim-4state` | no unknown control output in 1,950 core cycles after reset |
| protocol models | `make model` | 4 runs pass, longest 338 s (`messages_reset`) on the loaded machine; see below |
| netlist smoke | `make synth-chip sim-netlist` | harness self-test and smoke pass on the netlist (64.4 s) |
| full-length runs | `make test-full` | 11 passed, 0 failed (table below) |
| board top at its pins | `make test-board` | 7 of 7 board cases and 39 of 39 `tm_chip` cases pass, each with the harness self-test |
| board-top planted fault | `make test-board-fault` | RXD nibbles swapped at the IDDRX1F: `board_smoke` fails with `tb.timeout`, caught |
| unit testbenches | `make unit-test` | 9 of 9 pass, with the 19 shaping tests of the scheduler |
| scheduler at 1 Mb/s | `make unit-sched-long` | `rate_low` passes (459 frames, 29 s) |
| out of context | `make ooc-all` | every clock of every unit on three or four of four seeds, the scheduler 698 LUT4 (`runs/ooc_units.md`) |
| place and route, crossings, interfaces, bitstream | `make pnr bitstream` | seeds 3, 4 and 2 meet every clock with no hold violation, seed 1 misses `clk_rx2` (119.30 MHz); 2,317 crossings, 0 failures; every interface passes; the bitstream packs |

`make model` ran while the machine was loaded. Its longest model took 338 s, over the five
minutes that a model may take, against 94 s in the release run of 1.0 with the same models.
The models use the verifier's threads, so their time follows the cores that are free.
`make model` ran again on the same clone after the release target, with the machine idle:
the four models passed in 44, 90, 48 and 30 s (4 min 1 s in all, `messages_reset` the
longest). `make -C model seeded` on the same clone caught 8 of 8 seeded protocol bugs in
51 s.

| Case | Out | Loss, pause | SDRAM utilisation | Wall time |
|---|---|---|---|---|
| `full_1518` | 2,482.2 Mb/s of 2,500 offered (20 ms), shaping off | none | 0.627, 0.626 | 131 s |
| `full_64` | 2,496.8 Mb/s, shaping off | none | 0.665, 0.662 | 130 s |
| `full_lockstep_2q` | 982.4 Mb/s on each of ports 1 and 3 (986.1 offered) | none | 0.498, 0.498 | 61 s |
| `full_lockstep_3q` | 830.6 Mb/s on each of three ports | none | 0.631, 0.631 | 65 s |
| `latency_flush_limit` | six probes 16.5 to 19.9 us, early flush off | | | 8 s |
| `proto_free_pool` | held, then drained | none lost, pause only while held | | 751 s |
| `admission_floor` | every port paused at the floor, then drained | none lost, free list never empty | | 1,010 s |
| `full_shape_32q` | all 32 queues shaped (31.25 to 118.75 Mb/s), 2,400.5 Mb/s in all (600.1 per port) over 24 ms, each queue within 0.62% of its rate; lowest share in any 10 ms window 0.9715, where the bound (0.99 less one frame) is 0.951 for the slowest queue | none | 0.625, 0.625 | 183 s |
| `full_shape_rates` | 100.03 Mb/s at 100, 967.15 at 968.75 and 0.985 at 1.001 over 25 ms | none | 0.478, 0.478 | 148 s |
| `full_shape_backlog` | queue 17 shaped to 100 Mb/s at 99.99 over 30 ms, its ingress port paused, the other queue of that port 4.0 Mb/s | none lost | 0.024, 0.024 | 233 s |

Every figure of the 1.0 cases equals that of the release run of 1.0, so with shaping off the
full-length behaviour is unchanged.

## Commit a60efbf, version 1.0

`make -k -j4 release TB_JOBS=3` from a fresh clone of commit a60efbf, with an empty build
folder, on a newly installed 15-core build machine, beside other runs (among them a second
four-seed place and route in its last hour and a half).
Verilator 5.046, Icarus 13, Yosys 0.69 on one thread, rumur 2025.02.02 (Debian package),
nextpnr-ecp5 0.11. The place-and-route part is `runs/fullsize/08_release.md`. Every
simulation figure below equals that of the runs on 49daebf and 93787d5, whose RTL is the same.

| Run | Command | Result |
|---|---|---|
| CI cases and harness self-test | `make test` | 52 passed, 0 failed |
| ASIC wrapper bodies | `make test-asic` | 52 passed, 0 failed |
| power-on with one pulse | `make test-boot` | 40 of 40 seeds pass |
| line coverage | `make coverage` | 96.0% (4,377 of 4,558 lines), required 90% |
| four-state run | `make sim-4state` | no unknown control output in 1,950 core cycles after reset |
| protocol models | `make model` | 4 runs pass, longest 94 s (`messages_reset`) |
| seeded protocol bugs | `make -C model seeded`, same clone, while the release target ran | 8 of 8 caught, 71 s |
| netlist smoke | `make synth-chip sim-netlist` | harness self-test and smoke pass on the netlist (895 us simulated in 74.9 s) |
| full-length runs | `make test-full` | 8 passed, 0 failed (table below) |
| out of context | `make ooc-all` | the table of `runs/ooc_units.md` again, figure for figure |
| place and route, crossings, interfaces, bitstream | `make pnr bitstream` | seeds 3, 4 and 1 meet every clock with no hold violation, seed 2 stopped unrouted at the three-hour limit; 2,317 crossings, 0 failures; every interface passes; the bitstream packs |
| unit testbenches | `make -C tests/unit/<unit>` for each of the nine units, same clone, while the release target ran | 9 of 9 pass, longest 139 s (`reasm`) |

The release target took 196 minutes and ended with exit code 0. Place and route is most of
it, and its last hour is seed 2 running to its limit.

| Case | Out | Loss, pause | SDRAM utilisation | Wall time |
|---|---|---|---|---|
| `full_1518` | 2,482.2 Mb/s of 2,500 offered (20 ms) | none | 0.627, 0.626 | 92 s |
| `full_64` | 2,496.8 Mb/s | none | 0.665, 0.662 | 99 s |
| `full_lockstep_2q` | 982.4 Mb/s on each of ports 1 and 3 (986.1 offered) | none | 0.498, 0.498 | 50 s |
| `full_lockstep_3q` | 830.6 Mb/s on each of three ports | none | 0.631, 0.631 | 42 s |
| `latency_flush_limit` | six probes 16.5 to 19.9 us, early flush off | | | 6 s |
| `proto_free_pool` | held, then drained | none lost, pause only while held | | 819 s |
| `admission_floor` | every port paused at the floor, then drained | none lost, free list never empty | | 834 s |

Latency probes of the CI cases, in us: `latency_idle` 7.9 to 8.2, `latency_loaded` 11.8 to
17.4, `latency_worst` 13.9 to 15.9, `latency_overload` 11.0 to 12.1.


## Full-length runs on commit 93787d5

The RTL of commit 93787d5 is that of 49daebf. Its harness walks the scoreboard once a
simulated microsecond while draining (from f01a0f0), which lets `admission_floor` finish.
`make sim test-full` in a worktree of that commit: 8 passed, 0 failed.

| Case | Out | Loss, pause | SDRAM utilisation | Wall time |
|---|---|---|---|---|
| `full_1518` | 2,482.2 Mb/s of 2,500 offered (20 ms) | none | 0.627, 0.626 | 119 s |
| `full_64` | 2,496.8 Mb/s | none | 0.665, 0.662 | 143 s |
| `full_lockstep_2q` | 982.4 Mb/s on each of ports 1 and 3 (986.1 offered) | none | 0.498, 0.498 | 89 s |
| `full_lockstep_3q` | 830.6 Mb/s on each of three ports | none | 0.631, 0.631 | 66 s |
| `latency_flush_limit` | six probes 16.5 to 19.9 us, early flush off | | | 14 s |
| `proto_free_pool` | about 30 MB held, then drained: 22,048 frames | none lost, pause only while held | | 802 s |
| `admission_floor` | every port paused at the floor (`FREE_MIN` 71, at most 88), then 21,939 frames drained | none lost, free list never empty | | 987 s |

## Commit f01a0f0, block RAM FIFOs (withdrawn)

`make -k -j4 release TB_JOBS=3` from a clean clone of commit f01a0f0, with an empty build
folder, on the 15-core build machine while two other place-and-route runs shared it.
Verilator 5.046, Icarus 13, Yosys 0.69 on one thread, rumur (Debian package), nextpnr-ecp5
0.11. The RTL was that of commit 086e989 (block RAM FIFOs, trace select stages, receive
slice), which was withdrawn before the release because its routing was slower
(`runs/fullsize/07_bram_fifos.md`). The run was stopped during place and route, so the
table below is everything but place and route. The released RTL is that of 49daebf (next
section, and the full-length runs of the released commit at the end).

| Run | Command | Result |
|---|---|---|
| CI cases and harness self-test | `make test` | 52 passed, 0 failed |
| ASIC wrapper bodies | `make test-asic` | 52 passed, 0 failed |
| power-on with one pulse | `make test-boot` | 40 of 40 seeds pass |
| line coverage | `make coverage` | 96.1% (4,497 of 4,680 lines), required 90% |
| four-state run | `make sim-4state` | no unknown control output in 1,950 core cycles after reset |
| protocol models | `make model` | 4 runs pass, longest 114 s |
| netlist smoke | `make synth-chip sim-netlist` | smoke passes on the netlist (895 us simulated, 101 s) |
| full-length runs | `make test-full` | 7 passed, `latency_flush_limit` fails as listed in `tests/known_fail.txt` |
| out of context | `make ooc-all` | every clock of every unit on four of four seeds (`runs/ooc_units.md`) |
| seeded protocol bugs | `make -C model seeded`, on commit f01a0f0 in the main checkout | 8 of 8 caught |

`make -C model seeded` missed planted pipeline bug 2 once in the main checkout before this
run. The bug breaks two properties and the verifier reports whichever its threads reach
first, so the check now accepts either (`model/check_variant.sh`), and it still reports a
miss when the error is neither.

| Case | Out | Loss, pause | SDRAM utilisation | Wall time |
|---|---|---|---|---|
| `full_1518` | 2,482.2 Mb/s of 2,500 offered (20 ms) | none | 0.627, 0.626 | 118 s |
| `full_64` | 2,497.4 Mb/s | none | 0.665, 0.663 | 128 s |
| `full_lockstep_2q` | 982.4 and 981.2 Mb/s on ports 1 and 3 (986.1 offered) | none | 0.498, 0.498 | 72 s |
| `full_lockstep_3q` | 830.6 Mb/s on each of three ports | none | 0.631, 0.631 | 65 s |
| `proto_free_pool` | about 30 MB held, then drained: 22,048 frames | none lost, pause only while held | | 936 s |
| `admission_floor` | floor reached (`FREE_MIN` 71, at most 88 allowed), every port paused, then drained: 21,939 frames | none lost, free list never empty | | 998 s |
| `latency_flush_limit` | 17.1 us, then 20.06 us against 20 us, early flush off | | | 4 s |

`admission_floor` had not finished in any earlier run. Its drain walked the whole scoreboard
at every simulation step, which over some 20,000 held frames took hours. The harness now
walks it once a simulated microsecond (commit f01a0f0).

| Case (CI) | Probes (us) |
|---|---|
| `latency_idle` | 8.0 to 8.3 |
| `latency_loaded` | 13.4 to 15.7 |
| `latency_worst` | 13.6 to 15.9 |
| `latency_overload` | 11.1 to 11.7 |

## Commit 49daebf

Commit 49daebf, a clean worktree of it with an empty build folder, on the 15-core build
machine while place-and-route runs shared it. Verilator 5.046, Icarus 13, Yosys 0.69, rumur
(Debian package), nextpnr-ecp5 0.11.

| Run | Command | Result | Wall time |
|---|---|---|---|
| CI cases and harness self-test | `make ci` (its `test` step) | 52 passed, 0 failed | |
| lint, slice test, pins, documents, flow self-test, synthesis, pack | `make ci` | pass | 11 min 28 s for all of `make ci` |
| planted faults | `make ci` (its `faults` step) | rows 2 and 4 caught, rows 1 and 3 could not be applied (their lines are gone) | |
| planted faults, after the table update | `tools/mutate.py run 5 6` | rows 5 and 6 caught | |
| ASIC wrapper bodies | `make test-asic TB_JOBS=3` | 52 passed, 0 failed | 5 min |
| power-on with one pulse | `make test-boot TB_JOBS=3` | 40 of 40 seeds pass | 46 s |
| line coverage | `make coverage TB_JOBS=3` | 96.0% (4,377 of 4,558 lines), required 90% | 6 min 25 s |
| four-state run | `make sim-4state` | no unknown control output in 1,950 core cycles after reset | 22 s |
| protocol models | `make model` | 4 runs pass, longest 124 s | 5 min 55 s |
| seeded protocol bugs | `make -C model seeded` | 8 of 8 caught | 89 s |
| netlist smoke | `make synth-chip sim-netlist` | smoke passes on the netlist (78 s of simulation) | 11 min synthesis, 22 min build and run |
| full-length runs | `make test-full` | every case below passes but `admission_floor`, which did not finish | |

The `make ci` run failed on its `faults` step, because two rows of the planted-fault table
pointed at lines that the closure changes removed. The table keeps them as listed rows
(status `gone`), and two more rows were drawn with `tools/mutate.py draw --seed 20261221`
from the same operators; both were caught. `make ci` was then run again from a clean clone
of the landed commit (`README.md`).

### Full-length runs

| Case | Out | Loss, pause | SDRAM utilisation | Wall time |
|---|---|---|---|---|
| `full_1518` | 2,482.2 Mb/s of 2,500 offered (20 ms) | none | 0.627, 0.626 | 126 s |
| `full_64` | 2,496.8 Mb/s | none | 0.665, 0.662 | 136 s |
| `full_lockstep_2q` | 982.4 Mb/s on each of ports 1 and 3 (986.1 offered) | none | 0.498, 0.498 | 65 s |
| `full_lockstep_3q` | 830.6 Mb/s on each of three ports | none | 0.631, 0.631 | 49 s |
| `latency_flush_limit` | six probes 16.5 to 19.9 us, early flush off | | | 10 s |
| `proto_free_pool` | about 30 MB held, then drained: 22,048 frames | none lost, pause only while held | | 820 s |
| `admission_floor` | not finished: still draining after more than 40 minutes, stopped | | | |

### Latency probes (CI cases)

| Case | Probes (us) |
|---|---|
| `latency_idle` | 7.9 to 8.2 |
| `latency_loaded` | 11.8 to 17.4 |
| `latency_worst` | 13.9 to 15.9 |
| `latency_overload` | 11.0 to 12.1 |

### Not run

The full-size place-and-route of this commit did not route (`runs/fullsize/`), so the
crossing check, the interface timing and the bitstream were not run on it.
