=========
Interface
=========

This page says what can be seen at the prototype's pins and registers. The pins and
their banks are listed in :doc:`pins`, the internal unit interfaces in
:doc:`unit_interfaces`, and what a reset of each clock domain does in the specification.

Ethernet ports
==============

Each of the four ports is an RGMII interface to a PHY running at 1000, 100 or 10 Mb/s.
The PHY's receive clock delay must be on and its transmit clock delay off, because the
prototype shifts TXC by 90 degrees itself.

A port receives every frame addressed to any destination. A frame is accepted when its
FCS is correct, it carries no receive error, and its length from destination address to
FCS is 64 to 1,518 bytes, or 1,522 bytes with one VLAN tag. Every other frame is dropped
and counted. An accepted frame is forwarded unchanged, FCS included, to the egress port
chosen by the classifier, and frames of one queue from one ingress port leave in the order
they arrived. Frames of different queues of one egress port leave in the order the
scheduler chooses.

Apart from resets, a good frame is dropped in two cases only, and both are counted. The receive FIFO drops a
frame that finds it full (``EV_MAC_RX_OVF``), which needs a partner that ignores pause
frames. The classifier drops a frame whose turn comes while fewer than ``DROP_SEG`` segments
are free (``EV_CL_DROP``). With the reset value of ``DROP_SEG`` (34) this cannot happen,
because the admission floor below stops every port well before that.

A beat that reaches an egress MAC with an uncorrectable error (``err`` set upstream, or a
double-bit error found by the MAC's own check) does not drop its frame. The MAC sends the
frame at full length, with TX_ER asserted (the RGMII TX_CTL error encoding) on every byte
from the first byte of that beat to the end of the frame, FCS included, and counts the frame
once in ``EV_MAC_TX_FCS``, the same count as an underrun or a wrong FCS. Bytes before that
beat, and every other frame, go out as normal.

The egress MAC also checks the FCS of every data frame as it sends it. A frame whose bytes
changed on the way through the buffer without a mark (a bit flip in the SDRAM, or an
uncorrectable error whose mark the SDRAM controller could not keep) fails that check, and
the MAC sends its last byte with TX_ER asserted and counts it once in ``EV_MAC_TX_FCS``. The
FCS finds every change of up to three bits in a frame of up to 1,522 bytes, so a frame
carrying a double-bit error never ends as good, at any fill of the SDRAM poison tables and
across channel resets. A change of four bits or more escapes with a chance of about one in
2\ :sup:`32`. The DUT's own pause frames are not checked this way.

Flow control
------------

A port sends an XOFF pause frame (MAC control opcode 0x0001 to 01-80-C2-00-00-01, with the
port's source address and the configured quanta) when its receive FIFO holds more than
3 KB or admission asks it to, and repeats it each time half of the quanta have run out
while the condition holds. It sends an XON (quanta 0) when the FIFO holds less than 1.5 KB
and admission no longer asks. Pause frames are sent only between frames.

Admission asks a port for pause while a queue that the port feeds is over its high
threshold (``THRESH``), and asks every port while the free-segment count is below the
admission floor of 72 segments (64 plus the 8 allocations that the two packers can have
outstanding). In that state no frame is started from any port and none is dropped, so the
frames wait in the receive FIFOs behind the pause frames. The floor pause ends when the
count is above 88 (the floor plus a hysteresis of 16). The classifier registers the count
and its decision, so a frame can still start up to 3 ``clk_core`` cycles after the count
falls below the floor. The floor is fixed. A ``THRESH`` value that would let the queues
take more of the buffer is accepted and stored as written, and the floor still holds.

A pause frame received on a port stops that port's transmitter at the next frame
boundary for quanta x 512 bit times at the port's speed. Received pause frames are
consumed and never forwarded. A port that leaves service (lost RXC, receive soft reset or
receive disabled) clears its received pause, and clears it again when it returns.

Receive clock loss and speed
----------------------------

A port whose RXC stops is taken out of service within 50 us without affecting the other
ports or the frames already received. When RXC returns, the port measures it, sets its
speed and is back in service within 1 ms. A change of RXC frequency without a gap is
handled the same way. The speed can also be forced by register. A port out of service
keeps sending its queues at the speed last set, 1000 Mb/s after reset.

Management
----------

MDC and MDIO are shared by the four PHYs (addresses set by board straps) and driven by a
clause 22 master in the global registers. MDC runs at 2.5 MHz with the reset divider.

.. include:: host_protocol.rst

Registers
=========

A register address is 16 bits. Bits 15 to 12 select the unit and bits 11 to 0 the byte
address inside it. Registers are 32 bits wide and word aligned. Every register block is
reset by the core reset only, so every unit answers during the soft resets of other
domains.

====== ===================================
Unit   Contents
====== ===================================
0      global registers
1 to 4 MAC of port 0 to 3
5      classifier and admission
6, 7   write packer of side 0, 1
8      descriptor manager
9, 10  reassembler of side 0, 1
11     egress schedulers (bits 9 and 8 select the port)
12, 13 SDRAM controller of channel 0, 1
14     trace
15     counters
====== ===================================

.. include:: regs/global.rst
.. include:: regs/mac.rst
.. include:: regs/classifier.rst
.. include:: regs/packer.rst
.. include:: regs/desc.rst
.. include:: regs/reasm.rst
.. include:: regs/sched.rst
.. include:: regs/sdram.rst
.. include:: regs/trace.rst
.. include:: regs/counters.rst

Requests that meet
==================

The tables below give, for every place where two requests can meet on one register,
counter, queue, segment or memory, the outcome or the statement that the order is free.
The last column names the test that makes the requests meet. A test is named only where it
makes them meet as described, and "none" means that no test does. The names say nothing
of results, which are in the run records.

Register writes against hardware updates
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 38 18 18

   * - Case
     - Outcome
     - Enforced by
     - Test
   * - Global: ``PHASE`` write that clears the error and asks for a step that is refused
     - the error stays set
     - ``tm_host_regs``
     - none
   * - Global: ``MDIO_CMD`` written while a frame runs
     - the write is ignored and ``MDIO_STATUS.overrun`` is set
     - ``tm_host_regs``
     - host unit test, command while busy
   * - Global: ``MEM_CTL`` counter clear in the cycle of a memory error
     - the clear wins and the error is not counted
     - memory wrappers (``tm_mem_check``)
     - none
   * - MAC: any register
     - no field is written by both the host and the hardware, and ``STATUS`` lags the
       transmit side by two core cycles
     - ``tm_mac``
     - not applicable
   * - Classifier: ``TABLE_CMD`` command while the table is busy
     - the command is ignored and sets overrun. A write that also sets bit 29 leaves
       overrun clear
     - ``tm_classifier``
     - none
   * - Classifier: ``THRESH`` write while the queue is enqueued or dequeued
     - the new thresholds are used from the queue's next enqueue or dequeue that reaches
       the occupancy pipeline after the write
     - ``tm_classifier_occ``
     - none
   * - Packer: ``ECC_COUNT`` write in the cycle of an input error
     - the counters are cleared and that error is lost
     - ``tm_packer``
     - none
   * - Packer: ``FLUSH_LIMIT`` or ``FLUSH_TIME`` write
     - applies from the next visit of each queue's age check, within 16 cycles
     - ``tm_packer_writer``
     - none
   * - Descriptor manager: ``FREE_MIN`` write while FREE falls
     - the write loads FREE from before the fall, and the next cycle takes the lower value
     - ``tm_desc``
     - none
   * - Descriptor manager: ``RELEASE_ERRORS`` write in the cycle of a refused release
     - cleared, and that release is not counted
     - ``tm_desc``
     - none
   * - Reassembler: ``HDR_ERR``, ``SKIP`` or ``TX_ECC`` write in the cycle of an event
     - cleared, and that event is not counted
     - ``tm_reasm``
     - none
   * - Scheduler: ``QUANTUM`` write during a turn change
     - the access waits for a cycle without a turn change, and the quantum is used from
       the class's next turn
     - ``tm_egress_sched``
     - sched unit test ``random``
   * - Scheduler: ``MODE`` write
     - used from the next decision. A class made strict keeps its stored deficit
     - ``tm_egress_sched``
     - sched unit test ``random``
   * - Scheduler: ``SHAPE`` write during a grant, refill, charge or turn change
     - used from the next decision. A grant whose handshake saw its class shaped is charged
       even if the bit is cleared before the charge runs, and a refill already requested is
       made. A class whose bit is set is held from the next decision if its held flag is set.
       A turn change under way ends with the class it chose, which then passes the turn on if
       it is held
     - ``tm_egress_sched``
     - sched unit test ``writes``
   * - Scheduler: ``QUANTUM``, ``LEVEL`` or ``RATE`` access during a refill or a charge
     - the access waits for the operation to end. In an idle cycle the access goes ahead of
       an operation that could start in it
     - ``tm_egress_sched``
     - sched unit tests ``writes``, ``regs``
   * - Scheduler: ``LEVEL`` write and a refill or charge of the same class
     - an operation under way ends first and the write replaces its result. An operation that
       is queued, or could start in the cycle of the write, applies to the written level. A
       charge that would take the level below -131,072 is not written back. The held flag is
       set from the written value at once and from the result of every later operation
     - ``tm_egress_sched``
     - sched unit test ``writes``
   * - Scheduler: ``LEVEL`` write in the cycle of a decision
     - the decision uses the held flag from before the write. If it grants the class that
       was written, the charge applies to the written level, as in the row above
     - ``tm_egress_sched``
     - sched unit test ``writes``
   * - Scheduler: ``RATE`` write and a refill of the same class
     - a refill under way uses the old word and the next refill the new one. A write that
       takes the RAM in the cycle in which the refill could start is used by that refill. A
       new rate is thus used from the class's first refill after the write, at most 256
       cycles after its acknowledge, and adds credit from the first round that is a multiple
       of the new 2\ :sup:`E`. A lower B leaves a level above the new cap as it is, and the
       class sends what it holds, until a ``LEVEL`` write or its charges bring it down
     - ``tm_egress_sched``
     - sched unit test ``writes``
   * - Scheduler: grant of a shaped class and a refill of the same class
     - both apply, in the order of their requests, because a pending refill holds back
       decisions. A charge and a refill requested in the same cycle run charge first
     - ``tm_egress_sched``
     - sched unit tests ``order`` and ``mix``
   * - Scheduler: core reset in mid-traffic with shaping on
     - ``SHAPE``, the held flags and every pending refill and charge are cleared, deficits
       (with their resume flags) and quanta are swept as without shaping, and every ``LEVEL``
       and ``RATE`` is swept to 0. A charge whose grant was handed over before the reset is
       lost with it, and a ``LEVEL`` or ``RATE`` write that the reset cuts short is
       overwritten by the sweep. The first decision and register access to the RAM come
       after the sweep, 32 cycles after the reset ends
     - ``tm_egress_sched``
     - sched unit test ``reset``, ``shape_reset_board``
   * - Scheduler: transmit reset with shaping on
     - the scheduler is not in this reset, and ``SHAPE``, ``LEVEL``, ``RATE`` and the refills
       go on. The frames that the reset cuts or drops were charged at their grants and their
       credit is not given back, at most one frame and 512 bytes per port
     - ``tm_egress_sched``
     - ``shape_reset_tx``
   * - SDRAM: ``CTRL[2]`` clear in the cycle of a count
     - the counter is left at 0
     - ``tm_sdram_regs``
     - none
   * - SDRAM: ``CAPTURE`` write while reads run
     - not allowed: the copy into ``clk_sdram`` ignores reads in flight, so it is written
       only while ``rd_held`` is 1
     - host software
     - SDRAM unit test ``capture``
   * - Trace: arm written in the cycle in which the engine finishes
     - the arm wins and a new capture starts
     - ``tm_trace``
     - none
   * - Trace: arm and stop in one ``CTRL`` write
     - stop wins and nothing is armed. The next arm starts a new capture, whether the
       engine is idle or in mid-capture
     - ``tm_trace``
     - none
   * - Trace: ``CTRL`` write that arms and forces a trigger together
     - a capture starts, and the forced trigger is taken once the pre-trigger samples are
       stored, as for a force written later
     - ``tm_trace`` arm force flag
     - trace unit test, arm and forced trigger in one write
   * - Trace: ``CTRL``, ``PRETRIG``, ``VALUE``, ``MASK`` or ``EVENT_MASK`` written while armed
     - the engine uses the new value from the next cycle, in mid-capture
     - host software
     - none

Counters read or cleared while they count
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 38 18 18

   * - Case
     - Outcome
     - Enforced by
     - Test
   * - Counter unit: read while the counter increments
     - returns every strobe that reached the host block up to the second cycle before the
       access and possibly later ones up to the acknowledge, never one after it
     - ``tm_host_count`` snapshot
     - host unit test, every strobe high every cycle
   * - Counter unit: clear on read while it increments
     - the strobes returned are removed and every later one is kept, so successive reads
       add up to the total exactly
     - ``tm_host_count``
     - host unit test, clear on read under traffic
   * - Counter unit: write while it increments
     - the written value replaces every strobe up to the snapshot, and later strobes are
       added to it
     - ``tm_host_count``
     - host unit test, counter load under traffic
   * - Counter unit: clear all while counting
     - every counter is cleared at one point. A strobe that reaches the host block in the
       cycle before the write's access or later is counted, one three or more cycles
       before is cleared, one two cycles before may fall either way, and no strobe during
       the clear is lost. A counter read or write while the
       bit reads 1 acts as at any other time
     - ``tm_host_count`` flush and stale words
     - host unit test, clear all while events arrive
   * - SDRAM: read of ``SD_CYCLES``, ``SD_BUSY``, ``SD_DATA`` while they count
     - returns the last copy taken into ``clk_core``, up to about ten core cycles old, and
       the three copies are taken together
     - ``tm_cfg_sync``
     - SDRAM unit test ``efficiency``
   * - Memory status: ``MEM_STAT0`` and ``MEM_STAT1`` read while errors are counted
     - the counters as they were at the host block's input two cycles before the read
     - ``tm_host`` input register and ``tm_host_regs``
     - none
   * - Global: ``STATUS`` read while a source changes
     - each bit shows its source as it was at the host block's input one cycle (bits 7:0)
       or two cycles (bits 9:8, synchronized) before the read
     - ``tm_host`` input register and ``tm_host_regs``
     - host unit test, every STATUS bit
   * - Reassembler, packer, descriptor manager counters read while they count
     - the value of the cycle in which the access arrives
     - each unit
     - none

Frames and queues
-----------------

.. list-table::
   :header-rows: 1
   :widths: 26 38 18 18

   * - Case
     - Outcome
     - Enforced by
     - Test
   * - Two frames from one port to one queue
     - they leave in arrival order
     - classifier takes one frame at a time per port, packer and reassembler keep each
       queue's byte stream in order
     - every top-level case (reference model), classifier unit test
   * - Two frames from different ports to one queue
     - the order is free. Each frame is whole and they do not interleave, and their order
       is the order in which the classifier's port round robin starts them
     - classifier
     - every top-level case with several ingress ports per queue (``smoke``, ``mix``)
   * - Enqueue and dequeue of one queue in consecutive cycles
     - both reach the occupancy
     - occupancy bypass in ``tm_classifier_occ``
     - classifier unit test, 1,200 frames to one queue while dequeuing
   * - Frames lost to a header skip, alone or with a dequeue of the same queue in the same
       cycle
     - the skip takes exactly the bytes those frames added (length plus 4 each) from the
       occupancy, so ``OCC`` reads 0 once the queue is empty. A skip that leaves the
       occupancy below the low threshold ends the queue's pause as a dequeue does, and the
       port gets its XON
     - ``sk_*`` from ``tm_reasm_engine``, ``tm_classifier_occ``
     - ``occ_skip``, ``occ_skip_next``, classifier unit test (skip of two frames with a
       dequeue in the same cycle, then a held second skip), reassembler unit tests (byte
       totals)
   * - Credit check and credit return of one queue in one cycle
     - the check sees the credit before the return, which only delays the frame
     - ``tm_classifier`` credit files
     - none
   * - Address table lookup and table write of one entry in one cycle
     - the lookup sees the old entry
     - ``tm_sram_1c`` old-data read
     - none
   * - Commit and read of the same bytes
     - a reader never reads at or above the committed position, and a commit moves only
       to the end of the oldest write not yet performed
     - packer commit rule, reassembler fetch rule
     - packer unit test ``random``, message model, ``slow_channel``
   * - Write performed and a read of the same words
     - a read accepted after ``wc_valid`` sees the data, because it is behind the write in
       the command FIFO
     - SDRAM controller order
     - SDRAM unit test ``random``
   * - Requests of the two packers and the two reassemblers at one SDRAM controller
     - one is granted per cycle. While any of them is flagged urgent, the urgent one with the
       largest wait goes first, equal waits in round-robin order, and no other is granted until
       it is. Otherwise the order is round robin. The order changes when data are written and
       read, never what is read, because a read of a queue's bytes follows their commit
     - ``tm_sdram_front``, commit rule
     - SDRAM unit tests ``age_order``, ``urgent_read_taken`` and ``bound``
   * - Read of a beat and a later write of the same beat, both in one SDRAM controller
     - the read returns the old data, and its check bits follow the poison table as it
       stands when the beat leaves, which may already hold the write's mark. The order of
       the mark is free. The requesters never send such a pair
     - ``tm_sdram_poison``
     - none
   * - Dequeue and a new packet of the same port
     - ``deq_ready`` is high only while ``pkt_avail`` is current, so a dequeue never takes a
       packet that is not whole
     - ``tm_reasm``
     - reassembler unit test ``random``, sched unit test

Segments
--------

.. list-table::
   :header-rows: 1
   :widths: 26 38 18 18

   * - Case
     - Outcome
     - Enforced by
     - Test
   * - Allocation and release of one queue in adjacent pipeline cycles
     - both apply, the queue word keeps the new head and the new tail
     - queue-word bypass in ``tm_desc``
     - desc unit test ``low_free``, pipeline model
   * - Two allocations of one queue in consecutive cycles or one cycle apart
     - both link in order
     - queue-word bypass
     - desc unit test ``back_to_back``, pipeline model
   * - Allocation of the last free pointer while a release pushes
     - the pushed segment becomes the whole free list and none is lost
     - free-list rules in ``tm_desc``
     - desc unit test ``low_free``, pipeline model
   * - Head lookup and a queue-word write of the same queue
     - the lookup sees the written head
     - queue-word bypass
     - desc unit test ``random``
   * - Release or next lookup and a prefetch read of the next table in one cycle
     - the command keeps the read port, no further release or next lookup is granted in
       that cycle, and the prefetch reads in the next one
     - arbiter in ``tm_desc``
     - desc unit test ``random``, pipeline model
   * - Next lookup and the allocation that links the successor
     - the order is enforced by the requesters: a next lookup is sent only after the
       committed position has passed the segment's end, long after the link is written.
       The manager has no bypass for it and needs the lookup granted at least three cycles
       after the allocation
     - reassembler fetch rule
     - message model, pipeline model. No unit test makes them meet
   * - First-header read of a lookup and the first-header write of the same segment
     - the lookup sees every write granted before it and none granted after it, so a write
       granted one cycle after the lookup leaves it with the old, empty entry, and the
       reader asks again later
     - ``tm_desc``, ``tm_reasm``
     - pipeline model
   * - A header that fails its check and the queue's last commit
     - the frames from the bad header on are lost, up to the next segment's first header,
       or up to a commit that ends a frame after the bad header and never past that first
       header, in the same segment, exactly at its end or in the next segment. Which of the
       two applies depends on when the commits arrive and is free. ``HDR_ERR`` and ``SKIP``
       of the reassembler count one each once the reads of the queue have returned, without
       waiting for more traffic, and the queue then delivers as before
     - ``tm_reasm_engine``
     - reassembler unit test ``corrupt_tail``, ``hdr_corrupt_last``, ``hdr_corrupt_seg_end``,
       ``hdr_corrupt_seg_cross``, ``hdr_corrupt_seg_cross_later``, ``hdr_corrupt_seg_cross_next``
   * - Release of a segment that is still being filled or read
     - never sent: a segment is released only after the committed position has passed its
       end and every read of it has returned
     - ``tm_reasm``
     - reassembler unit tests ``corrupt`` and ``corrupt_lag``, ``hdr_corrupt_filling``

Memories, resets and pause
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 38 18 18

   * - Case
     - Outcome
     - Enforced by
     - Test
   * - Error injection and a write of the same memory
     - a strobe arms the flip at its clock edge, and the first write sampled at a later
       edge carries it, so a write in the cycle of the strobe is clean. In ``tm_sram_2c``
       the flip arms about three write-clock cycles later. An armed flip waits for the next
       write however long it takes
     - ``tm_mem_write``
     - wrapper test ``tb_sram`` (strobe and write apart), ``mem_inject``
   * - A beat with an uncorrectable error (``err`` set, or a double error in its check bits)
       at the packer, next to another frame's bytes
     - the beat is counted once in ``ECC_COUNT[31:16]`` of its packer, and every 64-bit half
       holding one of its bytes is written with its correct code and check bits 1 and 0
       inverted. The SDRAM controller counts such a beat in its ``ECC[31:16]`` and marks the
       half in its poison table, and every read of the beat returns the half with the same
       poisoned check bits until the half is written again whole and clean. The reassembler
       sets ``err`` on every egress beat whose stored beat holds a poisoned half and counts
       it in ``TX_ECC``, and the MAC sends that beat with TX_ER from that beat to the end of
       the frame. The frame is not dropped. A frame whose bytes share a half with the bad
       bytes gets ``err`` on that beat as well, and a header in such a half is judged by its
       CRC-8 alone, so no frame is lost. When all eight entries of the table hold other
       beats, the controller counts the beat in ``POISON[15:0]`` instead and reads it back
       with clean check bits. Its frame is then caught by the egress MAC's FCS check: the
       changed bytes make the FCS fail, so the frame leaves with TX_ER on its last byte
       (and not from the bad beat on) and is counted once in ``EV_MAC_TX_FCS``, but not in
       ``TX_ECC``. Which of the two a bad beat gets depends on the table's fill and is free.
       A frame whose own bytes are intact leaves good if its shared half was not marked,
       and so does a frame whose error was in check bits only
     - ``tm_packer_align``, ``tm_sdram_poison``, ``tm_reasm_tx``, ``tm_reasm_parse``,
       ``tm_mac_tx``
     - packer unit tests ``random`` and ``regs``, SDRAM unit tests ``poison`` and ``ecc``,
       reassembler unit test ``poison``, MAC unit tests ``tx_1000`` and ``tx_100``,
       ``rx_fifo_poison``, ``poison_overflow`` (the table full)
   * - Channel stop (``CTRL[0]`` of unit 12 or 13) and a request in flight
     - the request gets no completion and no further data. Its requester sends it again,
       a write with the same data and a read to the same head-buffer place, so nothing is
       lost or duplicated. The first lost request of each requester and channel is sent
       during the stop, waits at the controller's port and is taken in the first cycle
       after ``ch_up`` rises. A packer or reassembler request that is still
       waiting for its ready when ``ch_up`` falls stays valid through the reset and is taken
       in the first cycle after it
     - SDRAM controller, packer, reassembler
     - SDRAM unit test ``reset``, packer ``channel_down``, reassembler ``chdrop``,
       ``sdram_reset_0`` and ``sdram_reset_1``
   * - Host soft reset and the command that sets it
     - the write is performed, the earlier answers leave, the bridge is reset and the ``w``
       is sent. Bytes read after that command and before the ``w`` are discarded
     - ``tm_host_cmd``
     - host unit test, ``host_reset``
   * - Receive soft reset and a frame being received
     - the frame is dropped without a count, and committed frames are delivered
     - ``tm_mac`` front-end hold
     - MAC unit test ``soft_reset``, ``rx_reset``
   * - Transmit soft reset and a frame being sent
     - the frame is cut short on the line and the rest of it is dropped in the MAC
     - ``tm_mac`` transmit path reset
     - ``tx_reset``
   * - A register access and a soft reset of another domain
     - answered normally, because every register block runs on the core reset
     - ``tm_chip`` reset wiring
     - ``sdram_reset_0``, whose write ending the stop is such an access
   * - Pause received while a pause frame is being sent
     - our pause frame is finished, the received pause starts its timer two ``clk_tx``
       cycles after it arrives and holds data frames from the next frame boundary. Our
       XOFF refreshes and XON still go out while it runs
     - ``tm_mac_tx``
     - none
   * - Pause received in the cycle in which the port leaves or returns to service
     - the clear wins and the received pause is dropped
     - ``tm_mac_tx``
     - none
   * - Admission floor and a queue over its threshold on one port
     - ``pause_req`` of the port is high while either asks, and each ends on its own
       condition. ``EV_CL_PAUSE`` counts once per rise of ``pause_req``, not per cause
     - ``tm_classifier``
     - classifier unit test, admission floor
