Trace registers
===============

Unit 14 (``RB_TR``). Every register is 32 bits. Addresses that are not listed read 0 and ignore
writes, and bits not listed read 0. A data register read is acknowledged within 4 cycles, every
other access in 1.

============= ============== ====== ========== ===========================================================
Offset        Name           Access Reset      Description
============= ============== ====== ========== ===========================================================
0x000         CTRL           RW     0          [6:4] group, [8] trigger on value, [9] trigger on events, [12] store only changed samples. Write 1 to [0] to arm, to [1] to stop, to [2] to force a trigger (these read 0). A write with both [0] and [1] set stops and does not arm. A write with [0] and [2] set arms and forces the trigger of that capture
0x004         STATUS         RO     3          [1:0] phase (0 filling the pre-trigger part, 1 waiting for the trigger, 2 after the trigger, 3 complete), [2] armed, [26:16] RAM address of the trigger sample
0x008         PRETRIG        RW     1024       [10:0] samples kept before the trigger sample
0x00C         READ_ADDR      RW     0          [10:0] RAM word to read. A write also fetches that word into DATA0 to DATA4
0x010 + 4 *k* DATA[*k*]      RO     0          Fetched word: DATA0 to DATA3 are sample bits [32k+31:32k], DATA4 [15:0] is the cycles since the previous stored sample. Reading DATA4 moves READ_ADDR on by one and fetches that word
0x024         FIRST          RO     0          [10:0] RAM address of the oldest sample of the capture, PRETRIG samples before the trigger sample
0x040 + 4 *k* VALUE[*k*]     RW     0          Trigger value, sample bits [32k+31:32k]
0x050 + 4 *k* MASK[*k*]      RW     0          Trigger mask, 1 compares the sample bit with VALUE
0x060, 0x064  EVENT_MASK     RW     0          Events 31 to 0 and 63 to 32 that trigger
============= ============== ====== ========== ===========================================================

CTRL, PRETRIG, VALUE, MASK and EVENT_MASK are read by the capture engine in every cycle, so they
should only be changed while the unit is not armed. A forced trigger, whether written with the
arm or later, is taken once the PRETRIG samples are stored. The trace RAM is two memories for
``MEM_CTL``: bits 71:0 of a word (``MEM_TR_RAM``, 0x38) and bits 143:72 (0x39). The delta of the first sample stored after
arming is 0, and a delta saturates at 0xFFFF.
