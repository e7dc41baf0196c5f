Trace capture
=============

The trace unit (``tm_trace``) records one of eight 128-bit groups of core signals (wired in
``tm_chip``) into a trace RAM of 2,048 words, one word per core cycle or per change, and stops
a programmable number of samples after a trigger. The group is selected near its source by
``tm_trace_select``, so only two 128-bit buses reach the unit. The host reads the RAM back
through the register bus.

================================ ======================================================
Part                             Job
================================ ======================================================
``tm_trace_select`` (in          group select, two register stages by the sources
``tm_chip``)
registers and read back          configuration, arm, stop, RAM word fetch, free clock
``tm_clk_gate``                  clock of the capture engine, enabled while armed and
                                 the select stages are full
``tm_trace_capture``             sample, trigger, write pointer and phase
trace RAM (``tm_sram_1c``, two)  2,048 x 72 data bits each, ``MEM_TR_RAM`` and the next number
================================ ======================================================

Ports
-----

========================= ========= ==============================================
Port                      Direction Use
========================= ========= ==============================================
``group_select``          out       one-hot group select, zero while not armed
``group_buses``           in        two 128-bit buses from ``tm_trace_select``
``events``                in        64 event strobes, for the trigger
``rb_req``, ``rb_rsp``    both      registers, unit 14
``mem_ctl``, ``mem_stat`` both      error control of the trace RAM
========================= ========= ==============================================

``tm_trace_select`` has no reset.

========================= ========= ==============================================
Port                      Direction Use
========================= ========= ==============================================
``clk``                   in        core clock
``select``                in        ``group_select`` of the trace unit
``groups``                in        eight 128-bit signal groups
``buses``                 out       ``group_buses`` of the trace unit
========================= ========= ==============================================

Capture
-------

A trace RAM word holds a 128-bit sample and a 16-bit field with the number of cycles since the
previous stored sample. In the default mode every cycle is stored and the field is 1, and in
change-only mode a sample is stored only when it differs from the last stored one (or is the
trigger sample), so the field gives the time that passed.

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

Group selection
---------------

The groups come from all over the die, so we select one near the sources instead of bringing
1,024 wires to the trace unit. ``tm_trace_select`` clears each group with its select bit into a
first register of its own, which the placer can put by the group's source. The select bit acts
through the flop's synchronous reset, so this stage takes no LUTs. A second register stage ORs
the first registers into two buses, one for groups 0, 1, 2 and 5 (the classifier, packer 0, and
the commit and allocation signals) and one for groups 3, 4, 6 and 7 (SDRAM channel 0, reassembler 0 and the control
groups). The trace unit ORs the two buses into the engine's sample register.

Every group takes these two cycles, and the trace unit delays the event vector by two registers
as well, so a sample and the events of its cycle reach the trigger logic together. A capture
holds the same samples as before, in the same relation to the events, and the only difference
is a fixed latency. A value that is on a group during core cycle *n* is written into the trace
RAM at the end of cycle *n* + 3, two cycles later than with the selection inside the unit.

The select register (``group_select``) is loaded with the one-hot group while the unit is armed
and with zero otherwise, so both stages hold zero between captures. After an arm the engine's
gate stays closed for two cycles while the stages fill with the selected group. For example,
an arm written at the end of cycle 100 still stores the sample of cycle 101 first, and this is
also true for an arm written while armed with another group. A forced trigger is taken on the
sample that is in the sample register when the engine sees the force, which is now a sample
from two cycles earlier relative to the force write.

Clock gate
----------

The capture engine is written with the gated clock and its enable from ``tm_clk_gate``. The
enable is the armed flag, once the select stages have filled. The arm write sets the flag, and
it drops when the engine reports phase 3 for the current arm or when the host writes the stop
bit, which closes the gate in the next cycle as before. The engine notices a new arm by a
toggle that differs from the one it saw last, so it restarts correctly on its first gated
edge. In the FPGA the clock is passed through and the enable gates every flop of the engine.
The registers, the RAM and the read back stay on the free clock, and the RAM write port is
driven by the engine, whose flops sit on the same clock tree.

The two event delay registers are on the free clock with the armed flag as their enable. The
select stages in ``tm_chip`` have no enable. Their data stays at zero between captures, and
while a capture runs only the selected group's flops change, so they do not toggle while no
capture is wanted. We did not give them the armed flag as an enable because that would be a
net to about 1,200 flops spread over the die, the wiring the stages are there to remove. Their
clock pins still toggle in every cycle, which in the ASIC costs the clock power of those flops.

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

The out-of-context run (``make ooc-tm_trace OOC_FREQ=67``, which runs ``syn/ooc/ooc.sh`` on
seeds 1 to 4, Yosys 0.69, nextpnr-ecp5 0.11.1, commit 96de02a, recorded in
``runs/ooc/tm_trace.md``) gave these figures. It covers ``tm_trace`` only, because
``tm_trace_select`` is spread over ``tm_chip``.

=========================== ===================== ==========
Quantity                    Result                Budget
=========================== ===================== ==========
LUT4 (Yosys), CCU2C         2,183, 77
TRELLIS_COMB (nextpnr)      2,387                 2,000
flip-flops                  1,665
DP16KD                      18                    16
``clk``, seeds 1 to 4       84.50 to 90.04 MHz    67 MHz
=========================== ===================== ==========

``tm_trace_select`` synthesized alone with the same Yosys takes 264 LUT4 (256 for the ORs of
the second stage, one for each select bit) and 1,280 flip-flops. In ``tm_chip`` the flops of the bits that groups 5
to 7 leave at zero are removed, which leaves at most 1,230 by the group widths (112, 120 and
102 bits).

The block is over its LUT budget, and the two trace RAM wrappers (SECDED on 72 bits each and
the same-address bypass of the FPGA body) take most of it. With the AND-OR of eight groups
still inside, the same run on the parent commit gave 2,916 logic cells, so the move saved 529
here against 264 LUT4 in ``tm_trace_select``. The worst path of every seed runs from a DP16KD
output through a half's correction into its output register.

Verification
------------

The unit testbench (``tests/unit/trace``) runs ``tm_trace_select`` and ``tm_trace`` together.
It drives every group with the cycle number, so each stored sample tells when it was taken, and
reads every capture back through the registers. ``make broken`` in that folder builds a copy of
``tm_trace_select`` in which group 3 skips its first register and passes only if the testbench
fails on it.

=================================================== ============================================
Case                                                Check
=================================================== ============================================
register reset values and read back, gate while     values, capture enable low
idle
a marker on each group in turn, in the cycle of an  first stored sample is of the cycle after the
event trigger, PRETRIG 8                            arm write, the marker is written 3 cycles after
                                                    its cycle and is the trigger sample, and its
                                                    neighbours are that group's samples
arm again while armed, group 1 to group 6           first sample after the arm is group 6 of the
                                                    cycle after the arm write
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
