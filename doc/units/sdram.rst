SDR SDRAM controller
====================

Each SDRAM channel has its own controller (``tm_sdram_ctrl``, parameter ``CHANNEL``), in
front of one x32 128-Mbit SDR device (4 banks x 4,096 rows x 256 columns, -6 grade rated
for 166 MHz, run at 125 MHz with CAS latency 3). The controller takes requests from the two packers and the two
reassemblers in ``clk_core``, arbitrates them into one command FIFO, and serves them strictly
in that order in ``clk_sdram``. Write data follow their request through a
write-data FIFO, and read beats and write completions come back through two more FIFOs. All
four are ``tm_afifo`` cells (16 entries, register files), so the controller uses no block
RAM.

=================== ============== ==================================================================
Part                Clock          Job
=================== ============== ==================================================================
``tm_sdram_front``  ``clk_core``   request holding registers, arbitration, write-data check, read
                                   check-bit regeneration, completion routing, channel state, read hold
``tm_sdram_poison`` ``clk_core``   poison table, eight beat addresses with a flag per 64-bit half
``tm_sdram_regs``   ``clk_core``   registers and counters (:doc:`../regs/sdram`)
``tm_afifo`` x 4    both           commands (32 bits), write beats (144), read beats (154), completions (5)
``tm_sdram_engine`` ``clk_sdram``  current and next request, commands, initialisation, refresh, drain
``tm_sdram_bank``   ``clk_sdram``  one per bank: open row and the bank's command spacing
``tm_sdram_rdpath`` ``clk_sdram``  DQ transfer from ``clk_sdram_rd``, capture latency tap, beat assembly,
                                   READ addresses for the poison table
=================== ============== ==================================================================

Requests
--------

Each requester port has a one-request holding register, and ``wr_ready`` / ``rd_ready`` is
high while it is empty and ``ch_up`` is high. One request per cycle moves into the command
FIFO, picked by a round robin over {write 0, write 1, read 0, read 1} unless a requester has
flagged an urgent request (next section). A write is picked only when the
previous write's data beats have all been taken, so the write-data FIFO holds beats in the
order of the write commands, and ``wd_ready`` is high only for the side whose write is being
fed. Each beat is registered, checked one 64-bit half at a time with ``tm_secded_fix`` and
written corrected with its byte enables. Uncorrectable beats are written as they came, counted
and reported on ``ev_wecc``. Read beats are given new check bits with ``tm_beat_ecc_enc`` on
their way out.

The front grants only while fewer than ``AHEAD_LIMIT`` (12) granted beats wait to be
performed. The count is kept in ``clk_core``: a read's beats from its grant until they are back
through the read-data FIFO, and a write's beats from its grant until the SDRAM side has taken
them from the write-data FIFO (owed beats, the staged beat and the FIFO's write-side level). The
flag is registered and cleared in the cycle after a grant, so two grants are at least two
cycles apart. A request granted with *a* beats counted therefore has at most *a* < 12 beats of
other requests ahead of it in the engine, however many requesters are busy. Without the limit a
request could wait behind up to 16 bursts in the command FIFO, about 16 us of reads.

The limit is what keeps the data bus busy across the crossing. A beat counts until its effect
on the count reaches the next grant, and the granted request must be in N with its bank
opened before C runs out of beats. Worst cases, taking three edges for each two-flop
synchronizer and the ``tm_fpga_top`` capture latency of 6:

=================================================================== ===================
Step                                                                Time
=================================================================== ===================
READ to its beat in the read-data FIFO (capture latency 6, 4 words) 80 ns
FIFO pointer into ``clk_core`` (three edges) and ``r_valid``        80 ns
count, flag and grant (three ``clk_core`` cycles)                   60 ns
**return: a read beat still counted after its READ**                **220 ns, 7 beats**
grant to ``cmd_has`` in ``clk_sdram`` (three edges, level, flag)    40 ns
N loaded, its bank flags, PRECHARGE, tRP, ACTIVE, tRCD              88 ns
**issue: grant to N ready behind C**                                **128 ns, 4 beats**
=================================================================== ===================

A write beat counts for less (144 ns from its WRITE), so reads set the figure. When the count
falls to 11 and a request waits, at most 7 of the 11 beats have already been performed, so at
least 4 are still ahead of the engine, which covers the 128 ns the new request needs. That
gives 7 + 4 + 1 = 12. A row change in C's own bank or a bus turnaround only slows the beats
down and leaves more of the count ahead. With the limit the full-length runs carried
2,482.2 Mb/s (``full_1518``) and 2,496.7 Mb/s (``full_64``) at the same SDRAM utilisation
as without it (``runs/sdram_request_latency.md``).

A request that enters its holding register waits for its own requester's previous request,
fewer than 12 beats granted before that one, and at most one request of each other requester,
so it has at most 11 + 4 x 32 = 139 beats ahead of it on its channel. The unit test's
``bound`` case checks this bound on every request under saturated traffic. The bound holds
while no requester is urgent. Otherwise a request also waits for every urgent burst granted
meanwhile, and that number has no fixed limit.

Read beats and completions are taken from their FIFOs every cycle and passed on only while
``ch_up`` is high. A read beat spends one cycle in a return register while the poison table
looks up its address, so ``rr_valid`` follows the read-data FIFO by two core cycles. The
completion of a write leaves the SDRAM side one cycle after its last WRITE command, so a read
taken after ``wc_valid`` is behind the write in the command FIFO and sees its data.

Urgent requests
---------------

A 1,518-byte frame of an idle queue is written in about four bursts and read in about four,
one after another, and behind the round robin each of them can wait for a request of every
other requester. The packers and reassemblers therefore mark the requests of idle queues as
express, stamp each with the time its queue became express, and report per channel whether
one is waiting (``wr_urgent``, ``rd_urgent``) and the wait of the oldest (``wr_wait``,
``rd_wait``). The stamps, the flags and
their delays are given in :doc:`../unit_interfaces`.

A holding register is urgent when it is full and its requester's flag is high. Its rank is the
requester's wait, plus ``WRITE_LEAD`` (20 steps, 6.4 us) for a write, as a 9-bit sum that cannot
wrap. While any holding register is urgent, only the urgent one with the largest rank may be
granted, and equal ranks go in round-robin order from the last grant. The lead lets the writes
of a frame pass the reads of the frames that the classifier passed just before it, so the
frame's writes, which depend on one another, are done while those reads fill the channel
(:doc:`../budgets`). The flag covers the requester's
express requests that are still behind its holding register, so a backlog request in that
register inherits the oldest wait and clears the way for them. The rule is strict. While the
chosen register is held back by the data of the previous write, by the beat limit or by a full
command FIFO, nothing else is granted, because any burst granted then would be performed
ahead of it. With no urgent holding register the round robin over all four applies, and its
pointer moves with every grant, urgent or not.

For example, read 0 holds a fresh queue's read with wait 40, write 1 an express burst with
wait 12 (rank 32), and write 0 and read 1 hold backlog requests. Read 0 is granted first, then
write 1, and then the round robin goes on after write 1. Had write 1's burst had wait 25 (rank
45), it would have gone first. Had write 1 held a backlog burst while its packer kept an express
burst with wait 50 behind it, write 1 would have reported wait 50 and gone first.

The four flags and the order of the four ranks (twelve 9-bit compares, kept as a 4 x 4 bit
matrix) are registered in the front, so the compares stay off the grant path and the
arbitration sees both one cycle late. ``rd_taken`` pulses for a reassembler side in
the cycle its read is granted, which the reassembler needs for its limit of one ungranted read
per channel (:doc:`reasm`).

An urgent request waits from its hand-over to its grant for fewer than ``AHEAD_LIMIT`` beats
granted before it, the burst of the last grant, and the bursts granted meanwhile to urgent
requesters with a larger or equal rank, so for at most ``AHEAD_LIMIT`` - 1 + 32 = 43 beats
plus those bursts.

Poison table
------------

The SDRAM stores only the 128 data bits of a beat, so the controller keeps the mark of an
uncorrectable error itself, as memories without spare bits usually do. The write packer sends
a beat that arrived with ``err`` set with poisoned check bits, and the controller's check finds
those halves uncorrectable. ``tm_sdram_poison`` then records the beat's address and a flag for
each bad half that the beat writes (a half whose eight byte enables are all clear keeps its old
bytes and is not marked). When a read beat comes back, the table is looked up with its address,
and each flagged half leaves with the correct code of its data and check bits 1 and 0
inverted, which every SECDED decoder of the design reports as uncorrectable. The reassembler
then finds the error, just as it would have if the SDRAM had kept the check bits.

The beat address comes back through the read-data FIFO with the beat (154 bits wide). The
read path keeps the address of each READ in one of eight slots used in turn, and the READ's
tag carries only the slot number through the capture delay line.

The table has eight entries in flops (``POISON_ENTRIES``). Each entry needs two 20-bit
compares, one for the write and one for the read lookup, so the table costs about 50 LUTs per
entry, and sixteen entries would add about 450 LUTs to each controller
(``runs/ooc/tm_sdram_ctrl.md``). An entry holds a 20-bit beat address ({row, bank, column
/ 4}) and two half flags, and it is free while both flags are clear. A later write clears the
flag of every half that it writes whole (eight byte enables) and clean. A partial clean write
leaves the flag set, because the bytes it does not write are still the bad ones. For example,
a beat poisoned in its high half and then written with byte enables 0x0FFF keeps its mark,
and a second write with 0xFF00 frees the entry. A bad beat that finds all eight entries in use
and no entry of its own is counted in ``POISON[15:0]`` and leaves clean, so its error is lost.
Note that an entry lasts until its beat is written again whole and clean, which for a segment
happens only once the free list hands it out again. One bad input beat takes one or two
entries (it can straddle two stored beats), so the table holds the marks of about four bad
input beats between reuses, and a longer run of errors loses marks. The count shows when that
happens.

A lost mark does not let the error through. The frame keeps the FCS that it arrived with,
and the egress MAC checks it as the frame leaves and sends the last byte of a frame whose FCS
fails with TX_ER (MAC page). The table therefore decides only where TX_ER starts, at the bad
beat while the mark is kept and at the frame's last byte once it is lost. We kept the table
at eight entries because no bound on it could hold every mark. The SDRAM has no spare bits,
a mark per beat for the 16 MB of a channel would take 2 Mbit, and a bound that stalls bad
writes would wait on reads of the marked beats, which can sit behind a paused egress port
for as long as the partner pauses it.

The write side registers the check result before the table is updated, so a mark is in place
two core cycles after the beat enters the write-data FIFO. A read behind that write in the
command FIFO returns its data much later than that, so it always sees the mark. A read that
is ahead of a write of the same beat in the command FIFO returns the old data, but it is looked
up after the write has updated the table, so its mark can be the new one. The requesters
never send such a pair (a segment is read only after its write has completed, and rewritten
only after it has been released), so the table does not order them.

The table is cleared by a core or board reset, but not by a soft reset of the channel. The
SDRAM keeps its contents through a soft reset, and a write that was in flight is sent again
with the same data afterwards, so the marks stay valid. After a board reset the SDRAM is
initialised again and its contents are lost, and a core reset empties the whole buffer, so
nothing written before it is read back.

Commands
--------

The mode register sets a burst of four, sequential, CAS latency 3. A beat is exactly one
READ or WRITE, and its four words go out lowest bytes first with DQM from the byte enables
(no auto precharge, A10 low). A request is served from the current register C while the next
one waits in N. Consecutive beats of one request are issued every 4 cycles, so the data bus
is full, and the three free command slots between them precharge and activate N's bank when
it is another bank. Rows stay open after a request and are closed only for a row change or a
refresh.

Every datasheet figure below is assumed for the -6 part and rounded up to 125 MHz cycles.
``tm_sdram_pkg`` holds the figures in picoseconds and derives the cycles from them, and the
SDRAM models of the unit test and of the top-level testbench check the same figures in
nanoseconds.

============================ ============ ================================================
Spacing                      Cycles       From
============================ ============ ================================================
ACTIVE to READ or WRITE      3            tRCD 18 ns
PRECHARGE to ACTIVE          3            tRP 18 ns
ACTIVE to PRECHARGE          6            tRAS 42 ns
ACTIVE to ACTIVE, one bank   8            tRC 60 ns
ACTIVE to ACTIVE, any bank   2            tRRD 12 ns
last WRITE to PRECHARGE      5            burst of 4, then tWR 2 clocks or 12 ns
last READ to PRECHARGE       4            burst of 4, no data cut
WRITE to READ                4            write burst finished
READ to WRITE                9            CL 3 + burst of 4 + 2 idle bus cycles
AUTO REFRESH to any command  8            tRFC 60 ns
LOAD MODE to any command     2            tMRD, 3 in this controller
============================ ============ ================================================

The two idle bus cycles between a read and a write cover the SDRAM's output turn-off (tHZ
5.4 ns after its last data edge) against the FPGA driving half a cycle ahead of the SDRAM's
clock. One cycle would leave about 1.4 ns of possible overlap.

Command choice
--------------

The engine picks at most one command per cycle, and every command, address and data pin
comes straight from a flop. To keep the choice short, each command's condition is split.
The terms that depend only on the requests and the channel state are computed a cycle
ahead into ready flags:

================ =========================================================================
Flag             Set when
================ =========================================================================
``c_ready``      C is valid, its row is open and the bank's tRCD has passed
``c_pre_ready``  another row is open in C's bank
``c_act_ready``  C's bank is closed
``n_ready``      C's row is open, N is valid in another bank, and fewer than four refreshes
                 are owed
================ =========================================================================

All four also need the engine running, no stop request and no refresh starting. In the
cycle of the command only the bus spacing, the FIFO flags and the bank flags are left. For
example a WRITE goes when ``c_ready``, ``wr_ok``, a beat in the write-data FIFO and, for the
last beat, room for the completion are all there.

The flags are built from the next values of the registers they read, but not from the
command chosen in the same cycle, so a flag can be a cycle out of date after C, N or one of
their banks changes. The settle bits are set by exactly those changes and block the
precharge and activate flags in that cycle. ``c_ready`` needs no settle bit, because after
any such change C's row is either not open or still inside tRCD. The row compare of C
against each bank's row is a register as well, taken from C's next row. The only row
change that can reach C's bank is C's own ACTIVE, which opens C's row, so the engine counts
C as a hit in the cycle after it. Assertions in the engine check the registered compare
against the direct one in every cycle, and every command against its full condition, and
the unit test runs with them.

Two terms are read a cycle early on purpose. ``c_ready`` uses ``c_valid`` from the cycle of
the previous column command, which is harmless because the bus flags block the two cycles
after every column command. The stop request (``down_req``) is taken a cycle early too, so
one more command can leave as a drain starts, and the drain waits for it like any other.
The drain's own condition (no read in flight and no write beat on the pins) is registered
as well, and a command in the cycle it misses holds the drain through ``nop_q``.

The bank machines get every command registered, a cycle late, and load their counters two
less. Their flags still drop in the cycle right after a command, so the spacing is the one
in the table. The one exception is LOAD MODE, after which the next command comes 3 cycles
later instead of 2, which only matters during initialisation.

DQ, its output enable and DQM do not wait for the choice either. The enable and the DQM of
word 0 are set whenever C is a write with ``c_ready`` and ``wr_ok``, whether or not the WRITE
goes in that cycle. ``wr_ok`` keeps this clear of read data and of the DQM of any READ (read
data come 3 cycles after their READ, their DQM 2 cycles after it, and a WRITE follows a READ
by 9 cycles at least), so the SDRAM ignores DQ and DQM in such a cycle.

Refresh and initialisation
--------------------------

A timer owes one AUTO REFRESH per ``REFRESH`` cycles (15.6 us by default, 4,096 rows per
64 ms). Owed refreshes are issued at once when the engine is idle. Under load they wait for
the end of the current request once four are owed, and are issued back to back after a
precharge of all banks. At seven owed, refresh takes the next beat boundary and the request
resumes afterwards. The limit of eight postponed refreshes is therefore never reached, and
a row is never open longer than about 63 us.

After the board reset the pins go to command inhibit with CKE low, then CKE rises and NOP is
driven for 200 us (25,000 cycles), twice the 100 us that the part asks for (assumed), which
also covers parts of the class that ask for 200 us. Initialisation is precharge all, eight AUTO REFRESH and
the mode register, after which ``ch_up`` rises. The unit test measured 0.88 us from clearing
the soft reset bit to ``ch_up``.

Read capture
------------

DQ is captured by the input register in the I/O cell on ``clk_sdram_rd``, a second output of
the ``clk_sdram`` PLL at a build-time phase. The controller loads that register's output into
a ``clk_sdram`` flop on every cycle, a fixed-phase transfer within one PLL. Each READ puts a
tag into a delay line, and the capture latency (``CAPTURE``) picks the stage that is due when
word 0 of the beat is in the transfer flop. Four words make a beat, which goes to the
read-data FIFO with its side, id and last flag.

Take the edge that puts a READ on the pins as 0 ns. The SDRAM clock is ``clk_sdram``
inverted, so the device samples the READ 4 ns later plus the clock-to-pad delay and flight.
With CAS latency 3, word 0 is driven from tAC after the device's second edge after that
until tOH after its third.

====================================================================== ===============
Step (figures marked a are assumed)                                    Time
====================================================================== ===============
device samples the READ: 4 + 2.5 (a, clock to pad) + 0.3 (a, flight)   6.8 ns
word 0 valid at the device: 6.8 + 16 + 5.4 (a, tAC)                    from 28.2 ns
word 0 held at the device: 6.8 + 24 + 2.5 (a, tOH)                     to 33.3 ns
at the input register: + 0.3 (a, flight) + 1.0 (a, input buffer)       29.5 to 34.6 ns
capture edge, 0.5 ns (a) of setup and of hold                          30.0 to 34.1 ns
``clk_sdram`` edge inside the window                                   32 ns (cycle 4)
====================================================================== ===============

The capture edge is placed at 33 ns, 45 degrees after the ``clk_sdram`` edge at 32 ns, which
leaves 3.0 ns early and 1.1 ns late margin. The transfer flop loads at 40 ns (cycle 5), 7 ns
after the capture, so ``CAPTURE`` is 5. The phase may be stepped from 0 to 90 degrees (32 to
34 ns) under the read hold, which keeps the capture edge at or after the ``clk_sdram`` edge and the
transfer at 6 ns or more, and ``CAPTURE`` stays 5 over that range. ``CAPTURE`` counts from the
engine's pin register. In ``tm_fpga_top`` a second register in the I/O cell launches the READ
one cycle after it, so the whole table moves one cycle later and the top builds the
controller with ``PAD_REGS``, which makes the reset value 6. The board-top testbench found
this, because with 5 every read took the word before its own. If bring-up finds the
window a cycle away from this budget, ``CAPTURE`` follows it by whole cycles and the phase
stays within the same range. The unit test swept the phase and latency with these figures
in its board model: latency 5 passed at 0.25, 1.0, 1.5 and 2.0 ns of phase, every other
latency from 3 to 8 failed, and at 3.0 ns no latency passed (``make capture``, seed 1).

Read hold
---------

``CTRL[1]`` asks the SDRAM side to hold reads through a request and acknowledge pair. A read
request that has issued a READ finishes, no new READ is issued, and the acknowledge comes
back once no READ waits for its data. ``rd_held`` is the acknowledge seen in ``clk_core`` while
the request stands. After a release the request is not raised again until the acknowledge
has dropped, so a stale acknowledge can never show as ``rd_held``.

Channel reset
-------------

The soft reset bit, or a core reset alone, makes the core side drop ``ch_up``, empty its
holding registers and ask the SDRAM side to stop. The SDRAM side issues no further column
command, lets the burst of four in flight finish and the read data in flight arrive,
precharges all banks with tRAS and tWR respected, and drives NOP. Only then does it hold its
side of the four FIFOs in reset and acknowledge. The core side then holds its own side in
reset, so both are held together, and releases it when the soft reset bit is cleared. The
SDRAM side is initialised again without the power-up wait and ``ch_up`` rises. While the
channel is down it keeps refreshing, so the bit may be held as long as wanted.

A request that had not completed when ``ch_up`` fell is lost. Its completion and any
remaining read beats are dropped, and a write it had started may have written some of its
beats with their own data, which the requester writes again. A core reset does not move the
core-side FIFO pointers by itself (they take only the board reset), because the SDRAM side
may still be reading them. The SDRAM pins take the board reset synchronously, through a
synchronized copy of it, and a channel reset reaches them only as commands, so no pin
changes between clock edges. ``ev_reinit`` pulses each time ``ch_up`` rises, the first time
after the board reset included.

================ ==================================== ==============================================
Reset            Pins and SDRAM                       Requests and data
================ ==================================== ==============================================
board            inhibit, CKE low, full power-up      everything restarts, SDRAM contents not kept
core alone       stop, precharge, refresh, re-init    lost and sent again, SDRAM contents kept
soft reset bit   stop, precharge, refresh, re-init    lost and sent again, SDRAM contents kept
================ ==================================== ==============================================

Efficiency
----------

A channel moves 32 bits per cycle, 4 Gb/s. At the rated 2.5 Gb/s each channel must carry
62.7% (1,518-byte frames) to 66.4% (64-byte frames) of its cycles as data (budgets page).
The costs around a burst of *n* beats (4*n* data cycles) in this controller are:

* Same direction, next request open or in a bank prepared during the current burst: none.
* Write to read: 3 idle data cycles (CAS latency). Read to write: 2.
* Next request in the same bank on another row: its precharge and activate cannot overlap,
  6 extra cycles after a read and 7 after a write. With segments spread over four banks
  this happens to about one request in four, 1.6 cycles per burst on average.
* Refresh: four refreshes every 62.4 us under load, about 41 cycles per 7,800, 0.5%.

With all four requesters busy and none urgent the round robin gives two writes then two
reads, two turnarounds per four bursts, 1.25 cycles per burst. The urgent order can give more
turnarounds, which the unit test has not measured.

================================= ============ ============ ============== ==================
Traffic                           Burst        Derived      Measured       Busy at 2.5 Gb/s
================================= ============ ============ ============== ==================
1,518-byte frames, 4 requesters   32 beats     97.3%        97.8%          64%
alternating write and read        32 beats     96.4%        97.7%
64-byte frames, 32 queues         about 4      84.4%        85.0%          79%
mixed frames (IMIX)               4 to 32      84 to 97%                   66 to 77%
single beats                      1 beat                    51.5%
================================= ============ ============ ============== ==================

The derived column is 4*n* / (4*n* + *t* + 1.6) less 0.5% of refresh, with *t* = 1.25
turnaround cycles per burst for four requesters and 2.5 for strict alternation, and the last
column is the data share needed divided by the derived efficiency. The measured figures are
higher because the test's pool of ten segments gives fewer row changes than one in four.
Measured figures are from the unit test (``make efficiency``, seed 1, commit 02afb28), saturating requesters over 200 us, none urgent, random banks and
rows from a pool of ten segments, ``SD_DATA`` / ``SD_BUSY``. The test fails if the 32-beat
cases fall below 95% or the 4-beat case below 80%. The burst sizes for real traffic come from
the packers and reassemblers, and only the full-length runs can confirm them.

Results
-------

Out-of-context build with ``make ooc-tm_sdram_ctrl OOC_FREQ=167`` on seeds 1 to 4 (record
in ``runs/ooc/tm_sdram_ctrl.md``, commit 02afb28), targets 67 MHz for ``clk_core`` and
167 MHz for ``clk_sdram``:

====================== ==========================================================
Figure                 Value
====================== ==========================================================
LUT4 (nextpnr)         3,035: 2,163 logic, 392 carry, 320 RAM (crossing FIFOs)
flip-flops             1,780
block RAMs             0
``clk_core``           96.1, 103.0, 101.1 and 101.7 MHz, met on every seed
``clk_sdram``          177.4, 167.5, 178.7 and 176.4 MHz, met on every seed
====================== ==========================================================

The worst ``clk_sdram`` paths are the registered row compare, the command FIFO pop and the
capture latency tap, each with six to nine logic cells (LUTs and carry cells). The ``clk_core`` limit is the round
robin into the command FIFO and the request counters. The build predates the urgent order,
and the front with it has not been built out of context. The crossing from ``clk_sdram_rd`` is
not in this build, because its source is the input register in the FPGA top.

Unit tests
----------

``tests/unit/sdram`` has its own behavioural SDRAM (``tb_sdram_model.sv``) that decodes the
mode register, drives read data only inside its tAC to tOH window with garbage around it, and
checks tRCD, tRP, tRAS, tRC, tRRD, tWR, tRFC, tMRD, the power-up wait and sequence, refresh
owed (never more than eight intervals), input setup and hold, bus contention and every cut
burst. The board model adds the pad, flight and input buffer delays and an input register on
``clk_sdram_rd`` that counts samples inside its setup and hold window. Four requesters send
random requests with random byte enables and stalls, and a reference memory checks every
read word, id, last flag and check bit. ``make test`` runs lint (Verilator and slang), a
four-state Icarus run and the tests below, and ``make mutants`` runs the seeded bugs.

===================== ============================================================================
Test                  Checks
===================== ============================================================================
``random``            400 us of traffic from both sides, then every written block read back
``reset``             soft reset four times in traffic (once held 300 us), an access in the first
                      cycle of ``ch_up``, nothing delivered while it is low, contents kept, read back
``core_reset``        the same with ``rst_core_n`` alone
``board_reset``       board reset in traffic, power-up sequence again, first-cycle access
``ecc``               single and double errors injected into write beats, corrected data, counters,
                      ``ev_wecc``, poisoned check bits on read against a reference table, lost marks
                      counted
``poison``            poisoned halves read back, a bad rewrite joining its beat's entry, clean,
                      partial and half rewrites, 20 bad beats for 6 free entries, ``POISON`` counts,
                      table kept through a soft reset and cleared by a core reset
``capture``           phase and latency sweep under the read hold, then eight phase steps in traffic
``efficiency``        the figures in the table above
``bound``             all four requesters saturated with 16 requests outstanding each and none urgent,
                      32-beat and then random bursts, every request completed within 139 beats of
                      other requests after it was accepted, plus 7 beats for its completion or last
                      beat to come back
``age_order``         all four requesters saturated with 32-beat bursts, and in each of 450 rounds two
                      or three of them given an urgent request. In two of every five of the first 300
                      rounds the waits are at least 21 steps apart. The other three pair a write with
                      a read whose wait is 1 to 19 steps larger, so the write must win by its lead,
                      21 to 40 steps larger, so the read must win, or also 255, so the write must win
                      with rank 275. In the last 150 rounds the write data come at a third of the
                      core rate and both writers are the oldest, so an urgent write is held back by
                      the other side's write data. Every grant made while an urgent register waits
                      must go to the largest rank (wait, plus ``WRITE_LEAD`` for a write), every
                      urgent request must be granted within the bound given under urgent requests,
                      and each of the three lead cases must decide at least 10 grants (20 for the
                      first two)
``urgent_read_taken`` 1,600 us of random traffic with stalls and one request in four urgent. Every
                      ``rd_taken`` pulse must match a read grant of its side, seen at the ready
                      outputs, and each side's pulses must add up to its completed reads
``refresh``           refresh counts idle and saturated at 15.6 and 7.8 us, at most five intervals
                      owed
``xcheck``            Icarus: no unknown control output or pin from 100 ns after reset until
                      ``ch_up``, with the urgent inputs tied low and ``rd_taken`` among the outputs
===================== ============================================================================

The requesters of the testbench report a wait of 128 steps or more as 255, as the packers and
reassemblers do. In ``age_order`` (``make age_order``, commit e1f0452) 594 grants were made
with two or more urgent registers waiting. 58 writes were granted by their lead over a read
with a larger wait, 58 writes at 255 over a read at 255, and 63 reads over a write whose wait
was at most 40 steps below theirs. The longest wait of an urgent request was 135 beats against
its bound of 171 (43 plus 128 beats of older urgent bursts). In ``urgent_read_taken``
(``make urgent_read_taken``, commit e1f0452) the two sides had 2,160 and 2,110 read grants,
each matched by one ``rd_taken`` pulse and one completed read.

The engine's assertions (every command against its full condition, and the registered row
compare against the direct one), the read path's check that no READ address slot is written
while its tag is in flight, and the poison table's check that no beat address is held twice
are on in every test, and a failed one stops the run.

Each test was seen to fail on a seeded bug (``make mutants``, which edits a copy of the RTL,
at commit 3378e47, at 73104b6 for ``read beats not gated by ch_up`` and ``write data not
corrected``, run again after the read return changed, at e864159 for the four poison rows,
and at e1f0452 for the last eight rows):

================================= ===================== =============================================
Seeded bug                        Test                  Failure seen
================================= ===================== =============================================
tRCD gap after ACTIVE removed     ``random``            model: tRCD violated
tWR one cycle short               ``random``            model: tWR violated
no idle bus cycles                ``random``            model: bus contention on DQ
DQM inverted                      ``random``            read data mismatch
pins reset by a channel reset     ``reset``             model: write data not driven
read beats not gated by ch_up     ``reset``             read beat while ``ch_up`` is low
core reset resets clk_sdram       ``core_reset``        ``ch_up`` did not rise in time (full power-up wait)
power-up wait of 20 us            ``board_reset``       model: command within the power-up wait
write data not corrected          ``ecc``               read data mismatch
poison flag never cleared         ``poison``            read beat check bits, a clean half still poisoned
partial write clears the flag     ``poison``            read beat check bits, a poisoned half clean
full table not counted            ``poison``            ``POISON`` shows 0 lost marks, expected 14
bad rewrite takes a second entry  ``poison``            assertion: one beat address held twice
capture tap one stage late        ``capture``           read data mismatch at latency 5
no look-ahead                     ``efficiency``        4-beat efficiency 78.7%, below 80%
refresh urgent at 8 owed          ``refresh``           more than five intervals owed
precharge flag without settle     ``random``            assertion: precharge for C out of turn
bank flag ignores delayed strobe  ``random``            model: tRFC violated
urgent registers in round robin   ``age_order``         write 0 granted while reads 0 and 1 are urgent
rank order never set              ``age_order``         read 0 (rank 25) granted over read 1 (125)
round robin past a held rank      ``age_order``         read 0 granted while write 1 is urgent
write lead dropped                ``age_order``         read 0 (wait 52, rank 52) granted over write
                                                        0 (wait 36, rank 56)
write rank in 8 bits              ``age_order``         read 1 (rank 86) granted over write 0 (wait
                                                        255, rank 275)
lead given to reads               ``age_order``         read 0 (wait 52) granted over write 0 (wait
                                                        36)
``rd_taken`` sides swapped        ``urgent_read_taken`` ``rd_taken[0]`` low with a side 0 read grant
``rd_taken`` from write grants    ``urgent_read_taken`` ``rd_taken[0]`` low with a side 0 read grant
================================= ===================== =============================================

Two more were tried and found equivalent. Leaving the drain before the banks are closed
changes nothing, because the drain ends only after the last write beat, when every bank may
already be precharged, so the precharge of all banks goes out in the same cycle. A tRCD of
2 cycles changes nothing either, because a bank machine takes an ACTIVE a cycle late and
holds its flag low in between, so no READ or WRITE can follow an ACTIVE sooner than 3 cycles.

Five more seeded bugs cover the urgent order. ``age_order`` runs on the grant of the round
robin alone (``age_round_robin``), on a wait order that is always empty (``age_unordered``) and
on a grant to another register while the first urgent one is held back (``age_lenient``).
``urgent_read_taken`` runs on ``rd_taken`` of the wrong side (``taken_side``) and on a pulse for
write grants (``taken_writes``). Only ``age_lenient`` has a recorded result, caught by
``age_order`` at commit 242f836, and the other four have no failure line on record.

Not covered here: the ``clk_sdram_rd`` to ``clk_sdram`` transfer against routed delays (it
needs the FPGA top), the pin-level timing of the real part, a read and a later write of the
same beat in flight together (the unit test never sends such a pair, so the order of the
poison mark is not exercised), and line coverage, which was not measured.
