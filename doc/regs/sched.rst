Egress scheduler registers
==========================

Unit 11 (``RB_SC``). Address bits 9 and 8 select the port, so port *p*'s registers are at
0x100 x *p* plus the offsets below. Every register is 32 bits. Addresses that are not listed
read 0 and ignore writes, and bits not listed read 0. A quantum or deficit access is
acknowledged within 10 cycles (26 in the first 16 cycles after reset), and every other
register two cycles after the request.

============= ============== ====== ======= ==============================================================
Offset        Name           Access Reset   Description
============= ============== ====== ======= ==============================================================
0x00          MODE           RW     0x00    [7:0] bit *c* set: class *c* is strict, clear: DRR
0x04          STATUS         RO     0       [2:0] DRR class whose turn it is, [3] that class's deficit is
                                            in the working register, [4] state RAM initialised
0x40 + 4 *c*  QUANTUM[*c*]   RW     1,536   [15:0] bytes added to class *c*'s deficit at each of its turns
0x60 + 4 *c*  DEFICIT[*c*]   RO     0       [16:0] deficit of class *c* in bytes
============= ============== ====== ======= ==============================================================

A quantum of 0 gives its class no credit, so the class never sends while it is DRR. The
deficits are not cleared by a change of MODE.
