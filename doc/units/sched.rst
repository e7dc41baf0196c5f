Egress scheduler
================

Each egress port has one scheduler (``tm_egress_sched``, parameter ``PORT``). It picks which of
the port's eight queues sends next, from the reassembler's ``pkt_avail`` and ``pkt_len`` of
the port, and hands the choice over on ``deq_*``. Each class is set by register to strict
priority or to deficit round robin (DRR). Strict classes go first, the highest class number
first, and the DRR classes share what is left in proportion to their quanta. The classifier's
default priority map puts VLAN priority *p* in class *p*, so priority 7 is the highest.

======================= ================================================================
Part                    Job
======================= ================================================================
decision                strict choice, DRR choice and turn changes, ``deq_*`` register
working register        deficit and number of the DRR class whose turn it is
state RAM               ``tm_sram_1c`` 16 x 17, word code, ``MEM_SC_STATE0`` + ``PORT``,
                        one DP16KD, two words per class
datapath                one RAM access per cycle for turn changes, register access and
                        the reset sweep
======================= ================================================================

Decisions
---------

A decision is taken only while ``deq_ready`` is high, because the reassembler keeps
``pkt_avail`` current then. The decision registers ``deq_valid`` and ``deq_cls`` and holds them
until the handshake, which follows in the next cycle since ``deq_ready`` stays high until it.

1. If a strict class has a packet, the highest such class is offered.
2. Otherwise, if the class whose turn it is still has a packet and its deficit covers the
   packet's ``pkt_len``, it is offered, and at the handshake the length is taken from its
   deficit.
3. Otherwise, if any DRR class has a packet, the turn passes on. The deficit of the class
   whose turn ends is stored, or set to 0 if the class has no packet. The next DRR class with
   a packet, counting up from the current one and wrapping, takes the turn and gets its
   quantum added to its stored deficit. The decision then starts again at step 1.

This is DRR with the classes visited in class order. A class with a packet that its deficit
does not cover passes its turn on and keeps its deficit, so a quantum below the frame length
takes several turns, and a class that runs empty loses what is left.

For example, with quanta 400 and 800 for classes 0 and 1, both backlogged with 300-byte
packets, class 0 sends one packet (deficit 400 - 300 = 100) and passes on, class 1 sends two
(800 - 600 = 200), class 0 then sends two (100 + 400 = 500) and so on. Over a long run the
bytes sent are in the ratio 1 to 2.

Datapath
--------

The state RAM holds the deficit (word 0) and quantum (word 1) of each class. Only the class
whose turn it is has its deficit in the working register, where grants subtract from it. A
turn change takes six cycles: one write of the old class's deficit, the reads of the next
class's deficit and quantum, two cycles of read latency and the addition. The RAM's one access
per cycle is shared by turn changes, register accesses (a quantum read or write, a deficit
read) and the initial sweep that writes deficit 0 and quantum 1,536 to every class after reset.
A register access waits for a cycle in which no turn change is under way.

The deficit needs 17 bits: it is at most the largest quantum (65,535) plus 1,521, because a
class only keeps a deficit smaller than its head packet.

Per-queue shaping is planned to go into the same datapath. It adds two words per class to the
RAM (the bucket level, and the rate with the burst), a refill access in cycles the datapath
does not otherwise use, the length taken from the bucket at each grant, and a per-class
eligibility bit that masks ``pkt_avail`` ahead of both the strict and the DRR choice. The RAM
stays one DP16KD (32 words), and the adder of the turn change is reused for the refill.

Registers
---------

The registers are listed in the interface page. A quantum written by register takes effect at
the class's next turn. A change of the strict mask takes effect at the next decision. A class
moved from DRR to strict keeps its stored deficit, and the class whose turn it is loses its
deficit at the next turn change if it is no longer a DRR class.

Verification
------------

``tests/unit/sched`` drives one scheduler with a port model that lowers ``deq_ready`` for 2 to 14
cycles after each dequeue and changes ``pkt_avail`` only then, as the reassembler does, and
compares every dequeued class with a reference model of the rules above, written in the
testbench.

============== ==================================================================================
Test           Case
============== ==================================================================================
drr            all classes DRR and backlogged, quanta 400 to 3,200, 20,000 dequeues, byte shares
               within 3% of the quantum shares
small_quantum  quanta 64 to 764, below most frame lengths, so turns pass several times
strict         classes 0, 6 and 7 strict, light traffic then all backlogged
random         random strict masks and quanta, changed ten times, with classes running empty
regs           reset values, deficit readback of every class against the reference after
               every 20 dequeues, single-bit injection into the state RAM
============== ==================================================================================

``make mutants`` builds the testbench on five seeded bugs listed in ``mutants.txt`` and fails
unless each is caught. ``make icarus`` runs the scheduler in Icarus with idle inputs and fails
if any output is unknown after reset.

Implementation
--------------

Out of context on the LFE5U-85F-8 (``syn/ooc/tm_egress_sched.ys``, then nextpnr-ecp5 with
``--out-of-context --placer static --seed 1`` and the 67 MHz clock of
``syn/ooc/tm_egress_sched_clocks.py``):

================= ==========
Figure            Value
================= ==========
LUTs and carries  580
flip-flops        177
DP16KD            1
Fmax, routed      115.7 MHz
================= ==========

The requirement allows 1,500 LUTs per scheduler. The later shaper must stay within a tenth of
the scheduler's size, which at 580 is about 58 LUTs, and that is tight for a token bucket even
with the adder shared.
