Descriptor manager
==================

The descriptor manager (``tm_desc``) owns the segment lists. One next table links every
segment into either a queue's chain or the free list, a first-header table gives the offset
of the first packet header that starts in each segment, and a queue table holds each
queue's head and tail. The two packers allocate segments and write first headers, and the
two reassemblers look up chains and release segments. Every request becomes one command
of a short pipeline, one command per cycle, all on ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Part
     - Job
   * - next table
     - ``tm_sram_1c`` 16,384 x 14, ``MEM_DS_NEXT``: successor of each segment, in a queue
       chain or in the free list
   * - first-header table
     - ``tm_sram_1c`` 16,384 x 12, ``MEM_DS_FH``: valid bit and 11-bit offset
   * - queue table
     - ``tm_sram_1c`` 32 x 28, ``MEM_DS_QUEUE``: head and tail of a queue in one word, with a
       started flag per queue in flops
   * - free list
     - head, tail and count in flops, linked through the next table, and a two-entry
       prefetch buffer of free pointers
   * - arbiter and pipeline
     - round robin over eight request ports into a command register, stages S1 to S6, the
       queue-word bypass

Commands
--------

The arbiter grants one of eight requesters per cycle, in the order allocation 0 and 1,
release 0 and 1, lookup 0 and 1, first-header write 0 and 1, starting from the one after the
last grant. The ready of a port is its grant. The granted command is registered, and from
that register (S1) it reads the tables, waits out their two-cycle latency in S2 and writes
in S3. A lookup registers its result in S4, reads that segment's first-header entry there
and answers two cycles later, in S6.

The register sits between the grant and the table addresses because the requests come
from units on both sides of the die. Without it, a request valid ran through the round
robin and the command mux into the next table's read address in one cycle, a 31.3 ns path
in the HeAP run of ``runs/closure/02_placer_and_floorplan.md``. Every table read address
now comes from a flip-flop, except the next table's, which is a two-input mux of
flip-flops selected by a flip-flop (the S1 command's pointer or ``fhead``). An allocation
still takes its pointer from the prefetch buffer in the grant cycle, because the arbiter
must know in that cycle whether the buffer holds one.

.. list-table::
   :header-rows: 1
   :widths: 18 20 40 22

   * - Command
     - Reads in S1
     - Writes in S3
     - Response
   * - allocation
     - queue word
     - next[tail] = new when the queue has started, queue word, new segment's first-header
       entry emptied
     - ``al_rsp_*`` in S3, with the pointer taken from the prefetch buffer at the grant
   * - release
     - queue word, next[pointer]
     - head = next[pointer], pointer pushed on the free list, if the pointer is the head
       and not the tail
     - none
   * - head lookup
     - queue word
     - none
     - ``lk_rsp_*`` in S6, head and its first-header entry
   * - next lookup
     - next[pointer]
     - none
     - ``lk_rsp_*`` in S6, successor and its first-header entry
   * - first-header write
     - none
     - entry = {valid, offset}
     - none

A release that does not name the head of a started queue, or that names its tail, writes
nothing and is counted in ``RELEASE_ERRORS``. Allocation responses on each port, and lookup
responses on each port, come in request order, since every command of a kind takes the same
number of stages. Counted from the grant, an allocation answers three cycles later and a
lookup six. The requesters must not rely on these figures, because ``tm_chip`` may place
register slices on the way.

Three rules keep the arbiter within the tables' ports. An allocation is granted only while
the prefetch buffer holds a pointer. When a release or next lookup in S1 and a prefetch
read want the next table's one read port in the same cycle, S1 keeps it, and the arbiter
then grants no release or next lookup in that cycle, so the prefetch reads in the next
one. A prefetch read therefore waits at most one cycle. Nothing is granted before the free
list is built.

The queue-word bypass
~~~~~~~~~~~~~~~~~~~~~

A queue word read in S1 misses the S3 writes of the cycle it is issued in and of the cycle
after. Those two writes are kept with their queue numbers, and S3 takes the newest one for
its queue, else the table's data. The command register did not change this window,
because it moved the reads and the writes by the same cycle. With this bypass two
allocations of one queue in consecutive cycles, or one cycle apart, both link correctly,
and a release next to an allocation of the same queue keeps both the new head and the new
tail. For example, with queue 3 holding segments 40 and 41, an allocation of segment 57
granted in cycle *t* reads the queue word in *t* + 1 and writes {head 40, tail 57} and
next[41] = 57 in *t* + 3. A second allocation of segment 58 granted in *t* + 1 reads the old
word {40, 41} in *t* + 2, but in *t* + 4 takes {40, 57} from the bypass and so writes
next[57] = 58 rather than next[41].

Free list and prefetch
~~~~~~~~~~~~~~~~~~~~~~

After reset the manager writes next[*i*] = *i* + 1 and an empty first-header entry for every
segment, and zero to every queue word, in 16,384 cycles (0.33 ms). ``ready`` rises then, with
the free list holding all 16,384 segments in order.

Pops fill the prefetch buffer from the registered state at the start of each cycle:

* with two or more entries, a free buffer place, no read in flight and no next-table read
  in S1, the head moves into the buffer and its next entry is read, and the head takes
  that entry two cycles later;
* with one entry and a free buffer place, the head moves into the buffer without a read.

A release pushes its segment at the tail: next[tail] = segment, or, when the list is empty
after this cycle's pop, head = tail = segment with no table write. A read is started only
with two or more entries, so the entry it reads was linked in an earlier cycle and is never
the one a push writes. The buffer refills at one pointer every three cycles, or four when
the prefetch read is refused, and an allocation can be served in every cycle in which the
buffer holds one. The packers need an allocation per 2 KB of a queue's stream, at most one
per 2.56 us at the core's 6.4 Gb/s.

``free_segments`` is the free list's count plus the pointers in the buffer. The classifier's
admission keeps it above a floor (:doc:`../interface`, classifier section), so the free
list should never run dry. If an
allocation finds both empty it waits, and ``ev_empty`` marks the first cycle of the wait.

Sizes
-----

The next table stores 14 + 6 check bits and takes 20 DP16KD as 16K x 1. The first-header
table stores 12 + 6 and takes 16 as 2K x 9, and the queue table 28 + 7 takes one. That is
37 blocks against the 34 of the specification's unit table. The out-of-context placement
in ``runs/ooc/tm_desc.md`` reports 1,643 LUT4, 820 flip-flops and 37 DP16KD, against
4,500 LUTs.

Protocol model
--------------

The pipeline model (``model/pipeline.m``) follows this RTL cycle by cycle with the same tables,
bypass, free-list rules and prefetch, and the protocol models page lists what it checks and
the counterexamples that shaped the rules above. Two orderings are left to the requesters:

* A first-header read that meets the write of the same entry returns the old, empty entry.
  The reassembler asks again when it gets an empty entry.
* A next lookup reads the next table in S1 and has no bypass, so it must be granted at
  least three cycles after the allocation that linked the successor. The reassembler sends
  it only after the committed position has passed the end of the segment, which is long
  after the packer received that allocation.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Port
     - Direction
     - Use
   * - ``al_valid``, ``al_qid``, ``al_ready``
     - both
     - allocation per packer
   * - ``al_rsp_valid``, ``al_rsp_qid``, ``al_rsp_ptr``
     - out
     - allocated segment, in request order
   * - ``fh_valid``, ``fh_ptr``, ``fh_offset``, ``fh_ready``
     - both
     - first-header write per packer
   * - ``lk_valid``, ``lk_head``, ``lk_qid``, ``lk_ptr``, ``lk_ready``
     - both
     - chain lookup per reassembler
   * - ``lk_rsp_valid``, ``lk_rsp_ptr``, ``lk_rsp_fh_valid``, ``lk_rsp_fh_offset``
     - out
     - lookup result, in request order
   * - ``rl_valid``, ``rl_qid``, ``rl_ptr``, ``rl_ready``
     - both
     - release per reassembler
   * - ``ready``, ``free_segments``
     - out
     - free list built, free segments
   * - ``rb_req``, ``rb_rsp``
     - both
     - registers, unit 8 (:doc:`../interface`)
   * - ``mem_ctl``, ``mem_stat``, ``ev_empty``
     - both
     - memory errors, empty free list event

Verification
------------

``tests/unit/desc`` (``make``) drives all eight ports at random against a reference model of
the free list, every queue's chain and the first-header table, and checks every response.
At the end it looks up every chain, releases all but each tail and allocates every free
segment, and each segment must turn up exactly once. Each test must reach its
collision cases, counted from the pipeline, or it fails.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Test
     - Case
   * - ``init``
     - requests held from reset, the build's length, the first command in the first ready
       cycle and the first allocation in the second
   * - ``back_to_back``
     - allocations of one queue in consecutive cycles and one cycle apart, first and second
       allocation of a queue
   * - ``low_free``
     - free list held at zero to two entries: push into an empty list, push in the cycle
       that pops the last entry, allocation of the last pointer, release next to an
       allocation of the same queue
   * - ``random``
     - every command at random rates: push while a head read is in flight, push in a cycle
       that pops with a read, head lookup under a queue-word write, prefetch read refused
       by a next-table read in S1
   * - ``regs``
     - registers (FREE_MIN against the lowest count seen), a release that does not name the
       head, a single-bit error injected into the next table

``make mutants`` builds copies of ``tm_desc.sv`` with seeded bugs from the pipeline model and
fails unless a test catches each. The results are in ``runs/model-protocol.md``.
``make -f syn/ooc/tm_desc.mk cone-desc`` fails if a request input reaches a table read
address or read enable without a flip-flop in between.
