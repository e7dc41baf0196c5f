Read reassembler
================

Each side of the die has one read reassembler (``tm_reasm``). It serves the 16 queues of its
side: it fetches their committed bytes from both SDRAM channels into a 2 KB ring per queue in
the head buffer, follows each queue's segment chain and gives segments back once they have
arrived, reads the in-band headers to find the packets, and streams a dequeued frame to its
MAC. Everything runs on ``clk_core``.

=================== ========================================================================
Part                Job
=================== ========================================================================
``tm_reasm_engine`` per-queue state and every decision: reads and their service order,
                    lookups, releases, header parsing, dequeues, header skips and their byte
                    reports
``tm_reasm_fill``   read data from the two channels into the head buffer, one FIFO for
                    channel 1
head buffer         ``tm_sram_1c`` 2,048 x 144, beat code, ``MEM_RA_HEAD0`` + side, 16 DP16KD
``tm_reasm_parse``  reads the 4-byte header at a queue's read position and checks it
``tm_reasm_tx`` (2) one per egress port, reads a dequeued frame beat by beat
=================== ========================================================================

Queue state
-----------

A queue is described by four positions in its byte stream (``POS_W`` = 28 bits, compared
modulo 2\ :sup:`28`). They are in this order, *R* <= *A* <= *F* <= *C*, except after a header
skip to a header that is not yet committed, when *F* and *A* can be ahead of *C*:

================ ==================================================================
Position         Meaning
================ ==================================================================
read *R*         the header of the pending packet, the oldest byte the ring still holds
arrived *A*      every byte before it is in the head buffer
fetched *F*      every byte before it has been asked for
committed *C*    every byte before it is in SDRAM, from the packer's ``cm_*``
================ ==================================================================

*C* is written straight into a 16-entry register file by each commit. The other positions
and the rest of a queue's head state live in one register-file row per queue: the pending
packet's length and end *E* once its header has been read, the current segment (the one
*F* is in, with its pointer, its number along the chain and its first-header entry), and the
previous segment while it is still held. Queue *q*'s ring is head buffer beats 128 *q* to
128 *q* + 127, and stream position *p* sits in beat *p*\ [10:4] of the ring.

The engine
----------

Every change to a row goes through one pipeline that performs one operation per cycle. Stage 0
picks an operation, stage 1 reads the queue's row, its committed position and its two read
slots from the register files and compares the positions, stage 2 acts and writes the row
back, and stage 3 works out the queue's flags again from the row it wrote. Operations come from
pending events (a register read, a lookup response, a parse result, a finished or new dequeue,
a read that has arrived) and from per-queue flags that ask for a resend, release, lookup,
skip, parse or fetch, in that order of priority. The flags are only hints. Stage 2 checks
every condition again against the row and the resources, so a stale flag costs a cycle and
nothing more. The queue that is in stage 1 is never picked, because its row is written back
only after the next operation has read the register files, so no forwarding is needed.

With 64-byte frames on both ports at line rate a side dequeues 2.98 Mpps. We estimate that a
frame then needs about eight operations (fetch, arrival, parse, parse result, dequeue, end of
transmission and a retry or two), 24 million of the engine's 50 million a second. This was
not measured.

Fetching
--------

A queue may fetch when its current segment is known, it is not skipping and its fetch position
is inside that segment. One burst runs from the beat that holds *F* to the first of:

* the last whole committed beat (*C* rounded down to 16 bytes),
* the end of the 512-byte block, which also keeps the burst within 32 beats,
* the end of the ring's free room (*R* rounded down to 16 bytes, plus 2,048).

A partial beat at the committed end is added only when the pending packet's header has been
read and its end *E* lies inside that beat, between both *F* and the beat's start and *C*. The
beat is fetched again, whole or partial, when later commits reach further. The burst goes to
channel *F*\ [9] at ``word_addr`` of the current segment, with the queue number as its id.
A queue has at most one read outstanding on each channel. The read is kept in the queue's
slot for that channel until its last beat is in the head buffer.

Queues with something to fetch are served round robin, one burst each, except that the
reads of idle queues go first, oldest first, as the next section describes.

Service order
-------------

A queue whose committed data had all been fetched when a commit arrives becomes fresh. Every
queue is idle after a reset, so its first frame is fresh as well. The
engine marks a queue idle when a fetch turn finds nothing to fetch, either no whole committed
beat left in its current segment or its fetch position at the committed position. The second
case covers data that ends exactly on a segment boundary, where the fetch position already lies
in the next segment, which has no pointer until more data is committed. It stays
fresh until a fetch reaches a committed frame end, that is until a burst that is not cut short
by the channel 1 credit ends at a committed position that the packer marked with ``cm_frame``,
or a fetch turn finds everything fetched up to such a position. Every read of an idle queue's
frame is therefore fresh, not only the first. A fresh queue is express while its egress port is
quiet, which means that the port sends no frame and none of its eight queues has a whole packet
waiting (registered, a cycle late). A frame behind a busy port gains nothing by an early fetch,
and the reads of a backlogged port would otherwise keep an old stamp and pass every new frame.

When a commit makes a queue fresh, the queue takes the commit's ``cm_since`` as its age stamp
(:doc:`packer` gives what it carries). The age scan of :doc:`../unit_interfaces` visits one queue
per cycle from its own counter and keeps four sets: for each channel the express queues that
could fetch there (sets 0 and 1), and the urgent set of that channel described below (sets 2
and 3). The oldest member of sets 0 and 1 is registered as a hint for each channel, with a flag
that says whether the channel 0 hint has the larger or equal wait. The fetch pick takes the
older of the hints that are still candidates, and otherwise the round robin picks among the
express candidates, then among all candidates. For example, with channel 0 stalled and a
backlog read waiting in its request register, single-read frames commit on idle queues 12, 3
and 7 with stamps in that order. Once the channel runs, the held read goes first, then the
reads of 12, 3 and 7 in that order whatever the round robin's position, and then the backlog.
The order follows the stamps, so a commit whose ``cm_since`` is older than those before it is
served first.

Each channel reports ``rd_urgent`` while an express queue wants to fetch on it (or is in the
fetch stage) and has no read out there, or an express queue's read on it has not yet arrived. A
read counts until its arrival is processed, where the queue asks to fetch again, so the flag
has no gap during a fresh frame. ``rd_urgent`` is registered from that set. ``rd_wait`` is the
wait (the stamp less the age stamp) of the set's oldest member in the last sweep, registered,
and 0 when the sweep found the set empty. A channel whose copy of ``ch_up`` is low reports
nothing.

A channel takes a new read into its request register only while the register is empty and the
controller has granted every read handed over on that channel (``rd_valid`` with ``rd_ready``),
which it reports with ``rd_taken``. No other queue's read can then wait in the register slices
or in the controller's holding register ahead of a new express read. Reads sent again after a
channel reset follow the same rule. The count of reads handed over and not granted is cleared
while the engine's copy of ``ch_up`` is low, because the reset empties the stages and the
holding register and the lost reads are sent again. The first lost read is handed over during
the stop (a slice can take it), so it is not counted, and its grant after the stop leaves the
count at 0 rather than taking it below. Just after a stop one more read can therefore follow it
ungranted. A counted read waits in the controller's holding register until it is granted, or
the count is cleared by a channel reset, so the limit cannot hold a channel on its own. An
engine assertion checks that the count never exceeds one.

A backlog read in a request register is granted at its own age, so it would hold an express
frame's next read on that channel behind it, and on channel 1 it would also take the fill FIFO's
room (see Arrival). The engine therefore hands no backlog read to either channel while an
express queue of its side has a read out, wants to fetch, waits for a segment lookup, or has a
pending packet that is not yet parsed or has more than a beat not yet committed, and for three
cycles after, which covers the cycles in which a lookup is loaded or answered. A short frame's
residue, which the packer writes only at its flush limit, therefore does not hold the backlog. For example, while an idle queue's frame has its first block's read out on channel
1 and its second block lies in the next segment on channel 0, a backlogged queue of the same
side cannot take channel 0's request register during the lookup. Backlog reads resume once the
express frame is fetched to its end, so they wait at most for one frame's reads per express
queue of the side.

Arrival
-------

Channel 0 writes its beats straight into the head buffer. Channel 1's beats wait in a 32-beat
FIFO for the cycles that channel 0 leaves free, because both channels can deliver in one cycle
and there is no backpressure. A burst is sent on channel 1 only when it fits the FIFO's free
room less the beats already asked for. A backlog burst that does not fit is cut to the beats
that fit, once at least 16 fit. An express burst is never cut, and waits until all of its beats
fit, because the rest of a cut burst would need a read of its own with a second wait at the
controller, and the backlog hold keeps other reads from taking the room meanwhile. While a
burst waits for room every channel 1 read waits, so that short bursts cannot starve a long
one.

Each beat goes to its ring at the slot's first beat plus its count, so the two channels can
arrive in any order. A queue's two outstanding reads always cover consecutive ranges, and
the row records which is older. When the older read's last beat is written, *A* moves to its
end, and on to the end of the newer one if that has already arrived. When the newer one
arrives first it is only marked. A packet is present when its header has been read and
*A* has reached *E*.

Segment chain and releases
--------------------------

The first commit of a queue sends a head lookup (``lk_head`` = 1). When *F* reaches the end of
the current segment and *C* has passed it, a lookup of the next segment is sent with the
current pointer. The response makes the current segment the previous one and the returned
segment current, with its first-header entry. One lookup is outstanding per side.

The previous segment is released (``rl_*``) once *A* has reached its end, which means every
byte of it is in the head buffer and no read of it is outstanding. It is also held while the
current segment's first-header entry is still empty and *R* is still in the previous segment,
because a header error there would need that entry and the entry can only be looked up
through the previous pointer. Such a queue repeats the lookup (``lk_head`` = 0 with the previous
pointer) after each commit until the entry is valid. A full segment always holds a header,
because a packet with its header is at most 1,526 bytes, so this ends once the packer places
the next header. A segment is released only as the previous one, that is after *C* has
passed its end and the next segment has been looked up.

Headers and packets
-------------------

When at least four bytes have arrived past *R* and no header is held, the parser reads the
beat holding *R*, and the next beat as well when the header starts in lane 13 or above. It
checks the CRC-8 and the length with ``tm_pkg::hdr_ok``. A good header gives the packet length
and *E* = *R* + 4 + length, and ``pkt_avail`` of the queue rises once *A* reaches *E*, with
``pkt_len`` set at the same time. The header's check bits play no part in the decision. A
64-bit half that the packer poisoned for the end of a bad frame can also hold the next frame's
header, and that header is good. The CRC-8 finds every error of up to three bits in the four
header bytes, so a real double error in a header is still caught.

Egress
------

``deq_ready`` of a port is high when the port has no packet in progress. A dequeue of class *c*
on port *k* takes queue 8 *k* + *c*, clears its ``pkt_avail`` in the same cycle and reports the
packet on ``dq_*``. The port's reader then sends one head-buffer read per beat, from the beat
holding *R* + 4 to the beat holding *E* - 1, and puts each beat on ``tx_*`` exactly as stored:
``sop`` and ``lo`` = (*R* + 4)[3:0] on the first, ``eop`` and ``hi`` = (*E* - 1)[3:0] on the
last. The beat keeps the check bits it was stored with, and ``err`` is set on a beat whose
read had an uncorrectable error, which is also counted on ``ev_tx_ecc`` and in ``TX_ECC``.
A beat that the packer poisoned arrives that way, so its frame leaves with ``err`` on that
beat and is not dropped. Once the last read
has been sent, *R* moves to *E* and the ring space is free.

``deq_ready`` stays low until the last beat has left and the queue's next header has been read,
if its bytes are there. ``pkt_avail`` is therefore current whenever ``deq_ready`` is high, and a
queue whose next packet is already in the ring shows it before the scheduler decides again.

The parser and the two ports share the head buffer's read port round robin. A port keeps at
most two beats in flight or held, in its output register and one spare, so it reads a beat
every two cycles (3.2 Gb/s against the port's 1 Gb/s). The rate matters at the start of each
frame rather than in its body. The MAC starts a long frame only once 24 beats are buffered,
and at a beat every four cycles that fill took 96 cycles, which together with the fetch of
the frame's last blocks was longer than the MAC's own FIFO covers. Two lockstep queues at
line rate then lost up to 4% of the line (``runs/rate_lockstep.md``).

Header errors
-------------

A bad header is counted (``ev_hdr_err``) and the queue skips to the first header of the segment
after the one that holds *R*. It stops fetching and waits until no read of it is outstanding.
If *R* is in the current segment it first needs the next segment, which it looks up once *C*
has passed the current segment's end. The skip then sets *R* to the new current segment's
first header, moves *F* and *A* up to it if they were behind, and counts one skipped segment
(``ev_skip``). The segment that held the bad header is now the previous one and is released
by the normal rule, so it goes back only after *C* has passed its end and all its reads have
returned. The target header may already be placed and not yet committed, in which case
fetching resumes once *C* passes it. A corrupted header costs the packets up to the next
segment's first header, and the queue goes on.

In the queue's last segment there is no next first header until the segment fills, and a
queue that then goes quiet would wait for more traffic. So the skip can also end at *C*, when
the packer marked the commit as a frame end (``cm_frame``), *C* lies after *R* and no later
than the current segment's end, and no read of the queue is outstanding. *R*, *A* and *F* then
all move to *C*, the next header will be written there, and one skip is counted as before. The
commit register file keeps the flag next to *C*, and a marked commit of a skipping queue raises
its skip flag. For example, a queue stands in segment 5 at *R* = 10,300 when that header fails,
and its last commit, at 10,420, ended a frame. Once its reads have returned, *R* moves to
10,420 and the packets between are lost.

A commit exactly at the segment's end is handled the same way. With *C* = 12,288, the end of
segment 5, *R*, *A* and *F* move to 12,288, and the queue stands as after a packet that ends
there: the next segment is looked up once *C* passes 12,288, and the next header is parsed at
its start.

The bad packet can also run on into the next segment. Once *C* has passed the end, the lookup
makes that segment current and leaves *R* in the previous one, and its first-header entry
stays empty until another frame places a header there. The skip then ends at *C* as well, but
only when the entry was empty in a lookup answered after the last commit, so that no retry is
pending (``retry``) and no lookup of the queue is outstanding. A header placed since the last
lookup could lie below *C*, and jumping to *C* would lose the good packets from it on. The
packer writes a first-header entry before any byte of its header commits, so the retry that
every commit of such a queue sends sees each header below *C*. When it finds one, the skip
goes to that header instead. Take the same queue at *R* = 11,776 (offset 1,536 of segment 5)
with a bad 1,000-byte packet that ends at *C* = 12,780, 492 bytes into segment 6, and nothing
behind it. The next lookup returns segment 6 with an empty entry, the retry after the last
commit finds it still empty, and *R*, *A* and *F* move to 12,780.

Every skip reports the bytes it passed, the target less *R*, on ``sk_valid``, ``sk_qid`` and
``sk_bytes`` to the classifier's occupancy. The stream holds nothing but whole packets with
their headers, so this equals the length plus 4 that the occupancy added for each lost frame.
A skip passes fewer than two segments, 4,095 bytes at most to a first header and 2,048 to a
commit, so ``sk_bytes`` has 13 bits (``SKIP_W``). The report waits in a register until the
classifier takes it, and a skip that finds the register full is picked again later.

Channel resets
--------------

The engine and the fill path use a registered copy of ``ch_up``, so the route from the
controller on the far side of the die ends at a flop here. The controller holds ``rd_ready``
low while its channel is down, so a request offered in the cycle before the copy falls is not
taken, and the lost-read bookkeeping moves by one cycle. When the copy of ``ch_up`` of a
channel falls, every read that the channel had accepted and not finished is
lost. Its slot is marked lost and the same request is sent again from the slot during the
stop, from the cycle after the fall, ahead of new reads, which still wait for ``ch_up``. Beats delivered before the reset are delivered again and written
to the same place. A request still waiting in the request register was not accepted and is
sent as it is. The count of reads not yet granted is cleared while the copy of ``ch_up`` is
low, as described under the service order.

Sizes
-----

================================ ================================================================
Item                             Size and reason
================================ ================================================================
head buffer                      16 queues x 2 KB, one ring per queue, room for the largest
                                 packet (1,526 bytes with its header) plus the fetch in flight
channel 1 FIFO                   32 beats, one whole burst
egress rate per port             one beat every 2 cycles, 3.2 Gb/s
reads outstanding                one per queue and channel, 32 slots
reads handed over, not granted   one per channel
lookups outstanding              one per side
================================ ================================================================

Verification
------------

``tests/unit/reasm`` builds a testbench around one side with a packer and descriptor model
(packets written into a byte-addressed SDRAM image, first-header table, segment chains, a free
list, lookups answered 1 to 7 cycles after they are taken with the first-header entry as it
was when taken), two read channels with independent random latency so that they return out of order,
and a scheduler that dequeues random classes while the MAC ports stall at random. Commits go
to arbitrary byte positions, a quarter of them to the next block end as the packer's bursts
do, and a commit that ends a segment is sometimes followed by a pause of 200 to 600 cycles. Every egress byte is compared with the packet that was written,
in order per queue, and ``pkt_len`` and ``dq_*`` are checked at each dequeue. A released
segment is overwritten in the SDRAM image and may be handed out again at once. The testbench
fails a release unless the queue's committed position has passed the segment's end and no
beat of the segment is outstanding or waiting for the head buffer. It also fails a read of
uncommitted bytes, a read of a released segment, and a read that ends in a partial beat in
which no packet ends. A controller model grants each read up to ``grant_max`` cycles after its
hand-over and returns ``rd_taken`` two cycles later, as through the far channel's stages, and
every hand-over fails while a read of its channel is ungranted, except for the reads that
follow one handed over during a stop. The testbench drives ``cm_since`` with the stamp of the
commit.

============== ==================================================================================
Test           Case
============== ==================================================================================
random         mixed lengths on all 16 queues
light          light load and fast egress, so that reads catch up with the commits and
               queues go idle between packets, and queue 12's commits stop at each segment
               end for 2,000 cycles
small          64 and 65-byte frames only, partial beats everywhere
backlog        two hot queues per port and slow egress, so rings fill and room limits the bursts
corrupt        headers corrupted by one bit (4%), and queue 5 held idle after its first bad
               header so that the skip waits on a segment still being filled
corrupt_lag    corrupted headers with commits in steps of at most 100 bytes, so that skip
               targets are often not yet committed
corrupt_tail   after the random traffic, four times a bad header in queue 3's last segment
               with whole commits, then after 3,000 cycles one good packet and no other
               traffic, which must come out within 20,000 cycles. Twice more with the bad
               packet ending exactly at the segment's end, and four times with a bad packet
               that runs 100 to 1,000 bytes into the next segment, where the skip must be
               counted within those 3,000 cycles. At least one skip must end at *C* with
               *R* in the previous segment. Twice more such a bad packet's next lookup is
               answered 2,000 cycles late with the empty entry it read when taken, while a
               good packet is placed as that segment's first header and committed to its
               end. The skip must go to that header and the packet must come out
chdrop         twelve ``ch_up`` drops of 50 to 450 cycles in mid traffic
chdrop_held    sixteen drops while grants come up to 120 cycles after the hand-over, and reads
               taken during a stop and granted after it. At least three drops must find a read
               handed over and not granted
ecc            single-bit injections into the head buffer, then one double-bit error in the
               body of a 1,518-byte frame
poison         one 64-bit half poisoned in 10% of packets, a third of them in the packet's
               last half (which can hold the next header) and a tenth in its own header's
               half. Every egress beat must have ``err`` exactly when its stored beat holds
               a poisoned half, no header may fail, and ``TX_ECC`` must match
regs           register readout in mid traffic and fetching disabled by register
mixed          corruption, channel drops and stalls together, on both sides
chdrop_held    sixteen drops while reads wait up to 120 cycles for their grant, and reads taken
               while a channel is down
age            after the random traffic, the held backlog of queues 0 to 2 described below, then
               one-read fresh frames on queues 12, 3 and 7, three stamp steps apart. The held
               read must go first, then 12, 3 and 7, ``rd_urgent`` must be low with backlog
               only, and ``rd_wait`` must lie within the fresh queues' waits, allowing 33 cycles
               of lag. Then a 1,518-byte fresh frame on queue 9 must keep each channel urgent
               while one of its reads is out
age_span       a fresh 95-beat frame on queue 10 from a block start, committed whole before its
               first fetch. Each read must be loaded as express, and ``rd_urgent`` must stay
               high until the read that reaches the frame end has arrived, then fall
age_port       a fresh frame on queue 5 while port 0 has a frame of queue 6 waiting, then again
               while port 0 sends one. ``rd_urgent`` must stay low and the read must follow
               backlog queues 1 and 2 in round-robin order. Once the port is idle with nothing
               waiting, ``rd_urgent[0]`` must rise and the read go next after the held one
age_since      as age, with ``cm_since`` 6, 4 and 1 stamp steps before the commits, each commit
               made in the cycle after the age scan visits its queue, so that the scan takes
               it a sweep late. In every cycle ``rd_wait`` must equal the stamp less the oldest
               ``cm_since`` of one of the last 33 cycles
age_since_rev  as age_since with ``cm_since`` 0, 6 and 12 steps before the commits, so that
               their order is the reverse of the commit order. The reads must go 7, 3 and 12,
               and ``rd_wait`` must be queue 7's wait. Known failure (XFAIL): the reads go 7,
               12 and 3. Once 7 is picked, the hint still names it until the next sweep ends,
               so the round robin picks 12, whose read is handed over 6 cycles after 7's
age_saturate   one-read fresh frame on queue 12 with ``cm_since`` 100 steps before its commit,
               held behind the backlog for 210 steps. ``rd_wait`` must follow the wait as
               in age_since, reading 255 from 128 steps on and still after 256 steps, when the
               8-bit wait is small again. It must be 0 within 33 cycles of ``rd_urgent`` falling
               after the read, and the queue's next fresh frame, with a new ``cm_since``, must
               show its new wait
idle_seg_end   queue 4, then queue 13, padded so that its committed data ends exactly at a
               segment end, must be idle once all of it is fetched. Its next frame, 76 bytes
               behind the held backlog, must be fresh and express, ``rd_urgent[0]`` must stay
               high with ``rd_wait[0]`` within its wait (33 cycles of lag) until the read has
               arrived, and the read must go next after the held one
idle_reset     no traffic before it. Straight after the reset every queue must be idle and none
               fresh. The first frames since the reset of queue 4, then queue 13, each 76 bytes
               behind the held backlog, must then pass the checks of idle_seg_end, with the
               ``rd_urgent[0]`` check starting once the head lookup is answered
hold_lookup    a fresh 1,000-byte frame on queue 11 from offset 1,536, its first block on channel 1
               and the rest in the next segment on channel 0. It is committed while each request
               register holds a backlog read and another backlog queue waits for each channel.
               Once the channel 1 read has arrived, the lookup waits 100 cycles for ``lk_ready``
               and is answered 300 cycles late. From the commit until the frame's last read is
               handed over, no read of another queue may be loaded into a request register
               (checked in every cycle), and a backlog read must be loaded within 1,000 cycles
               after. The test fails unless backlog waited for both channels and some cycles had
               the lookup out and no read of the frame
express_whole  channel 1 returns no data until every backlog queue waits for the fill credit, then
               20 beats, so that a backlog burst must be cut to the credit. A fresh 1,000-byte
               frame on queue 14 from a block start on channel 1 is committed, and the channel
               runs again. The frame's channel 1 burst must be the whole block of 32 beats, and
               no burst of it may be cut
============== ==================================================================================

The service order tests build their backlog from idle queues. Queues 0 to 2 are padded so that
their committed data ends exactly at a segment end, and each must then be idle. With both
channels stalled, each gets a 76-byte frame, which is fresh. Its read is loaded on channel 0
and reaches the committed frame end, which ends the fresh state, and two 1,518-byte frames are
committed behind it while that read still waits in the request register. These frames are
backlog because they are committed before a fetch turn can find the queue idle. Channel 0 then
lets reads through one at a time until the next queue's first read is loaded, and at the end
until a read of queue 0 is held, so that the round robin takes queues 1 and 2 after it. None of
the three queues may then be fresh or idle, and the tests other than age_port wait until port 0
has sent the three short frames.

The lag of 33 cycles allowed above is the one that :doc:`../unit_interfaces` derives for the
age scan and the ``rd_wait`` register.

In express_whole a burst counts as cut when it ends short of its block end, of the last whole
committed beat and of the ring's room, with *R* taken as the start of the last packet dequeued.
That bound is below the real *R*, so a burst limited by the room is never counted. The test
holds channel 1's data back with a count of beats the channel may still return.

The testbench takes each skip's target from the engine and accepts it only if it is the next
segment's first header or a packet end after the bad header, in the same segment or at its end,
which it marks on ``cm_frame``, and never past the next segment's first header. Each skip
report must carry the skip's queue and its target less *R*, and ``sk_ready`` is low half of the
time at random. Every test ends by padding each queue with 5,000 clean bytes and checks that
every expected packet came out, that each queue holds only its tail segment, that no segment
was lost, that ``ev_hdr_err``, ``ev_skip`` and ``ev_tx_ecc`` match the testbench's count, and
that the dequeue reports (length plus 4) and skip reports of each queue add up to every byte
written to it. ``make mutants`` builds the testbench on each seeded bug listed in
``mutants.txt`` and fails unless each is caught. A bug that breaks a check made both by the flags and by the acting stage is seeded in
both places, since either one alone is masked by the other.

Seven rows seed the service order in the age scan and its use: the scan's compare reversed
(``scan_reversed``), its saturation removed or kept only while the 8-bit wait is 128 or more
(``saturation_removed``, ``saturation_unheld``), the running wait of an empty set left
uncleared (``empty_wait_stale``), the restamp input tied off (``restamp_unconnected``), the hint
never loaded (``hint_ignored``) and ``rd_wait`` taken from the fetch sets
(``wait_fetch_set``). A gap in the urgent set while a queue is in the fetch stage
(``urgent_pick_gap``) no longer shows in age, because the scan reports the other fresh queues'
waits through it, and age_span catches it. Reversing the flag that chooses between the two
channels' hints was tried and caught by none of age, age_since, age_saturate, age_span,
age_port, random, mixed and light, since every service order test fetches its fresh queues on
one channel, so it is not covered. Every row was caught at commit 27810a9. The eight rows
named above and ``since_commit_stamp`` were run at that commit, the others at 6f7e19f, whose
testbench differs only in the timing of the age_since commits.

``idle_segment_end`` takes the fetch position at the committed position out of the idle rule,
so that a queue whose data ends at a segment end is never idle, as in the engine before the
fix. idle_seg_end catches it at its first check (queue 4 not idle at its segment end). With the
backlog built from idle queues, that row and the fourteen service order rows whose tests
changed (``age_round_robin``, ``urgent_backlog``, ``urgent_read_out``, ``urgent_pick_gap``,
``fresh_first_fetch``, ``express_port_busy``, ``since_commit_stamp`` and the seven scan rows
above) were run at commit e601602. Each was caught except ``since_commit_stamp``, which no
longer applies because the age stamps moved into a register file and its line is gone. The
same bug seeded at that register file's write data (``stamp`` for ``cm_since``) was built by
hand at the same commit and caught by age_since.

Four rows seed the express service added for the reset, the backlog hold and the channel 1
credit, each caught at commit 60693f8: idle flags reset to 0 (``idle_reset_busy``, caught by
idle_reset at its first check), the hold taken out of the fetch candidates
(``hold_removed``) and both lookup terms taken out of the hold (``lookup_unheld``), both caught
by hold_lookup with a backlog read loaded on channel 0, and an express burst cut like a backlog
one (``express_cut``, cut to 17 beats), caught by express_whole. Each lookup term
taken out alone was tried and not caught by hold_lookup, so those two rows are kept in
``mutants.txt`` as comments and are not covered. Reading the engine's source, a queue's lookup
flag is cleared when its lookup is picked and set again from its row two cycles later, and the
row changes only when the answer is processed. The flag therefore stays up while the lookup is
outstanding, and the outstanding term (``lookup_busy_unheld``) adds only cycles that the
three-cycle stretch already covers. The flag alone (``lookup_want_unheld``) matters only while
another queue's lookup holds the port, which hold_lookup never arranges. Neither was proved
equivalent.

``make icarus`` runs the unit in Icarus with idle inputs and fails if any control output is
unknown after reset.

Not covered by the unit testbench: the ``mem_ctl`` clear and the head buffer's last error
address are not checked, and resets other than the core reset are not applied, since the unit
has no other clock.

Implementation
--------------

Out of context on the LFE5U-85F-8 (``make ooc-tm_reasm``, four seeds, the 67 MHz clock of
``syn/ooc/tm_reasm_clocks.py``), as recorded in ``runs/ooc/tm_reasm.md`` and
``runs/reasm_skip_occupancy.md``:

======================================= ==================
Figure                                  Value
======================================= ==================
LUT4 (nextpnr, LUT RAM in)              6,353
flip-flops                              3,136
DP16KD                                  16
Fmax, routed, seeds 1, 2, 3, 4          76.2, 73.3, 74.4, 71.2 MHz
======================================= ==================

These are from the commit that added the skip reports (branch fix-reasm), before the service
order, which has not been built out of context in its present form. Before the egress port kept two beats
in flight, seed 1 missed 67 MHz at 66.2 MHz (commit 2169bbf). Its worst path then, and seed
2's, was the engine's operation pick, from the
stage 1 queue through the open-queue mask, the candidates and the one-hot type choice to the
stage 1 registers, with about 4 ns of logic and 11 ns of routing. On seeds 3 and 4 it was the
channel 1 credit, from the fill FIFO's pointers through its level and the credit to the
reserved count. The engine and the fill path use a registered copy of ``ch_up``, so the route
from a controller on the other side of the die ends at a flop here, and ``rb_rsp`` leaves from
a register.

The requirement allots about 4,200 LUTs to a reassembler, and this is about 43% more. A
synthesis that kept the hierarchy, counting each LUT RAM cell as seven sites, split it into the
engine (about 3,700 sites with its register files), the fill path (about 960, of which the
channel 1 FIFO, 32 x 156 bits in LUT RAM, is about 740), the head buffer's correction and
output stage (about 660, inside ``tm_sram_1c``), the parser (about 230) and the two egress
ports (about 170). That split was made before the changes recorded in the run record.
