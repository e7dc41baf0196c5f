Trace capture
=============

The trace unit (``tm_trace``) records one of eight 128-bit groups of core signals (``groups``,
wired in ``tm_chip``) into a trace RAM of 2,048 words, one word per core cycle or per change, and
stops a programmable number of samples after a trigger. The host reads the RAM back through
the register bus.

================================ ======================================================
Part                             Job
================================ ======================================================
registers and read back          configuration, arm, stop, RAM word fetch, free clock
``tm_clk_gate``                  clock of the capture engine, enabled while armed
``tm_trace_capture``             sample, trigger, write pointer and phase
trace RAM (``tm_sram_1c``, two)  2,048 x 72 data bits each, ``MEM_TR_RAM`` and the next number
================================ ======================================================

Ports
-----

========================= ========= =================================
Port                      Direction Use
========================= ========= =================================
``groups``                in        eight 128-bit signal groups
``events``                in        64 event strobes, for the trigger
``rb_req``, ``rb_rsp``    both      registers, unit 14
``mem_ctl``, ``mem_stat`` both      error control of the trace RAM
========================= ========= =================================

Capture
-------

A trace RAM word holds a 128-bit sample and a 16-bit field with the number of cycles since the
previous stored sample. In the default mode every cycle is stored and the field is 1, and in
change-only mode a sample is stored only when it differs from the last stored one (or is the
trigger sample), so the field gives the time that passed. The group is picked with a one-hot
select and registered together with the event vector, so a sample and the events of its cycle
arrive at the trigger logic together.

Writing CTRL with the arm bit starts a capture from RAM address 0. The engine first stores
PRETRIG samples (phase 0), then waits for a trigger while it goes on storing around the RAM
(phase 1). A trigger is any of these, as enabled in CTRL:

* the sample matches VALUE in every bit set in MASK,
* an event of the event vector is set in EVENT_MASK,
* a forced trigger from CTRL.

A trigger during phase 0 does not count, except that a forced one waits for phase 1. A force
can come in the arm write itself. The arm write then records it, and the engine's restart
leaves it pending instead of taking it as already seen, so it is taken at the start of phase 1
like a force written later. The
trigger sample is stored at the address shown in STATUS, the engine keeps storing until
2,048 - PRETRIG samples from the trigger on are in the RAM (phase 2) and then stops (phase 3).
The capture runs from FIRST = trigger address - PRETRIG around the RAM, oldest first. For example,
with PRETRIG = 100 and the trigger sample at address 700, the capture is addresses 600 to 2,047
and 0 to 599, and address 700 holds the trigger sample.

Clock gate
----------

The capture engine is written with the gated clock and its enable from ``tm_clk_gate``. The
enable is the armed flag, which the arm write sets and which drops when the engine reports
phase 3 for the current arm or when the host writes the stop bit. The engine notices a new arm
by a toggle that differs from the one it saw last, so it restarts correctly on its first gated
edge. In the FPGA the clock is passed through and the enable gates every flop of the engine.
The registers, the RAM and the read back stay on the free clock, and the RAM write port is
driven by the engine, whose flops sit on the same clock tree.

Read back
---------

Writing READ_ADDR fetches that word from both halves of the RAM into a holding register in
3 cycles. DATA0 to DATA4 read
the holding register, and reading DATA4 moves on to the next word, so a capture is read as
five register reads per word starting at FIRST. A data read that arrives while a fetch is in
progress is acknowledged when the fetch is done.

Sizes
-----

The RAM is 2,048 words of 144 data bits, kept in two memories of 72 bits (the sample's low 72
bits, and the rest of the sample with the delta field). With the wrapper's 8 check bits each
half stores 80 bits, which takes 9 DP16KD blocks in 2,048 x 9 mode, 18 in all. One memory of 153
bits would take 17 blocks, but then a single correction of 153 bits ends the read path of
blocks that the placer spread over half the die, which did not close at full size. Each half
now has its own correction of 80 bits and its own error counters. The split costs one block,
so the unit is two blocks over the trace budget of 16, which is the price of the full 16-bit
delta field, the word code required of every memory and the split.

Resources and timing
--------------------

The out-of-context run (``OOC_SEEDS="1 2 3 4" syn/ooc/ooc.sh tm_trace 67 <dir> clk=67``, Yosys
0.69, nextpnr-ecp5 0.11.1, commit f0cde27, recorded in ``runs/ooc/tm_trace.md``) gave these
figures.

=========================== ===================== ==========
Quantity                    Result                Budget
=========================== ===================== ==========
LUT4 (Yosys), CCU2C         2,803, 70
TRELLIS_COMB (nextpnr)      2,985                 2,000
flip-flops                  1,535
DP16KD                      18                    16
``clk``, seeds 1 to 4       88.67 to 90.50 MHz    67 MHz
=========================== ===================== ==========

The block is over its LUT budget. Most of it is the two trace RAM wrappers (SECDED on 72 bits
each and the same-address bypass of the FPGA body) and the group selection, 128 bits out of
eight. Before the split, one wrapper took about 830 LUTs and the selection about 650. The worst
path of every seed runs from a DP16KD output through a
half's correction into its output register.

Verification
------------

The unit testbench (``tests/unit/trace``) drives every group with the cycle number, so each stored
sample tells when it was taken, and reads every capture back through the registers.

=================================================== ============================================
Case                                                Check
=================================================== ============================================
register reset values and read back, gate while     values, capture enable low
idle
value trigger on group 3 with 100 samples before    2,048 consecutive samples around the trigger
                                                    cycle, deltas, group, trigger address
event trigger with no pre-trigger samples           first sample is the event cycle
trigger true at once with PRETRIG 500               trigger taken after 500 stored samples
change-only storage on a group changing every       sample spacing and deltas, trigger sample
7 cycles                                            stored
forced trigger, stop                                phases, armed flag, gate closed after stop
arm and forced trigger in one write, PRETRIG 50     trigger address, 2,048 consecutive samples,
                                                    a later arm alone does not trigger
single-bit error injected into each half of the     capture read back intact, error counted by
trace RAM                                           that half only
=================================================== ============================================
