=====================================
Packet buffer prototype specification
=====================================

The prototype is the router ASIC's hybrid packet buffer for 32 queues (four ports, eight
classes), built on an LFE5U-85F-8 in the CABGA756 package. Frames enter on four RGMII
ports, are packed back to back into 2 KB segments in two SDR SDRAM channels, and leave on
the same four ports. On-chip SRAMs hold the partial segments on the way in and the head
of every queue on the way out, so the SDRAMs see long bursts whatever the packet sizes.

The core RTL is written the way the ASIC team writes it. Every memory, clock gate,
divider and synchronizer is instantiated through a technology wrapper (``rtl/tech``), and
the FPGA build changes only the wrapper bodies and the board-level top
(``rtl/fpga/tm_fpga_top.sv``: pads, DDR I/O cells and PLLs). The memories keep the
macro's two-cycle read latency and SECDED protection, with error injection from the
register bus, and gates and dividers become clock enables.

.. contents::
   :local:
   :depth: 1

Data path
=========

We follow one 1,518-byte frame from port 1 to port 2 to show the flow.

1. MAC 1 receives the frame on its RXC, checks the FCS and length, packs it into 16-byte
   beats with SECDED check bits and writes it into its 8 KB receive FIFO. At the end of
   the frame it pushes the frame length into a dual-clock length FIFO, whose pointer
   crossing tells the core clock that the frame is whole. A bad frame is dropped by
   rewinding the write pointer, so the core never sees it.
2. The classifier picks the frame when its turn in the port round robin comes and the
   staging ring of the target queue has credit for the whole frame. It has already looked
   up the destination address (egress port 2) and the class (say 5, from the VLAN
   priority) while the previous frame was moving, so it sends the 4-byte header beat and
   the 95 frame beats in 96 core cycles to the packer of side 1, which owns ports 2 and 3.
3. The packer rotates every beat by the queue's byte offset, merges it with the queue's
   residue beat, regenerates the check bits, and writes full beats into the queue's 2 KB
   staging ring. A beat that arrived with an uncorrectable error is given poisoned check
   bits instead, so the error stays with its bytes up to the egress MAC. Queue 21 (port 2, class 5) happened to stand at segment offset 1,100, so
   the header lands at bytes 1,100 to 1,103 of its current segment.
4. The packer's DRAM writer drains the ring in block-bounded bursts of up to 32 beats.
   Offsets 1,100 to 1,535 are in block 2 (channel 0), 1,536 to 2,047 in block 3
   (channel 1), and the rest of the frame goes into blocks 0 and 1 of the next segment,
   which was allocated while the current one was filling. Once a channel reports a write
   as performed, the packer commits the queue up to the end of the oldest write not yet
   performed, and sends the new committed position to the reassembler of side 1.
5. The reassembler fetches committed data into the queue's 2 KB head buffer, again in
   block-bounded bursts from whichever channel holds the block. When the header and all
   1,518 bytes have arrived it marks the queue as holding a packet. A segment goes back to
   the free list once every byte of it has arrived.
6. The egress scheduler of port 2 picks queue 21 among its eight classes and the
   reassembler streams the frame, without its header, into MAC 2's transmit FIFO. The MAC
   checks the FCS and the check bits on the way out and sends the frame unchanged. Had a
   byte changed in the buffer, the failing FCS would put TX_ER on the frame's last byte.

Each SDRAM controller takes the requests of both packers and both reassemblers, one at a
time, round robin while no request is urgent. Had queue 21 been idle when the frame arrived,
its writes and reads would have been express and served ahead of the bursts of backlogged
queues. The packer and the reassembler stamp an idle queue with the time it became busy, pick
its bursts oldest first and flag them to the controllers as urgent with their wait, and each
controller then serves the urgent request with the largest wait before any other. A
reassembler also hands over at most one read per channel that the controller has not yet
granted, so no read of another queue can wait in the register stages ahead of an express one,
and while an express frame of its side is being fetched it hands over no backlog read at all.
Every queue is idle after a reset, so its first frame is express as well. The order serves the latency of a frame on an idle queue under load (budgets below).

Formats, unit ports and their handshakes are given in :doc:`unit_interfaces`. What the
outside world sees at the pins and registers is in :doc:`interface`.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 30 7 18 45

   * - Unit
     - Count
     - Clocks
     - Main memories
   * - RGMII MAC (``tm_mac``)
     - 4
     - rx(n), tx, core
     - receive FIFO 512 x 144 (dual-clock SRAM), length FIFO, transmit FIFO
   * - Classifier and admission (``tm_classifier``)
     - 1
     - core
     - address table 512 entries, queue occupancy
   * - Write packer (``tm_packer``)
     - 2
     - core
     - staging 2,048 x 144 (16 queues x 2 KB)
   * - Descriptor manager (``tm_desc``)
     - 1
     - core
     - next table and first-header table of 16,384 entries each, queue table
   * - Read reassembler (``tm_reasm``)
     - 2
     - core
     - head buffers 2,048 x 144 (16 queues x 2 KB)
   * - Egress scheduler (``tm_egress_sched``)
     - 4
     - core
     - per-class state
   * - SDR SDRAM controller (``tm_sdram_ctrl``)
     - 2
     - sdram, sdram_rd, core
     - four crossing FIFOs (register files)
   * - Host bridge, registers, counters (``tm_host``)
     - 1
     - host, core
     - two host FIFOs, counter RAM
   * - Trace capture (``tm_trace``)
     - 1
     - core
     - trace RAM 2,048 x 144 in two halves

Side 0 (the left of the die) owns egress ports 0 and 1 with queues 0 to 15, and side 1
(the right) owns ports 2 and 3 with queues 16 to 31. All state of a queue's tail lives in
one packer and all state of its head in one reassembler of the same side. Each segment is
striped over both channels in 512-byte blocks, so every packer writes to both
controllers and every reassembler reads from both. These are the 144-bit buses that
cross the die. Each unit's operation is described in its own page:

.. toctree::
   :maxdepth: 1
   :glob:

   units/*

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - Clock
     - Frequency
     - Source
     - Used by
   * - ``clk_osc``
     - 25 MHz
     - oscillator, ball B3
     - PLL references
   * - ``clk_tx``
     - 125 MHz
     - PLL A
     - MAC transmit paths
   * - ``clk_tx90``
     - 125 MHz, 90 degrees late
     - PLL A
     - RGMII TXC output cells
   * - ``clk_core``
     - 50 MHz
     - PLL A
     - all core units
   * - ``clk_sdram``
     - 125 MHz
     - PLL B
     - SDRAM controllers, output registers
   * - ``clk_sdram_rd``
     - 125 MHz, 45 degrees late (build setting)
     - PLL B
     - SDRAM read data input registers
   * - ``clk_rx0`` to ``clk_rx3``
     - 125, 25 or 2.5 MHz
     - PHY RXC, balls P6, N6, P27, N27
     - MAC receive front ends and receive FIFO write sides
   * - ``clk_host``
     - 60 MHz
     - bridge CLKOUT, ball C17
     - host side of the bridge

The ten clocks use ten of the sixteen primary clock nets and two of the four PLLs.
``clk_tx`` and ``clk_sdram`` come from different PLLs and are treated as unrelated to each
other and to ``clk_core``. The divided and gated clocks of the core (listed with the
wrappers below) are derived from ``clk_tx`` and ``clk_core`` and are synchronous to them. The pin, bank and
clock plan of the board is in :doc:`pins`.

Resets
======

Every reset is active low, asserted asynchronously and released synchronously through
``tm_reset_sync``. The board reset input and the lock outputs of both PLLs form ``arst_n``,
which resets every domain. The other sources act on part of one domain, and the table
gives each reset as the RTL builds it. No interface accepts a transfer while the logic
behind it is in reset: ``rx_valid``, ``tx_ready``, ``al_ready``, ``ch_up``, ``wr_ready`` and
``rd_ready`` stay low, the classifier starts no frame before its tables are clear and
``desc_ready`` is high, and the bridge pins stay idle.

.. list-table::
   :header-rows: 1
   :widths: 16 22 44 18

   * - Reset
     - Sources
     - Effect of this reset alone
     - Top-level cases
   * - core (``rst_core_n``)
     - ``arst_n``
     - Whole buffer emptied: queues, segments, credits, occupancy and counters cleared,
       registers to their reset values, the free list rebuilt (16,384 cycles, 0.33 ms,
       ``desc_ready`` low meanwhile). The schedulers' bucket levels and rates are
       cleared with them. The reset also reaches each MAC's receive FIFO side,
       the transmit paths, the core side of the bridge and the core side of both SDRAM
       controllers, so it acts as the board reset.
     - ``board_reset``, ``shape_reset_board``
   * - rx(n) front end (hold, then ``rst_fe_n``)
     - clock loss or out-of-band RXC, ``SOFT_RESET`` bit *n*, MAC ``CTRL.rx_enable`` = 0,
       a change of the forced speed, ``rst_core_n``
     - The frame being received is dropped without a count. A frame whose RX_DV fell before
       the hold reached the front end has been judged, and it is committed and counted as
       without the reset. Frames already committed stay and are delivered. The port's received pause is cleared on the transmit side, on
       entry and again on return to service. Counters, registers and the other ports are
       not affected. After a soft reset or a disable ends, the port measures RXC again and
       is back in service about 100 us later, and after a forced speed change 20 us later.
     - ``rx_reset``, ``rxc_stop``, ``rxc_speed``, ``rxc_speed_change``
   * - rx(n) FIFO side (``rst_rx_n``)
     - ``rst_core_n`` only
     - Receive FIFO and both sides of the length FIFO emptied, pause levels and
       received pause quanta cleared.
     - ``board_reset``
   * - tx (``rst_tx_n``, and in each MAC ``rst_txp_n`` and ``rst_txw_n``)
     - ``arst_n``, ``SOFT_RESET`` bit 4, and ``rst_core_n`` for the MAC transmit paths
     - All four transmit paths: a frame on the line is cut short (TX_EN falls, the
       partner sees a short frame with a bad FCS), both sides of each transmit FIFO are
       emptied together, the line divider, received pause timer and XOFF state restart.
       A frame is counted on the ``clk_tx`` edge at which the MAC's pin register lets go of
       its last byte. Any later reset leaves that count, and a frame cut by the reset is
       not counted.
       ``tx_ready`` is low meanwhile, and after release the rest of a frame already under
       way from the reassembler is taken and dropped until the next ``sop``. That packet
       has been counted as dequeued, and charged to its class's bucket if the class is
       shaped. Queues keep their packets, and the schedulers keep their state.
     - ``tx_reset``, ``shape_reset_tx``
   * - sdram(c) (``clk_sdram`` logic of one controller)
     - ``arst_n`` only
     - Pins go to command inhibit with CKE low on a clock edge, then the full power-up
       (200 us of NOP, precharge all, eight refreshes, mode register) runs before ``ch_up``
       rises. SDRAM contents are lost.
     - ``board_reset``
   * - channel stop (``CTRL[0]`` of unit 12 or 13)
     - register bit, held while 1, and ``rst_core_n``
     - Not an asynchronous reset. ``ch_up`` falls, the SDRAM side finishes the burst of four
       in flight, waits for read data in flight, precharges all banks and drives NOP. Then
       both sides of the four crossing FIFOs are held in reset together, and refresh goes
       on while the bit stays 1. Clearing the bit initialises the SDRAM without the
       power-up wait and raises ``ch_up``. Requests that had not completed are lost and
       sent again by their requesters. SDRAM contents, registers and counters are kept.
     - ``sdram_reset_0``, ``sdram_reset_1``
   * - host (``rst_host_n`` and the FIFOs' ``rst_link_n``)
     - ``arst_n`` and ``rst_core_n``, ``SOFT_RESET`` bit 8
     - The bridge pin logic and both sides of both host FIFOs are cleared for 16 core
       cycles. The write that sets the bit is answered after the reset (host protocol
       page). The register bus, registers, counters and all core state are unaffected.
     - ``host_reset``

The plan had one reset per domain. The RTL splits three of them, for these reasons:

* The receive domain has two resets. The committed side of the receive FIFO follows only
  the core reset, so that a lost RXC never moves the committed pointer or the length
  FIFO's write pointer (design review finding 9). The front end is held synchronously as soon as the port
  leaves service and reset asynchronously 255 core cycles later, so a running RXC never
  sees its reset assert in mid-cycle. While the hold is seen, the uncommitted write
  pointer is reloaded from the committed one every cycle.
* The ``clk_sdram`` logic of a controller takes only the board reset, and its pin
  registers take even that on a clock edge, through a synchronized copy. An asynchronous
  channel reset would change the pins between clock edges and could land a WRITE at a
  wrong column (finding 15), and a reset held for long would stop refresh. The channel
  soft reset is therefore the orderly stop above. A core reset alone takes the channel
  through the same stop, because the SDRAM side's FIFO pointers must not move while it
  still reads them.
* The transmit FIFO of each MAC has its write side in ``clk_core``, so the transmit path
  reset is applied in both clocks from one source (``rst_tx_n`` and ``rst_core_n``). The
  frame count strobes of the transmit side and their event toggles take ``arst_n`` only,
  so a transmit reset never produces a spurious count and never takes one that was made.

The clock-loss detector sees a stopped RXC within 20.5 us plus half a period of RXC / 16
(23.7 us at 2.5 MHz), holds the front end at once and resets it 5.1 us later, well within
the 50 us allowed. When the clock returns the detector measures it against ``clk_core``
over one window of 81.92 us, sets the port's speed from it (a register can override the
result), lets the setting settle for 1,024 core cycles and releases the front end. The
worst case from the clock's return to service is about 106 us, against 1 ms. A receive
clock that changes frequency without stopping is caught by the same measurement, which
runs all the time, and is treated as a loss.

Clock crossings
===============

Crossings are confined to the cells below. Every other path between two clocks is an
error, and ``syn/cdc_check.py`` checks the routed design against its rules (platform page).
Each row is per MAC, per SDRAM controller or per chip, as its first column says, and
"x *n*" gives a width in bits or a FIFO's depth and width.

.. list-table::
   :header-rows: 1
   :widths: 30 18 20 32

   * - Crossing
     - From, to
     - Cell
     - Bound or rule
   * - MAC: receive FIFO beats
     - rx(n), core
     - ``tm_sram_2c``
     - read only for frames whose length has crossed
   * - MAC: frame lengths
     - rx(n), core
     - ``tm_afifo`` 128 x 11
     - pushed one cycle after the frame's last beat is written
   * - MAC: free read pointer
     - core, rx(n)
     - ``tm_sync`` x 10, Gray
     - steps of one beat
   * - MAC: RXC / 16
     - rx(n), core
     - ``tm_sync``
     - single bit, edges counted
   * - MAC: front-end hold and reset
     - core, rx(n)
     - ``tm_sync``, ``tm_reset_sync``
     - level, reset 255 cycles after the hold
   * - MAC: speed, XOFF and XON levels
     - core, rx(n)
     - ``tm_cfg_sync`` x 22
     - quasi-static, handshake
   * - MAC: received pause quanta and sequence
     - rx(n), tx
     - ``tm_cfg_sync`` x 18
     - quasi-static, handshake
   * - MAC: FIFO level flags, ``pause_req``
     - rx(n) and core, tx
     - ``tm_sync`` x 3
     - independent levels
   * - MAC: pause clear
     - core, tx
     - ``tm_pulse_sync``
     - one pulse per event
   * - MAC: speed, enable, address, quanta
     - core, tx
     - ``tm_cfg_sync`` x 67
     - quasi-static, handshake
   * - MAC: transmit FIFO
     - core, tx
     - ``tm_afifo`` 32 x 139
     - Gray pointers
   * - MAC: written ``eop`` count
     - core, tx
     - ``tm_sync`` x 6, Gray
     - steps of one frame
   * - MAC: XOFF and pause status
     - tx, core
     - ``tm_sync`` x 2
     - independent levels
   * - MAC: events
     - rx(n) and tx, core
     - ``tm_pulse_sync`` x 8
     - sources at least 84 byte times apart
   * - MAC: receive FIFO error injection
     - core, rx(n)
     - ``tm_pulse_sync`` x 2 (inside ``tm_sram_2c``)
     - one pulse per register write
   * - SDRAM: commands
     - core, sdram(c)
     - ``tm_afifo`` 16 x 32
     - Gray pointers
   * - SDRAM: write beats
     - core, sdram(c)
     - ``tm_afifo`` 16 x 144
     - Gray pointers
   * - SDRAM: read beats
     - sdram(c), core
     - ``tm_afifo`` 16 x 154
     - Gray pointers
   * - SDRAM: write completions
     - sdram(c), core
     - ``tm_afifo`` 16 x 5
     - Gray pointers
   * - SDRAM: stop and read hold requests
     - core, sdram(c)
     - ``tm_sync`` x 2
     - levels answered by the status below
   * - SDRAM: stopped, up, hold acknowledge, refresh overrun
     - sdram(c), core
     - ``tm_sync`` x 4
     - independent levels
   * - SDRAM: capture latency, refresh interval
     - core, sdram(c)
     - ``tm_cfg_sync`` x 16
     - quasi-static, handshake
   * - SDRAM: counter clear
     - core, sdram(c)
     - ``tm_pulse_sync``
     - one pulse per register write
   * - SDRAM: bandwidth counters
     - sdram(c), core
     - ``tm_cfg_sync`` x 96
     - copied together, about every ten core cycles
   * - SDRAM: FIFO flush
     - core and sdram(c)
     - ``tm_reset_sync`` on each side
     - both sides held together by the stop handshake
   * - SDRAM: read capture
     - sdram_rd, sdram
     - none, fixed phase in one PLL
     - 6 ns at the 90 degree end of the range, routed delay checked
   * - Host: command bytes
     - host, core
     - ``tm_afifo`` 16 x 8
     - Gray pointers
   * - Host: answer bytes
     - core, host
     - ``tm_afifo`` 16 x 8
     - Gray pointers
   * - Host: answer path idle
     - host, core
     - ``tm_sync``
     - level
   * - Host: soft reset
     - core, host
     - ``tm_reset_sync``
     - held 16 core cycles
   * - MDIO input
     - pin, core
     - ``tm_sync``
     - sampled at the MDC rising edge, 340 ns after the PHY may drive
   * - RGMII TXC pattern and speed flag (FPGA top)
     - tx, tx90
     - none, falling edge of ``clk_tx90``
     - 6 ns, one PLL
   * - Capture phase step (FPGA top)
     - core, PLL B
     - none
     - direction set a cycle before the step pulse, asynchronous at the PLL
   * - Resets
     - ``arst_n``, every domain
     - ``tm_reset_sync``
     - asynchronous assert, synchronous release

Every synchronizer takes its input straight from one flip-flop, with no logic, clock enable
or synchronous reset between. This holds for each ``tm_sync`` and so for those inside
``tm_pulse_sync``, ``tm_cfg_sync`` and ``tm_afifo``. A decode of two or more flops can pulse
when they change together (a state step such as 01 to 10), and the synchronizer may take
the pulse as a level. The SDRAM read hold request is therefore a flop of its own beside the
hold state, not a decode of it. The flop is normally in the source clock. An input pad also
counts as a flop (the PHY drives MDIO from its own), as does the LOCK output of a PLL, which
is one status signal of the hard macro and no decode in the fabric, and so does a flop of the synchronizer's own clock whose value can change
between its edges, such as a reset synchronizer's output, which asserts asynchronously. The
asynchronous input of ``tm_reset_sync`` may be a gate that combines reset sources, because
such a gate cannot pulse low while its output is high, and a pulse high shorter than two
clock cycles never releases the chain. ``syn/cdc_check.py`` checks the rule on the routed
design, and with ``--structure`` on the synthesized netlist.

Technology wrappers
===================

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Wrapper
     - ASIC body (simulation model)
     - FPGA body
   * - ``tm_sram_1c``
     - compiled macro, ECC, 2-cycle read latency
     - DP16KD blocks, SECDED logic, second-stage register (beats flipped after it)
   * - ``tm_sram_2c``
     - the same with two clocks
     - DP16KD with independent port clocks
   * - ``tm_rf``
     - flop array, no ECC
     - distributed RAM, asynchronous read
   * - ``tm_clk_gate``
     - latch-based ICG, gated clock out
     - clock passed through, enable out
   * - ``tm_clk_div``
     - divided clock out
     - clock passed through, one-cycle enable out
   * - ``tm_sync``, ``tm_reset_sync``
     - library synchronizer cells
     - flip-flop chains

An SRAM wrapper takes the read address at the edge where ``re`` is high and gives the data
two edges later with ``rvalid``. A read and a write of one address in the same cycle of
``tm_sram_1c`` return the old data. Every SRAM wrapper corrects single-bit errors and flags
double-bit errors, counts both in 16-bit saturating counters and keeps the address of the
last error. Memories that store beats (``CODE`` = 1) use the beat's own check bits, so the
beat keeps its protection from the receive FIFO to the core side of the SDRAM controller
and from there to the egress MAC. Other memories (``CODE`` = 0) add their own R + 1 check
bits. Injection flips one or two bits of the next write of the selected memory, and in
``tm_sram_2c`` the request is carried into the write clock by a pulse synchronizer.

Two register-file FIFOs carry corrected data without check bits. The SDRAM controller
checks write beats at its core side and regenerates the check bits of read beats there, so
its crossing FIFOs and the SDRAM itself are covered by the FCS and the header's CRC-8. The
MAC's transmit FIFO carries corrected data and a bad flag, because the correction does not
fit in one ``clk_tx`` cycle at 167 MHz, and the FCS check on the line covers the FIFO.

Logic behind a gate or divider is written with the clock and the enable, so in the ASIC
body the enable is tied high and in the FPGA body the clock is never touched. The ASIC
bodies are kept as simulation models and one regression runs the core with them.

Memories
--------

The SRAMs of the design are listed below. The stored width includes the wrapper's check
bits. The block counts follow from the DP16KD's shapes (512 x 36 to 16K x 1) and agree with
the synthesis runs named in the budgets.

.. list-table::
   :header-rows: 1
   :widths: 28 14 22 8 8 10 10

   * - Instance
     - Wrapper
     - Size (stored width)
     - Code
     - Count
     - DP16KD each
     - DP16KD
   * - MAC receive FIFO
     - ``tm_sram_2c``
     - 512 x 144 (144)
     - beat
     - 4
     - 4
     - 16
   * - Classifier address table
     - ``tm_sram_1c``
     - 512 x 51 (58)
     - word
     - 1
     - 2
     - 2
   * - Classifier occupancy
     - ``tm_sram_1c``
     - 32 x 31 (38)
     - word
     - 1
     - 2
     - 2
   * - Packer staging
     - ``tm_sram_1c``
     - 2,048 x 144 (144)
     - beat
     - 2
     - 16
     - 32
   * - Descriptor next table
     - ``tm_sram_1c``
     - 16,384 x 14 (20)
     - word
     - 1
     - 20
     - 20
   * - Descriptor first-header table
     - ``tm_sram_1c``
     - 16,384 x 12 (18)
     - word
     - 1
     - 16
     - 16
   * - Descriptor queue table
     - ``tm_sram_1c``
     - 32 x 28 (35)
     - word
     - 1
     - 1
     - 1
   * - Reassembler head buffer
     - ``tm_sram_1c``
     - 2,048 x 144 (144)
     - beat
     - 2
     - 16
     - 32
   * - Scheduler state
     - ``tm_sram_1c``
     - 32 x 18 (24)
     - word
     - 4
     - 1
     - 4
   * - Counter RAM
     - ``tm_sram_1c``
     - 64 x 64 (72)
     - word
     - 1
     - 2
     - 2
   * - Trace RAM
     - ``tm_sram_1c``
     - 2,048 x 72 (80), two halves
     - word
     - 2
     - 9
     - 18
   * - **Total**
     -
     -
     -
     -
     -
     - **145**

The register files (``tm_rf``, flop arrays in the ASIC) hold FIFOs and per-queue state.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Register files
   * - MAC (each)
     - length FIFO 128 x 11 and transmit FIFO 32 x 139 (``tm_afifo``), read prefetch 4 x 162
       (``tm_sfifo``)
   * - Classifier
     - port slots 16 x 151, charged credit 32 x 12, returned credit 16 x 12 per side in two
       copies, thresholds 32 x 32, dequeue FIFOs 16 x 15 per side (``tm_sfifo``)
   * - Packer (each)
     - residues 16 x 128 and 16 x 144, positions 16 x 28 (four files), chain tables 64 x 14
       (two), per-channel request files, timers 16 x 17 (two), first-header FIFO 4 x 29 and
       write-data FIFOs
   * - Reassembler (each)
     - queue rows, committed positions 16 x 28, read slots per channel, fill rings 16 x 7
       per channel, channel 1 FIFO of 32 beats (``tm_sfifo``)
   * - SDRAM controller (each)
     - crossing FIFOs 16 x 32, 16 x 144, 16 x 154 and 16 x 5 (``tm_afifo``)
   * - Host
     - host FIFOs 16 x 8, two (``tm_afifo``)

Gates and dividers
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 11 23 22 8

   * - Instance
     - Wrapper
     - Clock
     - Enable or ratio
     - Logic behind it
     - Count
   * - MAC line divider (``tm_mac``)
     - ``tm_clk_div``
     - ``clk_tx``
     - 1, 5 and 50 at 1000, 100 and 10 Mb/s
     - ``tm_mac_tx``, transmit configuration, pause and FIFO read side
     - 4
   * - MDC divider (``tm_host_mdio``)
     - ``tm_clk_div``
     - ``clk_core``
     - ``MDIO_DIV``, 10 at reset and at least 10
     - clause 22 frame engine, MDC and MDIO pins
     - 1
   * - Trace capture gate (``tm_trace``)
     - ``tm_clk_gate``
     - ``clk_core``
     - armed flag
     - ``tm_trace_capture``
     - 1

The RGMII transmit pins are driven on ``clk_tx``. They follow the line steps through a flop
on the divided line clock that toggles at each step, which ``clk_tx`` logic compares with its
own copy, so the pins step in the same cycle with either divider body. MDC and MDIO leave
flops on the divided clock, so each port on a divided clock gets that clock or
its phase at the boundary.

Budgets
=======

.. include:: budgets.rst

.. include:: protocol_models.rst
