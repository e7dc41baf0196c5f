The budgets below are derived from the design's sizes. Where a run has measured a figure,
the run is named next to it, and the README's results table keeps the latest measured
figures.

Classifier cycles per frame
---------------------------

A frame of *L* bytes occupies the classifier for its header beat and ceil(*L* / 16) frame
beats. The next arbitration happens while the last beat waits in the output register, so
no cycle is added between frames. Four ports at line rate offer one frame per port every
(*L* + 20) x 8 ns (preamble, SFD and gap included), so the classifier load is

  load = (ceil(*L* / 16) + 1) x 20 ns / ((*L* + 20) x 8 ns / 4)

======== ================ ============== ======
*L*      Cycles per frame Offered (Mpps) Load
======== ================ ============== ======
64       5                5.95           60%
65       6                5.88           71%
128      9                3.38           61%
1,518    96               0.325          62%
======== ================ ============== ======

The worst case is a frame one byte longer than a multiple of 16, and 65 bytes gives the
highest load, 71%. The classifier therefore keeps up with line rate at every length,
because the lookups of the next frame overlap the current transfer. With a serial lookup
a 64-byte frame would need 11 to 13 cycles, 131% to 155% of the classifier, which was
design review finding 5. The classifier's unit test measured 5.00 cycles per 64-byte frame
on four ports. A single port sending back to back gets one 64-byte frame every 8 cycles
(160 ns), because its next lookup starts only when its current frame starts, which is
still four times its line rate.

Receive FIFO pause headroom
---------------------------

The receive FIFO holds 512 beats (8 KB). XOFF is sent when the occupancy passes 192 beats
(3 KB), and XON when it falls below 96 beats (1.5 KB). Occupancy counts the frame being
received. Every frame on the wire has at least 20 bytes of preamble and gap and wastes at
most 15 bytes of its last beat, so one byte time adds at most one byte of FIFO. The table
gives, in byte times at each speed, what can still arrive after the XOFF level is passed
while the core reads nothing.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - 1000 Mb/s
     - 100 Mb/s
     - 10 Mb/s
   * - flag, synchronizer, next byte slot
     - 10
     - 1
     - 0
   * - our frame in progress (1,522 + 8 + 12)
     - 1,542
     - 1,542
     - 1,542
   * - our pause frame (8 + 64)
     - 72
     - 72
     - 72
   * - cable 2 x 100 m and four PHY passes (assumed)
     - 325
     - 33
     - 4
   * - partner's reaction (assumed)
     - 128
     - 64
     - 64
   * - partner's frame in progress
     - 1,542
     - 1,542
     - 1,542
   * - **total**
     - **3,619**
     - **3,254**
     - **3,224**

The cable is taken as 5 ns/m and a PHY pass as 400 ns, assumed figures for a 1000BASE-T
class PHY, and the partner's reaction as 1,024 bit times at 1000 Mb/s and 512 below. The
5,120 bytes above the XOFF level leave at least 1,501 bytes of margin, and the peak
occupancy is at most 6,691 bytes of 8,192.

DRAM load and efficiency
------------------------

The rated 2.5 Gb/s of frames is written and read once each, plus a 4-byte header per
frame. Striping halves this per channel. A channel moves 32 bits per 125 MHz cycle, 4
Gb/s raw.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Frames
     - Written per channel
     - Read per channel
     - Data cycles needed
   * - 1,518 bytes
     - 1.253 Gb/s
     - 1.253 Gb/s
     - 62.7%
   * - 64 bytes
     - 1.328 Gb/s
     - 1.328 Gb/s
     - 66.4%
   * - IMIX 7:4:1 of 64, 594 and 1,518 bytes (361.8 on average)
     - 1.264 Gb/s
     - 1.264 Gb/s
     - 63.2%

The controller's cost per burst (row changes in the same bank, bus turnarounds of 9 cycles
from a READ to a WRITE and 4 from a WRITE to a READ, and refresh) is derived in its own page.
Its derived efficiency is 97.3% for 32-beat bursts from four requesters and 84.4% for bursts
of about four beats, and its unit test measured 97.8% and 85.0% (``make efficiency``,
seed 1). The channel is then busy for 64% of its cycles with 1,518-byte frames and 79% with
64-byte frames, and 65% to 75% with IMIX.

The 64-byte case over all 32 queues is the budget's tightest. At 2.5 Gb/s each queue gets a
68-byte packet every 6.6 us, so each visit of the writer or the reader finds only about
four beats. The full-length run ``full_64`` decides it. Over a 17.4 ms window after the buffer
had filled it carried the 2,500 Mb/s offered, 64 bytes fewer out than in, with no loss and no
pause, at SDRAM utilisation 0.665 and 0.663 (``runs/latency_probes_rate_check.md``).

Residue flushes add traffic only when a flushed beat is later completed. Under load, a
queue's residue is written ahead of full beats only at the flush limit (8 us), or 1 us after
the end of a frame of 512 bytes or more if no input follows (at most one beat per 32 written,
see the latency section below). With 32 queues at 2.5 Gb/s of 64-byte frames a queue's next
frame arrives after 6.6 us and completes the beat first. The early flush (1 us without input to the queue) is taken only in a cycle in which
that channel has nothing else to write, so it never delays a full beat, although the
rewrite of a flushed beat later costs one beat. Design review finding 2 computed
6.25 Gb/s for flushing every residue, which this rule avoids.

Buffer content on chip
----------------------

The rate check of the full-length runs compares the frame bytes that left the ports over a
window with those that entered. The difference is what the buffer held at the window's close
less what it held at its opening, so a buffer that sustains the rate can fall short by at most
what it holds, while a read side that falls behind leaves a backlog in SDRAM that grows with the
window. We bound the on-chip part by the capacity of every store on the way, in frame bytes,
with no port having sent XOFF. A store's bytes include headers and unused bytes of beats, so
they bound the frame bytes it holds.

.. list-table::
   :header-rows: 1
   :widths: 52 26 22

   * - Store
     - Size
     - Bytes
   * - receive FIFOs, at most the XOFF level without XOFF
     - 4 x 192 beats
     - 12,288
   * - MAC read prefetch
     - 4 x 4 beats
     - 256
   * - classifier port slots and output register
     - 16 + 1 beats
     - 272
   * - packer residues
     - 2 x 16 beats
     - 512
   * - packer staging rings
     - 2 x 2,048 beats
     - 65,536
   * - packer write-data FIFOs
     - 2 x 2 x 8 beats
     - 512
   * - SDRAM write-data and read-data crossing FIFOs
     - 2 x 2 x 16 beats
     - 1,024
   * - reassembler channel 1 FIFOs
     - 2 x 32 beats
     - 1,024
   * - head buffers
     - 2 x 2,048 beats
     - 65,536
   * - reassembler output registers
     - 2 x 2 beats
     - 64
   * - MAC transmit FIFOs
     - 4 x 32 beats
     - 2,048
   * - frames on the transmit wires, counted out at their end
     - 4 x 1,522 bytes
     - 6,088
   * - **total**
     -
     - **155,160**

SDRAM is not in the table. A queue's data stays there beyond its fetch only while its head
buffer ring is full, that is while its egress port is behind the queue's arrivals. At the rated
load every port is below its line rate on average, so that content is the ports' passing
backlog, and the check lets it use the room that the on-chip stores leave, since they are far
from full at the same time. The testbench prints the bytes held (received whole and not yet
left) at both ends of the window, so the margin can be seen in each run.

Over the 17.4 ms windows of ``full_1518`` and ``full_64`` the bound fails a shortfall that lasts
the window above 155,160 x 8 / 17.4 ms = 71 Mb/s, 2.9% of 2.5 Gb/s. The windows span a whole
number of turns of the 32 queues, so the traffic stands at the same phase at both ends and the
held content is the same in a buffer that keeps up. That allows the tighter check of at least
99.5% of the bytes in, which fails a shortfall above 12.5 Mb/s.

Latency of a 1,518-byte frame on an idle queue
----------------------------------------------

The budget is 20 us from the frame's last byte in at the pins to its first byte out.
The frame is held whole in the receive FIFO (store and forward at the MAC), so every
step below starts after the last byte has arrived. All figures are in microseconds. A beat
holds a channel for 4 cycles of 125 MHz, and with turnarounds, row changes and refresh we
take 33 ns per beat, so a 32-beat burst costs 1.06 us.

The frame is 96 beats with its header, written as block-bounded bursts that alternate
between the channels. A queue has one write per channel outstanding, so on each channel the
frame's second block waits until the first has been performed and committed. An idle queue's
first burst waits for a full block or the frame's end, so a block is never split over two
writes on one channel. The frame's last burst takes the partial last beat along, and the frame
is committed whole with it. The reassembler fetches each committed block, one read per queue
and channel at a time, and the frame leaves once every byte is in the head buffer. With the
rest of the buffer idle nothing is ahead of any step.

Under load the frame's requests are express. The packer stamps the queue when the frame starts
and its bursts carry that stamp, the commits pass it to the reassembler, and the queue's reads
carry it while the queue is fresh and its egress port is idle with no whole frame waiting. The
packer's pick, the reassembler's fetch pick and the controller's front serve express requests
ahead of backlog requests and the oldest stamp first, found by the age scan one stamp step
(0.32 us) late. A request of the frame that is the oldest urgent one on its channel waits for

* the beats granted before it, fewer than ``AHEAD_LIMIT`` (12) waiting plus the burst just
  granted, 11 + 32 = 43 beats,
* one burst of another queue in its own requester, 32 beats, which the front serves at the
  frame's age. The reassembler hands over at most one read per channel that the front has not
  granted, and the packer's channel engine holds at most one burst,

which is 75 beats, 2.5 us. A request pays this only where it reaches the front after a gap
in which the channel served younger work, that is after a dependency on an earlier step of
its own frame. A request that waits behind older work meets nothing younger ahead of it.

The older work on a channel is that of the frames stamped before this one. The classifier
passes at most three frames ahead of it, one per other port, each 48 beats written and 48 read
per channel, 3 x 96 beats or 9.5 us. The channel works on them while the frame waits in the
classifier and is transferred, so at most 9.5 - 5.76 - 0.64 = 3.1 us of it is left when the
frame's first block is staged. The frame's first block on each channel then follows the older
work without a gap, and the steps after it each pay the wait above once.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - Rest idle
     - Others at 2.5 Gb/s, worst alignment
     - Overload, worst alignment
   * - FCS check, commit, length FIFO crossing
     - 0.1
     - 0.1
     - 0.1
   * - wait in the classifier, one 1,518-byte frame per other port
     - 0
     - 3 x 1.92
     - 3 x 1.92
   * - transfer, 96 cycles (the first block is staged after 0.64)
     - 1.92
     - 0.64
     - 0.64
   * - work of the older frames left on the channel
     - 0
     - 3.1
     - 3.1
   * - first block on the last block's channel: burst, commit
     - 0
     - 1.06 + 0.3
     - 1.06 + 0.3
   * - last block with the partial beat: wait, burst
     - 1.06
     - 2.5 + 1.06
     - 2.5 + 1.06
   * - write performed, commit, crossings
     - 0.3
     - 0.3
     - 0.3
   * - reader: last block, wait, burst, return
     - 1.26
     - 2.5 + 1.26
     - 2.5 + 1.26
   * - egress: 24 beats at one per 2 cycles before the MAC starts, preamble
     - 1.0
     - 1.0
     - 1.0
   * - **total**
     - **5.6**
     - **19.6**
     - **19.6**, plus the wait in its own receive FIFO

The loaded columns meet the budget by 0.4 us. Two rules of the reassembler keep the reads to
the table. From the frame's first commit until its last read, while the frame is express, the
side hands no backlog read to either channel (the backlog hold of :doc:`units/reasm`), so the
one burst of another queue in a read requester can only be a read handed before the first
commit, and no backlog read takes a request register or the channel 1 FIFO's room during a
segment lookup or while the frame's later blocks are still being written. An express read on
channel 1 is never cut to the FIFO's room, so each block is read once.

One alignment is still outside the table. When the frame's first and last blocks lie on
channel 1 and a backlog read handed just before the first commit still holds the FIFO's room,
the first block's read waits for that read's beats to arrive, which the front grants at the
frame's age after at most 43 beats (1.42 us) and returns in 1.06 + 0.2 us, and then pays its own
43 beats, burst and return (1.42 + 1.26 us). It is back 5.4 us after the first commit (10.96 us),
at 16.3 us, and the last block's read, committed at 14.8 us, can only follow it because a queue
has one read per channel. With every wait at its bound that gives 19.6 + 1.5 = 21.1 us. Two
conditions of the earlier releases also remain unbounded by the table: the partial last beat
is read with the last block only when the reassembler has parsed the frame's header by then,
and otherwise takes a read of its own with the same wait, and a frame whose reads waited behind
a busy port becomes express again with its old stamp once the port is idle, so its reads count
as older work, at most one frame per other egress port. So the derived bound does not meet the
target at every alignment under load. The measured figures are in
``runs/sdram_request_latency.md``.

The MAC's start level of 24 beats costs 0.96 us, because the reassembler feeds a port one beat
every two cycles, and a lower level would trade latency for underrun margin. Under overload
the frame can also wait in its own port's receive FIFO behind up to 3 KB of other frames that
are paused there (24 us at 1 Gb/s), which is outside the buffer's control and is recorded,
not bounded, by the latency test.

The partial last beat goes with the last burst only for the first frame of an idle queue of
512 bytes or more. Other residues are aged at the flush time (``FLUSH_TIME``, 1 us) when they
end a frame of 512 bytes or more and their queue has gone quiet, and otherwise at the flush
limit (``FLUSH_LIMIT``, 8 us). Both rules write at most one beat per frame of 512 bytes or
more, at most one beat per 32 written. A short frame's residue keeps the flush limit, because
at the rated 64-byte load a queue's next frame arrives about 6.6 us later and completes the
beat, and flushing it earlier would write most residues twice (design review finding 2
computed 6.25 Gb/s for flushing every residue).

Block RAMs and LUTs
-------------------

The ECP5 DP16KD holds 18 Kbit, as 512 x 36, 1K x 18, 2K x 9, 4K x 4, 8K x 2 or 16K x 1. The
specification's memory table gives each SRAM's stored width.

.. list-table::
   :header-rows: 1
   :widths: 22 7 35 12 12 12

   * - Unit
     - Count
     - Memories
     - DP16KD each
     - Requirement each
     - Source
   * - MAC
     - 4
     - receive FIFO 512 x 144
     - 4
     - 4
     - (1)
   * - Classifier
     - 1
     - address table 512 x 58, occupancy 32 x 38
     - 4
     - 4
     - (1)
   * - Write packer
     - 2
     - staging 2,048 x 144
     - 16
     - 16
     - (1)
   * - Descriptor manager
     - 1
     - next 16K x 20, first header 16K x 18, queue 32 x 35
     - 37
     - 34
     - (2)
   * - Reassembler
     - 2
     - head buffers 2,048 x 144
     - 16
     - 16
     - (1)
   * - Egress scheduler
     - 4
     - state 32 x 24
     - 1
     - 1
     - (1)
   * - SDRAM controller
     - 2
     - crossing FIFOs in distributed RAM
     - 0
     - 2
     - (1)
   * - Host, registers, counters
     - 1
     - counter RAM 64 x 72
     - 2
     - 4
     - (1)
   * - Trace
     - 1
     - trace RAM, two halves of 2,048 x 72 with their own check bits
     - 18
     - 16
     - (3)
   * - **Total**
     -
     -
     - **145**
     - **146**
     -

Sources: (1) the first whole-design synthesis, ``runs/platform/synth_pack_first.md``, 90
DP16KD without the descriptor manager and trace. (2) ``syn/ooc/tm_desc.ys`` synthesized
alone with Yosys 0.69 on the working copy of ``tm_desc.sv`` used for this page. (3) the
trace unit's out-of-context run in its page.

The design needs 145 of 208 blocks (70%). The descriptor tables cost more than the
requirement allows because of their check bits: 16,384 x 20 takes 20 blocks as 16K x 1,
and 16,384 x 18 takes 16 as 2K x 9. The trace RAM is split into two halves of 72 data bits, each with its own check bits, so
that each half corrects its own read beside its blocks. Each half takes 9 blocks as 2K x 9,
18 in all.
The SDRAM crossing FIFOs and the host FIFOs are register files, which saves the 6 blocks
the requirement allows there.

LUTs are over budget. The first whole-design synthesis counts 60,374 LUT4 (logic, carry
and distributed RAM) without the descriptor manager and trace, 72% of the 83,640 of the
device. The descriptor manager synthesized alone adds 1,379 LUT4 and 112 carry cells, and
the trace unit's out-of-context run 2,831, which brings the estimate to about 64,800 (77%)
against the requirement's 51,000 (61%). The unit pages name the parts that take the
excess, mainly the SECDED logic of the memory wrappers (about 480 LUTs per 144-bit memory)
and the per-queue state of the packers and reassemblers.

Pins, clocks and PLLs
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 50 10 14 12

   * - Bank, side
     - Interface
     - Pins
     - Bank has
     - VCCIO
   * - 7, left
     - RGMII ports 0 and 1 (24), MDC, MDIO, PHY resets 0 and 1
     - 28
     - 48
     - 2.5 V
   * - 2, right
     - RGMII ports 2 and 3 (24), PHY resets 2 and 3
     - 26
     - 48
     - 2.5 V
   * - 6, left
     - SDRAM channel 0
     - 56
     - 64
     - 3.3 V
   * - 3, right
     - SDRAM channel 1
     - 56
     - 64
     - 3.3 V
   * - 0, top
     - host FIFO (15), oscillator, board reset
     - 17
     - 56
     - 3.3 V

That is 183 of the package's 365 user I/O: the requirements' 177 interface pins, the
oscillator, the board reset and four PHY resets. Ten clocks use ten of the sixteen
primary clock nets, and two of the four PLLs are used.

Scheduler size with shaping
---------------------------

The requirement lets shaping grow each scheduler by a tenth. Release 1.0's scheduler, out of
context as ``make ooc-tm_egress_sched OOC_FREQ=67`` measures it (on commit 02e7a3a, which has
the RTL of a60efbf), gives the baseline and the bounds:

================== ========= ========================= ========
Figure             1.0       Bound (1.0 plus a tenth)  Note
================== ========= ========================= ========
LUT4s              579       636                       nextpnr "Total LUT4s", a CCU2C counts two
TRELLIS_COMB       601       661                       includes distributed RAM (none here)
flip-flops         233       none
DP16KD             1         1
Fmax, routed       107.3 to  67 MHz on three of four   seeds 1 to 4
                   113.1 MHz seeds
================== ========= ========================= ========

A token bucket per class in the state RAM needs a level word and a rate word besides the
deficit and the quantum, so the state RAM goes from 16 x 17 to 32 x 18. The wrapper was
synthesized alone with the same script at several sizes (LUT4s plus two per CCU2C, synthesis
only):

========== ===== ===== ===== ===== ===== ===== =====
Size       16x17 32x17 32x18 16x24 16x26 16x29 32x24
========== ===== ===== ===== ===== ===== ===== =====
LUT4s      236   248   249   264   264   296   286
flip-flops 123   128   131   144   150   161   149
========== ===== ===== ===== ===== ===== ===== =====

Depth costs 12 LUTs (the forwarding compare, the error address and the address registers),
and every data bit beyond 18 costs 4 to 6 (the check, the correction and the late-write word).
Rates, bursts and levels in wider words of a 16-word RAM cost more than the extra depth, and
keeping them in flip-flops needs an 8-to-1 read select per bit, about 7 LUTs a bit. So 32 x 18
is the cheapest place for them, at 13 LUTs.

For the rest we measured synthesis sketches of the scheduler through ``synth_ecp5
-nowidelut``, as the out-of-context run does. The first group builds up from release 1.0's
own code, one function at a time, to every function of the scheduler page, with one write
port for the held flags (shared by bucket operations and ``LEVEL`` writes). The second group
starts from the first shaper (the scheduler of commit 8e658db). A single figure moves by 10 to
20 LUTs on small unrelated edits (ABC), so a step smaller than that is not resolved.

===================================================================== ======= ======
Sketch                                                                LUT4s   Step
===================================================================== ======= ======
release 1.0                                                           579
with the 32 x 18 RAM and register access to levels and rates          597     +18
and one subtractor for the covers test and the handshake              586     -11
and ``SHAPE``, the slot counter and the bucket datapath, unused       615     +29
and the held flags and the candidate mask                             649     +34
and charges                                                           681     +32
and refills                                                           677     -4
and the round and burst tests                                         716     +39
and the resume flag, every function of the scheduler page             706     -10
first shaper, commit 8e658db                                          732
the same with release 1.0's sweep, levels and rates not swept         708     -24
a datapath whose bucket operations borrow the working register        751
===================================================================== ======= ======

The full sketch of the first group was also placed and routed on seeds 1 to 4 as the
out-of-context run does: 706 LUT4s, 732 ``TRELLIS_COMB``, 275 flip-flops and one DP16KD,
routed at 104.9, 108.9, 108.5 and 106.6 MHz. That sketch wrote a 19-bit value into the
18-bit deficit word and so lost the resume flag, and with the flag stored it synthesizes to
743. The first shaper with release 1.0's sweep gave 708, 738, 276 and one, at 105.5, 103.5,
108.0 and 106.5 MHz.

The storage costs little. The deeper, wider RAM with its register access adds 18 LUTs, and one
subtractor for the covers test and the handshake, in place of a comparator and a subtractor,
takes 11 of them back without changing what release 1.0 does. The shaping functions cost
about 120 on top: the held flags with the candidate mask, the charges with the length of a
strict grant, the round and burst tests, and the bucket datapath with the slot counter each
take 30 to 40. Of the 96 LUTs by which the first shaper missed, 24 come back from keeping
release 1.0's reset sweep and 2 more from rebuilding on release 1.0's code.

The one structural saving is in the state RAM's wrapper. Its FPGA body performs every write
one edge late and forwards it, only so that a read and a write of one edge never meet in the
block RAM, and the scheduler never issues both in one cycle. With ``SPLIT_ACCESS`` set the
wrapper writes straight into the block RAM and leaves out the late-write registers and the
forwarding, which saves 29 LUTs and 60 flip-flops in the scheduler. The RTL, with every
function of the scheduler page, then measures as follows on commit a8d1432 (``make
ooc-tm_egress_sched OOC_FREQ=67``, ``runs/closure/shaper_size.md``):

================== ========= ========= ========================
Figure             1.0       1.1       Bound
================== ========= ========= ========================
LUT4s              579       698       636, missed by 62
TRELLIS_COMB       601       724       661, missed by 63
flip-flops         233       217       none
DP16KD             1         1         1
Fmax, routed       107.3 to  103.4 to  67 MHz on three of four
                   113.1 MHz 113.8 MHz seeds
================== ========= ========= ========================

Three different attempts missed the bound: the first shaper at 732, the rebuild on release
1.0's code at 706 without a working resume flag (743 with it), and a third coding around the
direct-write wrapper at 691 and 717, which ran a charge always ahead of a refill. The RTL uses
the direct-write wrapper and measured 690 before it was made to keep the order of a refill
and a later charge, and 698 with it.
What limits it is spread over the shaping parts, each of 8 to 30 LUTs, against 57 allowed,
while the largest blocks of the scheduler (the wrapper's error logic, the 8-to-1 length
select and the turn search) are release 1.0 functions. A power-of-two cap and coarser
exponent steps gave nothing outside the noise of synthesis, so the miss stays in the known
issues.

External interface timing
-------------------------

.. include:: timing_budgets.rst
