Unit interfaces
===============

The port lists are in ``rtl/core/*.sv`` and the shared types in ``rtl/core/tm_pkg.sv``.
This page gives the rules behind the ports. Every handshake is valid and ready in the
core clock (``clk_core``, 50 MHz) unless said otherwise, and a transfer happens in a cycle
where both are high. A valid, once raised, is held with its data until the transfer.

Beats
-----

A beat (``beat_t``) carries 16 bytes. Byte *i* of the stream is ``data[8*i +: 8]``, and the
valid lanes are ``lo`` to ``hi`` inclusive. ``sop`` marks the first beat of a packet and
``eop`` the last. Only the first beat of a packet may have ``lo`` above 0, and only the last
may have ``hi`` below 15. ``err`` marks a beat whose data are known to be bad.

``ecc[7:0]`` protects ``data[63:0]`` and ``ecc[15:8]`` protects ``data[127:64]`` with a (72,64)
SECDED code. Invalid lanes are covered as well, so the check bits always describe the
whole 128 bits. The code is an extended Hamming code. Codeword positions run from 1 to 71,
the seven Hamming check bits sit at positions 1, 2, 4, 8, 16, 32 and 64, and the data bits
fill the other positions in ascending order (data bit 0 at position 3). Check bit *k*
(``ecc[k]``, *k* = 0 to 6) is the XOR of every position whose index has bit *k* set, and
``ecc[7]`` is the XOR of all 71 positions. ``tm_beat_ecc_enc`` and ``tm_beat_ecc_dec`` in
``rtl/lib`` implement it, and every unit uses them.

The 144-bit ``word144_t`` (data and check bits) is what memories store and what crosses to
and from the SDRAM controllers.

Packet header
-------------

Every frame is preceded in its queue's byte stream by a 4-byte header.

==== ==================================================
Byte Contents
==== ==================================================
0    frame length, bits 7 to 0
1    ingress port (bits 7 and 6), class (bits 5 to 3), frame length bits 10 to 8 (bits 2 to 0)
2    flags: bit 0 VLAN tagged, bit 1 address table hit, others 0
3    CRC-8 of bytes 0 to 2, polynomial 0x07, initial value 0, not reflected
==== ==================================================

The frame length counts the frame from the destination address to the FCS inclusive
(64 to 1,522). A header is valid when its CRC matches and its length is in that range.

Queues, segments and addresses
------------------------------

Queue ``qid`` = {egress port, class}, 0 to 31. Side ``qid[4]`` owns it: side 0 (left) has
ports 0 and 1 and side 1 (right) has ports 2 and 3. Inside a side a queue is named by
``qid[3:0]`` (``LQID``).

Each queue is a byte stream. The stream position (``POS_W`` = 28 bits, wrapping) of a byte
counts every byte ever written to the queue, headers included. Packets follow each other
with no gap. Position *p* lies in the queue's segment number *p* / 2048 (counting along the
chain from the first segment after reset) at segment offset *p* mod 2048. The first segment
of a queue starts at position 0.

A segment is 2,048 bytes in four 512-byte blocks. Block *b* = ``offset[10:9]`` lives in
channel ``b[0]``. Its SDRAM word address is ``{ptr[13:0], offset[10], offset[8:2]}``
(``tm_pkg::word_addr``), so bank = ``ptr[1:0]``, row = ``ptr[13:2]`` and column =
``{offset[10], offset[8:2]}``. A beat is four 32-bit words, lowest bytes first.

Classifier to packer
--------------------

One stream per side (``pk_*`` on the classifier, ``in_*`` on the packer). A packet is a
header beat (``sop`` = 1, ``lo`` = 0, ``hi`` = 3, header in bytes 0 to 3, other bytes 0)
followed by the frame's beats (``lo`` = 0, ``hi`` = 15 except the last, ``eop`` on the last).
``qid`` is the local queue and is constant through the packet.

Staging credits are counted in bytes by the classifier. Each queue starts with 2,048
bytes of credit. The classifier starts a packet only when its queue's credit is at least
the frame length plus 4, and subtracts that amount when it starts. A packer returns
credit with ``cr_valid``, ``cr_qid`` and ``cr_beats`` (1 to 32) when staging beats are
freed, and each beat is worth 16 bytes. A staging beat is freed only when every write
that carries it has been performed.

Allocation and first headers
----------------------------

The descriptor manager accepts no request until its free list is built, about 16,384
cycles after reset, which ``desc_ready`` shows. ``free_segments`` counts the segments in the
free list and in the manager's prefetch buffer.

``al_valid`` and ``al_ready`` hand over ``al_qid`` (global queue number). Every accepted
request gets exactly one response (``al_rsp_valid`` with ``al_rsp_qid`` and ``al_rsp_ptr``)
in request order. The manager answers three cycles after it accepted the request, and the
register slices of ``tm_chip`` may add cycles, so a packer must not count on a fixed
latency. The manager links the new segment behind the queue's tail. The first
allocation of a queue after reset makes the segment the queue's head and tail. A packer
may have at most four allocations outstanding.

``fh_valid`` and ``fh_ready`` write the first-header table. The packer writes
``fh_offset`` for segment ``fh_ptr`` when it places the first header that starts in that
segment, before any byte of the header can be committed. The manager marks a segment's
entry empty when it allocates the segment.

Commits
-------

``cm_valid`` with ``cm_qid`` and ``cm_pos`` tells the reassembler of the same side that every
byte of the queue before ``cm_pos`` is in SDRAM. ``cm_pos`` never moves backwards and moves at
most 2,048 bytes per commit. The packer commits in byte order: it only advances to the
end of the oldest write that is not yet performed. ``cm_frame`` is set with a commit whose ``cm_pos``
ends a frame, so the reassembler can end a header skip there when no later segment exists.
``cm_since`` (``AGE_W`` bits) gives the age stamp of the queue in the packer when the queue is
express there, and the current stamp otherwise (service order below).

Chain lookups and releases
--------------------------

A lookup (``lk_*``) with ``lk_head`` = 1 returns the head segment of ``lk_qid``. It is sent
once per queue after reset, when the queue's first byte is committed. A lookup with
``lk_head`` = 0 returns the segment after ``lk_ptr``, and is sent only when the queue's
committed position has passed the end of segment ``lk_ptr``, because the manager has no
bypass for a next-table entry written in the last two cycles. Responses come in request
order, six cycles after the manager accepted the request (plus any register slices on the
way), and carry the returned segment's
first-header entry (``lk_rsp_fh_valid``, ``lk_rsp_fh_offset``).

A release (``rl_*``) returns segment ``rl_ptr``, which must be the head of ``rl_qid`` and not
its tail. The manager moves the head to the next segment and puts ``rl_ptr`` at the tail of
the free list. A release that breaks the rule changes nothing and is counted in the
manager's ``RELEASE_ERRORS``. The reassembler releases a segment only when every byte of it
has arrived in its head buffer. After a header skip it releases a skipped segment only when the committed
position has passed the segment's end and every read of that segment has returned.

SDRAM requests
--------------

Each packer has a write port to each controller and each reassembler has a read port to
each controller. A request (``sd_req_t``) names a beat-aligned word address and 1 to 32
beats that stay inside one 512-byte block, and an ``id`` that comes back with its
completion.

A write request is followed, on ``wd_*``, by exactly ``beats`` data beats with their byte
enables (``wd_mask``, bit *i* enables byte *i*). A controller serves each requester's
requests in order. It reports a write as performed (``wc_valid`` with ``wc_id``) once it has
issued the last WRITE command of the request to the SDRAM, and any read it accepts after
that sees the data. It checks the ECC of write data, counts errors and writes the
corrected data.

A read returns ``beats`` beats on ``rr_valid`` for the requesting side, with ``rr_data``,
``rr_id`` and ``rr_last`` on the last beat. The controller regenerates the check bits of
``rr_data``, except for a half that its poison table marks, which comes back with poisoned
check bits. There is no backpressure. The
reassembler reserves head buffer room before it sends a read.

``ch_up`` is low while a controller is in reset, stopped or initialising the SDRAM, and
``wr_ready`` and ``rd_ready`` are low with it. When ``ch_up`` falls, every request that had
not completed is lost: it gets no completion and no further data. Requesters keep every
request until it completes and send the lost ones again, starting while ``ch_up`` is still
low, when such a request waits for its ready. Beats of a
read that were delivered before the reset are delivered again.

Service order
-------------

Requests of idle queues are express, and the controllers serve them oldest first, ahead of
every other request. Age is measured with one free-running counter, ``stamp``, in ``tm_chip``.
It is ``AGE_W`` = 8 bits wide, steps once every ``AGE_TICK`` = 16 ``clk_core`` cycles (0.32 us),
and is cleared by the core reset. A queue records ``stamp`` in its age stamp (``since``) when it
becomes express, and its wait is ``stamp`` - ``since`` modulo 256, so a larger wait is older. A
wait that reaches 128 steps (40.96 us) reads as 255 until the queue takes a new stamp, so it
never wraps round. The wait only orders the service and no data depend on it.

Each packer and reassembler finds its oldest queues with an age scan (``tm_age_scan``), which
visits one queue per cycle in the order 0 to 15 and publishes the oldest member of each of its
sets at the end of a sweep. Ties go to the lower queue number. The visit counters and ``stamp``
all start at the core reset, so every sweep lies within one stamp step and the queues that took
one stamp tie. The published results hold for
the next 16 cycles. A queue that changes just after its visit is seen at its next visit, 16
cycles later, and that sweep publishes up to 15 cycles after it, so with the output register an
order or a wait can lag the queue state by up to 33 cycles, about two stamp steps. A hint names
the oldest queue of the last sweep until the next sweep ends, so a pick made after that queue
has been taken, within the same sweep, falls to the round robin.

==================== ============ ============== ===========================================
Signal               From         To             Meaning
==================== ============ ============== ===========================================
``stamp``            ``tm_chip``  packers,       the age counter above
                                  reassemblers
``wr_urgent[c]``     packer       controller *c* an express burst for channel *c* waits or has
                                                 not been performed
``wr_wait[c]``       packer       controller *c* wait of the oldest of those bursts in the
                                                 last sweep, valid with ``wr_urgent[c]``
``rd_urgent[c]``     reassembler  controller *c* an express queue wants to fetch on channel *c*,
                                                 or its read there has not arrived
``rd_wait[c]``       reassembler  controller *c* wait of the oldest of those queues in
                                                 the last sweep
``rd_taken[s]``      controller   reassembler    one-cycle pulse for each read of side *s*
                                  *s*            that the controller grants
``cm_since``         packer       reassembler    age stamp carried with each commit
==================== ============ ============== ===========================================

The flags and waits are registered in the packer and the reassembler, pass the same flop
stages as the request buses in ``tm_chip`` (one to the near controller and two to the far
one), and are registered again in the controller, which grants with them a cycle later. These
stages have no flush, because the values are hints. ``rd_taken`` returns through the same
stages as the read data and is flushed with them while a channel is down. The controller
grants an urgent holding register oldest first and strictly ahead of the others, and a
reassembler hands over a new read on a channel only when every read it has handed over there
has been granted. The unit pages give the rules (:doc:`units/sdram`, :doc:`units/packer`,
:doc:`units/reasm`).

Egress
------

Each reassembler serves the two ports of its side. ``pkt_avail[k][c]`` says that queue
(port 2 * side + *k*, class *c*) holds a whole packet in its head buffer, and ``pkt_len``
gives that packet's frame length. ``deq_ready[k]`` is high only when no packet of port *k*
is being sent and ``pkt_avail`` is current. A handshake on ``deq_valid`` and ``deq_ready``
with ``deq_cls`` starts the packet. The reassembler sends the frame without its header on
``tx_*`` port *k* to the MAC, and its beats keep the check bits they were stored with.
When it starts, it reports the packet on ``dq_valid``, ``dq_qid`` and ``dq_len``.

A header skip reports the bytes it passed, the skip's target less the bad header's
position, on ``sk_valid``, ``sk_qid`` and ``sk_bytes`` (``SKIP_W`` = 13 bits) with
``sk_ready`` from the classifier. Both are registered, and the reassembler holds the report
until it is taken. The stream has no gaps, so the bytes equal the frame lengths plus 4 of the
frames lost, which is what their enqueues added to the occupancy.

Receive and transmit streams at the MACs
----------------------------------------

A MAC offers only committed frames on ``rx_*``: beats with ``lo`` = 0, ``sop`` on the first,
``eop`` and ``hi`` = (length - 1) mod 16 on the last, check bits valid, and the frame length
on ``rx_len`` with every beat. The frame runs from the destination address to the FCS.

``tx_*`` takes beats as the reassembler sends them. The MAC checks their ECC and the
frame's FCS and transmits the frame as it is. ``pause_req`` is a level from admission.

Register bus
------------

The host block decodes ``addr[15:12]`` of a host access into a unit and gives the unit
``rb_req`` with ``addr[11:0]``. ``rb_req.valid`` is a one-cycle strobe, and only one access is
outstanding. The unit answers with a one-cycle ``rb_rsp.ack`` at most 32 cycles later,
with ``rdata`` for a read. ``rb_rsp`` must be all zero when ``ack`` is low, because the
responses of the schedulers are ORed. An address that a unit does not implement reads 0,
ignores writes and is still acknowledged.

Memory errors
-------------

``mem_ctl`` is broadcast to every memory wrapper. A wrapper whose ``MEM_ID`` equals
``mem_ctl.sel`` applies ``inj_single`` or ``inj_double`` to its next write (carried into the
write clock where it differs) and ``clear`` to its counters, and drives ``mem_stat``. All
other wrappers drive ``mem_stat`` to zero, so a unit ORs the status of its memories.

Events
------

Events are one-cycle strobes in the core clock, counted by the host block. Their
positions in the 64-bit event vector are the ``EV_*`` constants of ``tm_pkg``.
