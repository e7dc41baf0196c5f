The budgets below are derived from the design's sizes. Where a run has measured a
figure, the run is named next to it, and the README's results table is the place where
the latest measured figures are kept.

Classifier cycles per frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame of *L* bytes costs ceil(*L* / 16) beats, one header beat and one arbitration
cycle in the classifier. Four ports at line rate offer one frame per port every
(*L* + 20) x 8 ns (preamble, SFD and gap included), so the classifier load is

  load = (ceil(*L* / 16) + 2) x 20 ns / ((*L* + 20) x 8 ns / 4)

======== =================== =============== ======
*L*      Cycles per frame    Offered (Mpps)  Load
======== =================== =============== ======
64       6                   5.95            71%
65       7                   5.92            83%
128      10                  3.38            68%
1,518    97                  0.325           63%
======== =================== =============== ======

The worst case is a frame one byte longer than a multiple of 16, and 65 bytes gives the
highest load, 83%. The classifier therefore keeps up with line rate at every length,
provided the lookups of the next frame overlap the current transfer. With a serial
lookup (about 6 more cycles per frame) 64-byte frames would need 12 cycles, 143% of the
classifier, which was design review finding 5.

Receive FIFO pause headroom
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive FIFO holds 512 beats (8 KB). XOFF is sent when the occupancy passes 3 KB, and
XON when it falls below 1.5 KB. After the occupancy passes 3 KB, the FIFO can still
receive:

==================================================== ==================
Contribution                                         Bytes
==================================================== ==================
our frame in transmission, which the pause must wait 1,542
the pause frame with preamble and gap                84
cable and PHY delay, both ways (assumed 1 us at 1 Gb/s)  125
partner's frame in transmission                      1,542
partner's reaction time, 1,024 bit times at 1 Gb/s   128
**total**                                            **3,421**
==================================================== ==================

Frames are stored as whole beats, so a 65-byte frame takes 80 bytes of FIFO. At that
worst rounding, 3,421 bytes of traffic need 4,210 bytes of FIFO, which is within the
5,120 bytes above the XOFF threshold. The byte counts do not depend on the speed,
because frame and reaction times scale with the bit time, and the cable delay in bytes is
smaller at 10 and 100 Mb/s. Below 1 Gb/s the FIFO is drained 64 times faster than
it fills, so it only reaches XOFF when the core itself is backed up.

DRAM load and efficiency
~~~~~~~~~~~~~~~~~~~~~~~~

The rated 2.5 Gb/s of frames is written and read once each, plus a 4-byte header per
frame. Striping halves this per channel. A channel moves 32 bits per 125 MHz cycle, 4
Gb/s raw.

=============== =================== ================== ===================
Frames          Written per channel Read per channel   Data cycles needed
=============== =================== ================== ===================
1,518 bytes     1.253 Gb/s          1.253 Gb/s         62.7%
64 bytes        1.328 Gb/s          1.328 Gb/s         66.4%
IMIX (7:4:1)    1.290 Gb/s          1.290 Gb/s         64.5%
=============== =================== ================== ===================

Overhead per burst of *n* beats is the row change (precharge and activate, 6 cycles,
hidden behind the previous burst when it used another bank), the bus turnaround (9
command cycles from a READ to a WRITE, 2 of them with the bus idle, and 4 from a WRITE to
a READ), and refresh (one refresh of about 12
cycles per 15.6 us, under 1%). A burst takes 4*n* data cycles.

* 1,518-byte frames fill blocks quickly, so bursts are mostly 32 beats. Even with no
  overlap of row changes, efficiency is 128 / (128 + 6 + 5) = 92%, and the channel is busy
  for 68% of its cycles.
* 64-byte frames spread over all 32 queues give each queue one 68-byte packet every
  7.0 us, so each visit of the writer or the reader finds only about four beats. A
  four-beat burst with a row change that is not hidden and a turnaround costs 16 + 6 + 3
  cycles, 64% efficiency, which is not enough for 66.4% of data cycles. The controller must
  therefore open the next burst's row while the current burst transfers (four bank
  machines and a look-ahead of one request), which brings the overhead to about 3 cycles
  and the efficiency to about 84%, 79% busy. This is the budget's tightest case and the
  full-length run with 64-byte frames over 32 queues is the test that decides it.

Residue flushes add traffic only when a flushed beat is later completed. Under load, a
queue's residue is flushed only at the flush limit (8 us), and with 32 queues at 2.5 Gb/s
a queue's next 64-byte frame arrives after 7.0 us and completes the beat first. The
early flush (1 us) applies only when the DRAM writer of that side has been idle for the
flush time, which does not happen under the rated load. Design review finding 2
computed 6.25 Gb/s for flushing every residue, which this rule avoids.

Latency of a 1,518-byte frame on an idle queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget is 20 us from the frame's last byte in at the pins to its first byte out.
The frame is held whole in the receive FIFO (store and forward at the MAC), so every
step below starts after the last byte has arrived.

================================================ ============ ================== =========
Step                                             Rest idle    Others at 2.5 Gb/s Overload
================================================ ============ ================== =========
FCS check, commit, frame count crossing          0.1 us       0.1 us             0.1 us
Wait in the classifier (one frame per other port) 0           3 x 1.94 us        3 x 1.94 us
Transfer, 97 beats                               1.94 us      1.94 us            1.94 us
Writer: last block written (32 beats + overhead) 1.1 us       + 1 burst per channel ahead
                                                              (1.1 us)
Residue flush                                    1 us (idle)  up to 8 us         up to 8 us
Write performed, commit, crossings               0.3 us       0.3 us             0.3 us
Reader: last block fetched                       1.1 us       + 1 burst per channel ahead
                                                              (1.1 us)
Egress start, transmit FIFO, preamble            0.4 us       0.4 us             0.4 us
Total, estimate                                  about 6 us   about 19 us        about 19 us
                                                                                    plus the receive
                                                                                    FIFO wait
================================================ ============ ================== ==============

With the rest of the buffer idle, the residue flush (1 us after the frame's end) overlaps
the writes of the full beats, so the estimate is about 6 us. With the other ports at the
rated load, a residue is normally completed by the next frame of its queue, but an
idle queue's residue waits for the flush limit. An aged residue goes ahead of backlogged
full beats, the same priority as an idle queue's first burst, so it waits at most one
burst per channel after the limit. The loaded estimate is therefore 0.1 + 5.8 + 1.9 +
8 + 1.1 + 0.3 + 1.1 + 0.4, about 19 us, which is within 20 us but with little margin.
We keep the flush limit a register (8 us default) so that it can be lowered for this
case. Under overload the frame can also wait in its own port's receive FIFO behind up to
3 KB of other frames that are paused there (24 us at 1 Gb/s), which is outside the
buffer's control and is recorded, not bounded, by the latency test.

Block RAMs and LUTs
~~~~~~~~~~~~~~~~~~~

The ECP5 DP16KD holds 18 Kbit, as 512 x 36, 1K x 18, 2K x 9, 4K x 4, 8K x 2 or 16K x 1.

=========================== ===== ===================================== ============ ============
Unit                        Count Memories                              Blocks each  Requirement
=========================== ===== ===================================== ============ ============
MAC                         4     receive FIFO 512 x 144                4            4
Classifier                  1     address table, occupancy              see unit     4
Write packer                2     staging 2,048 x 144                   16           16
Descriptor manager          1     next 16K x 20, first header 16K x 18, 37 to 39    34
                                  queue state
Reassembler                 2     head buffers 2,048 x 144              16           16
Egress scheduler            4     state                                 1            1
SDRAM controller            2     crossing FIFOs in distributed RAM     0            2
Host, registers, counters   1     counter RAM                           1            4
Trace                       1     trace RAM 2,048 x 144                 16           16
=========================== ===== ===================================== ============ ============

With ECC, the two descriptor tables need 20 blocks (16,384 x 20 as 16K x 1) and 16 to 18
blocks (16,384 x 18), so the descriptor manager needs 37 to 39 blocks rather than the
requirement's 34. The synthesis report is the figure that counts, and it is recorded in
the README with its run.

Pins, clocks and PLLs
~~~~~~~~~~~~~~~~~~~~~

=========== =================================================== ====== ======== =======
Bank, side  Interface                                           Pins   Bank has VCCIO
=========== =================================================== ====== ======== =======
7, left     RGMII ports 0 and 1 (24), MDC, MDIO, PHY resets 0, 1 28     48       2.5 V
2, right    RGMII ports 2 and 3 (24), PHY resets 2, 3            26     48       2.5 V
6, left     SDRAM channel 0                                     56     64       3.3 V
3, right    SDRAM channel 1                                     56     64       3.3 V
0, top      host FIFO (15), oscillator, board reset             17     56       3.3 V
=========== =================================================== ====== ======== =======

That is 183 of the package's 365 user I/O: the requirements' 177 interface pins, the
oscillator, the board reset and four PHY resets. Ten clocks use ten of the sixteen
primary clock nets, and two of the four PLLs are used.

External interface timing
~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: timing_budgets.rst
