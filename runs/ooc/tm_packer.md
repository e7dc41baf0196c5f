# Write packer out of context

Command, from the repository root: `make ooc-tm_packer BUILD=build/final2` for the final
commit (one synthesis, four placements side by side), and `OOC_SEEDS="1 2"` then `"3 4"` for
the earlier ones. The unit
is synthesized alone with `synth_ecp5 -nowidelut` (Yosys 0.69) and placed and routed with
nextpnr-ecp5 0.11.1, `--out-of-context --placer static` on the LFE5U-85F-8, CABGA756, with
`clk` at 67 MHz, a third above the 50 MHz core clock. Fmax is the routed figure. LUT4 and FF
are nextpnr's totals (LUT RAM included in the LUT4 figure).

| Commit | Seed | Fmax (MHz) | Target | LUT4 | FF | DP16KD | Worst path |
|---|---|---|---|---|---|---|---|
| 0887dbc (before) | 1 | 79.47 | 67 | 7,764 | 4,107 | 16 | staging ring wrapper, DP16KD read to the corrected output |
| 0887dbc (before) | 2 | 83.77 | 67 | | | | staging ring wrapper, same |
| 0887dbc (before) | 3 | 80.27 | 67 | | | | staging ring wrapper, same |
| 0887dbc (before) | 4 | 83.21 | 67 | | | | staging ring wrapper, same |
| 07e6852 | 1 to 4 | 80.06, 80.17, 81.77, 80.03 | 67 | 8,175 | 4,268 | 16 | writer pick to `b_qid` |
| 2169bbf | 1 to 4 | 80.44, 73.13, 76.35, 76.97 | 67 | 8,319 | 4,269 | 16 | writer pick to `b_qid` |
| 631fd6d (final) | 1 | 74.46 | 67 | 8,328 | 4,271 | 16 | staging ring wrapper, `ram_addr` to the output register |
| 631fd6d (final) | 2 | 80.75 | 67 | | | | staging ring wrapper, DP16KD read to the corrected output |
| 631fd6d (final) | 3 | 79.43 | 67 | | | | staging ring wrapper, same |
| 631fd6d (final) | 4 | 78.33 | 67 | | | | writer pick to `b_qid` |

Every seed meets 67 MHz on every commit run here. The earlier record of 65.4 MHz on seed 4
(`runs/ooc_units.md`) was made with an older body of the 2,048 x 144 SRAM wrapper. On the
commit this work started from, every seed already passed, and the worst path of all four was
inside that wrapper, for example on seed 1:

```
clk-to-q  4.26  4.26 Source u_stage.mem.0.15.DOB6
routing   1.41  5.67 Net u_stage.ram_q[141] (60,70) -> (60,59)
...
setup     0.00 12.58 Source u_stage.u_check.corrected_..._TRELLIS_FF_Q.DI
5.88 ns logic, 6.70 ns routing
```

That path starts at the wrapper's block RAM output and belongs to the wrapper. With the
packer's own changes (registered `ch_up`, poisoned check bits, the long-frame residue age and
the frame-end mark on commits) the writer's pick stage became the worst path on most seeds,
from the registered candidate vectors through the class choice and the round robin into
`b_qid`, 14 to 15 LUT levels with about 3 ns of logic and 9.3 to 10.8 ns of routing. On the
final commit the wrapper is the worst again on seeds 1 to 3 (seed 1 from its `ram_addr`
register to its output register, 13 levels, 2.73 ns of logic and 10.69 ns of routing), and
those paths are the wrapper's. The last change from 2169bbf to the final commit adds two flops
and their logic to the writer's channel engines.

The registered copy of `ch_up` ends the cross-die route at a flop in the packer. Nothing in
this run has the other side of the die, so its effect shows only in the full placement.

The LUT4 figure grew by 555 over the starting commit. Most of it is the poison lane mask that
follows the data through the rotation, the merge and the residue file, the start position
file for the long-frame rule and the commit mark. The figures here are one synthesis per pair
of seeds, and the two syntheses of a commit gave the same counts.

# Writer data FIFOs in block RAM (2026-12-21)

The writer's two data FIFOs (`u_writer.g_data[c].u_fifo`, 160 bits) moved from distributed RAM
to DP16KD behind a registered read port (`tm_packer_fifo` with `REG_READ`, commit cb1327d).
Block RAM storage needs 16 entries, so each FIFO is now 16 deep, and the read credit still
keeps at most `DATA_FIFO` (8) beats in each. `level` counts the head and the read port's
register as well, and a beat reaches the head one cycle later than before. `flush` still
empties the whole FIFO in one cycle.

`make ooc-tm_packer` on seeds 1 to 4 side by side (67 MHz). The resources are the Yosys counts
of the out-of-context synthesis. Before is 3ac2414, synthesized from an exported copy and not
placed. After is commit 041015d, whose packer RTL is that of cb1327d.

| Resource | Before (3ac2414) | After |
|---|---|---|
| LUT4 | 6,140 | 6,156 |
| TRELLIS_FF | 4,318 | 4,334 |
| CCU2C | 297 | 323 |
| TRELLIS_DPR16X4 | 260 | 180 |
| DP16KD | 16 | 26 |

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| `clk` (MHz), target 67 | 80.71 | 78.25 | 79.88 | 81.18 |

Every seed meets 67 MHz. On all four the worst path is the writer's pick into `b_qid`
(12.4 to 12.8 ns, about 2.8 ns of it logic), as before, and no path through the data FIFOs
is reported. The 8-deep FIFOs already had a registered head, so the flip-flop count hardly
changes, and the 80 DPR16X4 of the two FIFOs become ten DP16KD.

The full design was not placed with this change.
