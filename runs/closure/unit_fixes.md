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
come from units on both sides of the die and join the same cone.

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
