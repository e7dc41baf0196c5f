# Run 12: `make release` from a clean checkout of commit aa6955a

This is the release run of version 1.3. A fresh clone of commit aa6955a, with an empty build
folder on the 15-core build machine, ran `make -k -j4 release TB_JOBS=3` from 03:16,
beside unit tests, one synthesis of another commit and one
`.ci/run` (load 5 to 12). Yosys 0.69 on one thread, nextpnr-ecp5 0.11.1, Verilator 5.046,
Icarus 13, rumur (Debian package).

Against release 1.2 (run 11, commit 8cee685) the RTL serves an idle queue's SDRAM requests as
express, oldest first: age stamps and order matrices in both packers and both reassemblers,
urgent flags and waits to the SDRAM controllers' fronts, which grant the urgent holding
register with the largest wait alone, and a limit of one ungranted read per reassembler
channel (design review row 47, `runs/sdram_request_latency.md`). The flow and constraints are
those of 1.2.

Synthesis: 56,398 LUT4 (1.2: 50,130), 3,426 CCU2C, 1,644 TRELLIS_DPR16X4, 42,654 TRELLIS_FF,
145 DP16KD. After packing 75,740 TRELLIS_COMB (90% of 83,640; 1.2: 68,886, 82%), 2 EHXPLLL.

## Result of the release target

Every step except `make pnr bitstream` had ended at 05:26, when this record was written.
`make sim-4state` failed in Icarus ("Array index expressions must be constant here" at four
variable indices of the packer writer's new age order, mended at c6948e0), and `make ooc-all`
failed on the SDRAM controller's clk_sdram out of context (`runs/ooc_units.md`). Every other
step passed (`runs/release_verification.md`). The four seeds of place and route started at
03:50 and were still running or had just ended at 05:26, each with its three-hour limit.

## Routing

State at 05:26, from each seed's `pnr.log` (HeAP placer time, and router1's own elapsed
time and remaining arcs out of 336,747):

| Seed | HeAP | router1 | Outcome |
|---|---|---|---|
| 3 (committed) | 14 min | still routing after 71 min, 12,032 arcs left | not finished |
| 4 | 11 min | still routing after 73 min, 12,823 arcs left | not finished |
| 2 | 14 min | still routing after 71 min, 15,930 arcs left | not finished |
| 1 | 18 min | still routing after 67 min, 16,727 arcs left | not finished |

Router1 in run 11 took 37 to 46 minutes on the 1.2 design at 82% of the logic cells; at 90%
it is much slower. The placer's estimates after placement were 47.0 to 56.7 MHz for clk_core
and 91.7 to 164.4 MHz for the receive clocks. Run 11's seed 3 showed 56.6 MHz for clk_core and
109.7 to 119.6 MHz for the receive clocks at the same stage and routed at 66.76 and 143.06 to
164.42 MHz.

## Timing, MHz

No seed had a routed timing report at the time of writing.

## Crossings, interfaces and bitstream

The crossing check, the interface check and the bitstream run after all four seeds end, and
had not run at the time of writing. No placement image of 1.3 is committed for the same
reason. The run is the target to finish next: `make pnr bitstream` on a checkout of aa6955a, or
of c6948e0 with its own synthesis.

## Not checked

- The head commit c6948e0 changes the packer writer's indexing for Icarus, and its synthesis
  (56,499 LUT4) is not the netlist that was routed. It was not placed and routed.
- The out-of-context miss of `tm_sdram_ctrl` clk_sdram on seeds 1 and 3 lies in the engine,
  which this release does not change; the full-size clk_sdram figures are above.
