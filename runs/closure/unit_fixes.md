# Proposed unit fixes for timing closure

Changes to unit RTL that the place-and-route records point to. Each names the file, the path
as nextpnr reported it and the change. None of them has been made or tried here, and each
needs its unit's tests and the unit's out-of-context build again afterwards.

## 1. Descriptor manager: register the arbitration (`rtl/core/tm_desc.sv`)

Worst `clk_core` path of run `nofp_heap` (HeAP, no floorplan, commit 274586c netlist):
31.3 ns against 20 ns, 33 LUT levels, 6.3 ns of logic and 25.0 ns of routing. It starts at a
flip-flop that feeds `eligible` (`pf_count`, `ready` and `pop_read` are all in that cone), runs
through the round robin (`masked - 1`, `grant`, `grant_idx`), the command mux (`cmd.op`,
`cmd.p`), `next_raddr` and the next-table address, and ends in the read side of `u_next`. The
requests from the packers and reassemblers (`al_valid`, `rl_valid`, `lk_valid`, `fh_valid`)
come from units on both sides of the die and join the same cone. The late-write SRAM wrapper
has since taken the collision compare off `raddr` (about four LUT levels at the end of this
path), and on seed 1 of `runs/fullsize/03_heap_late_write.md` this path is no longer the
worst. nextpnr reports only the worst path of each clock, so its new length is not known.

Proposed change: make the arbiter's result a register stage. Keep `grant` as the
ready of this cycle (the transfer still happens when a valid meets its ready), but register
`cmd`, `accept`, `take` and the three read enables at that edge, and drive `q_raddr`,
`next_raddr`, `q_re` and `next_re` from the registered command one cycle later. The table
reads then start from flops and the request cone ends at a register. Every later stage moves
by one cycle, so the queue-word bypass must cover one more write (a `hist3`), and the
free-pointer pop, which reads `fhead`, should keep its own unregistered read enable (its
inputs are local registers), with the arbiter giving it priority over a registered
release or next-lookup read in the cycle it fires. The pipeline model of the descriptor
manager (`model/pipeline.m`) needs the extra stage as well.

## 2. SDRAM engine: DQM and DQ enable without the column decision (`rtl/core/tm_sdram_engine.sv`)

Out of context (`runs/closure/01_afifo_flags.md`) `clk_sdram` reaches 148.5 MHz against
167 MHz. The worst path runs from the command holding register through five LUT levels of
`col_go` (`c_valid`, `c_hit`, `b_rw_ok`, `wr_ok`, `wd_has`, `done_room`) into the `sd_dqm`
and `sd_dq_oe` registers, whose synchronous `pin_rst_n` Yosys merged into the same LUTs.

Proposed change: register `sd_dqm` and `sd_dq_oe` from signals that do not wait for the
choice, for example `(c_valid && c.write && wr_ok) || wr_active` for the enable and
`~wd_masks[wr_word]` under it. DQM only matters in a cycle where the SDRAM takes write data
and two cycles before read data, and `wr_ok` already keeps a write's DQM away from a read
burst in flight, so the unit's SDRAM model (which checks DQM against bus contention) is the
test. This keeps the command choice out of the 36 data-side pin registers.

In the full design (seed 1 of `runs/fullsize/03_heap_late_write.md`) `clk_sdram` reaches
123.1 MHz against 125 MHz, and the worst path is the same decision inside controller 1: from
the command state through `rd_issue` and `any_col` (8 LUT levels, 1.8 ns of logic and 6.3 ns
of routing) to the enable of `c_last`. Besides the pins, `col_go` drives the request state
(`c_last`, `c_valid`, the beat counters), both bank machines' timers and the FIFO pops, so its
fan-out spreads over the controller. Computing the terms of `col_go` that depend only on
registered state (`c_valid && c_hit && |(c_oh & b_rw_ok)`) into a register one cycle ahead,
where the bank timers allow it, would leave only the bus-side terms (`wr_ok`, `wd_has`,
`rd_room`) in the cycle of the choice.

## 3. Reassembler: register `ch_up` and the register response (`rtl/core/tm_reasm_engine.sv`, `rtl/core/tm_reasm.sv`)

Worst `clk_core` path of seed 1 of `runs/fullsize/03_heap_late_write.md` (HeAP, no
floorplan), 22.9 ns against 20 ns, 15 LUT levels, 19.3 ns of routing: SDRAM controller 0's
`u_front.ch_up` flip-flop at (4,44) on the left edge, a 9.8 ns net to reassembler 1 at
(103,73), then reassembler 1's operation pick (`chan_free`, `cand_resend`,
`type_sel = type_want & ~(type_want - 1)`, `tm_reasm_engine.sv` line 391) and its register
response into the host's response OR (`u_host.u_cmd.rsp_any`).

Proposed change: use a registered copy of `ch_up` everywhere in the engine (`chan_free`,
`fetch_ok`, the resend condition), so that the cross-die route ends at a flip-flop in the
reassembler. The controller holds `rd_ready` low while `ch_up` is low, so a request offered
one cycle after `ch_up` fell is not taken, and the lost-request bookkeeping only moves by one
cycle. Drive `rb_rsp` from a register (it may be a cycle later, the bus allows 32), so the
host's OR of eight unit responses starts at flip-flops. `tm_packer_writer.sv` (lines 208 and
305) uses `ch_up` the same way and should take the same registered copy.

## 4. MAC receive buffer: shorter check-bit stage (`rtl/core/tm_mac_rx_buf.sv`)

`clk_rx1` of the same run reaches 98.8 MHz against 125 MHz: `u_rx_buf.wr_data` (41,13) to
`ecc_low_q` (40,24), 6 LUT levels, 1.5 ns of logic and 8.7 ns of routing, with one 4.9 ns net
(`wr_data[92]`). Each `wr_data` bit fans out to its share of the 16 check-bit trees of the
two encoders, and the trees sit wherever the placer found room. `clk_rx0`, `clk_rx2` and
`clk_rx3` pass on this seed, but the same path was the worst `clk_rx0` path in
`02_placer_and_floorplan.md`.

Proposed change, either of two. The smaller one registers a second copy of `wr_data` for
the encoders only, so that no `wr_data` bit drives more than about eight loads and the copy
can sit beside the trees. The larger one adds a stage inside the encoders (partial check bits
over 32-bit groups, XORed into `ecc_low_q` and `ecc_high_q` a cycle later), which makes the
SRAM write three cycles after the pointer moves instead of two, and the commit of a frame's
last beat must then wait one cycle more. The receive testbench's ECC checks and injection
tests cover both.
