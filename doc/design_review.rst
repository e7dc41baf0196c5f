Design review
=============

The plan was reviewed against the requirements before design work began, with concrete
cases worked through it step by step. Each fault below was shown with its failing case,
and the design carries the fix. A second set of cases (rows 13 to 17) was found later by
reading the plan and the requirements. Rows 18 to 23 were found while the closure changes
(register slices between the die's sides, registered arbiter and status paths) and the
release defects were worked through, by the protocol models, the top-level cases written
from the specification, and the netlist run. Rows 24 and 25 come from the flow. Rows 26 to
28 are data-integrity defects of release 1.0 found after it was released, row 29 is a
board-top fault found by the first simulation of ``tm_fpga_top`` at its pins, and row 30 is
the cause of the marginal routing of the full-size runs. Their results are those of the runs
that the rows name. Rows 31 to 41 come from a review of the shaping plan for the schedulers
against the requirements, in which rates at both ends of the range, the smallest burst,
pauses and each reset were worked through. Row 42 is a receive reset defect found after the
release run of 1.1. Rows 43 to 49 are defects of 1.1 in the data path, latency, resets, one
crossing and one rate check, each shown by a case at the pins and registers. Rows 50 and 51
are findings against release 1.3, its latency at other seeds and its size. The last column
names the test or run that covers the row and its result. The rows up to 49 were run again in
the release run of version 1.2 on commit 8cee685 (``runs/release_verification.md`` and
``runs/fullsize/11_release_1_2.md``) and passed, apart from the overload latency probes of row
47, which were listed failures, and the crossing check, which passed on the same routed design
with the rule of commit b41a2ca. Rows 50 and 51 name the runs of release 1.4. The figures of rows 1 to 25 are those
of the release run of version 1.0 on commit a60efbf (``runs/fullsize/08_release.md``), and a
row that names another run gives that run's figures. A row whose test has not run says so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run, result
   * - 1
     - Segments alternating between channels per 2 KB segment let two queues in lockstep
       (ports 0 to 1 and 2 to 3 at line rate) sit on one channel for 16.6 us, needing 3.96
       Gb/s of its 4 Gb/s while the other channel idles.
     - high
     - Every segment is striped over both channels in 512-byte blocks (one 1 KB row at the
       same bank and row in each channel), with one free list.
     - ``lockstep_2q`` and ``lockstep_3q`` full-length runs, per-channel utilisation.
       Passed on commit a60efbf: both cases in CI, and at full length 982.4 Mb/s on each port with utilisation 0.498 on both channels (two queues), 830.6 Mb/s per port with 0.631 on both (three queues), ``runs/release_verification.md``.
   * - 2
     - A 1 us flush makes 64-byte frames over 32 queues at 2.5 Gb/s flush every residue,
       writing and reading each partial beat twice, about 6.25 Gb/s against 5.6 Gb/s.
     - high
     - Full beats go before flushes, the flush limit is 8 us, an early flush needs the
       writer to be idle for the flush time, and a partial beat is fetched again only when
       it completes a packet.
     - ``small_32q`` full-length run at 2.5 Gb/s, no loss and no pause below the rated
       load. Passed on commit a60efbf: 2,497 Mb/s at the rated load with no loss and no pause, utilisation 0.665 and 0.662, ``runs/release_verification.md``.
   * - 3
     - A commit could run ahead of the data: the queue's next block goes to an idle
       channel 1 and completes before the earlier block on a busy channel 0, so the count
       covers bytes not yet in DRAM and the reader gets stale data.
     - high
     - Commits advance in byte order, to the end of the oldest write not yet performed.
     - Message model (seeded bug caught), packer unit test with one channel's
       completions delayed, top-level case ``slow_channel``. Passed: the model's planted out-of-order commit is caught (``runs/model-protocol.md``), the packer unit test passes, and ``slow_channel`` passes in CI.
   * - 4
     - Under overload on ports 1 to 3, an idle queue's 1,518-byte frame from port 0 waits
       behind a classifier stalled on a full ring and behind 2 KB of another queue's
       data, about 41 us against 20 us.
     - high
     - The classifier starts a frame only when its ring has credit for all of it, the
       writer and reader serve an idle queue's first burst ahead of backlogged queues, and
       the loaded latency is derived in the specification.
     - ``latency_idle``, ``latency_loaded`` and ``latency_overload`` cases. Passed on commit a60efbf: 7.9 to 8.2 us with the rest idle, 11.8 to 17.4 us loaded, 11.0 to 12.1 us under overload, ``runs/testbench.md``.
   * - 5
     - The classifier needed 11 to 13 cycles per frame because the header waits for the
       address-table and occupancy reads, so 64-byte frames carry at most 2.33 Gb/s.
     - high
     - Lookups for the next frame overlap the current transfer, with the first two beats
       of each port's head frame held ahead, and the occupancy update is bypassed for
       back-to-back frames to one queue.
     - Classifier unit test (cycles per frame, bypass assertion) and ``line_rate_64``.
       Passed: 5.00 cycles per 64-byte frame on four ports in the classifier unit test, bypass assertion held over 2,124 uses, and 5.00 cycles in ``full_64``.
   * - 6
     - The block RAMs did not add up: the descriptor tables with ECC need at least 36
       blocks and 144-bit crossing FIFOs need 4 blocks each, 164 to 176 of 208.
     - medium
     - Shallow FIFOs use the register-file wrapper (distributed RAM here), beats keep their
       own check bits, and the budget is about 150 blocks.
     - Synthesis utilisation report. Passed: 145 DP16KD of 208 after synthesis of commit a60efbf (the trace RAM split in two halves takes one more), ``runs/fullsize/08_release.md``.
   * - 7
     - A double error in an in-band header (1,518 read as 3,566) passes because the
       controller regenerates ECC on read, and the queue then waits for an impossible
       packet or loses its framing.
     - high
     - A CRC-8 check byte in the header, a length range check, and a resync to the next
       segment's first header with the skipped segments released.
     - ``hdr_corrupt`` case (SDRAM bit flips in headers), reassembler unit test. Passed: ``hdr_corrupt`` in CI and the reassembler unit test.
   * - 8
     - A reset of one sdram domain in mid-traffic drops a write and a read, the packer
       never sees "performed", the classifier stops behind it and the buffer hangs.
     - high
     - Requesters keep every request until it is performed or its data have arrived, both
       sides of the crossing FIFOs are flushed together, and lost requests are issued
       again after re-initialisation.
     - ``sdram_reset_0`` and ``sdram_reset_1`` cases, message model reset action. Passed: both cases in CI and the model's reset action (planted stale completion caught). Since commit 49daebf both cases also check that a request held through the stop is taken at the controller's port in the first cycle after it.
   * - 9
     - The clock-loss reset cleared the receive FIFO's Gray write pointer asynchronously
       (442 to 0), so the core saw 824 entries and read stale frames.
     - high
     - The committed state and its Gray copy are outside the clock-loss reset, and the
       uncommitted pointer is reloaded from it on release.
     - ``rxc_stop`` case and MAC unit test. Passed: ``rxc_stop`` in CI and the MAC unit test (stopped RXC seen after 20.6 us).
   * - 10
     - A pause with quanta 0xFFFF received just before the link drops holds the transmit
       side for 33.5 ms (3.36 s at 10 Mb/s).
     - high
     - The clock-loss detector clears the received pause on loss and on release.
     - ``rxc_stop_pause`` case and MAC unit test. Passed: ``rxc_stop_pause`` in CI and the MAC unit test.
   * - 11
     - RXC returning at 25 MHz after a renegotiation from 1000 Mb/s leaves the port
       decoding at the wrong speed until the host intervenes.
     - high
     - The detector measures the returning clock and sets the speed before release, and
       a register can override it.
     - ``rxc_speed`` case and MAC unit test at each of the three rates. Passed: back in service 105 us after RXC returns at each of the three rates, ``runs/testbench.md``.
   * - 12
     - Stepping the read capture phase during traffic moved the sampling point across the
       ``clk_sdram`` edge, so most settings were untimed and a one-cycle slip went unseen
       because ECC is regenerated on read.
     - medium
     - The phase is a build setting, stepping stays on one side of the edge, reads are
       held while it steps, and a capture latency register matches it.
     - Crossing slack at every permitted phase from the routed design, and a step during
       traffic in the testbench. ``phase_step`` passes in CI. ``make cdc`` bounds the read
       transfer at each of the nine permitted phase steps, and every step passed on seeds 3
       and 4 of run 06 and on seed 3 of the release run 08 (latest 1.88 ns against bounds of
       5.50 to 7.50 ns, ``runs/fullsize/08_release.md``), as on the routings of commits
       c373509 and fb562f9.
   * - 13
     - Skipping a corrupt header released the segment the packer was still filling. The
       segment went to another queue while the first queue's next frames were still
       written into it.
     - high
     - After a skip a segment is released only when the queue's committed position has
       passed its end and every read of it has returned. The skip is an action of the
       message model.
     - Message model (seeded immediate release caught), reassembler unit test,
       ``hdr_corrupt_filling`` case. Passed: the model's planted immediate release is caught, the reassembler unit test passes, and ``hdr_corrupt_filling`` passes in CI.
   * - 14
     - Under overload the last partial beat of an idle queue's frame never reached DRAM,
       because full beats always went before residue flushes.
     - high
     - A residue older than the flush limit has the priority of an idle queue's first
       burst, ahead of backlogged full beats, and the loaded latency budget includes the
       full flush limit.
     - Packer unit test (aged residue under backlog), ``latency_overload`` case. Passed: in the packer unit test the aged residue is written 67 to 121 cycles after its full beats under backlog (bound 204), and ``latency_overload`` passes.
   * - 15
     - An asynchronous soft reset of an SDRAM controller changed the pins mid-cycle, so a
       WRITE could land at a wrong column and corrupt committed data in the same row.
     - high
     - A soft reset waits for the current burst, a precharge of all banks and NOP before it
       takes effect, and the SDRAM output registers are reset synchronously.
     - SDRAM unit test and ``sdram_reset_0`` case with committed data in the same row.
       Passed: the SDRAM unit test (soft reset in mid-traffic) and both cases in CI, with committed data in the same rows checked at egress.
   * - 16
     - The receive FIFO's Gray-coded committed beat pointer jumps by several beats per
       frame, so a core clock edge during the change can see a pointer that is neither the
       old nor the new value.
     - high
     - Each committed frame's length is pushed into a dual-clock FIFO (``tm_afifo``) whose
       Gray pointer steps by one per frame, and the core reads a frame only when its length
       has crossed. The committed state is outside the clock-loss reset.
     - MAC unit test with drifting clocks and the ``rxc_stop`` case. Passed on commit a60efbf: the MAC unit test with drifting clocks, and ``rx_fifo_commit`` and ``rxc_stop`` in CI.
   * - 17
     - A receive clock that changes frequency without stopping (25 to 125 MHz after
       auto-negotiation) is not seen as a loss, so the port stays at the wrong speed.
     - high
     - The receive clock is measured all the time, and leaving the band of the current
       speed is treated as a clock loss.
     - ``rxc_speed_change`` case and MAC unit test. Passed: back in service 126 us after a 25 to 125 MHz step without a gap, ``runs/testbench.md``.
   * - 18
     - A beat that arrives at the write packer with an uncorrectable error was written to
       SDRAM with clean check bits, and the SDRAM keeps only the 128 data bits, so the
       frame left its egress port with a good FCS over corrupt data.
     - high
     - The packer writes poisoned check bits (check bits 1:0 inverted) and counts the beat,
       the SDRAM controller keeps the addresses of poisoned beats in a table and poisons
       them again on read, and the egress MAC asserts TX_ER on the bad beat.
     - Packer, reassembler and SDRAM unit tests, ``rx_fifo_poison`` case. Passed on commit
       a60efbf: the frame leaves with TX_ER from its poisoned beat to its end, the packer
       counts one beat and the reassembler two. The table holds eight beats, and a beat that
       finds it full leaves clean (README known issues).
   * - 19
     - Admission thresholds that leave fewer than 64 segments plus the outstanding
       allocations free let an allocation wait for ever, found by the message model.
     - high
     - The classifier holds admission on every port below 72 free segments and resumes
       above 88, whatever the thresholds are.
     - Classifier unit test (free count falling with thresholds far above the floor),
       ``admission_thresh`` case, ``full/admission_floor`` outside CI. The unit test and
       ``admission_thresh`` pass on commit a60efbf, and so does ``full/admission_floor``:
       every port paused at the floor, no drop, the free list never empty, then drained.
   * - 20
     - A corrupt header in a queue's last segment, with no more traffic for the queue, left
       the header skip waiting for a next segment that never comes.
     - medium
     - The packer marks commits that end a frame (``cm_frame``), and a skip with no next
       segment ends at such a commit inside the current segment.
     - Reassembler unit test ``corrupt_tail``, ``hdr_corrupt_last`` case, message model
       cover. Passed on commit a60efbf. A last commit exactly at the segment's end still
       waited there, which row 27 fixes.
   * - 21
     - The register slices between the sides were flushed for the whole SDRAM channel stop,
       so a request held through the stop reached the controller only cycles after
       ``ch_up`` rose. A flush of one cycle alone let a slice feed a stale write beat to the
       next write.
     - medium
     - The request slices are flushed in the one cycle before the requesters see the fall,
       the writer offers no data beat while its copy of ``ch_up`` is low, and the first lost
       request is sent during the stop and waits at the controller's port.
     - ``sdram_reset_0`` and ``sdram_reset_1`` (first-cycle check), with the flush or the
       data gate removed they and ``proto_reset_stale_completion`` fail. Passed on commit
       a60efbf.
   * - 22
     - The classifier decided its first frame from the free count read while the free list
       was being built, which is 0, and dropped the frame.
     - medium
     - Frames start two cycles after ``desc_ready`` rises.
     - Classifier unit test, ``board_reset``. Passed on commit a60efbf.
   * - 23
     - The netlist smoke test returned a wrong head segment because the block RAM
       simulation model drove its outputs from two processes, whose order Verilator may
       choose, and read an unknown word.
     - medium
     - The model handles both ports in one process, reads before writes.
     - ``make wrappers-test`` case ``netlist_word`` (fails with the old model),
       ``make synth-chip sim-netlist`` on 20 seeds, ``runs/netlist_smoke.md``.
   * - 24
     - Whole-design synthesis on the same RTL sometimes failed with no mapping for an SDRAM
       FIFO's distributed RAM, or crashed. The memory had lost its write port in Yosys's
       threaded ``opt_clean``. A memory without the ``syn_ramstyle`` attribute would have
       become a ROM without a message.
     - high
     - Every Yosys call runs on one thread (``YOSYS_MAX_THREADS=1``), and the synthesis
       stamps include the setting.
     - ``runs/platform/yosys_threads.md``: the failing step lost ports in 6 of 52 threaded
       runs and in none of 42 one-thread runs. CI synthesizes on one thread.
   * - 25
     - router2 diverged on every full-size seed from 79% of the logic cells up, so no
       placement of the final RTL routed and no routed figure existed.
     - high
     - The flow routes with router1. Moving the widest FIFOs to block RAM (199 of 208
       blocks) and selecting the trace groups by their sources took the packed logic cells
       from 82% to 77% but made router1's work slower, so those changes were withdrawn.
     - ``runs/fullsize/06_router1.md`` and the release run ``runs/fullsize/08_release.md``:
       seeds 3, 4 and 1 of the released netlist route with every clock and hold met, and the
       crossing and interface checks pass on the committed seed.
       ``runs/fullsize/07_bram_fifos.md`` for the withdrawn changes.
   * - 26
     - With more than eight bad beats outstanding in one SDRAM channel (26 frames poisoned in
       their receive FIFOs while their egress ports are paused), a bad beat finds the poison
       table full, reads back with clean check bits, and its frame leaves changed with a bad
       FCS and no TX_ER, counted only in ``POISON`` and ``EV_MAC_TX_FCS``.
     - high
     - The egress MAC sends the last byte of every data frame whose FCS fails with TX_ER,
       through one more line register stage, so no frame carrying a double-bit error ends as
       good at any table fill or channel reset. The table stays as the early mark and decides only
       where TX_ER starts. A mark for every beat (2 Mbit per channel) does not fit on chip,
       and a bound that stalls bad writes would wait on reads behind a paused egress port.
     - ``poison_overflow``: 26 poisoned frames, 9 with TX_ER from the bad beat and 17 on the
       last byte (port 3 at 100 Mb/s), passes on commit 3f06239 at its own seed and seeds 1
       to 6, and fails on 02e7a3a. MAC unit tests ``tx_1000``
       and ``tx_100`` with seeded bug ``fcs_no_tx_er``. ``runs/integrity_fixes.md``.
   * - 27
     - A queue whose last frame ends exactly at its segment's end (eight 508-byte frames,
       stream at byte 4,096) with a corrupt header in that segment kept skipping, waiting for
       the next segment's first header, which only more traffic creates, and ``SKIP`` stayed
       0.
     - medium
     - The skip also ends at a committed frame end exactly at the segment's end, as it
       already did inside the segment, and the queue then stands as after a packet that ends
       there.
     - ``hdr_corrupt_seg_end`` passes on commit 3f06239 at its own seed and seeds 1 to 6,
       and fails on 02e7a3a. Reassembler
       unit test ``corrupt_tail`` with two such skips fails on 02e7a3a and passes after.
       ``runs/integrity_fixes.md``.
   * - 28
     - ``STATUS`` was once seen reading 0x041 while the units were taken to be ready, up and
       in service. No failing case was found: 0x041 is exactly the value for the free list
       built, neither channel up and only port 2 in service.
     - low
     - None. Every bit's source and path was traced, and no disagreement with the units was
       found.
     - ``status_0x41`` (that state at power-on and under traffic, each read compared with the
       units' own registers) and ``registers`` pass on 02e7a3a and 3f06239.
       ``runs/integrity_fixes.md``.
   * - 29
     - On the board the SDRAM command and DQ pins are registered a second time in the I/O
       cells, so a READ reached the device one cycle later than the capture latency assumed.
       With ``CAPTURE`` at its reset value of 5 every read took the word before its own, and
       ``board_smoke`` at the package pins delivered 0 of 160 frames.
     - high
     - A ``tm_chip`` parameter ``SDRAM_PAD_REGS``, set by ``tm_fpga_top`` as ``HOST_PAD_REGS``
       is, counts the pad registers in the capture latency, so ``CAPTURE`` resets to 6 on
       the board and to 5 in ``tm_chip`` alone.
     - ``board_smoke`` fails on commit 91a3ae6 and passes on a2ca4e5, and
       ``board_capture_sweep`` passes at every phase step from -4 to +4 with ``CAPTURE`` 6.
       ``runs/board_top.md``.
   * - 30
     - The core reset (12,683 LSR pins in every unit) was routed as one fabric tree. Each
       re-route of one of its trunk wires re-queued thousands of its arcs, so router1's queue
       stood still for hours on some placements: seeds 1, 2 and 4 of the first shaping
       netlist stopped unrouted at three hours, and seed 2 of 1.0 needed 163 minutes.
     - high
     - ``syn/reset_global.py`` puts every net with 4,000 or more LSR pins on a global network
       through a DCCA in ``make pnr`` and fails the run after routing unless every LSR pin
       of it is on the global. ``syn/cdc_check.py`` follows the DCCA.
     - ``runs/closure/06_routing_cause.md``: every seed of the first shaping netlist routes
       in 39 to 49 minutes of router1 with every clock met, and ``make platform-selftest``
       rejects a reset left off its global. In run 10 (release 1.1) every seed routes in 21
       to 35 minutes of router1.
   * - 31
     - The plan's scheduler with shaping measured 706 LUT4s and 732 ``TRELLIS_COMB`` against
       the bounds of 636 and 661 (release 1.0 plus a tenth), and the budgets page said so
       without a design that fits. The first shaper's miss was 96 LUTs, not 95.
     - high
     - Not met. Three different attempts measured 732, 706 (743 with the resume flag that
       the plan's sketch had lost) and 691. The RTL takes the one structural saving found, a
       state RAM wrapper without the late write (``SPLIT_ACCESS``), and misses by 62 LUT4s
       and 63 ``TRELLIS_COMB``. The budgets page gives the cause, and the miss is a known
       issue. The arithmetic slip is corrected.
     - ``make ooc-tm_egress_sched OOC_FREQ=67`` on seeds 1 to 4 with the RTL of commit
       a8d1432: 698 LUT4s, 724 ``TRELLIS_COMB``, one DP16KD, 103.4 to 113.8 MHz on every
       seed (``runs/closure/shaper_size.md``). The bound fails.
   * - 32
     - The smallest burst setting was a 2,048-byte cap, and the sign test lets one frame more
       leave, so at B = 0 and 100 Mb/s two 1,518-byte frames (or 33 of 64 bytes) left back to
       back. No setting limited a class to one maximum frame.
     - high
     - B = 0 now gives a cap of 0, so the level stays below M and one frame of any length
       leaves before the class is held. B from 1 to 31 keeps (B + 1) x 2,048, up to 64 KB.
     - Sched unit tests ``burst_min`` and ``burst``, top-level ``shape_burst_min`` and
       ``shape_burst_max``. Passed on the RTL of commit a8d1432 with the shaping unit testbench of commit 8e7c482 and the top-level shaping cases of commit c471168.
   * - 33
     - A frame granted while the port is paused by its partner waits in the transmit path
       while the bucket refills behind it, so after the pause 4,554 bytes left in 36.9 us
       against a bound of 4,155 (B = 0 of the old layout, 100 Mb/s).
     - medium
     - The burst bound is stated at the grants, and at the pins it gains the frames granted
       but not started, one frame and the 512-byte transmit FIFO.
     - Sched unit test ``pause`` for the grants, top-level ``shape_pause`` (a shaped port
       paused three times by its partner, held to both bounds). Passed on the RTL of commit
       a8d1432.
   * - 34
     - A ``RATE`` write that lowers B from 31 to 0 leaves a level of 65,599 in place, so
       44 frames of 1,518 bytes left back to back against a bound of about 10 KB.
     - medium
     - The outcome is specified (refills stop, the class sends what it holds) and software
       writes ``LEVEL`` after lowering B. Clamping the level in hardware was not taken,
       because it costs a cap-wide select in a scheduler that is already over its size.
     - Sched unit test ``writes``, top-level ``shape_change``. Passed on the RTL of commit
       a8d1432.
   * - 35
     - "Within 1% over a long run" had no window. At 1 Mb/s (E = 7, M = 82) credit comes in
       82-byte steps every 655 us, so a 10 ms window sees -1.7% to +4.9% before any frame,
       and every E of 5 or more gives refills larger than 1% of 10 ms.
     - medium
     - The lower bound over any interval is stated (rate times the interval, less M, the
       credit of the wait and one frame), with the condition for 1% plus one frame over
       10 ms windows (refill period plus wait of at most 100 us, so every rate from
       12.5 Mb/s up) and the window needed below 6.25 Mb/s (100 refill periods).
     - Sched unit test ``rate`` (1 Mb/s, 100 Mb/s and 990 Mb/s, at least 100 frames each,
       within 1%), the top-level monitor's 10 ms lower bound in ``shape_rate_100m``,
       ``shape_rate_line`` and the full-length ``full_shape_rates`` and ``full_shape_32q``.
       The unit test and the cases passed on the RTL of commit a8d1432, and the full-length
       runs on commit c909a55, whose scheduler differs only in the order of a refill and a
       later charge (least 10 ms window 0.988 of the rate at 100 Mb/s and 0.997 at
       968.75 Mb/s).
   * - 36
     - The rate table and the examples did not follow the stated rule for E and M (the rule
       gave E = 3, M = 512 for 100 Mb/s, the table E = 0, M = 64).
     - medium
     - The rule is now the smallest E that gives M of 64 or more (within 0.78%), which gives
       the table's and the examples' settings. The 76.19 Mb/s and the 10, 33 and 155 Mb/s
       rows are recomputed.
     - Sched unit test ``rate`` with the table's settings, top-level ``shape_rate_1m``,
       ``shape_rate_100m`` and ``shape_rate_line``. Passed on the RTL of commit a8d1432.
   * - 37
     - After a core reset a class shaped again from a kept level of -1,000 is granted at
       once, and the charge of that frame, not the first refill, sets its held flag, so the
       plan's "not held until its first refill" was wrong.
     - low
     - The reset sweep now also sets every level and rate to 0, so a class shaped again
       after a reset starts from an empty bucket, which agrees with its cleared held flag.
       Its cost is that a reset loses the rates, as it loses every other register.
     - Sched unit test ``reset``, top-level ``shape_reset_board``. Passed on the RTL of
       commit a8d1432.
   * - 38
     - A transmit reset drops frames that were already charged, up to one frame and the
       transmit FIFO per port, and no row said what happens to that credit.
     - low
     - The credit is not given back, stated in the reset table and an interface row.
     - Top-level ``shape_reset_tx``. Passed on the RTL of commit a8d1432.
   * - 39
     - A core reset in the cycle of a ``LEVEL`` or ``RATE`` write left the word undefined
       (old, new or, in silicon, corrupt), and a corrupt rate word is never rewritten by
       hardware.
     - low
     - The reset sweep writes every level and rate word, so whatever a cut write left is
       overwritten, and software writes ``RATE`` after a reset before setting ``SHAPE``.
     - Sched unit test ``reset``: levels and rates read 0 after resets in mid-traffic,
       passed on the RTL of commit a8d1432. A reset in the very cycle of a ``LEVEL`` or
       ``RATE`` write is not yet among its cases.
   * - 40
     - The block RAM table of the budgets page still gave the scheduler state as 16 x 23.
     - low
     - Corrected to 32 x 24, still one DP16KD.
     - The out-of-context run of commit a8d1432: one DP16KD.
   * - 41
     - Credit lost at the cap was put at part of one refill. A DRR class at 600 Mb/s with a
       2 KB cap behind ten-frame bursts of a strict class loses about 6,800 bytes a
       millisecond, 9% of its rate, on a port with room.
     - low
     - The figure and the rule (a cap of at least M plus the rate times the longest wait
       behind other classes) are on the scheduler page, with the same case at B = 1 and
       B = 4.
     - Sched unit test ``cap_loss``. Passed on the RTL of commit a8d1432.
   * - 42
     - A receive soft reset of port 3 while it receives at a third of its line left one FCS
       error (or, with shaping on, one length error) counted on that port, where the
       specification drops the frame being received without a count. The port came back in
       the middle of a frame and took a data byte of 0xD5 for an SFD. Found after the release
       run of 1.1 by running the shaping reset cases on every port, and present in 1.0.
     - medium
     - While idle, a byte other than preamble or SFD (a nibble other than 5 or D below
       1 Gb/s) disarms the start until RX_DV falls. A frame whose preamble begins in the
       first cycle after reset is still taken. A first change that waited for RX_DV low
       broke that frame and was withdrawn.
     - ``rx_reset_busy`` and ``shape_reset_rx_3`` fail before the fix (seeds 2 and 5 of 5 on
       commits a60efbf and dd89fa2) and pass after it on seeds 1 to 6, with ``rx_reset_0`` to
       ``rx_reset_3`` and the ``rxc_*`` cases (``runs/rx_reset_busy.md``).
   * - 43
     - A corrupt header whose frame runs into the next segment was counted in ``HDR_ERR``,
       but its skip waited for more traffic: it could end at the committed frame end only
       with *R* in the current segment, and once the commit had passed the segment's end the
       other ending needed a first header in the next segment.
     - medium
     - The skip also ends at *C* with *R* in the previous segment, once a lookup answered
       after the last commit finds the current segment's first-header entry empty, so it
       never passes a header that is placed but not yet seen.
     - ``hdr_corrupt_seg_cross`` and ``_later`` fail on b9673b1 and pass after the fix,
       ``_next`` passes on both; reassembler unit test ``corrupt_tail``; message model skip
       runs and seeded bugs 5 and 6 (``runs/reasm_skip_occupancy.md``,
       ``runs/defect_cases.md``).
   * - 44
     - Frames passed by a header skip stayed in the classifier's occupancy, so a queue could
       stay over its low threshold with nothing in it and keep its port paused for good.
     - high
     - Both skip endings report the bytes they pass (``sk_*``), and the occupancy subtracts
       them with the dequeue's rule for ending the pause.
     - ``occ_skip`` and ``occ_skip_next`` fail on b9673b1 (``OCC[16]`` 0x0800057C and
       0x000004B8 with the queue empty) and pass after the fix, with XOFF and XON in
       ``occ_skip``; classifier unit test skip case.
   * - 45
     - A transmit soft reset in the gap after a good frame lost its ``EV_MAC_TX_OK`` count,
       which was raised only at the end of the gap. Pause and underrun counts came two steps
       before the last byte, and a receive hold just after RX_DV fell dropped a frame
       already judged.
     - low
     - Transmit counts are made in the pin stage on the edge that lets go of the last byte,
       under the board reset only, and the receive FIFO commits a judged frame before a hold
       rewinds it.
     - ``tx_reset_gap`` (9 of 37 steps miscounted on b9673b1, passes after); MAC unit tests
       ``tx_reset_gap``, ``tx_reset_gap_100`` and ``rx_reset_end`` (``runs/tx_count_sync_input.md``).
   * - 46
     - A board reset set ``PHASE`` to 0 while PLL B kept its stepped read phase, so four more
       steps put the capture edge eight steps from its build setting and every read failed.
     - medium
     - The FPGA clock wrapper counts the steps applied to the PLL in flops that only
       configuration sets, steps the PLL home while the board reset is held, and holds the
       core reset until it is home.
     - Board case ``board_reset_phase`` fails on b9673b1 (edge 8 steps early) and passes
       after the fix (``runs/phase_board_reset.md``).
   * - 47
     - A 1,518-byte frame on an idle queue could leave more than 20 us after its last byte
       under load, because its requests waited behind other queues' bursts: in the SDRAM
       controller's 16-entry command FIFO, in its round robin, in the packer's channel engine
       and holding register, and in the reassembler's round robin. The budget had counted
       one burst ahead per step.
     - high
     - The controller grants a request only while fewer than 12 granted beats wait to be
       performed. An idle queue's requests are express and served oldest first at the
       packer, the reassembler and the controller, where the urgent holding register with the
       largest wait goes alone, and a reassembler channel hands over one read at a time. Row
       50 gives the later changes and the budget derived now. Not met at every alignment.
     - ``latency_rated_probes`` fails on b9673b1 and passes after the limit;
       ``latency_overload_probes`` and ``full/latency_overload_probes_long`` fail on 8cee685
       (3 of 100 and 23 of 600 over 20 us, up to 29.4 us) and pass on aa6955a (18.08 and
       17.45 us at worst); SDRAM unit tests ``bound`` and ``age_order``, packer
       ``age_order``, reassembler ``age`` (``runs/sdram_request_latency.md``).
   * - 48
     - The SDRAM read hold request was a decode of two state bits feeding a synchronizer in
       ``clk_sdram``, which could pulse low between ``H_REQ`` and ``H_HELD`` and let a READ
       issue while ``rd_held`` read 1. The crossing check let logic ahead of a synchronizer
       pass.
     - medium
     - The request is a flop of its own, and ``syn/cdc_check.py`` requires one flop (or pad)
       at every synchronizer input, also on the synthesized netlist with ``--structure``.
     - Whole design: 2 of 400 synchronizer inputs fed through logic on b9673b1, 0 after; the
       self-test design with an XOR ahead of ``tm_sync`` is rejected
       (``runs/tx_count_sync_input.md``).
   * - 49
     - The full-length rate cases passed at 600 of 625 Mb/s per port over a window opening
       with the traffic, so a read side that sustains only 2.4 Gb/s would pass.
     - medium
     - The window opens once the buffer has filled and spans whole turns of the queues.
       Each port must carry 99.5% of its offered rate, the bytes out 99.5% of the bytes in,
       and the difference stays within the derived on-chip content.
     - ``full_1518`` and ``full_64`` pass; ``full_1518_throttled`` (egress held to 2.41 Gb/s)
       fails as it must (``runs/latency_probes_rate_check.md``).
   * - 50
     - Under load nearly every frame arrives at an idle queue, so the express order serves each
       channel in arrival order and a frame waits for every earlier frame's work. Probes at
       seeds other than the cases' own missed 20 us on 0f26a9a (23.46 us at rated load, 21.82
       us under overload): a fresh queue's first block was split over two writes on one
       channel, a frame ending on a segment boundary left its queue never idle so that the next
       frame was never express (28.6 us), and an aged residue took a younger stamp than its
       frame.
     - high
     - A fresh queue waits for a full block or its frame's end, and its long first frame's last
       burst takes the partial beat. The reassembler marks a queue idle when everything
       committed is fetched, also on a segment boundary. A residue ending a first frame keeps
       the frame's stamp. The budget derived again gives 19.6 us at the worst alignment under
       load, and 22.1 us when the last block's channel 1 read is cut to the credit, so the
       target is not met at every alignment.
     - Long probe cases at their own seeds and seeds 4 to 13: 12 probes over 20 us in 10 of
       21 runs on 0f26a9a (up to 31.04 us), 2 in 2 of 23 runs on 94e1bce (21.05 and 20.25 us),
       ``full/latency_overload_probes_seed5`` and ``full/latency_rated_probes_seed7``, which
       pass on d7dc38e (row 53); ``full/latency_rated_probes_seed4`` and ``_seed5``
       and ``full/latency_overload_probes_seed6`` and ``_seed8`` fail on 0f26a9a and pass;
       packer ``fresh_tail``, ``fresh_tail_gap``, ``age_scan``, reassembler ``age_saturate``
       and ``idle_seg_end``, ``tests/unit/age_scan`` (``runs/sdram_request_latency.md``).
   * - 51
     - The express service of 1.3 took the design from 50,130 to 56,499 LUT4, mostly in the
       order matrices and their "oldest of a set" lookups, four in each packer and five in each
       reassembler, and the logic cells after packing to 90%.
     - medium
     - One age scan per unit visits a queue per cycle and keeps the oldest member of each set
       per sweep, and the age stamps are held in register files.
     - 52,685 LUT4 and 86% of the logic cells after packing on 94e1bce, over the requirement's
       51,000 by 1,685 (run 13, ``runs/fullsize/13_release_1_4.md``). The SECDED encoder and
       syndrome now share row and column parity sums (proved equal to their reference bodies,
       ``make formal-secded``): 51,697 LUT4 on d7dc38e (``runs/lut_reduction.md``). Not met.
   * - 52
     - After a reset every reassembler queue started with its idle flag clear, so a queue's
       first frame was never fresh and its reads were all backlog reads: 68 of 100 runs of
       eight first frames under overload missed 20 us on 0b376aa, up to 33.22 us.
     - high
     - The idle flags reset to 1.
     - ``latency_first_frame_*`` (eight seeds fail on 0b376aa, all pass on 06c38ca's RTL; 1,600
       first frames at 200 seeds within 19.18 us), reassembler ``idle_reset``
       (``runs/first_frame_after_reset.md``).
   * - 53
     - A backlog read could take a reassembler request register, or channel 1's fill FIFO
       room, while an idle queue's frame waited for its next segment's lookup or for its next
       block's commit, and the front granted it only at the backlog's age. A channel 1 read
       cut to the credit sent its rest as a read of its own with a second wait. Probes under
       overload missed 20 us at 9 of 1,600 seeds on 0b376aa (up to 22.87 us).
     - high
     - While an express frame of the side has a read out, a fetch waiting, a lookup under way
       or whole beats still to be committed, no backlog read is handed to either channel. An
       express channel 1 read waits for its whole credit instead of being cut. The budget
       derived again still gives 21.1 us at one alignment (``doc/budgets.rst``), so the target
       is not met at every alignment by derivation.
     - ``full/latency_overload_short_seed*`` (nine seeds fail on 0b376aa and pass on 06c38ca's RTL;
       4,740 probes at 400 seeds within 18.97 us), long probe cases at seeds 1 to 13 (15,600
       probes within 19.55 us), reassembler ``hold_lookup`` and ``express_whole``
       (``runs/overload_probes_short.md``, ``runs/sdram_request_latency.md``).
