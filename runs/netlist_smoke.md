# Netlist smoke test

`make synth-chip sim-netlist` synthesizes `tm_chip` with `syn/synth.tcl` and runs the smoke
case on the netlist in Verilator, with `tests/unit/wrappers/dp16kd_model.v` for the block RAMs
and the Yosys cell models for the rest. Until now it failed: no frame got through, and the
descriptor manager answered every head lookup with segment 0x2a31.

## Cause

We bound a small monitor into the failing netlist (commit 0887dbc, seed 1) on the queue table
of the descriptor manager (`u_desc.u_queue`, one DP16KD in 36-bit pseudo dual port mode) and
printed its reads and writes. The free-list build wrote all 32 words, and the first
allocation of each queue read back zero and wrote its head and tail. The second allocation of
the same queue, five cycles later, read the word `0x04a8c7cd1` instead, and so did every other
queue's second read:

```
SPY 330816000 QWE waddr=0 head=0000 tail=0000
SPY 330876000 QRE raddr=0
SPY 330896000 RAM addr=0 q=04a8c7cd1 late_we=0 late_addr=0 met_addr=16 ...
SPY 330916000 QWE waddr=0 head=2a31 tail=0002
```

The same value for every address is what Verilator puts in place of an X constant
(`--x-assign unique`), so we take it that the block RAM model had returned X for a read that meets no
write of its word. Its data bits give head 0x2a31, which then spread through the queue table
and into every lookup.

We found no fault in the wrapper or the synthesis. The descriptor manager alone, synthesized with
the same flow and run against its RTL in Icarus on 40,000 cycles of random requests (6,855
allocations, 6,765 lookups), showed no difference. A synthesized 32 x 28 word SRAM (the shape
of the queue table) passed `tb_sram` in Icarus with the same model, and failed it in Verilator
with 257 to 291 errors on three seeds. With one `$display` added inside the model's port
processes, the Verilator run passed. The old model drove its outputs and shared its
collision state from two clocked processes, one per port, and its result under Verilator
depended on how Verilator ordered them. We did not trace which step of that ordering went
wrong.

## Fix

`dp16kd_model.v` now handles both ports in one process, which is the only driver of the array
and of both outputs. It takes the reads of an edge before its writes, returns X for a read
that meets a write of the same word at the same time (in the same activation or an earlier
one), starts its output latches at zero, does not gate the output reset with the clock
enable, fills its array at random from Verilator's seed and stops on initial contents, which
it does not model. `make wrappers-test` gained the Verilator run of the 32 x 28 netlist
(`netlist_word`), which fails with the old model and passes with the new one. No RTL changed
for this fix.

## Results

| Netlist | Block RAM model | Seeds | Result |
|---|---|---|---|
| commit 0887dbc | old, a process per port | 1 | fails, 0 of 160 frames, `tb.timeout` at 3,798 us, 422 s |
| commit 0887dbc | new, one process | 1 to 20 | passes on every seed, 160 frames each, 54 to 80 s |
| commit 7624b70 (split beat correction) | new, one process | 1 to 20 | passes on every seed, 160 frames each, 61 to 80 s |

The last row is `make synth-chip sim-netlist` (seed 1, `PASS smoke 66.2 s`) and the same
binary run with `--seed 2` to `--seed 20`. Its synthesis took about 18 min on the loaded
machine and gave 44,298 LUT4, 32,802 TRELLIS_FF, 3,040 CCU2C, 1,616 TRELLIS_DPR16X4 and
144 DP16KD. The RTL did not change between commit 7624b70 and the fix.

```
PASS  smoke                           66.2 s  smoke
SUMMARY delivered=160 lost_allowed=0 corrupted_allowed=0 sim_us=890.9 wall_s=66.2 host_transactions=313 sdram_inits=1/1 evals=1753843
RESULT PASS smoke
```

| Other run | Result |
|---|---|
| RTL smoke (`make sim`, then `build/tb/obj/tm_tb --case tests/cases/smoke.case --seed N`), commit 7624b70 | passes on seeds 1 to 20, 160 frames each |
| `make wrappers-test`, commit f2745b5 | 16 passed, 0 failed |
| `make wrappers-seeded`, commit f2745b5 | 21 of 21 planted bugs caught |
| `make test-asic` (ASIC bodies, with their random fill), commit 28286b6 | smoke passes |
| `make sim-4state` (Icarus, memories stay X), commit 28286b6 | no unknown control output in 1,950 core cycles |
| `make lint`, commit 7624b70 | clean |
| `tb_sram` on a synthesized 32 x 28 SRAM, old model, Verilator seeds 1 to 3 | fails, 257, 257 and 291 errors |
| the same, old model, Icarus | passes |
| the same, new model, Verilator seeds 1 to 3 and Icarus | passes |
| `tm_desc` netlist against its RTL, Icarus, 40,000 cycles | no difference |

The seed sets the traffic and the random initial contents of every memory together, because
the testbench hands Verilator its seed and the memory bodies draw from it.

## The ABC abort

The synthesis of commit 0887dbc printed one warning, `ABC: execution of ... yosys-abc ...
failed: return code 134`. `synth_ecp5` flattens the design, so there is one module, `tm_chip`,
and one ABC9 call for all of its logic (190,310 AND gates, 40,785 inputs, 33,657 outputs). ABC
mapped it with `&if` and then aborted in the next step, `&mfs`, on an internal assertion:

```
ABC: + &write -n <abc-temp-dir>/output.aig
ABC: + &mfs
ABC: yosys-abc: .../abc_global.h:312: int abc::Abc_LitIsCompl(int): Assertion `Lit >= 0' failed.
```

Yosys writes the mapped network to `output.aig` right before `&mfs`, so that a failing `&mfs`
leaves a complete mapping behind, and it read that file back (44,594 LUTs from ABC). The
netlist is therefore a correct mapping without the `&mfs` area recovery, and its function is
not affected. The packer, reassembler, descriptor manager and the 2,048 x 144 wrapper
synthesized alone did not abort. The synthesis of commit 7624b70 ran `&mfs` to the end
(44,189 LUTs from ABC, 44,298 LUT4 in all), so the abort depends on the exact network, which
points at a fault in ABC rather than in the design. `syn/synth.tcl` is unchanged.

## Not checked

The other units were not synthesized alone to look for the abort. The Verilator run of the
beat netlist (16 blocks in 9-bit mode) is covered only by the full netlist smoke test.
