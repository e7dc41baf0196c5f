Egress scheduler registers
==========================

Unit 11 (``RB_SC``). Address bits 9 and 8 select the port, so port *p*'s registers are at
0x100 x *p* plus the offsets below. Every register is 32 bits. Addresses that are not listed
read 0 and ignore writes, and bits not listed read 0 and ignore writes. A quantum, deficit,
level or rate access goes through the state RAM and is acknowledged within 10 cycles (42 in
the first 32 cycles after reset), with shaping on or off. Every other register is
acknowledged two cycles after the request.

============= ============== ====== ======= ==============================================================
Offset        Name           Access Reset   Description
============= ============== ====== ======= ==============================================================
0x00          MODE           RW     0x00    [7:0] bit *c* set: class *c* is strict, clear: DRR
0x04          STATUS         RO     0       [2:0] DRR class whose turn it is, [3] that class's deficit is
                                            in the working register, [4] state RAM initialised
0x08          SHAPE          RW     0x00    [7:0] bit *c* set: class *c* is shaped by its bucket
0x40 + 4 *c*  QUANTUM[*c*]   RW     1,536   [15:0] bytes added to class *c*'s deficit at each of its turns
0x60 + 4 *c*  DEFICIT[*c*]   RO     0       [16:0] deficit of class *c* in bytes, [17] resume flag: the
                                            class's next turn adds no quantum
0x80 + 4 *c*  LEVEL[*c*]     RW     0       [17:0] bucket level of class *c* in bytes, two's complement
0xA0 + 4 *c*  RATE[*c*]      RW     0       [9:0] M, bytes added per refill, [12:10] E, a refill adds M
                                            only in rounds that are a multiple of 2\ :sup:`E`, [17:13] B,
                                            refills add only while the level is below the cap, 0 for
                                            B = 0 and (B + 1) x 2,048 otherwise
============= ============== ====== ======= ==============================================================

A quantum of 0 gives its class no credit, so the class never sends while it is DRR. The
deficits are not cleared by a change of MODE.

The rate of class *c* is M x 1.5625 Mb/s / 2\ :sup:`E` of frame bytes, without preamble and
gap. M = 0 stops the refills. LEVEL reads back the bucket as the last refill, charge or write
left it, and bits 31 to 18 read 0, not the sign. A reset sets every LEVEL and RATE to 0, so
software writes RATE again after a reset before it sets the class's bit in SHAPE. A lower B
leaves a higher level as it is, so software writes LEVEL after it. The scheduler's page gives
the refill timing, the resolution, the burst bound, the line rate that results and examples.
