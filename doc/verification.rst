Verification
============

The top-level testbench drives ``tm_chip`` from the outside only: four RGMII PHYs, two SDRAM
devices and the USB FIFO bridge, all modelled in a C++ harness around the Verilator model of
the chip. Every register access in a test goes through the host protocol at the bridge pins,
and every frame that leaves an egress port is compared with a reference model of the buffer.
The testbench forces no signal inside the chip, so the same harness also runs the ASIC
wrapper bodies and the synthesized netlist. A few core signals are read, through
``tb/tm_chip.vlt``, where the pins cannot show the moment that a check is about: the first
cycle after a reset ends, the sources of the global ``STATUS`` register, and the strobes into
the counters around a clear-all. They also give the classifier's cycles per frame. The
netlist build leaves them out, and a case that needs them then stops with ``RESULT ERROR``
rather than pass without its check.

Test cases are small text files in ``tests/cases/``. The harness reads one case, runs it, and
prints a ``RESULT`` line, and ``tb/run_tests.py`` runs many of them in parallel.

Harness
-------

The harness keeps simulated time in picoseconds and toggles every clock at its own half
period, kept in fractional picoseconds so that 60 MHz and the drifting receive clocks gather
no rounding error. Clocks that share an instant are applied in one evaluation. Before each
edge the models sample the chip's outputs as they stand, and after it they drive new inputs,
so a model never sees a value that the chip launched at the same edge.

==================== ============================ ===============================================
Clock                Frequency                    Notes
==================== ============================ ===============================================
``clk_core``         50 MHz                       random phase
``clk_tx``           125 MHz                      random phase
``clk_sdram``        125 MHz                      random phase
``clk_sdram_rd``     125 MHz                      ``clk_sdram`` delayed by the capture phase,
                                                  1,000 ps (45 degrees) unless a case sets it
``clk_host``         60 MHz                       random phase
``clk_rx0..3``       125, 25 or 2.5 MHz           offset of up to +-100 ppm that follows a slow
                                                  sine (period 280 to 520 us), each port its own
==================== ============================ ===============================================

Power-on is one pulse of ``arst_n`` low for 1 us, with every RTL assertion on from 100 ns into
the pulse, because every assertion is gated by its unit's reset. 1 us is two cycles of the
slowest receive clock. The assertions wait 100 ns because an FPGA-body reset synchronizer whose
random initial state already drives its output low gives the flops behind it no falling edge,
so they hold their random values until the first clock edge under reset. Checked from time 0,
an assertion in the scheduler or a unique case in the SDRAM front fired on them at 31 of 1,600
seeds (``runs/overload_probes_short.md``). In a two-state simulation a reset net that starts at 0 gives its flops no
falling edge, so flops behind a closed clock gate would never be reset. The simulation model
of the ASIC reset synchronizer therefore starts released, so its first assertion is a real
falling edge, as a four-state power-up would give (``runs/asic_bodies.md``). A case may ask for
two pulses 1 us apart (``power_on pulses=2``), with the models and assertions off until the
second release.

RGMII PHY models
~~~~~~~~~~~~~~~~

The receive model stands for the PHY and the link partner behind it. It works at the chip's
side of the input DDR cells: at every RXC rising edge it presents the rising-edge nibble in
``rxd[3:0]``, the falling-edge nibble in ``rxd[7:4]``, RX_DV in ``rx_ctl[0]`` and RX_DV xor
RX_ER in ``rx_ctl[1]``. At 10 and 100 Mb/s it sends one nibble per RXC cycle, on both halves.
Between frames it sends the in-band link status. A frame is seven preamble bytes, the SFD,
the frame with a real FCS, and at least 12 bytes of gap. Frames are paced by a rate in Mb/s
of frame bits or by a share of the line.

The partner honours the chip's pause frames: a frame that starts more than the reaction
time (1,024 bit times at 1 Gb/s, 512 below) after the end of a received XOFF waits until
quanta x 512 bit times after that end, and an XON ends the wait. The harness can also send
pause frames to the chip, and then fails the case if that port starts a data frame later than
the same reaction time into the pause.

The transmit model decodes ``txd`` and ``tx_ctl`` at every ``clk_tx`` rising edge at 1 Gb/s.
At 10 and 100 Mb/s it rebuilds TXC from ``txc_pattern`` half cycle by half cycle, samples the
nibble at each TXC rising edge and requires TXD and TX_CTL to be the same on both sides of
that edge. It checks the preamble and SFD, the FCS, TX_ER and a gap of at least 96 bit times
between frames.

SDRAM models
~~~~~~~~~~~~

Each channel has a model of an x32 128 Mbit SDR SDRAM (4 banks, 4,096 rows, 256 columns) at
the pins. The SDRAM clock is ``clk_sdram`` inverted, so the model takes commands, addresses,
DQM and write data at every falling edge of ``clk_sdram``. Burst length, burst type, write
burst mode and CAS latency come from the mode register. Read data follow the usual datasheet
rule: for a READ at edge *n*, the word of edge *n* + CL is driven from tAC after edge
*n* + CL - 1 until tOH after edge *n* + CL. With the board delays below that is a 5.1 ns
window at the FPGA's input register, and ``sd_dq_in`` takes, at each ``clk_sdram_rd`` rising
edge, the value that the bus holds throughout the register's setup and hold window there.
Outside a valid window (no burst, a masked lane, a transition) it takes random data, so a
controller that captures in the wrong cycle reads garbage. Memory contents start random.

The model fails the case on any of the following:

* a timing figure of the table below not met (tRCD, tRP, tRAS minimum and maximum, tRC, tRRD,
  tWR, tRFC, tMRD), counted in whole clock periods of 8 ns;
* a READ or WRITE to a bank without an open row, an ACTIVE to a bank that is open, a
  REFRESH or LOAD MODE with a bank open, reserved mode bits, CL2 at 125 MHz;
* the initialisation out of order: a command within 100 us of the clock starting, anything
  but PRECHARGE ALL first, or an ACTIVE, READ or WRITE before the mode register is loaded
  and two refreshes are done;
* more than 8 refreshes postponed, counting one refresh due every 64 ms / 4,096 = 15.625 us
  from the end of the initialisation;
* CKE low after the initialisation, a write beat whose lanes are enabled while the
  controller does not drive DQ, or the controller driving DQ while the SDRAM drives read data
  at the same edge or the edge before (the one idle bus cycle between read data and a WRITE).

All datasheet figures are assumed for a -6 class part (166 MHz at CL3), the class that the
controller's command spacing is derived for, and have not been checked against a particular
device. The board figures are those of the read timing budget.

============================================== ========== =====================
Parameter                                      Figure     In cycles at 8 ns
============================================== ========== =====================
Access time from clock, CL3 (tAC)              5.4 ns
Output hold (tOH)                              2.5 ns
ACTIVE to READ or WRITE (tRCD)                 18 ns      3
PRECHARGE to ACTIVE or REFRESH (tRP)           18 ns      3
ACTIVE to PRECHARGE (tRAS)                     42 ns      6
Row open at most (tRAS max)                    100 us
ACTIVE to ACTIVE, one bank (tRC)               60 ns      8
ACTIVE to ACTIVE, two banks (tRRD)             12 ns      2
Last write data to PRECHARGE (tWR)             12 ns      2
REFRESH to any command (tRFC)                  60 ns      8
LOAD MODE to any command (tMRD)                2 cycles   2
CL2 allowed down to a period of                10 ns
Refreshes in 64 ms                             4,096
Refreshes postponed, at most                   8
Power-up wait before the first command         100 us
Refreshes in the initialisation                2 or more
Clock to the device (clock to pad and flight)  2.8 ns
DQ back to the input register                  1.3 ns
Input register setup and hold, each            0.5 ns
Capture phase step of the PLL                  250 ps
============================================== ========== =====================

A board reset is a power cycle for the model: CKE may go low, and the power-up wait and
initialisation are checked again.

Host FIFO bridge model
~~~~~~~~~~~~~~~~~~~~~~

The bridge model follows the synchronous 245 FIFO mode of the host protocol page at 60 MHz:
a byte moves to the chip at every CLKOUT edge where RD#, OE# and RXF# are low, and to the host
at every edge where WR# and TXE# are low. RXF# goes high for a cycle at random, as at USB packet
boundaries, and TXE# goes high for a cycle at random, as when the host is slow to read. The
model fails the case if the chip drives D while OE# is low or in the cycle after it, if RD#
is low without OE# low in the cycle before, if RD# and WR# are low together, or if WR# is low
with D not driven. Register accesses use the write (0x57) and read (0x52) commands and fail on
any answer other than 0x77 or 0x72, on the time-out answer 0x65, on stray bytes and on no
answer within 200 us.

Reference model
~~~~~~~~~~~~~~~

Every frame carries its ingress port and a sequence number in its source address
(``02:pp:ss:ss:ss:ss``), so the harness can name every frame that leaves. At injection the
reference model gives each good frame its queue from the configuration the case wrote: the
egress port from the direct-mapped destination address table (a later address at the same
index replaces the earlier one) or the ingress port's default, the class from the VLAN
priority through the priority map, for untagged IPv4 and IPv6 from the DSCP through the DSCP
map, and otherwise the ingress port's default class. The traffic generator builds frames for a requested queue
from the same tables read backwards, and the harness fails if the forward mapping disagrees.

For every frame at an egress port the model checks that it is expected, on the right port,
byte for byte equal including the FCS, and in order among the frames from its ingress port to
its queue. Frames from different ingress ports to one queue, and frames of different
queues, may interleave freely. At the end every expected frame must have left exactly once.
The chip's own pause frames are checked for format and source address and fed to the
partner. At the end of a case the harness reads every counter through the bridge and compares
it with the model: received, FCS and length errors, overflows (zero), transmitted, pause
frames both ways, drops (zero) and the enqueue and dequeue count of each queue.

A test action can make a loss legal. A board reset allows every frame in the buffer to be
lost, and a frame from before the reset that leaves afterwards is an error. A receive soft
reset or a stopped receive clock allows the frames that overlap the time the port is out
of service to be lost before the buffer. A header corrupted in DRAM allows the loss of every
frame of that queue whose header lies in the rest of that segment, including frames that
arrive later, since the queue resumes at the next segment's first header. A transmit reset
cuts the frame on the line and empties the 32-beat transmit FIFO, so it allows the oldest
frames of each flow to be lost, at most 10 per egress port.

A receive FIFO error injected in mid-frame (``rx_poison mid_frame=1``) names its frame: the one
on the line while the write that arms the flip is answered, at least 64 bytes in and 256
bytes from its end, so its bad beat is neither its first nor its last and no other frame shares
a 64-bit half with it. Its changed bytes must lie within one beat of 16 bytes near the injection.
It must leave with TX_ER from a stored beat near the injection to its end while the SDRAM
controller kept the mark, or with TX_ER on its last byte alone and a bad FCS when the mark was
lost in a full poison table, or intact and good when only check bits were hit. A changed byte
without TX_ER fails the case (``poison.missing``). ``expect_poison_counts`` then waits for every
such frame and compares the counts since the first injection: exactly one uncorrectable input
beat per frame at its packer, one or two ``TX_ECC`` beats per frame that kept its mark, the
events equal to ``TX_ECC`` and ``ECC[31:16]``, at least one uncorrectable write beat per frame over
both channels, ``POISON[15:0]`` no larger than ``ECC[31:16]`` on each channel and at least the
number of frames that lost their mark, and at most eight table entries in use.
Shaping monitor
~~~~~~~~~~~~~~~

Every frame of a shaped queue is also held to the shaping bounds of the egress scheduler page.
The monitor keeps a copy of ``SHAPE``, ``LEVEL`` and ``RATE`` from the writes that the case makes,
so a case sets up shaping with plain ``write`` statements and the monitor follows every change.
A queue is shaped while its class's bit in ``SHAPE`` is set. Its rate is
M x 1.5625 Mb/s / 2\ :sup:`E`, its cap 0 for B = 0 and (B + 1) x 2,048 bytes otherwise, and the
bytes counted are the frame from destination address to FCS, without preamble and gap.

The upper bound is checked twice. At the schedulers' handshakes (``deq_valid`` and ``deq_ready``
with ``deq_cls`` and that class's ``pkt_len``, read from the core signals) a shaped queue is
granted at most cap + 2 x M + rate x *T* bytes, plus one frame (1,522 bytes), over any interval
*T*. At the egress pins, where a frame counts from the start of its preamble, one frame and 512
bytes more are allowed, for the frame under way in the reassembler and the transmit FIFO's
contents, which were granted before the interval. The monitor checks every interval at once
with a bucket of that depth that refills at the rate, loses each frame's bytes at its start
and must never go below zero. The bucket starts full when a queue becomes shaped, unless its
level is known. It is known after a ``LEVEL`` write and after a core reset, which sweeps every
level to 0, and the bucket then starts at that level plus M plus one frame (plus the pins'
extra), with the credit of the time the write took to take effect. A ``LEVEL`` write to a
shaped queue raises the bucket at once when it is higher, and lowers it only once the write
has taken effect, with the bytes sent meanwhile given back. A failure names the view (grants
or pins), the queue, the interval, the bytes sent and the bound.

The scheduler uses a new ``RATE`` at most 256 cycles (5.12 us) after the acknowledge and ``SHAPE``
at the next decision, and a granted frame waits at most for the 512-byte transmit FIFO and its
own start at the pins. From the start of the write command until 6 us after its answer at the
grants, and 20 us at the pins, the monitor applies the looser of the old and the new setting:
the higher rate, M and cap, and no check while either has shaping off. The harness also
matches every frame at the pins to its grant and prints each port's least and greatest delay
between them (``grant_to_pin_us``).

The lower bound is checked at the pins only. It applies to a queue that is backlogged, whose
setting is steady and whose port has room. Over every window of 10 ms in such a span the queue
must send at least 0.99 x rate x 10 ms less one frame. The scheduler page promises this where
the refill period (2\ :sup:`E` x 5.12 us) and the longest wait of a class with credit stay
within 100 us, and at the pins that wait is up to two frames of other classes and the
decision, which we take as 25 us. For E of 4 or more (below 12.5 Mb/s by the page's rule) the
monitor checks the page's own bound instead, rate x (10 ms - 25 us) - M less one frame. A queue counts as
backlogged while some frame of it that may not be lost has waited at least 20 us since its
last byte arrived, the idle-queue latency limit. Its port has no room while a pause frame
sent to it is in force and during a transmit reset, a channel stop and a board reset, each
with the 20 us after it. A case whose offered loads leave a port no room for a queue's rate,
for example eight queues whose rates add up to more than the line, names the queue in
``shape_exempt``, and only its upper bound is checked. A queue that sent while shaped and had no
10 ms window fails the case (``shape.unchecked``), unless the case is shorter than the window
and names the full-length run that checks the lower bound (``lower_bound_run``). At the end of a
case the monitor prints one ``SHAPE`` line per shaped queue and view with the frames held to
the upper bound, the least margin left in the bucket, the windows held to the lower bound and
the lowest share of the rate in any of them. The grants need the core signals, so a case with
``expect_shaping`` stops with ``RESULT ERROR`` on the netlist build.

Resets
~~~~~~

Every reset of the specification's reset table is applied alone at the top level, once in
mid-traffic and once with an access in the first cycle after it ends. The reference model then
checks the traffic, the counters are compared with it at the end of the case, and registers
written before the reset are read back (kept after a soft reset, at their reset values after
the board reset). The core reset and the ``clk_sdram`` logic of the controllers have no source
but ``arst_n``, so the board reset covers them. The first cycle is found from core signals:

* receive front end: the first ``clk_rx`` cycle in which the MAC's receive logic is out of
  reset and no longer held. The port's own traffic pauses during the reset, and a 128-byte frame
  then starts its preamble in exactly that cycle and must be delivered.
* transmit: the first core cycle after the MACs' transmit path reset (``rst_txw_n``) rises. At
  least one MAC must have an egress beat waiting there, and the number taken in that cycle is
  reported.
* SDRAM channel stop: the controller's own request ports in the first cycle with ``ch_up`` high.
  The case first holds the channel's reads until a request has waited 200 cycles at those ports
  (valid without ready) or in the controller's holding register, then stops the channel on top.
  The stop clears the holding registers and their requesters send the lost requests again while
  the channel is down, so a request is pending at the ports through the stop. It must still
  be there in the first cycle after the stop and be taken in that cycle. A request that was
  pending while the channel was down and is gone at the rise, or no request at all, fails the
  case. A stop in mid-write, without the held reads, only reports what it finds.
* host: the bridge pins must stay idle while the host domain is in reset, and the next
  command follows the answer of the resetting write at once.
* board: a register read waits at the bridge, with RXF# low, through the reset and its release,
  and must be answered.

======== ===================== ============================================ ============
Reset    Mid-traffic case      First-cycle access                           Result
======== ===================== ============================================ ============
rx0      ``rx_reset_0``        frame in the first RXC cycle (same case)     pass
rx1      ``rx_reset_1``        the same                                     pass
rx2      ``rx_reset_2``        the same                                     pass
rx3      ``rx_reset_3``        the same                                     pass
tx       ``tx_reset``          egress beat waiting at release (same case)   pass
sdram 0  ``sdram_reset_0``     held request taken in the first cycle        pass
sdram 1  ``sdram_reset_1``     the same                                     pass
core     ``board_reset``       read held through the release                pass
host     ``host_reset``        pins idle in reset, command after the answer pass
board    ``board_reset``       read held through the release                pass
======== ===================== ============================================ ============

The results are those of ``make test`` in the release run (``runs/release_verification.md``).
A held request is taken in the first cycle after each SDRAM stop, as the specification asks.

Measurements
~~~~~~~~~~~~

============================== =======================================================================
Figure                         How it is taken
============================== =======================================================================
Throughput per port            frame bytes (destination address to FCS) leaving and entering each
                               port between ``measure start`` and ``measure stop``, counted at
                               each frame's last byte. Entering bytes count only the frames that
                               the buffer must carry
Bytes held                     frame bytes received whole and not yet left, from the reference
                               model, at ``measure start`` and ``measure stop``
Loss per port                  frames from the port that never left, allowed or not, in the
                               ``PORT`` summary line
Latency                        from the RXC edge that carries the last FCS byte of the probe frame
                               to the ``clk_tx`` edge that carries its first destination address
                               byte at the egress port. The frame at egress is matched to the
                               probe by its own source address (ingress port and sequence number)
Probe segment offset           the probe header's stream position modulo 2,048, from the
                               reference model: 4 + length for every frame of the queue received
                               since reset. Reported with each probe, never checked
SDRAM utilisation              SDRAM clock edges with a data word on DQ (read or write, masked or
                               not) over all edges of the window, per channel, from the pins
Classifier cycles per frame    core cycles from one enqueue to the next while some port had a
                               committed frame waiting throughout, so the classifier was the
                               bottleneck (read from ``rx_valid`` and ``enq_valid``)
Back in service                from the restart of RXC (or the release of a receive soft reset) to
                               the first read of ``STATUS.link_ok`` = 1 at the expected speed, polled
                               every 10 us
First request after a channel  core cycles from ``ch_up`` rising to the first request taken by that
reset                          controller, at its own ports
============================== =======================================================================

Case files
----------

A case is one statement a line: a keyword, at most one value, then ``key=value`` pairs. A ``#``
starts a comment. Settings come first. The harness stops with ``RESULT ERROR`` on an unknown
keyword or key, a value that does not parse, or a setting after the first action.

========================= ======================================================================
Keyword                   Meaning
========================= ======================================================================
``seed``                  random seed of the case (setting)
``time_limit_us``         simulated time after which the case fails (setting)
``sdram_phase_ps``        ``clk_sdram_rd`` delay after ``clk_sdram`` (setting)
``drift``                 receive clock drift: ``max_ppm``, ``period_us`` (setting)
``start_speed``           receive clock speed of a port at power-up (setting)
``expect_fail``           the case passes only if this check fires and no other (setting)
``tb_fault``              break the harness on purpose, to show a check firing (setting)
``counters``              ``off`` skips the counter comparison (setting)
``configure``             wait for the chip to be ready, then program the standard tables
``traffic``               start frames on ports: ``frames``, ``size``, ``rate_mbps`` or ``load``,
                          ``queues`` with ``weights``, ``order``, ``vlan``, and shares of bad frames.
                          Weighted queues in turn are spread by a smooth weighted round robin
``wait_us``,              advance time, wait for the generators, wait for every expected
``wait_sent``,            frame
``drain``
``pause_to_dut``          send a pause frame to a port
``rxc_stop``,             stop, restart or change a receive clock, and wait for the port to be
``rxc_start``,            in service again at a speed
``rxc_speed``,
``expect_link``
``addr``,                 address table entries and the ingress port defaults
``default_port``
``reset``                 board reset in mid-run
``rx_soft_reset``,        soft reset of one domain through the registers, and a channel soft
``tx_soft_reset``,        reset held across later statements
``host_soft_reset``,
``sdram_reset``,
``sdram_hold``
``mem_inject``,           memory error injection and counters
``mem_expect``
``dram_flip``             flip one or two bits of the next header (or frame data) of a queue in
                          the SDRAM model, within a window of segment offsets, and invert them in
                          every later write of that word until it is read
``trace_capture``         a trace capture from address 0, then that word read back, with the
                          trigger forced in a later write or in the arming write
``rx_poison``,            a double-bit error into a receive FIFO, then the poisoned frame and
``expect_poison``         the packer, reassembler and event counts it must move. With
                          ``mid_frame=1`` the error goes into a chosen frame (``at_byte``, 64 at
                          least, sets how deep), which must leave as above
``expect_poison_counts``  every frame poisoned in mid-frame left, and the error counts moved
                          with them
``expect_status``         ``STATUS`` between two reads of the descriptor manager's, the SDRAM
                          controllers' and the MACs' status registers, which must agree with it,
                          and with ``expect`` where given
``expect_clear_outcome``  every counter after a clear-all against the strobes seen from it on
``power_on``              one or two reset pulses at power-on (setting)
``slow_channel``          shorten one channel's refresh interval
``phase_step``            step the read capture phase with reads held. With
                          ``refusal=allowed`` a step may be refused instead, leaving the position
``expect_capture_phase``  the capture edge, as the PLL places it, within a range of steps from
                          the build setting
``expect_positions``      a reassembler queue at rest: *R* = *A* = *F* = *C* and not skipping
``tx_reset_gap``          one frame a step through a port with a transmit soft reset placed at a
                          swept offset from the fall of TX_EN, then ``EV_MAC_TX_OK`` and
                          ``EV_MAC_TX_FCS`` against the frame as it left (whole and good, whole and
                          bad, or cut)
``capture``               move the capture phase to a ``position`` and set both channels'
                          ``CAPTURE`` to a ``latency``, under one read hold, then compare the
                          capture edge with the build setting plus 250 ps a step
``expect_txc``,           board top: TXC cycles checked in frames at a port and speed, and
``expect_reads``          read words at the SDRAM pins since the last count, each at least a
                          minimum
``measure``               open and close the throughput and SDRAM utilisation window
``latency``               send a frame to an idle queue and bound its latency. With ``classes``
                          each probe goes to a queue that has held no frame since reset (below)
``expect_*``              pause sent or not, egress rate, channel balance, header errors
``expect_queue_rate``     frame bytes of a set of queues over the measurement window, against a
                          least and a most rate
``shape_exempt``          queues whose port the case leaves no room for their rates: the monitor
                          checks only their upper bound
``expect_shaping``        at the end of the case, at least so many frames of each listed queue
                          held to the upper bound and windows held to the lower bound
``lower_bound_run``       the full-length run that checks the lower bound of a case shorter than
                          its window (setting, the file must exist)
``shape_registers``       every ``RATE`` and ``LEVEL`` field and every ``SHAPE`` written and read
                          back
``expect_level``          a queue's ``LEVEL``, sign extended, within a range
``read``,                 ``write``,  register access and raw protocol bytes
``raw``
========================= ======================================================================

Running
-------

========================= =====================================================================
Command                   What it does
========================= =====================================================================
``make lint``             ``verilator --lint-only -Wall`` on ``tm_chip``
``make sim``              builds the testbench in ``build/tb/obj``
``make test``             the harness self-test and every case in ``tests/cases/`` (8 at once,
                          ``TB_JOBS`` changes that)
``make test-asic``        every case of ``tests/cases/`` with the ASIC wrapper bodies
``make test-boot``        ``boot_single_reset`` at seeds 1 to 40 (``run_tests.py --seeds``)
``make test-full``        the full-length runs of ``tests/cases/full/``, outside CI
``make coverage``         the CI cases with ``--coverage-line``, fails under 90% of RTL lines
``make sim-4state``       a 40 us Icarus run after reset, fails on any unknown control output
``make sim-netlist``      the smoke case on the synthesized netlist with the ECP5 cell models
``make unit-test``        the ten unit testbenches of ``tests/unit/`` (``make unit-sched`` runs
                          one), each stopped as failed after 20 minutes (``UNIT_TIMEOUT``), in CI
``make sim-board``        builds the board-top testbench in ``build/tb_board/obj``
``make test-board``       the harness self-test, every case of ``tests/cases/board/`` and the
                          39 ``tm_chip`` cases without core signals on ``tm_fpga_top``, in
                          ``make release``
``make test-board-smoke`` the self-test and ``board_smoke`` alone
``make test-board-fault`` a copy of the board top with a planted fault, which ``board_smoke``
                          must fail
========================= =====================================================================

Some unit testbenches wait for a count of dequeues or frames with no cycle limit of their
own. With the scheduler's strict grants removed (``grant_strict`` tied low), the scheduler's
``strict`` test waited for ever, and ``make unit-sched UNIT_TIMEOUT=90s`` failed with exit
code 124.

The scheduler has a second unit testbench for shaping (``tests/unit/sched/tb_shape.sv``),
which ``make unit-sched`` runs after the release 1.0 tests. Its reference model follows the
Shaping section of the scheduler page: buckets refilled in their slots and charged at each
handshake, held flags, resume flags, and the strict and DRR choice among the classes that
shaping allows. Every grant and every ``LEVEL`` and ``DEFICIT`` read is checked against it.
The ``off`` test runs release 1.0's scheduler (``r10_sched.sv``, made from commit a60efbf by
``make -C tests/unit/sched r10``) beside the shaping one and compares their outputs in every
cycle. Rates are measured on a port that is always ready, so that a test costs only the
scheduler's own cycles. The 1 Mb/s measurement needs 11.7 million cycles, 30 to 50 seconds,
and is left out of ``make unit-sched``. ``make -C tests/unit/sched shape-long`` runs it, and
``make release`` calls that through ``make unit-sched-long``. ``make -C tests/unit/sched mutants``
builds both testbenches on each seeded bug of ``mutants.txt`` and fails unless every one is
caught.

On the shaping scheduler of commit a8d1432, merged with this testbench, ``make -C
tests/unit/sched`` and ``shape-long`` passed, every shaping test also passed at seeds 2 to 9,
and ``make -C tests/unit/sched mutants`` caught every row. The five release 1.0 rows were
caught by ``strict``, ``drr`` and ``random`` as before, and the shaping rows as follows:

============================ =============================================== ================================================
Seeded bug                   Fault                                           First test to fail
============================ =============================================== ================================================
``round_ignored``            credit in every round, whatever E               ``refill``
``exponent_off_by_one``      credit in rounds that are multiples of 2^(E-1)  ``refill``
``refill_slot_after_order``  refill written to the next class                ``refill``
``cap_off_by_one``           cap B x 2,048 instead of (B + 1) x 2,048        ``burst``
``zero_burst_capped``        B = 0 caps at 2,048 instead of 0                ``burst_min``
``mantissa_narrow``          M loses its top bit                             ``rate``
``unshaped_held``            held flags also stop unshaped classes           ``writes``
``strict_unmasked``          a held strict class is still offered            ``big_packet``
``resume_lost``              a held DRR class stores no resume flag          ``drr_example``
``charge_unshaped``          unshaped classes are charged too                ``writes``
``charge_wrong_class``       a grant is charged the turn holder's length     ``held``
``wrap_written``             a charge that wraps the level is written        ``collide``
``held_from_sum``            the flag follows a sum that is not written      ``mix``
``level_write_keeps_flag``   a LEVEL write leaves the held flag              ``collide``
``charge_always_first``      a charge goes before an older refill            ``order``
``decide_past_refill``       decisions go on while a refill waits            ``mix``, by the scheduler's own refill assertion
``sweep_keeps_buckets``      the reset sweep leaves levels and rates         ``reset``
``shape_unreadable``         SHAPE reads 0                                   ``regs``
``level_top_bits_lost``      bits 17 and 16 of LEVEL and RATE lost           ``regs``
============================ =============================================== ================================================

Two earlier shaping rows left the table. ``wrap_kept`` held ``||`` in a field, which the
table's format does not allow, and did not build, so ``wrap_written`` plants the same fault.
The line of ``refill_wrong_slot`` changed when charges and refills came to run in the order
of their requests, so ``refill_slot_after_order`` plants it on the new line.

The age scan (``tm_age_scan``) has a testbench of its own in ``tests/unit/age_scan``, with 16
queues and four sets as the packer and the reassembler use it. The testbench keeps each
queue's age stamp as the caller would and a reference model of the scan. The reference takes a
visited queue's wait from the true number of steps since its stamp, so it knows that a wait
past 256 steps still reads as 255, and at the end of each sweep it expects each set's largest
wait, ties to the lower queue, and ``found`` low with a wait of 0 for an empty set. The outputs
are compared in every cycle, so a result must also hold through the next sweep. The run starts
with 320 cycles in which the stamp steps every cycle and no queue is restamped, so every queue
waits past 256 steps. It then runs 6,000 sweeps whose settings are drawn again every 40 sweeps:
the stamp steps every 16 cycles, in one cycle in four, in every cycle or not at all, queues are
restamped at random and in their own visit cycle, members are drawn per visit at densities
from 0 to 100%, and up to four queues are never restamped. The run fails unless each rule has
decided the result often enough. ``make -C tests/unit/age_scan`` lints the block, runs the
testbench and then plants each bug of ``seeded.sh`` in a copy of the RTL, and fails unless
the testbench catches it.

At commit a13a41c, seed 1, the 6,000 sweeps published 5,643 empty sets, 6,835 ties (2,363 of
them at wait 0) and 5,874 results of 255 (2,934 of them from a queue waiting past 256 steps),
and a restamp in the visit cycle decided 1,368 results. Seeds 2 to 5 passed as well. The
whole folder took 2 min 9 s, and every seeded bug was caught:

==================== ================================================ ===============================
Seeded bug           Fault                                            First error
==================== ================================================ ===============================
``tie_to_later``     ``>=`` for ``>``, equal waits go to the later    oldest queue 14, expected 5,
                     queue                                            both at 255
``compare_reversed`` the youngest member wins                         oldest queue 1 with wait 2,
                                                                      expected 15 with 16
``no_saturation``    no saturation at 128 steps                       wait 128, expected 255
``held_ignored``     saturated only while the 8-bit wait is 128 or    oldest queue 15 with wait 16,
                     more                                             expected 3 with 255
``held_kept``        a restamp does not end the saturation            wait 255, expected 1
``restamp_ignored``  a queue restamped in its visit cycle keeps its   oldest queue 0, expected 13,
                     old wait                                         both at 255
``publish_no_last``  the last visit of a sweep is left out            oldest queue 13 with wait 14,
                                                                      expected 15 with 16
``empty_stale``      the running wait is not cleared between sweeps   wait 255 for an empty set
==================== ================================================ ===============================

One case can be run alone, for example
``build/tb/obj/tm_tb --case tests/cases/smoke.case --seed 7``. The runner prints one line per
case and ends with ``N passed, N failed``. A crash, a time-out, a missing ``RESULT`` line or an
exit code that disagrees with it counts as a failure. Cases that cannot pass yet are listed with
their reason in ``tests/known_fail.txt``: they still run, are reported as ``XFAIL``, and an
``XPASS`` fails the run so that the list stays true.

Harness checks shown to fire
----------------------------

``tm_tb --selftest`` (run first by ``make test``) drives every model check with a good and a bad
input without the chip: PHY loopback at the three speeds with one nibble corrupted, SDRAM
sequences with an early READ, a write beat not driven, starved refresh, a WRITE over read
data and a capture phase outside the window, the scoreboard with a changed byte, a wrong
port, a reordered, a lost, a duplicated and a bad-FCS frame, and the case parser on unknown
keys and values. It also feeds the shaping monitor streams of frames without the chip: at the
rate, 3% above it (upper bound), 3% below it while backlogged (lower bound), with the rate
doubled and with shaping switched off in mid-stream, a burst after idle within the bound and
one frame beyond it, and two frames at once from a ``LEVEL`` of 0. The cases below do the same
through the chip:

=============================== ======================================= ========================
Case                            Fault                                   Check that must fire
=============================== ======================================= ========================
``selftest_corrupt_byte``       one byte of each egress frame changed   ``egress.data``
``selftest_wrong_queue``        reference expects another egress port   ``egress.port``
``selftest_status_units``       port 2's in-service bit inverted as the  ``status.units``
                                units' registers are read
``selftest_sdram_timing``       channel 0 model demands tRCD of 40 ns    ``sdram0.tRCD``
``test-board-fault``            RXD nibbles swapped at the IDDRX1F       ``board_smoke`` fails
                                outputs, in a copy of
                                ``tm_fpga_rgmii_io.sv``
``shape_selftest_rate``         monitor decodes every rate at half       ``shape.upper``
``selftest_latency_used_queue`` queue 27 takes a frame before the        ``tb.latency``
                                probes of ``classes=0-7``
=============================== ======================================= ========================

Cases
-----

Every case of ``tests/cases/`` runs in ``make test``. Unless a case says otherwise it uses the
standard configuration (``configure``): four table addresses per egress port
(``02:10:00:00:00:pi``, at distinct table indices), each ingress port defaulting to the port
across the die (0 to 2, 1 to 3 and back) and to class *p* for frames that are neither tagged
nor IP, VLAN priority *p* to class 7 - *p*, DSCP *d* to class *d* / 8, and every receive clock
drifting by up to 100 ppm. Every case also runs the checks of the models and the reference
model, the drain of every expected frame and the counter comparison.

=============================== ============================================================================
Case                            What it adds
=============================== ============================================================================
``smoke``                       40 frames of 64 to 600 bytes per port over all 32 queues at 30% load
``short_frames``                64 to 127-byte frames, 65 and 80 bytes among them, at 60% load
``long_frames``                 1,518-byte frames at 60% load
``mix``                         IMIX with VLAN-tagged, DSCP and untagged frames, tagged frames up to 1,522
``line_rate_64``                64-byte frames at line rate on every port, above the rated load: no loss,
                                classifier demand cycles per frame measured
``small_32q``                   64-byte frames over all 32 queues in turn at the rated 2.5 Gb/s: no pause
``lockstep_2q``                 two queues in lockstep at line rate, channel utilisation within 0.1
``lockstep_3q``                 three queues in lockstep at 833 Mb/s each, channel utilisation within 0.1
``pause_egress``                pause frames to ports 0 to 3 stall egress, then XON and expiry resume it
``bad_frames``                  bad FCS, runts, oversize frames and receive errors: dropped and counted
``board_reset``                 board reset in mid-traffic with a read waiting at the bridge through the
                                release, reset values, then configuration and traffic again
``rx_reset_0`` to                receive soft reset of one port in mid-traffic, then a frame in the first
``rx_reset_3``                  RXC cycle after its front end leaves reset
``rx_reset_busy``               receive soft reset of port 3 while it receives at a third of its line, no
                                count allowed for the dropped frame (row 42)
``tx_reset``                    transmit soft reset in mid-traffic, a beat waiting at release
``host_reset``                  host soft reset, with commands right after it and an unknown byte, pins
                                idle during the reset
``sdram_reset_0``,              soft reset of one channel alone, first while it writes, then with reads
``sdram_reset_1``               held until a request waits, which must be taken in the first cycle after
                                ``ch_up`` rises
``slow_channel``                channel 0 refreshing every 64 cycles, which delays its writes
``mem_inject``                  single-bit errors into four memories corrected and counted, a double-bit
                                error counted
``rx_fifo_poison``              a double-bit error in port 1's receive FIFO under traffic: one frame
                                leaves with TX_ER from less than a beat before its first bad byte to
                                its end, no byte differs outside that run, the packer
                                counts one uncorrectable input beat, the reassembler's ``TX_ECC`` and
                                ``EV_TX_ECC`` count the poisoned beats, ``EV_MAC_TX_FCS`` counts the frame,
                                and every other frame is intact
``poison_overflow``             egress paused, then 26 frames from all four ports (port 3 at 100 Mb/s)
                                to many queues poisoned in mid-frame at depths of 100 to 1,000 bytes,
                                which overfills the poison tables of both channels, ten before a soft
                                reset of channel 0, eight between it and one of channel 1 and eight
                                after. Each frame leaves as above at every table fill, with the counts
                                of ``expect_poison_counts``, and every other frame is intact
``hdr_corrupt``                 a double and a single bit flip in headers in SDRAM: counted, the queue
                                skips at most two segments and keeps delivering
``hdr_corrupt_filling``         a corrupt header early in a segment that is still being filled
``hdr_corrupt_seg_end``         a corrupt header in a queue whose last commit stands exactly at a
                                segment's end, with the egress paused until every frame is committed:
                                eight 508-byte frames to queue 9 (bad header at offset 1,024 of the
                                second segment) and four to queue 21 (the last header bad). The frames
                                before each bad header leave, ``HDR_ERR`` and ``SKIP`` count on both
                                sides, neither queue is still skipping, and later frames to both leave
``hdr_corrupt_last``            a corrupt header in a queue's last segment with no traffic behind it:
                                the frames before it leave, ``HDR_ERR`` and ``SKIP`` count, and the queue
                                is no longer skipping
``payload_flip``                a frame data bit flipped in SDRAM: the frame leaves with a bad FCS
``latency_idle``                1,518-byte frame to an idle queue, rest idle: 20 us
``latency_loaded``              the same with the other ports at 2.5 Gb/s in all: 20 us
``latency_overload``            every port overloaded: 20 us
``latency_worst``               the rated load from the other three ports in 1,518-byte frames started
                                together, each probe committed 200 ns after three of them so that the
                                classifier serves them first (counted from the enqueues, at least one
                                probe must have all three ahead): 20 us
``latency_rated_probes``        100 probes of 1,518 bytes from port 3 to its idle class-7 queue while
                                ports 0 to 2 send 833.3 Mb/s each of tagged frames (three in four of
                                1,518 bytes, the rest 68 to 1,518, priorities 0 to 6) to egress ports
                                1, 2 and 0. Each probe follows a frame of 64 to 1,518 bytes to the same
                                queue by 10 to 20 us after that frame has left: every probe 20 us, with
                                the maximum, mean and number over 18 us printed
``latency_overload_probes``     the same with ports 0 to 2 at line rate with 12-byte gaps (3 Gb/s), port 3
                                not paused
``latency_first_frame_*``       the traffic of ``latency_overload_probes`` (``_overload_seed``\ *N*) or
                                ``latency_rated_probes`` (``_rated_seed``\ *N*), then eight untagged
                                1,518-byte probes from port 3, the first after 100 us of that traffic and
                                a gap of 10 to 20 us, each the first frame of its queue since reset:
                                every probe 20 us
``rxc_stop``                    RXC stopped in mid-frame and restored
``rxc_stop_pause``              pause of 0xFFFF quanta received, RXC stopped, transmit resumes
``rxc_speed``                   RXC returning at 100, 10 and 1000 Mb/s
``rxc_speed_change``            RXC changing from 25 to 125 MHz without a gap
``rx_fifo_commit``              back-to-back short frames at the ends of the drift range
``phase_step``                  capture phase stepped up and down during traffic, reads held
``registers``                   reset values and behaviour from the register pages, MDIO frames,
                                table read-back, counter load and clear, and every ``STATUS`` bit
                                after reset, with the buffer ready, and with each channel stopped,
                                each channel's reads held and each link down
``status_0x41``                 both channels held in soft reset and the receive clocks of ports 0, 1 and
                                3 stopped from power-on: ``STATUS`` reads 0x000, 0x040 and then 0x041
                                once the free list is built, then 0x043, 0x047, 0x057 and 0x0f7 as the
                                sources return. Under traffic, 0x0f1 with both channels stopped, 0x041
                                with ports 0, 1 and 3 in receive soft reset as well, 0x1f1 with the
                                reads of a stopped channel held and 0x2f7 with those of a running one.
                                Each step is compared with the units' own registers
``trace_arm_force``             one ``CTRL`` write that arms and forces the trigger completes a capture
``counters_clear_all``          clear-all during line-rate traffic: every counter holds exactly the
                                strobes that reached the host block from the clear's cut on (below)
``admission_thresh``            ``THRESH`` of every queue written far above what the buffer holds and
                                read back as written, 300 us of line rate with egress held: no
                                admission pause, no drop, everything leaves after XON
``boot_single_reset``           power-on with one reset pulse and the assertions on from 100 ns into it
``shape_*``                     per-queue shaping (below)
``proto_*``                     the protocol scenarios (below)
``selftest_*``                  harness faults that a check must catch (above), and a ``STATUS`` bit
                                and a counter after a clear-all changed in the harness
=============================== ============================================================================

The probes of ``latency_first_frame_*`` use ``latency`` with ``classes=0-7``. The harness draws the
eight classes in random order. Before each probe, 10 to 20 us after the one before has left, it
writes the probe port's ``PORT_CFG`` with the port's egress and the next class, and it sends a
frame that is neither tagged nor IP, so that the class comes from ``PORT_CFG``. The case fails
(``tb.latency``) if the probe's queue has held a frame since reset in the reference model, and
unless each class gave one measured probe that was the only frame of its queue. The chip's own
enqueue counters are compared with the reference model at the end as in every case.
``selftest_latency_used_queue`` shows the first check firing.

The clear-all is checked against the strobes at the host block's inputs. A clear whose write
reaches the counter unit in cycle *k* must keep every strobe from cycle *k* - 1 on and none
before cycle *k* - 2, and a strobe in cycle *k* - 2 may fall either side, because the access
cycle that the counter page counts from cannot be placed more closely from outside the host
block. With the strobes before the clear cleared and none lost while it runs, every counter
is then compared exactly.

``STATUS`` is checked in two ways. Each read must match what the case expects once its
sources have settled, and every read in any case is compared with the sources at the host
block's inputs as the global register page states them: bits 7:0 as they were one cycle
before the access and bits 9:8 two cycles before it. The harness sees the access where the
request reaches the global registers and also accepts the value of one cycle earlier, for
the same reason as with the clear-all. A read lands close enough to a change of its source
to test the delay only by chance, since the reads of ``registers`` wait for the sources to
settle.

The host block's inputs come after ``tm_chip``'s own register stage, so that comparison cannot
see a source wired to the wrong bit on the way there. ``expect_status`` closes that gap from the
pins: with the sources settled it reads the descriptor manager's ``STATUS``, each SDRAM
controller's ``STATUS`` (``ch_up`` and ``rd_held``) and each MAC's in-service bit, then ``STATUS``,
then the units again, and requires ``STATUS`` to equal the value that they give.
Shaping cases
~~~~~~~~~~~~~

Every shaping case sets its queues up with ``RATE``, ``LEVEL`` 0 and ``SHAPE`` writes, runs the
monitor on every frame, and clears ``SHAPE`` before the drain, so that the backlog leaves at
line rate and the reference model sees every frame. The CI cases are a few milliseconds long,
shorter than the 10 ms window, so they check the upper bound and name the full-length run that
checks the lower one. Their rate checks over the measurement window are coarser: a backlogged
queue must carry at least 0.99 x its rate less one frame, two refills and the credit of its
waits behind other classes, spread over the window. Every shaping case runs in ``make test``.

======================== ===============================================================================
Case                     What it adds
======================== ===============================================================================
``shape_rate_1m``        queue 9 at 1.0010 Mb/s (M 82, E 7) with a cap of 0 from an empty bucket,
                         offered 20 Mb/s of 64 to 128-byte frames for 3 ms, so only a few may leave
``shape_rate_100m``      queue 9 at 100 Mb/s offered 200 Mb/s, queues 8 and 10 fill the port
``shape_rate_line``      queue 17 at 968.75 Mb/s (M 620) with a 4 KB cap, offered line rate in
                         1,518-byte frames (987 Mb/s) for 6 ms
``shape_burst_min``      B 0, a cap of 0, at 9.96 Mb/s (M 102, E 4): after 2 ms idle ``LEVEL`` still reads
                         0, then exactly one frame leaves at once
``shape_burst_max``      B 31 (64 KB) at 400 Mb/s: ``LEVEL`` reads 65,536 after 1.6 ms idle, then 200
                         frames leave at line rate for about 0.9 ms and at the rate after that
``shape_strict``         class 7 strict and shaped to 50 Mb/s, offered 120 Mb/s, DRR queues fill the port
``shape_all_32``         all 32 queues shaped at once, 12.5 to 100 Mb/s, each offered a third more
``shape_port_over``      the eight queues of port 0 at 1,400 Mb/s in all: the strict classes get their
                         rates, the DRR classes (exempt from the lower bound) share the rest
``shape_change``         rate and burst of a backlogged queue changed twice in mid-traffic
``shape_off``            shaping switched off in mid-traffic, the backlog leaves at line rate, then
                         shaped again from ``LEVEL`` 0
``shape_backpressure``   a queue shaped to 50 Mb/s with thresholds of 64 and 32 KB pauses its ingress
                         port, which holds back an unshaped queue on an idle port, and nothing is lost
``shape_pause``          port 1 paused three times by its link partner with a queue shaped to 100 Mb/s
                         with a cap of 0: the grants keep their bound and the pins theirs
``shape_reset_rx``,      receive, transmit, channel and host resets in mid-traffic with a DRR and a
``shape_reset_tx``,      strict queue shaped: ``SHAPE``, ``MODE``, ``RATE`` kept, levels within what a
``shape_reset_sdram``,   bucket can hold, and the buckets go on (upper bound across the reset, rates
``shape_reset_host``     after it). ``shape_reset_rx`` resets port 0 and ``shape_reset_sdram``
                         channel 0
``shape_reset_rx_1``     the same with the receive soft reset of port 1, 2 or 3, and with channel 1
to ``_3``,               stopped, so that every receive and channel reset of the reset table runs
``shape_reset_sdram_1``  with shaping on
``shape_reset_board``    board reset: ``SHAPE``, ``MODE``, every ``RATE`` and ``LEVEL`` read 0, shaped again
                         from ``RATE`` alone (empty bucket), then ``LEVEL`` written in mid-traffic
``shape_registers``      every ``RATE`` and ``LEVEL`` field with four patterns, all 64 words written before
                         any is read, ``SHAPE`` of each port
``shape_selftest_rate``  the monitor's upper bound fires with every rate decoded at half
======================== ===============================================================================

The reset cases follow the rows of the specification's reset table. The receive FIFO side and
the controllers' ``clk_sdram`` logic have no source but ``arst_n``, so ``shape_reset_board`` covers
them with the core reset. The receive front end is reset on port 0 and the channel stop on
channel 0 only, because the scheduler is outside both resets on every port and channel.

The full-length shaping runs are ``full_shape_32q`` (all 32 queues at 31.25 to 118.75 Mb/s, 2.4
Gb/s in all, for 24 ms, every queue backlogged), ``full_shape_rates`` (one queue each at 1, 100
and 968.75 Mb/s for 25 ms) and ``full_shape_backlog`` (the scheduler page's backlog example with
the default thresholds for 30 ms after the first pause). Each requires at least one 10 ms window
per shaped queue, and at 1 Mb/s a window's credit is less than one frame, so there the lower
bound holds for any output and the rate is the scheduler unit test's to measure.

The admission floor itself is reached only after about 65 ms of filling, so it is the
full-length case ``admission_floor``: thresholds far above the buffer, egress held, every port
at line rate until admission pauses every port (``EV_CL_PAUSE`` of each port), with no drop,
no allocation finding the free list empty (``EV_DS_EMPTY``), ``FREE_MIN`` at least 1 and at most
the floor plus the hysteresis (88), and everything delivered after XON.

``full/latency_flush_limit`` is ``latency_worst`` with the early flush disabled in both
packers (``FLUSH_TIME`` 0xffff), so that the probe's residue waits the whole flush limit. It is
outside CI because that is not the reset setting.

``full/latency_rated_probes_long`` and ``full/latency_overload_probes_long`` are the two
probe cases with 600 probes each, and ``full/latency_overload_probes_seed1`` is the overload
case at seed 1, whose traffic meets alignments that seed 82 does not.
``full/latency_overload_short_seed``\ *N* are ``latency_overload_probes`` with 12 probes, at the
seeds of 1 to 1,600 where a probe missed 20 us on the RTL of commit 0b376aa
(``runs/overload_probes_short.md``). Each takes about 6 s.

The full-length runs (``make test-full``) are ``full_1518`` and ``full_64`` (1,518-byte and
64-byte frames at 625 Mb/s a port over all 32 queues in turn, 20 ms), ``full_lockstep_2q``
(10 ms) and ``full_lockstep_3q`` (10 ms). They report per-port throughput and loss, per-channel
SDRAM utilisation and the bytes held at both ends of the window, and fail on any pause below
the rated load.

A rate is shown to be sustained only over a window that opens once the buffer has filled. The
window of ``full_1518`` opens after three turns of the 32 queues and that of ``full_64`` after
76, about 2 ms, and each spans a whole number of turns (28 and 664, 17.4 ms), so that the
traffic stands at the same phase at both ends. ``expect_rate`` then requires:

* every port to carry at least 99.5% of its offered rate (``min_mbps``),
* the frame bytes out of all ports to be at least 99.5% of those in (``in_share``),
* the bytes in less the bytes out to be at most the on-chip content bound derived in the
  budgets page (Buffer content on chip), with no XOFF sent in the window (``in_flight``).

A buffer that keeps up holds the same content at both ends, so the second check fails a
lasting shortfall above 0.5%. The third holds for any window and fails one above 2.9% over
these windows. ``full_lockstep_2q`` applies the last two from 1 ms after its start over 9 ms.
``full_1518_throttled`` shows the checks failing: its link partners hold every egress port to
603 Mb/s with pause frames while the window is open (``tb_fault egress_throttle``), a read side
of 2.41 Gb/s, and it passes only if the rate checks fire. Each port still carries more than
600 Mb/s, so a check of 96% per port would not fire there.

Design review coverage
~~~~~~~~~~~~~~~~~~~~~~

=== =================================================================================
#   Case or reason
=== =================================================================================
1   ``lockstep_2q``, ``lockstep_3q`` and their full-length runs, utilisation per channel
2   ``small_32q`` and ``full_64``: no loss and no pause at the rated load
3   ``slow_channel`` (channel 0 refreshing every 64 cycles) and
    ``proto_commit_out_of_order`` (channel 0 resets swept across the writes of single
    frames), every byte checked at egress. The pins cannot hold back one channel's
    completions on purpose, so the deterministic version is the packer's unit test
4   ``latency_idle``, ``latency_loaded``, ``latency_overload``
5   ``line_rate_64``, with classifier demand cycles per frame measured. The occupancy
    bypass assertion belongs to the classifier's unit test, since no pin shows it
6   not a testbench matter: the synthesis utilisation report
7   ``hdr_corrupt`` (double and single bit flips in headers in SDRAM)
8   ``sdram_reset_0``, ``sdram_reset_1``, with the request taken at the controller's port in
    the first cycle after ``ch_up`` rises
9   ``rxc_stop``, ``rx_fifo_commit``
10  ``rxc_stop_pause``
11  ``rxc_speed``
12  ``phase_step``. The crossing slack at every phase is a routed-timing check, not a
    simulation
13  ``hdr_corrupt_filling``
14  ``latency_overload``
15  ``sdram_reset_0``, ``sdram_reset_1`` (reset while the channel writes, with committed
    data in the same rows checked at egress)
16  ``rx_fifo_commit``, ``rxc_stop``
17  ``rxc_speed_change``
=== =================================================================================

The additional cases from the review of this plan map as follows: a corrupt header while the
packer still fills the segment is ``hdr_corrupt_filling``, the idle-queue frame under overload
is ``latency_overload``, a channel reset during a WRITE is ``sdram_reset_0`` and
``sdram_reset_1``, the receive FIFO's committed pointer crossing is ``rx_fifo_commit``, and
RXC changing frequency without stopping is ``rxc_speed_change``.

Protocol scenarios
~~~~~~~~~~~~~~~~~~

The scenarios of ``tests/cases/protocol/`` come from the protocol models. Those that the pins
can reach are directed cases. The others are cycle-level events inside the descriptor
pipeline, or need an almost empty free list, and are left to the unit tests as stated.

============================== ======================================================================
Scenario                       Case or reason
============================== ======================================================================
commit_out_of_order            ``proto_commit_out_of_order``: 1,000-byte frames with channel 0 soft
                               resets swept from 2 to 12 us after each. The pins do not show which
                               iterations lost block 0's accepted request, and the packer's unit
                               test delays one channel's completions deterministically
fh_read_meets_write            not reachable at a chosen cycle from the pins: descriptor unit test
free_pool_idle_queues          ``full/proto_free_pool``: egress paused, thresholds raised so that
                               31 queues nearly fill the 32 MB, then XON and a burst to queue 31
                               (outside CI, about 0.2 s of simulated time)
pop_read_last_entry            needs a free list of one entry at a chosen cycle: descriptor unit test
push_pop_last_entry            the same
release_before_lookup          ``proto_release_before_lookup``: the header at offset 0 of queue 20's
                               first segment corrupted while its frames cross into the next segment.
                               When the lookup is sent is not controlled
release_tail_segment           ``proto_release_tail_segment``: frames end exactly at byte 2,048 of
                               the first segment, then more follow. The held allocation needs an
                               empty free list and is left to the unit test
reset_stale_completion         ``proto_reset_stale_completion``: single 256-byte frames with channel
                               0 soft resets swept from 0.5 to 6 us after each
skip_release_while_filling     ``proto_skip_release_while_filling``: the header nearest byte 1,000 of
                               queue 3's filling segment corrupted while queue 9 takes new segments
tail_bypass_two_back           two allocations of one queue two cycles apart cannot be made from the
                               pins: descriptor unit test
============================== ======================================================================

Other builds
------------

``make test-asic`` builds the same testbench with ``rtl/tech/asic`` instead of
``rtl/tech/fpga`` (gated and divided clocks, behavioural macros) and runs every case of
``tests/cases/``.

``make test-boot`` runs ``boot_single_reset`` at seeds 1 to 40. The default power-on is one
pulse since the simulation model of the ASIC reset synchronizer starts released. Before that,
the ASIC bodies sent a frame of garbage from port 0 right after a single pulse, because logic
behind a closed clock gate never saw a reset edge (``runs/asic_bodies.md``).

``make sim-4state`` runs ``tb/tb_4state.sv`` in Icarus: the chip with all clocks running, the
reset for 1 us, idle inputs and no traffic, for 40 us. From 2 us on it checks every control
output (TX_CTL, TXC pattern, PHY resets, MDC and MDIO enable, every SDRAM command pin, DQM,
DQ enable, the phase step pins, the host bridge strobes and enable) at every core clock edge,
and each data output while its enable is high, for an X or Z. ``tb/check_4state.py`` then
requires the pass line and no RTL error after the reset.

``make sim-netlist`` converts the platform flow's synthesized ``tm_chip`` (``make synth-chip``,
``build/synth/tm_chip.json``) to Verilog with Yosys and builds it with the ECP5 cell
simulation models of ``yosys-config --datdir``/ecp5/cells_sim.v and the same harness (without
the two measurement signals), then runs ``smoke``. The DP16KD of that file has parameters
and no behaviour, so the block RAM model of the wrapper tests
(``tests/unit/wrappers/dp16kd_model.v``) is read first, and Verilator keeps the first
definition. The netlist has the same port list as the RTL, so no wrapper is needed.

``make coverage`` builds with ``--coverage-line``, runs every CI case, merges the data with
``verilator_coverage`` and counts the lines of the RTL files (``tb/coverage_report.py``).
Package files and purely combinational libraries without coverage points are listed and not
counted. Lines of a function that is called only to compute parameters are not counted
either, and are listed. Verilator evaluates such a function while it elaborates, so no
simulation reaches its lines. This is why ``tm_secded_enc.sv`` and ``tm_secded_fix.sv`` showed 0
of 13 and 0 of 24 lines: every line with a coverage point was in ``cover_mask`` or
``data_pos``, and the rest of each file is continuous assignments, which carry no line
coverage points.

Board top
---------

The bitstream is built from ``tm_fpga_top``, so ``make test-board`` runs it at its package pins
with the same harness, models and reference model. ``mk/board.mk`` builds it with Verilator's
timing support and ``TB_BOARD``, which puts ``tb/board/board.cpp`` in place of the connections
to ``tm_chip``'s ports. The ECP5 cells come from two places.

=============================== ==========================================================================
Cell                            Simulation model
=============================== ==========================================================================
OFS1P3DX, IFS1P3BX, TRELLIS_FF  Yosys ECP5 simulation library, ``cells_sim.v`` in ``yosys-config
                                --datdir``/ecp5, read from the install path
EHXPLLL                         ``tb/board/ecp5_models.sv``: VCO from the measured CLKI, the dividers,
                                CPHASE and FPHASE (CPHASE = DIV - 1 is no shift), the phase step of one
                                eighth of a VCO cycle on the output that PHASESEL names, later with
                                PHASEDIR low, and LOCK about 19 reference cycles after CLKI starts.
                                The library has a black box only
IDDRX1F, ODDRX1F, DELAYG        ``tb/board/ecp5_models.sv`` (black boxes in the library). The IDDRX1F
                                takes D on the rising and the next falling edge and gives both at the
                                following rising edge. The ODDRX1F's own latency and the DELAYG's delay
                                are not modelled
TRELLIS_IO                      ``tb/board/ecp5_models.sv``, read before the library, whose pad
                                compares T with z and is rejected by Verilator as a tristate at a
                                top-level port
=============================== ==========================================================================

The RTL has no delays, so every FPGA output changes at the clock edge that launches it. The
harness measures each setup and hold at the pins from those edges and compares it with the
receiver's need plus the output and board skews of ``doc/timing_budgets.rst``. The inputs are
driven only inside the windows of the same budgets and are random outside them, so a capture
on the wrong edge or phase takes random data.

============== =================================================== ==========================================
Interface      Driven by the harness                               Checked at the pins
============== =================================================== ==========================================
RGMII receive  RXC with drift, each nibble and RX_CTL valid only   frames through the reference model
               0.5 ns either side of its RXC edge (the PHY's
               1.2 ns less 0.1 ns of skew and the IDDRX1F's
               0.6 ns)
RGMII transmit                                                     decoded at TXC edges. TXD and TX_CTL
                                                                   1.5 ns before and 1.3 ns after every TXC
                                                                   edge of a frame. In a frame the TXC
                                                                   period is within 0.5% of one speed's and
                                                                   does not change, and TXC is high for 45
                                                                   to 55% (1000 Mb/s) or 40 to 60% (10, 100)
SDRAM          read data from 7.2 ns after one device edge to      the device edge is 2.8 ns after
               3.3 ns after the next (tAC and tOH, flight, input   ``sdN_clk`` rises. Commands, DQM and
               buffer, 0.5 ns of setup and hold), random           driven DQ 2.0 ns before and 1.3 ns after
               otherwise                                           it, an 8 ns clock, all 32 DQ enables
                                                                   together, and every check of the model
Host FIFO      RXF#, TXE# and read data random from 1.3 to 7.45 ns every FPGA output changes only with a
               after each CLKOUT edge                              ``usb_clk`` rising edge, D enables
                                                                   together, and the bridge model's rules
MDIO           pulled up when no one drives it
============== =================================================== ==========================================

Power-on holds ``board_reset_n`` low for 2 us, and both PLL models lock within the first
microsecond. ``arst_n`` is low from time 0 with no falling edge, so a flop on a PLL clock takes
its asynchronous reset only at its first clock edge, while the device holds it in reset from
the start, and the RTL assertions are off until the release. While ``board_reset_n`` is low the SDRAM models see no clock edge and
the transmit decoders ignore the frame that the reset cuts, as the ``tm_chip`` build does.

======================= ============================================================================
Case                    What it adds
======================= ============================================================================
``board_smoke``         the smoke traffic on all four ports, ``CAPTURE`` at its reset value
``board_speed_1000``    port 1 alone at 1000 Mb/s, frames in and out of its own pins, at least
                        20,000 TXC cycles checked in frames
``board_speed_100``     the same at 100 Mb/s from power-on, the TXC pattern on ``clk_tx90``
``board_speed_10``      the same at 10 Mb/s
``board_capture_sweep`` traffic at every capture position from -4 to +4 with ``CAPTURE`` 6, the
                        capture edge compared with 0 to 2,000 ps, at least 2,000 read words at
                        each
``board_registers``     the ``registers`` case through the host pins with their pad registers,
                        ``CAPTURE`` resetting to 6 on both channels
``board_reset``         ``board_reset_n`` low in mid-traffic with a read waiting at the bridge,
                        reset values, then configuration and traffic again
``board_reset_phase``   the capture phase stepped to -4, a board reset of 300 ns, four more
                        steps earlier, then the capture edge within 4 steps of the build setting
                        and 16 frames without a header error
``tests/cases/*``       the 39 ``tm_chip`` cases that read no core signal, named in ``mk/board.mk``
======================= ============================================================================

The matching capture latency is 6 at every position. The READ leaves the I/O register one
cycle after the controller's pin register, from which ``CAPTURE`` counts, and the capture edge
falls between 32 and 34 ns after the I/O register's edge, inside the 30.0 to 34.1 ns window, so
the transfer flop takes word 0 at 40 ns, six cycles after the controller's register.

Results
-------

The figures below are from the release run of version 1.1, ``make release`` from a fresh
clone of commit dd89fa2, recorded in ``runs/release_verification.md``, which also keeps the
release run of version 1.0 (commit a60efbf). Every 1.0 case gave 1.0's figures again.
Earlier runs are in ``runs/testbench.md``.

================================= =====================================================================
Run                               Result
================================= =====================================================================
``make lint``                     clean
``make test``                     75 of 75 pass
``make test-asic``                75 of 75 pass
``make test-boot``                40 of 40 seeds pass with one power-on pulse
``make sim-4state``               no unknown control output in 1,950 core cycles after reset
``make coverage``                 96.6% of RTL lines (4,480 of 4,637), parameter-only functions set
                                  aside
``make sim-netlist``              the smoke case passes on the synthesized ``tm_chip`` (64 s)
``make test-full``                ``full_1518``: 2,482 Mb/s out of 2,500 offered in a 20 ms window,
                                  no loss, no pause, SDRAM utilisation 0.627 and 0.626.
                                  ``full_64``: 2,497 Mb/s, no loss, no pause, utilisation 0.665 and
                                  0.662. ``full_lockstep_2q``: 982.4 Mb/s on each port, utilisation
                                  0.498 on both channels. ``full_lockstep_3q``: 830.6 Mb/s on each of
                                  three ports, utilisation 0.631 on both
``full/latency_flush_limit``      16.5 to 19.9 us (6 probes) with the early flush off, against 20 us
``full/proto_free_pool``          about 30 MB held, then drained: 22,048 frames, no loss, no drop
``full/admission_floor``          every port paused at the admission floor, no drop, the free list
                                  never empty, then drained (1,010 s of wall time)
``latency_idle``                  8.0 to 8.2 us for a 1,518-byte frame (5 probes), against 20 us
``latency_loaded``                11.8 to 17.4 us, against 20 us
``latency_overload``              11.0 to 12.2 us, against 20 us
``latency_worst``                 14.0 to 15.9 us, against 20 us
``rxc_stop``, ``rxc_speed``       back in service 105 us after RXC returns at 1000, 100 and 10 Mb/s,
                                  136 us after a 25 to 125 MHz step, 102 us after a receive soft
                                  reset (``runs/testbench.md``)
================================= =====================================================================

The board-top testbench ran after the release, on commit f78cbcd (``runs/board_top.md``).
The shaping cases and the full-length shaping runs come from a merge of this testbench with
the shaper RTL of commit 8e55351, and were repeated with the same figures on commits d9d2876
and 8c9a950, the last with ``make test`` and ``make test-asic`` passing all 71 cases and line
coverage at 96.5%, the scheduler at 216 of 217 lines (``runs/shaping_cases.md``):

================================= =====================================================================
Run                               Result
================================= =====================================================================
``make test-board``               the self-test, 7 of 7 board cases and 39 of 39 ``tm_chip`` cases
                                  pass on ``tm_fpga_top`` (276 s), after ``board_smoke`` had found
                                  ``CAPTURE`` one cycle short
``make test-board-smoke``         225 s from an empty build folder, in ``make ci``
``make test-board-fault``         ``board_smoke`` fails with the RXD nibbles swapped at the IDDRX1F
``shape_*`` (CI)                  19 of 19 pass, ``shape_selftest_rate`` with its check firing
``full_shape_32q``                2,400.5 Mb/s out, each queue within 0.62% of its rate over 24 ms and
                                  at least 0.9715 of it in every 10 ms window, no loss, no pause
``full_shape_rates``              100.03 Mb/s at 100 and 967.15 at 968.75 over 25 ms, every 10 ms
                                  window kept
``full_shape_backlog``            port 0 paused (3 XOFF, 2 XON), queue 17 99.99 Mb/s, the other queue of
                                  port 0 4.05 Mb/s, no loss
``full_1518``, ``full_64``        2,482.2 and 2,496.8 Mb/s with shaping off, no loss, no pause, as 1.0
================================= =====================================================================

Those two figures were taken over a window that opened with the traffic, which cannot tell the
buffer's filling from a growing backlog. The rate check above and the probe cases were run on
the RTL of commit b9673b1 (``runs/latency_probes_rate_check.md``):

======================================= ===================================================================
Run                                     Result
======================================= ===================================================================
``full_1518``                           625.0 Mb/s on every port, 5,440,512 bytes in and out over
                                        17.4 ms, 47,058 bytes held at both ends, no loss, no pause,
                                        SDRAM utilisation 0.628 on both channels
``full_64``                             624.5 to 625.3 Mb/s a port, 64 bytes fewer out than in over
                                        17.4 ms, 7,232 and 7,296 bytes held, no loss, no pause,
                                        utilisation 0.665 and 0.663
``full_lockstep_2q``                    985.0 Mb/s on ports 1 and 3, 3,036 bytes fewer out than in over
                                        9 ms, utilisation 0.498 on both
``full_1518_throttled``                 602.7 Mb/s a port, 0.9643 of the input and 194,304 bytes short:
                                        ``rate.share`` and ``rate.in_flight`` fire as intended
``latency_rated_probes``                fails: probe 6 at 20.15 us, mean 12.08 us (100 probes)
``latency_overload_probes``             fails: 6 of 100 probes over 20 us, the worst 25.34 us, mean
                                        14.21 us, 13 over 18 us
``full/latency_rated_probes_long``      passes: 600 probes, the worst 19.62 us, mean 11.71 us, 5 over
                                        18 us
``full/latency_overload_probes_long``   fails: 25 of 600 probes over 20 us, the worst 30.73 us, mean
                                        13.92 us, 58 over 18 us
``make test``                           the self-test and 79 of 81 cases pass, ``latency_rated_probes``
                                        and ``latency_overload_probes`` fail as listed
======================================= ===================================================================

Known failures and gaps
~~~~~~~~~~~~~~~~~~~~~~~

``tests/known_fail.txt`` lists the cases that are known to fail, with their reasons. On
release 1.5 (d7dc38e) it lists none. On 0b376aa it held ``full/latency_overload_probes_seed5``
and ``full/latency_rated_probes_seed7``, four seeds each of ``latency_first_frame_overload`` and
``latency_first_frame_rated`` (``runs/first_frame_after_reset.md``) and the nine
``full/latency_overload_short`` seeds (``runs/overload_probes_short.md``), which pass with the
fixes of rows 52 and 53 of the design review. On 1.3 it held
``full/latency_overload_probes_seed1``, whose probe 59 took 20.42 us. On 1.2 it held ``latency_overload_probes`` and
``full/latency_overload_probes_long``, which pass with the express service. On 1.0 it held ``poison_overflow`` and ``hdr_corrupt_seg_end``
(``runs/integrity_cases.md``), which pass with the fixes of rows 26 and 27 of the design
review, and after the release run of 1.1 ``rx_reset_busy`` and ``shape_reset_rx_3``, which pass
with the fix of row 42 (``runs/rx_reset_busy.md``). On 1.1 it also held
``hdr_corrupt_seg_cross``, ``hdr_corrupt_seg_cross_later``, ``occ_skip``, ``occ_skip_next``,
``tx_reset_gap``, ``board_reset_phase`` and ``latency_rated_probes``, which pass with the fixes
of rows 43 to 47 (``runs/defect_cases.md``).

The following are not covered, or only partly:

* The cycle-level descriptor scenarios are not exercised at the top level (see above).
* The descriptor tables' memory error counters are not checked at the top level, because an
  injected error lands in whichever entry is written next, which may not be read again within
  a case.
* A transmit reset allows up to 10 frames per egress port to be lost without a failure,
  because the harness cannot tell which frames were in the 32-beat transmit FIFO.
* The classifier figure is meaningful for short frames only. For 1,518-byte frames the
  interval between enqueues includes the wait for the next frame's beats.
* The board-top testbench has no pad or routing delays, takes the PLL's phase conventions from
  the pin plan's assumptions, and runs the 11 cases that need core signals and the full-length
  cases on ``tm_chip`` only. The list is in ``runs/board_top.md``.
* The shaping monitor's lower bound relies on the case to name the queues whose port has no
  room for their rates (``shape_exempt``). It knows of pauses, resets and channel stops itself.
* At 1 Mb/s a 10 ms window holds less credit than one frame, so the lower bound there is met
  by any output, and the long-run rate is measured only by the scheduler's unit test.
* The shaping cases fail on a build without the shaper, as they must: the register read-back
  or the upper bound fires.
