Write packer
============

Each side has one write packer (``tm_packer``, parameter ``SIDE``) for its 16 queues. It
appends the classifier's beats to each queue's byte stream, keeps the full beats of every
queue in a 2 KB staging ring, writes them to both SDRAM channels in block-bounded bursts and
tells the reassembler of its side how far each queue is safely in DRAM. Everything runs on
``clk_core``.

============================ ==============================================================
Part                         Job
============================ ==============================================================
``tm_packer_align``          input register, byte offset per queue, check, rotate, merge
                             with the residue, new check bits, ring write
``tm_packer_seg``            segment allocation ahead of the aligner, first-header writes
``tm_packer_writer``         burst selection, service order, two channel engines, retries,
                             commits, credits
staging ring                 ``tm_sram_1c`` 2,048 x 144, CODE 1, ``MEM_PK_STAGE0`` + ``SIDE``
``tm_packer_fifo``           register-file FIFO with a registered head (data, first headers)
``tm_packer_arb``            round-robin arbiter (bursts per channel, commits)
============================ ==============================================================

Aligner
-------

A queue's stream position counts every byte ever written to it, headers included. The
aligner keeps the low bits of it per queue and places each beat at that position. Take a
queue standing at position 1,100 (byte offset 12 in its beat) that receives a header beat
(4 bytes) and then a full frame beat. The header lands in lanes 12 to 15 and completes the
partial beat, which goes into the ring, and the queue then stands at offset 0. The frame beat
needs no rotation and is written whole. Had the queue stood at offset 2, the header would have
filled lanes 2 to 5 and every frame beat would have been rotated by 6 lanes, its lanes 0 to 9
completing the partial beat and its lanes 10 to 15 becoming the new partial beat, the
residue.

The work is split over five stages so that each stays short at 67 MHz:

================ =================================================================================
Stage            Work
================ =================================================================================
accept           read the queue's position, work out the offset, rotation, lane mask and next
                 position, check the segment, request the first-header write, write the
                 position back
decode           ``tm_beat_ecc_dec``, single errors corrected and counted, double errors and
                 beats with ``err`` counted and their lanes marked as poisoned
rotate           byte rotation by (offset - ``lo``) mod 16 in four 2:1 stages, residue file read
merge            lanes below the offset from the residue and the rest from the rotated beat, new
                 residue written to the residue file
encode and write ``tm_beat_ecc_enc`` on the completed beat (ring write) and on the new residue
                 (coded residue file), poisoned halves marked, staged position updated
================ =================================================================================

The input is a register with one skid entry, so ``in_ready`` comes from a flop. Nothing after
the accept stage stalls. A beat reads the residue file in the rotate stage, while the previous
beat of the same queue, one stage ahead, has not yet written it in the merge stage. The merge
stage therefore
keeps its last output and queue, and takes the residue from there when the beat in merge
belongs to the same queue (the bypass). Because the later stages never stall, one level of
bypass covers every case. The unit testbench checks at every merge that the residue used is
the one the queue's previous beat left, and counts the merges that went through the bypass.

Residues are kept in register files (``tm_rf``) rather than flops. Both readers, the rotate
stage and the writer, address one of 16 entries per cycle, and flops would need a 16-to-1
multiplexer of 128 bits or more for each of them, while a 16-entry register file reads
through its own address decoder. There are two files, one of 16 x 128 for the merge loop and
one of 16 x 144 with check bits for the writer, because the writer needs the check bits and
the merge loop cannot wait for the encoder.

Uncorrectable errors
--------------------

A beat that arrives with ``err`` set, or whose check bits show a double error, is never given
a clean code. It is counted once in the double-error half of ``ECC_COUNT``, and a 16-bit lane
mask of its bytes travels with it through the rotation, the merge and the residue file (with
its own bypass, like the data). The encoder then writes every 64-bit half that holds one of
those bytes with its correct code and check bits 1 and 0 inverted. Every SECDED decoder of the
design sees two flipped check bits and reports the half as uncorrectable, so the poison
survives the staging ring, the SDRAM and the head buffer, and the reassembler marks the beat on
its way out. A corrected single error in the same beat is still counted as a single.

The poison covers whole halves, so the bytes that share a half with a bad byte are marked too.
For example, a bad last beat that ends at stream byte 1,029 poisons bytes 1,024 to 1,031, and
the next frame's header in bytes 1,030 to 1,033 lies in that half. The reassembler checks
headers by their CRC alone for that reason. The next frame's first data beat is marked as well
when it shares that half, which the MAC then sends with TX_ER. Note that the staging ring's own
uncorrectable count (``mem_stat``) also counts every poisoned beat it reads.

Segments and first headers
--------------------------

The packer keeps the pointers of a queue's last four segments in a small table indexed by
position bits 12 and 11. When ``desc_ready`` is first seen it asks for two segments for every
queue (the first becomes the queue's head), and from then on asks for one more whenever a
queue's position enters a new segment, so a queue always has the segment it fills and the
next one. At most four requests are outstanding. A queue whose position is in the last beat
of its segment waits in the accept stage until the next segment's pointer has arrived, whether
or not the beat crosses into it, which keeps the position read out of the stall decision.
This only stalls with a descriptor manager slower than 128 cycles per allocation. The
boundary and header events reach the segment block a cycle after the accept stage, and the
first-header space it offers leaves room for an event on its way.

When a header is the first one to start in its segment, the accept stage queues the pointer
and offset in a four-entry first-header FIFO (``fh_*``). The queue does not commit while its
entry waits, so no byte of the header can be committed before the table holds it. A queue has
at most one entry in the FIFO, and a header that would be its second waits in the accept
stage. That happens only if the descriptor manager holds ``fh_ready`` low for a whole segment.

DRAM writer
-----------

Per queue the writer keeps the staged position (bytes in the ring and the residue file) and
the sent position (bytes already sent to a controller), 13 bits each, and one write slot per
channel. A slot is free, sent, lost or done. A queue has at most one write outstanding per
channel, which also keeps a rewrite of a beat behind the earlier write of the same beat.

A burst starts at the beat holding the sent position and ends at the block end or at its
target, whichever comes first, so it never crosses a 512-byte block and never has more than 32
beats. The target is the end of the last full beat, or the staged position when the residue
goes too. Its request id is the local queue number, and it goes to channel ``offset[9]``
at ``tm_pkg::word_addr``. Each cycle the pick stage chooses one queue for a channel whose
engine is free, in this order:

1. a lost request of that channel, sent again unchanged,
2. an aged residue with no full beats ahead of it (a one-beat burst with the residue),
3. the first frame of a queue that was idle (no full beats waiting, nothing outstanding),
   oldest first (see service order below),
4. full beats, round robin over the queues,
5. the residue of a queue that has had no input for the flush time (``FLUSH_TIME``), only when
   nothing else is waiting for that channel.

An idle queue that receives a frame waits until the frame's end is staged or a block is full,
even when the channel has nothing else to write, because a burst sent early would leave the
rest of the block to a second write on the same channel after the first is performed. It then
keeps its priority until the full beats of that frame are sent, so a short frame goes
in one burst and a long one is not left behind backlogged queues after its first block. When
that frame is 512 bytes or longer (header included) and its end is staged with nothing staged
after it, the frame's last burst takes its partial last beat along, so the frame is committed
whole by that write. The residue of any other frame is left for the flush rules, and so is the
partial beat of a long first frame whose full beats end exactly at a block end, since the
burst cannot cross the block. A residue is aged when its oldest unwritten byte
has waited ``FLUSH_LIMIT`` cycles, or when it holds the end of a frame of at least 512 bytes
(header included) and its queue has had no input for ``FLUSH_TIME`` cycles. The second rule
is there for latency. Under load the channels always have full beats to write, so an idle
queue's 1,518-byte frame would otherwise wait 8 us for its last beat. Short frames keep the
flush limit, because at the rated 64-byte load a queue's next frame completes its residue about
6.6 us later, and flushing it before that would write it twice. A long frame adds at most one
flushed beat per 32 written. A queue
whose aged residue sits behind its own full beats reaches it through the round robin, since
its earlier bytes must go first anyway. The age and idle checks visit one queue per cycle,
so they are up to 16 cycles late. A residue write masks the unused lanes (``wd_mask``) and
strobes ``ev_flush``. When more bytes arrive, the beat is written again in full.

Sending a burst takes three cycles: pick, size (positions, segment pointer, beats), fire. The candidate
vectors behind the pick are registered, and the queues in the size and fire stages are masked
out until their new state is visible. The fired burst loads the channel engine, which
presents ``wr_req``, then reads the beats one per cycle into its 8-beat data FIFO, the two
engines sharing the ring's read port in turn. ``wd_valid`` follows only for beats of requests
the controller has accepted. A beat is read from the residue file instead of the ring when it
is still the queue's partial beat. That decision, the ring read and the residue file read are
made in one cycle against the state of one clock edge, because the aligner writes the ring,
the residue file and the staged position on the same edge. The residue data then follow the
ring's two-cycle latency in registers. The testbench checks that ``rvalid`` comes exactly
where the writer expects it.

Service order
-------------

The bursts of an idle queue's first frame and of an aged residue are express. The pick above
puts them ahead of full beats, and the controllers serve them ahead of backlog requests, oldest
first (:doc:`sdram`). A queue copies the age stamp (``stamp``, see :doc:`../unit_interfaces`)
into its ``since`` register when a beat is staged for it while it has no full beats, no write
outstanding and no burst in the send stages, which starts its first frame after an idle spell,
and when the age check finds its residue aged. A residue that ends the queue's first frame
(nothing staged after that frame's end), or that ages while the queue still has an express
burst not yet performed, keeps the frame's stamp, so it is not ranked behind frames that
arrived after its own. ``since`` is held in two register files with one write port, one read
by the age scan and one by the commit stage. Both captures write the current stamp, and a
residue that ages in the cycle of another queue's frame start is not stamped and keeps the
queue's last stamp, which is older than its bytes. The capture, its queue and the stamp are
registered before they write ``since`` and reach the age scan, which takes the idle-time
compare of the age check off the scan's path. The scan therefore sees a queue captured in the
cycle of its own visit with its old stamp until the next sweep, and sees it with no wait in the
cycle after. The commit stage reads ``since`` only after the queue's burst has fired, many
cycles after the capture.

The age scan of :doc:`../unit_interfaces` visits queue ``now`` mod 16 in each cycle, the same
visit as the age and idle checks, and keeps four sets: for each channel the queues whose first
burst is a candidate there (sets 0 and 1), and the urgent set of that channel described below
(sets 2 and 3). The stamp steps only every 16 cycles, so several queues often hold the same
one, and the scan then ranks them by queue number.

Within the first-frame class the pick takes the oldest candidate of the channel, as the last
sweep found it. The result is registered once more as a one-hot hint, to keep the age order
off the pick path, and it is taken only while it is still a candidate, otherwise the round
robin picks. The oldest urgent burst would not serve as the hint, because it is often a burst
already out, and the round robin would then pick among the candidates. Aged residues
stay ahead of first frames whatever their age. A fresh queue's burst that the pick takes in the
residue class is express as well. Its flag is looked up in the size stage, where the queue
number is a register.

Each channel reports its express bursts to the controller (``wr_urgent``, ``wr_wait``). A burst
counts from the moment it is a candidate, through the pick, size and fire stages, and in its
slot until the controller reports it performed. The set of such queues is registered, and
``wr_urgent`` is registered from it, so it follows the writer's state by two cycles.
``wr_wait`` is the wait of the set's oldest member in the last sweep, registered once more, and
0 when the sweep found the set empty. A channel whose copy of
``ch_up`` is low reports nothing. Backlog bursts are never urgent, but the flag covers express
bursts still waiting behind a backlog request in the controller's holding register, which is
then served first.

Commits and credits
-------------------

A done slot retires when the other slot of its queue is free or holds the younger request.
One queue retires per cycle, round robin. The committed position moves to the end of the
retired request (``cm_*``), with ``cm_frame`` set when the new position is the staged
position and no frame is open there, that is when it ends a frame. ``cm_since`` carries the
queue's ``since`` while the queue is still fresh or has another express burst not yet
performed, and the current stamp otherwise. The reassembler takes it as the age of a queue
that the commit makes fresh there, so the first commit of a frame written in several bursts
gives the frame's reads the age of its arrival here. A frame written in one burst is no longer
fresh when that burst commits, and its reads take the stamp of the commit. The beats that this
completes are returned as credit
(``cr_*``, 1 to 32 beats, in the same cycle). For example, a queue with a 32-beat write to
channel 0 and a younger write to channel 1 that completes first commits nothing until channel
0 reports, and then commits both, two cycles apart. A partial beat is never credited, because it
stays reserved in the ring until it is complete and written. At rest a queue's credit at the
classifier is therefore 2,048 minus (position mod 16).

Channel reset
-------------

The writer works from a registered copy of ``ch_up``, because the controllers sit on both
sides of the die. A controller holds ``wr_ready`` and ``wd_ready`` low while its channel is
down, so nothing is taken in the cycle before the copy falls.

While the copy of ``ch_up[c]`` is low, channel *c*'s data FIFO and the reads on their way to it
are dropped, and every sent slot of the channel becomes lost, except the one of a request that
is still waiting for ``wr_ready``. That request stays on ``wr_valid`` through the reset and
meets the controller in the first cycle after it. Its engine rewinds to the request's first
beat and reads its data again once the copy is high. The controller can take it before then,
in the first cycle after its reset, and a register slice on the way can take it during the
reset. Either way the request stays sent and its beats stay owed. The writer offers no data
beat while its copy of ``ch_up`` is low, because a slice that took one would feed a stale beat
to the next write. The first lost request of a channel is sent again while the channel is
still down and waits at the controller's port, and the rest go first after ``ch_up`` rises,
with the same position range, segment pointer and beat count (kept per queue and channel
in a register file). Their data come from the ring, which frees no beat before it is
committed, or from the residue file when the beat is still partial. A ``wc_valid`` while
``ch_up`` is low is ignored, and the request is written again.

Protocol model
--------------

The message model (``model/messages.m``) states the rules the packer follows: a write starts
at the beat holding the sent position and stops at the block end, one write per queue and
channel is outstanding, a performed write commits only when no older write of its queue is
outstanding, and a lost write is sent again unchanged. The model always writes up to its
staged position, while the packer may stop at the last full beat and write the residue later.
The model does not represent that choice, nor the flush timing, the first-header FIFO (the
model writes the first header when the write that carries it is sent) or the three-stage
send pipeline. Those are covered by the unit tests below.

Sizes
-----

The ring holds 16 x 128 beats. The classifier only starts a frame when the queue's credit
covers it, so the full beats of a queue between its committed and staged positions never
exceed 128, and the partial beat lives in the residue file. The positions that the writer
keeps are never more than 2,063 bytes apart (2,048 of credit plus the partial beat), so 13
bits compare them without ambiguity and bits 12 and 11 name the segment. A queue's accepted
position is at most one segment ahead of its sent position, so four chain entries cover the
segment being written, the one being filled and the one allocated ahead.

Timing and resources
--------------------

The figures come from the out-of-context runs recorded in ``runs/ooc/tm_packer.md``
(``make ooc-tm_packer``, Yosys 0.69, then nextpnr-ecp5 0.11.1 with the static placer on
LFE5U-85F-8, CABGA756, 67 MHz target):

============================ =============================================================
Figure                       Value
============================ =============================================================
Fmax, seeds 1, 2, 3, 4       74.5, 80.8, 79.4, 78.3 MHz
LUT4 (nextpnr, LUT RAM in)   8,328
LUT4 (Yosys)                 6,168, plus 300 CCU2C and 260 TRELLIS_DPR16X4
Flip-flops                   4,271
DP16KD                       16
============================ =============================================================

The table predates the service order. With it (commit e6a9f4c) seed 1 reached 76.6 MHz with
9,766 LUT4 (nextpnr), against 75.7 MHz and 8,325 LUT4 without it. Only seed 1 is on record.

On seeds 1 to 3 the critical path is inside the staging ring's wrapper (on seeds 2 and 3 from
the DP16KD read output through the SECDED correction). On seed 4 it is the writer's pick
stage, from the registered candidate vectors through the class choice and the round robin into
``b_qid``, with about 3 ns of logic and 10 ns of routing.
The channel state (``ch_up``) arrives from controllers on both sides of the die, and the
writer uses a registered copy of it, so that route ends at a flop.

The LUT figure is above the 5,000 of the requirement. An earlier synthesis of the unit alone
split it into the aligner (1,938 LUT4, the input decoder 333 and the two encoders 168 each, the
rest mostly rotation, merge and the input register), the writer (2,445) and the segment block
(385), with the rest in the registers and the ring wrapper's read correction. That synthesis
counted 5,685 LUT4 in all, against 6,168 now, and the poison lanes, the start-position file and
the commit mark are among what came after it.

Verification
------------

``tests/unit/packer`` (``make``) runs a Verilator testbench with a classifier-side driver
(random frames of 64 to 1,522 bytes to random queues, random stalls, credits, single and
double input errors), a descriptor manager model, and a two-channel SDRAM model that stores
bytes by word address under the byte mask when a write is performed and completes each
channel in order after a random delay (channel 1 up to 400 cycles). At every commit the
checker compares the bytes below ``cm_pos`` in the model's memory, following the segment
chain, with the queue's stream, and checks that every header below ``cm_pos`` that is the
first in its segment is in the first-header table with its offset. After draining it checks
every stream again, the credit returned (exactly position / 16 beats per queue) and the
per-queue registers.

==================== ==============================================================================
Test                 Stimulus and checks
==================== ==============================================================================
``random``           1,500 frames on 16 queues, long ``fh_ready`` stalls, 2% of frames with one
                     beat marked ``err``. The commit, poison and final checks above
``back_to_back``     short frames to two queues without gaps. The commit checks, and at least 100
                     merges through the bypass
``channel_down``     ``ch_up`` of each channel dropped in mid-traffic (300, 50, 1 and 2 cycles),
                     then 24 resets of 1 to 20 cycles while a write request waits for its ready.
                     The commit checks, and a request pending at a reset held and taken after it
``aged``             queues 1 to 15 backlogged on slow channels, a 1,099-byte and a 300-byte frame
                     to queue 0. The long frame committed whole by its last burst, the short
                     frame's residue written at the flush limit
``age_order``        eight queues backlogged against a controller that holds ``wr_ready`` low for
                     150 to 400 cycles after each request, and first frames on the eight idle
                     queues in shuffled order, ten rounds. First bursts picked oldest first,
                     ``wr_urgent`` and ``wr_wait``
``age_scan``         first frames on channel 0 while its ``wr_ready`` is held low, in three rounds
                     with a tie, with saturated waits and with new stamps. The order of the
                     requests, ``wr_wait`` reading 255, and the checks of ``age_order``
``fresh_tail``       one frame at a time on idle queues: 1,518 bytes from ten offsets, 300, 507 and
                     508 bytes. Which write carries the partial beat, and when the frame commits
``fresh_tail_gap``   as ``fresh_tail`` with 100 idle input cycles before each frame's last beat,
                     so that every full beat of the frame is staged before its end
``idle_flush``       single frames on an idle buffer, each committed within the flush time plus
                     the write, and at least one early flush
``regs``             register reset values and writes, error counts, and a single error injected
                     into the staging memory, on a queue whose partial beat holds no bad byte,
                     corrected and counted once
``reset``            core reset in mid-traffic, a frame offered in the first cycle after it
==================== ==============================================================================

A commit marked with ``cm_frame`` must land on the end of a frame that was sent, and at least
one must occur. Every write data beat must carry, in each half, either the correct code or the
poisoned one.
The memory model keeps the poison per byte, and the commit checker requires it on every byte
of a beat that was marked ``err`` or had a double error. A clean byte may be poisoned only
when a bad byte shares its 64-bit half. In ``channel_down`` a request that was on ``wr_valid``
when ``ch_up`` fell must stay there while the channel is down and be taken in the first cycle
after the reset (the SDRAM model is ready in that cycle), and at least one such case must occur.

In ``aged`` queues 1 to 15 are kept backlogged against channels that take one data beat in
four and complete writes after 100 to 300 cycles, and queue 0 then receives one frame of
1,099 bytes (68 full beats over three blocks and a 15-byte partial beat), and later one of 300
bytes. While at least 10 other queues hold 1 KB or more, each frame's full beats must be
committed within 1,044 cycles of its end (the engine's current burst and two writes of its own
in sequence on one channel, each 32 beats at that rate plus the longest completion). The long
frame's partial beat must go in the write of its last full beat, so the frame is committed
whole, with ``cm_frame``, within the same 1,044 cycles, and no commit may stop at its last
full beat. The short frame's residue must not go out before the flush limit, and must be
written within 204 cycles of the later of the limit and the commit of its full beats (the
16-cycle scan, the pipeline and one burst ahead).

The checks of the service order take the scan's delay into account. The scan publishes its
results at the end of a sweep, and the pick hint and ``wr_wait`` are registered once more from
them, so a value seen in a cycle comes from visits 2 to 32 cycles earlier. The testbench takes
a frame's ``since`` as the stamp when its header reaches the writer, and counts a wait of 128
steps or more as 255.

In ``age_order`` the testbench steps ``stamp`` as the chip does and follows each idle queue's
frame from its header to the completion of its last burst. A frame ends on a beat inside one
block, so it goes in one burst, or in two when the round robin takes its first full beats
before its end is staged. The test fails in any of these cases:

* A first burst is picked while another first burst of the same channel has been a candidate
  for the whole window and has a larger wait at its start than the picked one at its end, or
  has the same stamp and a lower queue number. A pick within 38 cycles of the channel's
  previous first-burst pick is not checked, because the hint can still name the burst picked
  before, and the round robin then picks.
* ``wr_urgent`` of a frame's channel is low from 4 cycles after the frame's end reaches the
  writer (or from its first request) to 2 cycles after its last completion, except in the 12
  cycles after the first of two bursts completes, or it is high with only backlog requests
  waiting.
* ``wr_wait`` is below the wait, at the start of the window, of a burst that was urgent
  through all of it, or above the largest wait at its end of any burst urgent during it, which
  makes it 0 when there was none.

The interface page puts the lag at 17 cycles, which the queues visited early in a sweep
exceed. The testbench counts the cycles in which ``wr_wait`` is lower than a 17-cycle lag
allows, without failing them. At seed 1 the test gave 80 express frames, 80 picks checked
(33 with another first burst waiting), 25,187 cycles in which the wait of an urgent burst held
``wr_wait`` above 0, 10,497 cycles of backlog requests without the flag, and 4 cycles beyond
the 17-cycle lag. Seeds 2 to 12 passed. The unit testbench does not check ``cm_since``.

In ``age_scan`` channel 0 holds ``wr_ready`` low while a 96-byte frame of queue 0 waits at
the port, and 96-byte frames arrive on other idle queues at set stamp steps. The controller
then takes one request every 60 cycles, so that each pick sees a sweep made after the pick
before it, and the requests must come in order of wait, equal waits by queue number:

===== ================================================== ====================
Round Arrivals                                           Order
===== ================================================== ====================
1     queues 9 and 4 in one stamp step, then 12, 2 and   4, 9, 12, 2, 14
      14 three steps apart
2     14, 12, 9, 4 and 2 three steps apart, held until   2, 4, 9, 12, 14
      every wait reads 255
3     14, then 2 one step later                          14, 2
===== ================================================== ====================

In the second round ``wr_wait[0]`` must read 255, and in the third, after the queues took new
stamps, it must not. The checks of ``age_order`` run throughout. At seed 1 they saw 15
express frames, 9 picks with another first burst waiting, 673 cycles in which ``wr_wait`` had
to read 255, and 17 cycles beyond the 17-cycle lag.

In ``fresh_tail`` queues 1 to 13 are padded with committed frames to a chosen offset in a
segment, and each then receives one frame while the rest of the buffer is idle, with
``FLUSH_LIMIT`` and ``FLUSH_TIME`` both at 1,500 cycles and random input stalls. The 1,518-byte
frames start at offsets 0, 12, 13, 14, 20, 100, 525, 1,046, 1,389 and 1,700. Every frame must
end in a commit with ``cm_frame``, and:

* When the full beats end inside a block (7 frames, and the 508-byte frame, 512 bytes with its
  header), the frame must be committed whole within 600 cycles of its end,
  by a write that holds both its last full beat and its partial beat, and no commit may stop
  at the last full beat.
* From offsets 20 and 1,046 the full beats end exactly at a block end. They must be committed
  within 600 cycles, and the partial beat must not be written before 1,500 cycles, nor
  committed later than 2,116 (the flush settings, the 16-cycle scan and the 600 cycles).
* From offset 14 the frame ends on a block end without a partial beat and must be committed
  whole within 600 cycles.
* Frames of 300 and 507 bytes (under 512 with the header) are held to the same rules as the
  block-end frames.

``fresh_tail_gap`` covers frames whose last beat adds no full beat (offsets 12, 13, 525 and
1,389). A fresh queue is not picked in the full-beat class before its block is full or its
end is staged, so the last full beats wait for the end and take the partial beat along. The
test failed on commit aa593e6, where such a queue was picked as soon as the channel was free
and its partial beat then waited for the flush rules, and ``fresh_tail`` failed the same way at
seeds 23 and 27. Both pass at those seeds since the queue waits.

``make mutants`` builds copies of the RTL with one seeded bug each (bypass removed, commits out
of order, no retry after a channel reset, no aged priority, an idle queue's priority ending
after its first burst, credit for partial beats, commits before the first-header write, check
bits of the wrong beat, the round robin alone among first bursts, ``wr_urgent`` held low, sent
express bursts left out of the flag, full-beat bursts flagged, ``wr_wait`` from the candidate
sets, no partial beat with the last burst, a partial beat with the last burst of short frames
too, the scan keeping the youngest, scan ties to the higher queue, no saturation, and
saturation kept after a new stamp) and fails unless a test catches every one. The scan bugs
are seeded in a copy of ``tm_age_scan``. The rule that an idle queue's first burst waits for
its frame's end or a full block only shapes burst sizes, and no test checks it. Nor does any
test stage a frame behind a long first frame before its last burst, where the partial beat
must stay behind.
