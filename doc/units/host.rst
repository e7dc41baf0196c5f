Host bridge, registers and counters
===================================

The host block (``tm_host``) connects the USB FIFO bridge chip to the register bus. It runs in
two clocks. The pin logic runs on ``clk_host`` (60 MHz, from the bridge chip), and everything else
runs on ``clk_core``. Command bytes cross into the core through a 16-entry host-to-core FIFO, and
answer bytes go back through a 16-entry core-to-host FIFO, both ``tm_afifo`` cells with Gray
pointers. The command engine turns each command into one register bus access. Two of the
register bus units live inside the block: the global registers (unit 0) and the counters
(unit 15). Every status and event input and every unit's ``rb_rsp`` is registered at the edge of
the block before any multiplexer, OR or counter uses it, because these signals come from units
all over the die. The outgoing ``rb_req`` and ``mem_ctl`` leave straight from flops. The byte protocol is specified in the host protocol page, and the registers in the
pages for the global registers and the counters.

=================== ============ =========================================================
Part                Clock        Job
=================== ============ =========================================================
``tm_host_fifo_if`` ``clk_host`` bridge chip pins, reads commands and writes answers
``tm_afifo`` (2)    both         host-to-core and core-to-host byte FIFOs
``tm_host_cmd``     ``clk_core`` command parser, register bus master, time-out, host reset
``tm_host_regs``    ``clk_core`` global registers, soft resets, capture phase, memory errors
``tm_host_mdio``    MDIO divider clause 22 frames on the shared MDC
``tm_host_count``   ``clk_core`` 128 counters in a RAM with pending counts
=================== ============ =========================================================

Ports
-----

========================================= ========= ========================================================
Port                                      Direction Use
========================================= ========= ========================================================
``arst_n``, ``rst_core_n``                in        board reset, core reset
``clk_core``, ``clk_host``                in        core clock, bridge CLKOUT
``usb_*``                                 both      bridge chip pins, ``clk_host``
``rb_req``, ``rb_rsp``                    both      register bus to the 16 units, valid gated per unit
``soft_reset_rx``, ``soft_reset_tx``      out       levels from ``SOFT_RESET``
``soft_reset_host``                       out       high while the bridge is held in its soft reset
``desc_ready``, ``ch_up``, ``link_ok``    in        status, core clock
``mdc``, ``mdio_*``, ``phy_reset_n``      both      PHY management
``sdram_rd_held``                         in        both controllers hold their reads
``sdram_phase_step``, ``sdram_phase_dir`` out       capture phase step to the PLL
``mem_ctl``, ``mem_stat``                 both      memory error control, broadcast, and the selected status
``events``                                in        64 event strobes
``enq_valid``, ``enq_qid``                in        enqueued frames
``deq_valid``, ``deq_qid``                in        dequeued packets, per side
========================================= ========= ========================================================

Bridge pins
-----------

The pin logic is a small state machine (idle, open, read, write, and wait for the write's
result). From idle it starts writing as soon as an answer byte is waiting, otherwise it starts
reading when RXF# is low and the host-to-core FIFO has room. A read lowers OE# for one cycle
before RD#. Every pin is a flop output.

The parameter ``PAD_REGS`` tells the logic whether the pad ring adds one register on every pin in
each direction. The FPGA top sets it and registers every host pin on ``clk_host`` in its I/O
cell. ``tm_chip`` alone, as the top-level testbench runs it, has the default of 0.

============================ ============================== ==============================
Behaviour                    ``PAD_REGS`` = 0               ``PAD_REGS`` = 1
============================ ============================== ==============================
transfer judged from         strobe and RXF# or TXE# of     strobe delayed by two cycles,
                             the same edge                  RXF# or TXE# from the pad
places kept free for reads   3                              5
write of one byte            one cycle, back to back        WR# low one cycle, result two
                                                            cycles later, retry if TXE# was
                                                            high
============================ ============================== ==============================

Received bytes go through one register before the FIFO. Without pad registers the room check
keeps three places free: one for the byte in that register, one for the byte arriving at the
current edge and one for the byte that can still arrive on the edge after RD# goes high. The
pad registers put two more bytes on the way before the chip sees RD# high, so five places are
kept free. With the pad registers the answer FIFO pops a byte as it goes onto the pins, and the
wait state holds it there until the delayed TXE# shows that it moved.

Commands and the register bus
-----------------------------

The engine takes one byte per core cycle. A read needs 3 bytes and a write 7, then the access is
sent as a one-cycle ``rb_req[unit].valid`` with the address, data and direction registered. Each
unit's response is registered, and the sixteen registered responses are ORed into one more
register, which works because a unit drives zero unless it acknowledges and only one access is
outstanding. An acknowledge in cycle *k* after the strobe therefore reaches the engine two cycles
later, and it is accepted for *k* up to 32. After that the access has timed out. Following a
time-out, acknowledges are ignored until 64 cycles after the strobe, so that a unit answering
late cannot complete the next access.

A read of a unit that answers in one cycle takes 3 bytes in, the FIFO crossing (about three
cycles of the receiving clock), 7 core cycles from the command byte to the registered
acknowledge, 5 cycles to queue the answer and 5 bytes out. That is well under a microsecond,
far below the rate at which a USB host can deliver commands.

Counters
--------

The counter unit counts 128 strobes: the 64 event strobes, one per queue for enqueued frames
(``enq_valid``, ``enq_qid``) and one per queue for dequeued frames (``deq_valid``, ``deq_qid``, where
side *s* only dequeues queues with ``qid[4]`` = *s*). Their 32-bit values are kept in a RAM
(``tm_sram_1c``, ``MEM_HB_COUNT``) of 64 words, each holding two counters, so the RAM is 64 data bits
plus 8 check bits wide and fits two DP16KD blocks in 512 x 36 mode.

Every counter also has a pending count in flops. A strobe advances it, and nothing else is
needed per counter in the cycle of the strobe, however many strobes come together. A sweep
starts one RAM operation per cycle, walking the 64 words in turn. An operation reads its word
(stage 0), takes and clears the two pending counts when the data arrive (stage 2, a strobe in
that cycle restarts the count at 1), adds them (stage 3) and writes the word back (stage 4).

A pending count must be taken before it wraps. A word is visited every 64 cycles, plus one
cycle for every register access slipped into the sweep meanwhile. Accesses are at least 8 cycles
apart, because a command needs at least 3 bytes, the request cycle, a registered acknowledge and
an answer. A word therefore waits at most *T* cycles between snapshots with *T* = 64 + ceil(*T* / 8),
which gives *T* = 74, and a count never exceeds 74. The pending counts are 7-bit
LFSRs (period 127), because an LFSR with a clock enable and a synchronous clear needs only
its feedback gate, where a binary incrementer would need a carry chain per counter. The two
counts of the word in hand are decoded back to binary at stage 3. The testbench asserts that
no count reaches 126 and reports the largest count it saw.

A register access to a counter has to see one consistent snapshot. When its word is in the
pipeline at stage 2 or earlier after the access arrived, the access takes that operation's
result. Otherwise it is slipped into the sweep at stage 0, provided that no operation on the
same word is in flight and that the sweep will not reach that word in the next 4 cycles. Two
operations on one word are therefore always at least 5 cycles apart, which is the distance
from a read at stage 0 to the write at stage 4, so no operation reads a word that is about to
be written. The worst case is an access that just missed its word's snapshot: it waits 2 cycles
for that operation to leave, up to 3 more for the sweep, and 4 for its own operation, so it is
acknowledged within 10 cycles.

A clear-all must not lose the events that arrive while the sweep goes round, so it is done in
one cycle for all counters. The write empties every pending count (a strobe in that cycle
starts it at 1) and marks all 64 words stale. An operation on a stale word ignores the RAM
word, adds only its snapshot and clears the mark. A snapshot taken in the flush cycle still
holds older events, so the operation that reaches stage 3 in the next cycle keeps the old
word and leaves the mark set. A stale word is not read, so the RAM's initial contents never
reach its error check. Reset does the same flush, so neither the RAM nor the pending flops
need a reset value.

MDIO
----

``tm_host_mdio`` builds a clause 22 frame (32 preamble ones, start, opcode, PHY and register
address, turnaround, 16 data bits) from a ``tm_clk_div`` enable every ``MDIO_DIV`` core cycles.
Each enable is half an MDC period, so MDC runs at 50 MHz / (2 x 10) = 2.5 MHz by default, the
clause 22 maximum, and the divider cannot be set faster. The frame engine is written with the
divider's clock and enable. The core side passes it a command by toggling a request flop and
sees the end of the frame through a done toggle, which needs no synchronizer because the
divided clock is derived from ``clk_core``. MDIO input is synchronized in ``clk_core`` and
sampled at the rising MDC edge, so the PHY has 400 - 60 = 340 ns from the previous rising edge
to drive a bit, more than the 300 ns that clause 22 allows it.

Resets and crossings
--------------------

============================== ===========================================================
Reset                          Effect
============================== ===========================================================
``rst_core_n``                 Everything in the block, including the bridge. Registers take
                               their reset values and the counters are cleared again.
``arst_n``                     Asserts the ``clk_host`` reset asynchronously.
Host soft reset (SOFT_RESET    The ``clk_host`` logic and both sides of the two host FIFOs,
bit 8)                         for 16 core cycles. Registers and counters are kept.
============================== ===========================================================

While ``clk_host`` logic is in reset its pins are idle (OE#, RD# and WR# high, D not driven), so
the bridge chip sees no transfer. The sequence around the soft reset is in the host protocol
page.

=============================== ============================== ==========================
Signal                          From, to                       Cell
=============================== ============================== ==========================
command bytes                   ``clk_host`` to ``clk_core``   ``tm_afifo``, 16 x 8
answer bytes                    ``clk_core`` to ``clk_host``   ``tm_afifo``, 16 x 8
answer path idle                ``clk_host`` to ``clk_core``   ``tm_sync``
host soft reset                 ``clk_core`` to ``clk_host``   ``tm_reset_sync``
``mdio_in``                     pin to ``clk_core``            ``tm_sync``
=============================== ============================== ==========================

Resources and timing
--------------------

The out-of-context run (``OOC_SEEDS="1 2 3" syn/ooc/ooc.sh tm_host 67 <dir> clk_core=67
clk_host=80`` and seed 4 alone, Yosys 0.69, nextpnr-ecp5 0.11.1, commit 825b9ea, recorded in
``runs/ooc/tm_host.md``) gave these figures for the block with its wrappers and the default
``PAD_REGS`` of 0.

=========================== ===================== ==========
Quantity                    Result                Budget
=========================== ===================== ==========
LUT4 (Yosys), CCU2C         3,021, 113
TRELLIS_COMB (nextpnr)      3,373                 2,500
flip-flops                  2,888
DP16KD                      2                     4
distributed RAM (RAMW)      4
``clk_core``, seeds 1 to 4  83.75 to 90.07 MHz    67 MHz
``clk_host``, seeds 1 to 4  222.62 to 251.70 MHz  80 MHz
=========================== ===================== ==========

The block is over its LUT budget. About 430 LUTs are the counter RAM wrapper (SECDED on 64 bits
and the same-address bypass of the FPGA body), and the counters' pending counts with their
selection take about 900, which the worst case of every strobe in every cycle requires (both
figures from an earlier build of 3,097 TRELLIS_COMB). The registered inputs and responses and
the one-cycle clear-all added the rest.

Verification
------------

The unit testbench (``tests/unit/host``) drives the block through a model of the bridge chip that
checks the pin rules on every edge (no contention, OE# ahead of RD#, turnaround). It runs twice,
once with the pins wired to the model and once with ``PAD_REGS`` set and a register on every pin
between the block and the model, as in the FPGA top. Dummy units answer with delays from 1 to
32 cycles, one unit never answers and one answers after 33 or 40 cycles. A PHY model checks MDC period and frame format and drives read data 280 ns after the
rising edge. The counters are compared against a reference count of every strobe.

===================================================== =============================================
Case                                                  Check
===================================================== =============================================
command right after reset, read and write of every    answers and data against a reference memory
unit
silent unit, late unit (33 and 40 cycles)             ``e`` answers, next access not disturbed
unknown command bytes                                 ``?`` per byte
180 back-to-back commands, RXF# and TXE# stalled up   answer stream byte for byte
to 60% and 80% of cycles
soft resets, PHY resets, status inputs                register and pin values
each ``STATUS`` bit alone set, alone clear            value two cycles after the change, and the
                                                      register read
host soft reset with an earlier answer held by TXE#   earlier answer first, reset, then ``w``,
                                                      next command at once
MDIO write and read on all four ports, PHY address    PHY register contents, MDC period, overrun
register, divider clamp, command while busy
capture phase steps                                   refused while a controller reads, range
                                                      -4 to +4, direction set before the pulse
memory error control                                  strobes, status of another unit, injected
                                                      errors in the counter RAM counted
counters after random traffic                         all 128 exact
counters read with every strobe high every cycle      value between the counts at strobe and ack
clear on read under traffic                           reads add up to the reference exactly
counter load under traffic, clear all                 bounds of the load, all zero after clear
clear all under random and all-ones strobes, three    all 128 counters equal to the strobes from
passes                                                the second cycle before the clear on
core reset inside a command                           resynchronisation with zero bytes
===================================================== =============================================
