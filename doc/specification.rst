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
---------

We follow one 1,518-byte frame from port 1 to port 2 to show the flow.

1. MAC 1 receives the frame on its RXC, checks the FCS and length, packs it into 16-byte
   beats with SECDED check bits and writes it into its 8 KB receive FIFO. At the end of
   the frame it stores the frame length in a length FIFO and steps a Gray-coded count of
   committed frames, which the core clock samples. A bad frame is dropped by rewinding the
   write pointer, so the core never sees it.
2. The classifier picks the frame when its turn in the port round robin comes and the
   staging ring of the target queue has credit for the whole frame. It has already looked
   up the destination address (egress port 2) and the class (say 5, from the VLAN
   priority) while the previous frame was moving, so it sends the 4-byte header beat and
   the 95 frame beats in 97 core cycles to the packer of side 1, which owns ports 2 and 3.
3. The packer rotates every beat by the queue's byte offset, merges it with the queue's
   residue beat, regenerates the check bits, and writes full beats into the queue's 2 KB
   staging ring. Queue 21 (port 2, class 5) happened to stand at segment offset 1,100, so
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
   checks the FCS and the check bits on the way out and sends the frame unchanged.

Formats, unit ports and their handshakes are given in :doc:`unit_interfaces`. What the
outside world sees at the pins and registers is in :doc:`interface`.

Units
-----

======================================= ===== ================= ======================================
Unit                                    Count Clocks            Main memories
======================================= ===== ================= ======================================
RGMII MAC (``tm_mac``)                  4     rx(n), tx, core   receive FIFO 512 x 144 dual-clock SRAM,
                                                                length FIFO and transmit FIFO register files
Classifier and admission                1     core              address table, queue occupancy
(``tm_classifier``)
Write packer (``tm_packer``)            2     core              staging 2,048 x 144 (16 queues x 2 KB)
Descriptor manager (``tm_desc``)        1     core              next table and first-header table,
                                                                16,384 entries each, queue state
Read reassembler (``tm_reasm``)         2     core              head buffers 2,048 x 144
Egress scheduler (``tm_egress_sched``)  4     core              per-queue state
SDR SDRAM controller (``tm_sdram_ctrl``) 2    sdram, sdram_rd,  crossing FIFOs (register files)
                                              core
Host bridge (``tm_host``)               1     host, core        host FIFOs, counter RAM
Trace capture (``tm_trace``)            1     core              trace RAM 2,048 x 144
======================================= ===== ================= ======================================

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
------

================ ===================== ================================ =====================================
Clock            Frequency             Source                           Used by
================ ===================== ================================ =====================================
``clk_osc``      25 MHz                oscillator, ball B3              PLL references
``clk_tx``       125 MHz               PLL A                            MAC transmit paths
``clk_tx90``     125 MHz, +90 degrees  PLL A                            RGMII TXC output cells
``clk_core``     50 MHz                PLL A                            all core units
``clk_sdram``    125 MHz               PLL B                            SDRAM controllers, output registers
``clk_sdram_rd`` 125 MHz, build phase  PLL B                            SDRAM read data input registers
``clk_rx0..3``   125, 25 or 2.5 MHz    PHY RXC, balls P6, N6, P27, N27  MAC receive front ends
``clk_host``     60 MHz                bridge CLKOUT, ball C17          host side of the bridge
================ ===================== ================================ =====================================

The ten clocks use ten of the sixteen primary clock nets and two of the four PLLs.
``clk_tx`` and ``clk_sdram`` come from different PLLs and are treated as unrelated to each
other and to ``clk_core``. The pin, bank and clock plan of the board is in :doc:`pins`.

Resets
------

Every clock domain has its own reset, asserted asynchronously and released synchronously
through ``tm_reset_sync``. The board reset input and the lock outputs of both PLLs form
``arst_n``, which resets every domain. The other sources act on one domain each. No
interface accepts a transfer while the logic behind it is in reset: its ready (or
``ch_up``) is held low.

=============== ============================== ==============================================================
Domain          Reset sources                  Effect of this reset alone
=============== ============================== ==============================================================
core            ``arst_n``                     Whole buffer emptied: queues, segments, occupancy and counters
                                               cleared, the free list rebuilt (0.33 ms), registers to reset
                                               values. Because every other domain is reset with it, this is
                                               the board reset.
rx0 to rx3      ``arst_n``, clock-loss         Frames already committed in the receive FIFO stay and are
                detector, rx soft reset bit    delivered. The frame being received is discarded. The port's
                                               received pause is cleared in the tx domain. Counters and
                                               registers keep their values. The other ports and the buffer
                                               are not affected.
tx              ``arst_n``, tx soft reset bit  Frames being sent are cut short (the PHY sees a frame error).
                                               The MACs' core sides drop the rest of any frame that was
                                               entering a transmit FIFO. Queues keep their packets.
sdram0, sdram1  ``arst_n``, channel soft reset The controller finishes its burst, precharges and drives NOP
                bit                            before the reset takes effect, flushes both sides of its
                                               crossing FIFOs, initialises the SDRAM again and raises
                                               ``ch_up``. Requesters issue their lost requests again. No
                                               data are lost because the SDRAM keeps its contents.
host            ``arst_n``, host soft reset    The bridge's host-side logic and its FIFOs are cleared, so a
                bit                            command in progress is lost without an answer. The register
                                               bus and all core state are unaffected.
=============== ============================== ==============================================================

The clock-loss detector holds a port's receive domain in reset within 50 us of its RXC
stopping. The committed frame count, its Gray copy and the committed write pointer are
outside that reset, so the core sees no jump. When the clock returns the detector
measures it against ``clk_core`` for about 100 us, sets the port's speed from it (a
register can override the result) and releases the front end, which reloads its
uncommitted write pointer from the committed one. A receive clock that changes frequency
without stopping is caught by the same measurement, which runs all the time, and is
treated as a loss.

Clock crossings
---------------

Crossings are confined to the cells below. Every other path between two clocks is an
error, and ``syn/cdc_check.py`` checks the routed design against this list.

================================ =============== =================== ==========================================
Crossing                         From, to        Cell                Bound
================================ =============== =================== ==========================================
Receive FIFO data                rx(n), core     ``tm_sram_2c``      read only behind the committed frame count
Committed frame count            rx(n), core     Gray count,         steps of one frame; routed delay below one
                                                 ``tm_sync``         core period
Receive FIFO read pointer        core, rx(n)     Gray, ``tm_sync``   steps of one beat
Frame lengths                    rx(n), core     ``tm_rf``           written before the frame count steps
Received pause quanta            rx(n), tx       handshake           held until acknowledged
Transmit FIFOs                   core, tx        ``tm_afifo``        Gray pointers
SDRAM command, write data        core, sdram(c)  ``tm_afifo``        Gray pointers
SDRAM read data, completions     sdram(c), core  ``tm_afifo``        Gray pointers
Read capture                     sdram_rd, sdram fixed phase         one PLL, checked at every permitted phase
Host FIFOs                       host, core      ``tm_afifo``        Gray pointers
Configuration                    core, others    ``tm_cfg_sync``     quasi-static, handshake
Injection and event pulses       any             ``tm_pulse_sync``   toggle, one pulse per source event
Clock-loss toggle                rx(n), core     ``tm_sync``         single bit
Resets                           any             ``tm_reset_sync``   asynchronous assert, synchronous release
================================ =============== =================== ==========================================

Technology wrappers
-------------------

================================ ============================================ ================================================
Wrapper                          ASIC body (simulation model)                 FPGA body
================================ ============================================ ================================================
``tm_sram_1c``                   compiled macro, ECC, 2-cycle read latency    DP16KD blocks, SECDED logic, output register
``tm_sram_2c``                   the same with two clocks                     DP16KD with independent port clocks
``tm_rf``                        flop array, no ECC                           distributed RAM
``tm_clk_gate``                  latch-based ICG, gated clock out             clock passed through, enable out
``tm_clk_div``                   divided clock out                            clock passed through, one-cycle enable out
``tm_sync``, ``tm_reset_sync``   library synchronizer cells                   flop chains
================================ ============================================ ================================================

An SRAM wrapper takes the read address at the edge where ``re`` is high and gives the data
two edges later with ``rvalid``. A read and a write of one address in the same cycle
return the old data. Every SRAM wrapper corrects single-bit errors and flags double-bit
errors, counts both in 16-bit saturating counters and keeps the address of the last
error. Memories that store beats (``CODE`` = 1) use the beat's own check bits, so the beat
keeps its protection from the receive FIFO to the SDRAM controller and from the
controller to the egress port. Other memories (``CODE`` = 0) add their own SECDED bits.
Injection flips one or two bits of the next write of the selected memory, and the
request is carried into the write clock by a pulse synchronizer.

Logic behind a gate or divider is written with the clock and the enable, so in the ASIC
body the enable is tied high and in the FPGA body the clock is never touched. The ASIC
bodies are kept as simulation models and one regression runs the core with them.

The memories and the gates and dividers of the design are listed below.

==================================== ================ =============== ======= ============
Instance                             Wrapper          Size            Code    Count
==================================== ================ =============== ======= ============
MAC receive FIFO                     ``tm_sram_2c``   512 x 144       beat    4
MAC length FIFO                      ``tm_rf``        128 x 12        none    4
MAC transmit FIFO                    ``tm_afifo``     64 beats or     none    4
                                     (``tm_rf``)      fewer
Classifier address table             ``tm_sram_1c``   see unit page   word    1
Classifier occupancy                 ``tm_sram_1c``   32 entries      word    1
Packer staging                       ``tm_sram_1c``   2,048 x 144     beat    2
Descriptor next table                ``tm_sram_1c``   16,384 x 14     word    1
Descriptor first-header table        ``tm_sram_1c``   16,384 x 12     word    1
Reassembler head buffers             ``tm_sram_1c``   2,048 x 144     beat    2
Scheduler state                      ``tm_sram_1c``   see unit page   word    4
SDRAM crossing FIFOs                 ``tm_afifo``     64 or fewer     none    4 per channel
Host FIFOs                           ``tm_afifo``     16              none    2
Counter RAM                          ``tm_sram_1c``   128 x 32        word    1
Trace RAM                            ``tm_sram_1c``   2,048 x 144     word    1
MAC transmit speed divider           ``tm_clk_div``   ratio 1, 5, 50          4
MDC divider                          ``tm_clk_div``   ratio 20                1
Trace capture gate                   ``tm_clk_gate``                          1
==================================== ================ =============== ======= ============

Budgets
-------

.. include:: budgets.rst

Protocol models
---------------

.. include:: protocol_models.rst
