# Why router1 stalls: the core reset as one fabric net

`make pnr` (HeAP at density 0.8, router1, `syn/io_place.py`) routed three of four seeds of the
1.0 netlist in 52 to 81 minutes of router1, but seed 2 ran into the three-hour limit on the
loaded machine of run 08, and in a later `make release` of the same RTL and flow on an
otherwise idle machine it routed only after 163 minutes of router1. On the netlist of the first
shaping design (branch `wt-shape`, commit 8e658db, 50,043 LUT4, 68,751 TRELLIS_COMB or 82% of
the logic cells) only seed 3 routed, and seeds 1, 2 and 4 were stopped unrouted. This record
finds where router1 spends its time on the stuck seeds, names the net, and gives the fix.

Netlists read here, both synthesized before this work and not changed: the 1.0 netlist of
run 08 (commit a60efbf) and the shaping netlist of commit 8e658db. nextpnr-ecp5 0.11.1, one
process per seed, side by side with other runs on the 15-core machine (load 15 to 19).

## Where the time goes

router1 prints one line per 1,000 routed arcs with the time that batch took. On the stuck
seeds most of the routing time went into a few slow batches, each taking 20 s to 450 s for
1,000 arcs, while the queue of unrouted arcs stood still:

| Netlist | Seed | Outcome | router1 time | Arcs queued at the end | Batches over 20 s, share of the time |
|---|---|---|---|---|---|
| shaping | 3 | routed | 73 min | 0 | 22, 18% |
| shaping | 1 | stopped at 3 h | 148 min | 113,087 | 81, 86% |
| shaping | 2 | stopped at 3 h | 154 min | 217,713 | 77, 93% |
| shaping | 4 | stopped at 3 h | 158 min | 85,872 | 52, 75% |
| 1.0 | 3 | routed | 67 min | 0 | 27, 27% |
| 1.0 | 4 | routed | 78 min | 0 | 40, 36% |
| 1.0 | 1 | routed | 81 min | 0 | 38, 39% |
| 1.0 | 2 | stopped at 3 h | 158 min | 115,830 | 65, 88% |

A slow batch is one in which router1's A* search explores a large part of the die for each
arc. To see which arcs those are, we ran shaping seed 2 again with the flow of `make pnr` and
`--debug-router`, keeping only the lines that `tools/router1_trace.py` reads. Placement is
deterministic for a given seed: the run's queue figures match the stuck run's log line for
line (309,330 arcs queued after 37,000 routed arcs and 19 minutes of routing in both).

```
arc routings 0 to 37,651, 19 minutes of routing:
  u_chip.u_rst_core.chain_TRELLIS_FF_DI_Q_LUT4_D_Z   24,799 routings of 3,491 arcs (fanout 12,683)
                                                     98.7% of the wires explored, 10,361 of 15,400 ripups
  next: u_sdram.u_rst_board_core (fanout 1,138)        245 routings of 235 arcs
arc routings 20,000 to 29,748:
  the same net 9,189 routings of 1,083 arcs, 99.9% of the 115 million wires explored
ten slowest single arcs: all on that net, 154,000 to 217,000 wires explored each
```

That net is the core reset, `rst_core_n` after its synchronizer and the LUT that inverts it
for the LSR pins. On the shaping netlist it reaches 12,683 flip-flops (12,534 on the 1.0
netlist) in every unit: 5,752 on the two sides (packers,
reassemblers and schedulers), 2,485 in the MACs, 1,391 in the classifier, 1,302 in the host,
678 in the trace, descriptor manager and SDRAM controllers, and about 1,000 more that Yosys
renamed. nextpnr-ecp5 promotes only clocks to the global networks, so this net was routed in
the fabric as one tree over the whole die: 33,090 to 35,836 wires in the routed seeds, about
11,000 of them general H02, V02, V06 and H06 wires. router1 routes a net arc by arc. When
an arc needs a wire that is already taken, by another net or by another branch of its own
tree, router1 rips the wire up and re-queues every arc routed through it. A trunk wire of
this tree carries up to thousands of arcs, and each re-queued arc searches again from the
one driver across the die, so the 3,491 reset arcs of the trace were routed seven times
each on average and the queue stopped falling. Whether a
seed gets through is down to where the tree's contested wires fall, which is why the same
flow routes some seeds in an hour and others not in three. The driver's position does not
decide it: the inverter LUT sits at (65,26), (69,33) and (64,15) on the stuck placements and
at (68,19), (64,29), (60,33) and (77,11) on the routed ones.

The ripups of the trace sit in two places (`06_stuck_seed2_ripups.png`, drawn by
`tools/router1_trace.py --png` at 4 pixels per tile, y = 0 at the top): 38% at the left edge beside the SDRAM channel 0 pads (x 0 to 15, y 48 to
63), on the V02 and H02 wires and the tiles' LSR0 and LSR1 inputs next to the DQ registers
that `syn/io_place.py` fixes at x = 2, and 10% at the top left beside MAC 1 (x 16 to 31,
y 0 to 15). The thin lines along y = 22 and y = 70 are ripups of H06 wires in block RAM rows 22
and 70.

By RUDY (`tools/route_demand.py`, each net's bounding-box wire length spread over its box),
the densest regions of the stuck placements are the top band of run 04 (x 32 to 79,
y 16 to 31: MAC receive FIFOs, classifier, host counters, trace), and the reset is the
largest single net there, with 4.6% of the demand in x 40 to 72, y 16 to 32 on shaping
seed 4 (`06_stuck_seed4_demand.png`, drawn by `tools/route_demand.py --png`, blue to red
for low to high demand). RUDY alone does
not separate stuck from routed placements: the 99th-percentile tile demand is 140 to 172 on the stuck ones and 142 to 149 on the routed
ones. The constant-zero net (`$PACKER_GND_NET`, 3,135 pins, mostly unused distributed RAM
address inputs) is the second largest net over the whole die, but none of its arcs is among
the 37,651 routings of the trace.

## Fix

`syn/reset_global.py` puts every net with 4,000 or more LSR pins (here only the core reset)
on a global network through a DCCA, as nextpnr does for clocks, so router1 has only the one
arc from the inverter to the DCCA left to route. Only globals 0 to 7 reach LSR pins, and nextpnr-ecp5 0.11 hands out the
globals, lowest first, to the DCCAs in the reverse order of their making. A DCCA made before
packing comes after the ten clock DCCAs, gets no global, and nextpnr then leaves the net
unrouted without an error (the first attempt below). The script therefore runs three times
in `make pnr`: before packing it inserts the DCCA, after packing it swaps nets and sites with
the DCCA that nextpnr will route first, and after routing it fails the run unless every LSR
pin of the reset is on the global. `make platform-selftest` runs it on a small design with
ten clocks (`tests/cases/reset_global/ten_clocks.sv`): the reset gets global 0, the same run
without the swap is rejected after routing, and a design with no large reset is rejected
before packing (27 passed, 0 failed, with the crossing cases below).

The RTL is unchanged: the reset stays asynchronous in assertion and is released by the same
synchronizer, and only its distribution moves from fabric wires to a global network.

## Results

Both netlists were placed and routed again from scratch with the flow of `make pnr` at commit
8277aaf (`syn/reset_global.py` added), one seed per process, side by side with other runs
on the machine. Commit 06c8178 changed only the script's check after routing; that check was
run afterwards on every routed design with `--run syn/reset_global.py` and found every LSR
pin of the reset on global 0 (12,683 on the shaping netlist, 12,534 on the 1.0 netlist). The
netlists are the ones of the runs before, so any difference comes from the flow.

### Routing

| Netlist | Seed | Before: router1 | Before: outcome | After: HeAP and refinement | After: router1 | After: outcome |
|---|---|---|---|---|---|---|
| shaping | 3 (committed) | 73 min | routed | 25 min | 44 min | routed, every clock met |
| shaping | 4 | 158 min | stopped at 3 h, 85,872 arcs left | 27 min | 49 min | routed, every clock met |
| shaping | 1 | 148 min | stopped at 3 h, 113,087 arcs left | 28 min | 39 min | routed, every clock met |
| shaping | 2 | 154 min | stopped at 3 h, 217,713 arcs left | 26 min | 39 min | routed, every clock met |
| 1.0 | 3 (committed) | 67 min | routed | 24 min | 34 min | routed, every clock met |
| 1.0 | 4 | 78 min | routed | 24 min | 30 min | routed, every clock met |
| 1.0 | 1 | 81 min | routed | 20 min | 39 min | routed, every clock met |
| 1.0 | 2 | 158 min | stopped at 3 h, 115,830 arcs left | 23 min | 50 min | routed, every clock met |

Every seed of both netlists now ends within 80 minutes of placement and routing against
the limit of 180, and router1 takes 30 to 50 minutes where it took 67 to 81 on the seeds that
routed before. The queue falls without a plateau (shaping seed 2: 146,650 arcs left
after 9 minutes and 27,847 after 32, where the stuck run still had 313,020 and 309,185).
`syn/seeds.py` gives `committed seed 3: PASS, other seeds passing: 1, 2, 4` on both netlists.
The "before" times of the 1.0 netlist are run 08's, on the same netlist.

### Timing of the shaping netlist, MHz

| Clock | Target | Before, seed 3 | After, seed 3 | Seed 4 | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| clk_core | 50 | 63.21 | 68.09 | 65.68 | 62.52 | 67.64 |
| clk_sdram | 125 | 153.07 | 161.60 | 151.24 | 146.93 | 161.97 |
| clk_tx | 125 | 128.44 | 153.66 | 151.88 | 137.93 | 159.59 |
| clk_tx90 | 125 | 191.20 | 187.69 | 183.96 | 164.80 | 206.10 |
| clk_rx0 | 125 | 159.41 | 130.51 | 149.68 | 167.28 | 162.76 |
| clk_rx1 | 125 | 183.65 | 186.05 | 171.88 | 180.31 | 185.74 |
| clk_rx2 | 125 | 160.13 | 177.87 | 151.88 | 171.32 | 140.17 |
| clk_rx3 | 125 | 164.45 | 159.62 | 162.21 | 150.81 | 176.06 |
| clk_host | 60 | 226.60 | 235.02 | 221.63 | 224.37 | 218.34 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 |

Seeds 1, 2 and 4 had no figures before, as they did not route. Worst path of every clock on
seed 3, before and after (`syn/critical_paths.py`, cell names shortened):

```
before  clk_core   15.82 ns = 6.75 logic + 9.07 routing  u_desc.u_fh.mem (DP16KD) -> u_desc.u_fh.u_check corrected
after   clk_core   14.69 ns = 6.24 logic + 8.44 routing  g_side[1].u_reasm.u_head.mem (DP16KD) -> u_head.u_check held_double
before  clk_sdram   6.53 ns = 1.66 logic + 4.88 routing  g_sdram[0] u_engine.n -> u_engine.c_act_go
after   clk_sdram   6.19 ns = 1.66 logic + 4.53 routing  g_sdram[0] u_cfg_sync.ack -> rd_issue_side
before  clk_tx      7.79 ns = 2.20 logic + 5.59 routing  g_mac[2] u_tx.gigabit -> u_tx.cur_eop
after   clk_tx      6.51 ns = 1.84 logic + 4.67 routing  g_mac[0] u_tx.gigabit -> u_tx.cur_eop
before  clk_tx90    2.62 ns = 0.68 logic + 1.94 routing  g_rgmii[2] txc_slow -> phy_txc[2] I/O cell
after   clk_tx90    2.66 ns = 0.68 logic + 1.99 routing  g_rgmii[1] txc_slow -> phy_txc[1] I/O cell
before  clk_rx0     6.27 ns = 1.12 logic + 5.16 routing  g_mac[0] u_rx.len_bad -> u_rx.quanta
after   clk_rx0     7.66 ns = 1.30 logic + 6.37 routing  g_mac[0] u_hold_sync.chain -> u_rx.quanta
before  clk_rx1     5.45 ns = 1.97 logic + 3.48 routing  g_mac[1] u_rx.is_pause -> u_rx.fcs_bad
after   clk_rx1     5.37 ns = 1.12 logic + 4.26 routing  g_mac[1] u_hold_sync.chain -> u_rx.quanta
before  clk_rx2     6.25 ns = 1.48 logic + 4.77 routing  g_mac[2] u_hold_sync.chain -> u_rx.is_pause
after   clk_rx2     5.62 ns = 2.02 logic + 3.60 routing  g_mac[2] u_rx.is_pause -> u_rx.len_bad
before  clk_rx3     6.08 ns = 2.06 logic + 4.03 routing  g_mac[3] u_rx_buf.u_len.wptr -> u_rx.is_pause
after   clk_rx3     6.27 ns = 1.12 logic + 5.15 routing  g_mac[3] u_hold_sync.chain -> u_rx.quanta
before  clk_host    4.41 ns = 1.22 logic + 3.19 routing  usb_txe_n I/O register -> u_usb_txe
after   clk_host    4.26 ns = 1.67 logic + 2.58 routing  u_host.u_cmd_fifo.wptr -> u_cmd_fifo.push
```

nextpnr counts no routing delay on a global net, for the reset as for the clocks, so the
global network's own delay is missing from these figures. The reset's recovery path into
`clk_core` flip-flops is 3.06 ns from the synchronizer to the LSR pin with setup, against a
period of 20 ns, which leaves room for it.

### Timing of the 1.0 netlist, MHz

| Clock | Target | Before (run 08), seed 3 | Seed 4 | Seed 1 | After, seed 3 | Seed 4 | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|
| clk_core | 50 | 65.56 | 67.17 | 64.99 | 64.01 | 65.09 | 65.30 | 63.47 |
| clk_sdram | 125 | 172.21 | 166.03 | 152.23 | 155.13 | 160.82 | 161.37 | 153.21 |
| clk_tx | 125 | 162.15 | 155.84 | 164.72 | 162.84 | 146.91 | 141.56 | 156.25 |
| clk_tx90 | 125 | 187.69 | 183.35 | 195.85 | 214.96 | 199.04 | 189.90 | 196.00 |
| clk_rx0 | 125 | 171.53 | 164.74 | 177.05 | 175.75 | 157.43 | 155.21 | 162.15 |
| clk_rx1 | 125 | 171.12 | 162.84 | 158.20 | 157.58 | 139.24 | 170.13 | 145.41 |
| clk_rx2 | 125 | 171.47 | 139.30 | 140.21 | 171.82 | 175.28 | 164.77 | 136.74 |
| clk_rx3 | 125 | 138.54 | 151.91 | 157.31 | 135.17 | 131.27 | 153.92 | 158.33 |
| clk_host | 60 | 179.37 | 194.21 | 173.01 | 186.32 | 168.04 | 179.76 | 170.39 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |

Run 08's seed 2 has no figures, as it did not route. Worst path of every clock on seed 3:

```
before  clk_core   15.25 ns = 6.42 logic + 8.83 routing  u_desc.u_fh.mem (DP16KD) -> u_desc.u_fh.u_check corrected
after   clk_core   15.62 ns = 6.24 logic + 9.38 routing  g_side[1].u_reasm.u_head.mem (DP16KD) -> u_head.u_check held_double
before  clk_sdram   5.81 ns = 1.66 logic + 4.15 routing  g_sdram[1] u_cfg_sync.ack -> u_engine.c_last
after   clk_sdram   6.45 ns = 1.49 logic + 4.95 routing  g_sdram[0] u_rd_fifo.push -> u_rd_fifo.w_level
before  clk_tx      6.17 ns = 2.36 logic + 3.81 routing  g_mac[0] phase_next -> txc_pattern
after   clk_tx      6.14 ns = 2.30 logic + 3.84 routing  g_mac[3] phase_next -> txc_pattern
before  clk_tx90    2.66 ns = 0.68 logic + 1.99 routing  g_rgmii[2] txc_slow -> phy_txc[2] I/O cell
after   clk_tx90    2.33 ns = 0.68 logic + 1.65 routing  g_rgmii[0] gigabit -> phy_txc[0] I/O cell
before  clk_rx0     5.83 ns = 2.11 logic + 3.72 routing  g_mac[0] u_rx_buf.u_len.wptr -> u_rx.is_pause
after   clk_rx0     5.69 ns = 1.97 logic + 3.72 routing  g_mac[0] u_rx.is_pause -> u_rx.len_bad
before  clk_rx1     5.84 ns = 1.30 logic + 4.55 routing  g_mac[1] u_hold_sync.chain -> u_rx.quanta
after   clk_rx1     6.35 ns = 1.30 logic + 5.05 routing  g_mac[1] u_hold_sync.chain -> u_rx.quanta
before  clk_rx2     5.83 ns = 1.30 logic + 4.54 routing  g_mac[2] u_hold_sync.chain -> u_rx.quanta
after   clk_rx2     5.82 ns = 1.30 logic + 4.53 routing  g_mac[2] u_rx.state -> u_rx.quanta
before  clk_rx3     7.22 ns = 1.30 logic + 5.92 routing  g_mac[3] u_hold_sync.chain -> u_rx.quanta
after   clk_rx3     7.40 ns = 1.30 logic + 6.10 routing  g_mac[3] u_hold_sync.chain -> u_rx.quanta
before  clk_host    5.58 ns = 1.76 logic + 3.81 routing  usb_txe_n I/O register -> usb_rxf register
after   clk_host    5.37 ns = 1.76 logic + 3.61 routing  usb_txe_n I/O register -> usb_rxf register
```

The fix frees router1, not the clocks: the 125 MHz clocks move by a few MHz either way from
seed to seed, as they did before, and `clk_core` stays at 62.5 to 68.1 MHz on both netlists.

### Crossings, interfaces and bitstream

`make cdc io-timing PNR_DIR=build/fix/shp_s3` on the shaping netlist's seed 3: 2,318
crossings, 0 failures (36 reset synchronizer assertions, as before the fix), the SDRAM read
transfer passes at every capture phase step from -4 to +4 (latest 1.87 ns against bounds of
5.50 to 7.50 ns), and every interface passes (SDRAM write data 0.88 and 2.88 ns, 0.83 and
3.27 ns). `ecppack --compress` packed its configuration into a 1.7 MB bitstream. On the 1.0
netlist's seed 3 the same checks give 2,317 crossings, 0 failures (36 reset synchronizer
assertions, as in run 08), the read transfer passes at every capture phase step (latest
1.91 ns), and every interface passes (SDRAM write data 0.97 and 2.88 ns, 0.79 and 3.27 ns).

The first `make cdc` on the fixed design (seed 2) listed only 28 reset synchronizer
assertions: `syn/cdc_check.py` stopped at every DCCA, so it lost the core reset's assertion
into the other domains' synchronizers. It now follows a DCCA that drives LSR pins like a LUT
(commit 57e6c3c), and the selftest routes a reset on a global into a synchronizer of another
clock, which passes, and into a plain flop of another clock, which must fail. The old check
saw no crossing at all in the second case. On seed 2 the check then gives 2,317 crossings,
0 failures, 36 of them reset synchronizer assertions.

### Utilisation

The flow adds one DCCA and changes no other cell: 68,751 TRELLIS_COMB (82%), 40,473
TRELLIS_FF and 145 DP16KD on the shaping netlist, 68,057 (81%), 40,296 and 145 on the 1.0
netlist, and 11 of 56 DCCA on both, so 11 of the 16 global networks are in use. Seed 3 of
the shaping netlist uses 1,275,618 fabric routing wires against 1,310,390 before, where the
reset alone took 35,836, and seed 3 of the 1.0 netlist 1,268,063 against 1,296,286. The
placement of the shaping netlist's seed 3 is `06_reset_global_seed3_placement.png`
(`syn/placement_png.py`).

## Failed attempts

- A DCCA inserted into the synthesized netlists on the reset (seed 2 of both netlists, run
  with the flow of `make pnr`): nextpnr promoted it, but a DCCA from the netlist comes after
  the ten clock DCCAs and gets no global. The small test with ten clocks showed nextpnr then
  leaving the net unrouted, with `routing 0.00` in its report and no error, so both runs
  were stopped during placement.
- A DCCA made only after packing got global 0, but router1 stopped at an assertion
  (`it->second.pip != PipId()`), because nextpnr marks a net as global only in its own
  promotion and router1 then tried to route the globally routed net. A variant that left
  the packing-time DCCA on a spare output net stopped at another router1 assertion
  (`valid_wires_for_net.count(w)`). The swap of nets and sites in the committed script
  avoids both.
- Routing a reloaded placement for the diagnostics: nextpnr 0.11 reads back the placed
  JSON of `--no-route --write` (placements of shaping seeds 1, 2 and 4 and 1.0 seed 2 were
  written for this), but router1 stops at once on the carry chains ("Wire
  X18/Y69/FCIA1_SLICE is used as source and sink in different nets") and the LPF's clock
  targets are not applied (12 MHz in its report). The trace therefore came from a full run
  of the same seed, whose figures match the stuck run's log. The placed JSONs served the
  RUDY figures above.

## Not run or not checked

- `make pnr` itself was not run: each seed ran the recipe's nextpnr command, with the flags
  of commit 8277aaf, on the netlists synthesized for runs 08 and for 8e658db. `make release`
  was not run.
- The RTL did not change, so `make test` and the unit testbenches were not run again.
- router2 and its heatmaps were not run on the stuck placements. router2 is not the flow's
  router (run 06).
- `make cdc io-timing` ran on seed 3 of each netlist and `make cdc` on seed 2 of the shaping
  netlist. `ecppack` ran on seed 3 of the shaping netlist only.
- The global network's delay on the reset is not in any timing figure (nextpnr counts none).
- The swap relies on the order in which nextpnr 0.11.1 visits the DCCAs. Another nextpnr
  version may visit them otherwise; the check after routing then fails the run rather than
  leave the reset unrouted. After the swap the DCCA named `$gbuf$clk_tx90` drives the reset
  and `$reset_gbuf$...` drives `clk_tx90`, which reads oddly in the timing report.
- The constant-zero net (3,135 pins over the whole die) stays in the fabric. It did not show
  in the trace, and no run with it changed was made.
