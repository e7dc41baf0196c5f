Reassembler registers
=====================

Units 9 and 10 (``RB_RA0`` + side). Every register is 32 bits. Addresses that are not listed
read 0 and ignore writes, and bits not listed read 0. Queue *q* is the local queue 0 to 15 of
the side, that is global queue 16 x side + *q*. Positions are stream byte positions modulo
2\ :sup:`28`. A per-queue register is read through the reassembler's engine and is
acknowledged within 5 cycles, and within 21 cycles in the first 16 cycles after reset. Every
other register is acknowledged in the second cycle. The response leaves from a register.

============== ============= ====== ========== ===============================================================
Offset         Name          Access Reset      Description
============== ============= ====== ========== ===============================================================
0x000          CTRL          RW     0x1        [0] fetch enable. While 0 no new read is sent. Reads already
                                               requested, and reads lost to a channel reset, still complete.
0x004          STATUS        RO     0          [0] initialised, [1] lookup waiting for ``lk_ready``, [2] release
                                               waiting for ``rl_ready``, [4:3] read request waiting on channel
                                               1, 0, [6:5] ``ch_up`` of channel 1, 0 as registered in the unit
0x008          HDR_ERR       RW     0          [15:0] headers that failed the check, saturating. A write clears.
0x00C          SKIP          RW     0          [15:0] segments skipped after a header error, saturating. A write
                                               clears.
0x010          TX_ECC        RW     0          [15:0] egress beats with an uncorrectable error, poisoned
                                               beats included, saturating. A write clears.
0x100 + 16 *q* Q_COMMIT[*q*] RO     0          committed position *C*
0x104 + 16 *q* Q_FETCH[*q*]  RO     0          fetched position *F*
0x108 + 16 *q* Q_ARRIVE[*q*] RO     0          arrived position *A*
0x10C + 16 *q* Q_READ[*q*]   RO     0          read position *R*, the header of the pending packet
0x200 + 4 *q*  Q_STATE[*q*]  RO     0          [0] committed data seen, [1] current segment known, [2] previous
                                               segment held, [3] first header of the current segment known,
                                               [4] header read, [5] skipping, [6] ``pkt_avail``, [7] header
                                               being parsed, [9:8] read slot in use on channel 1, 0, [11:10]
                                               read lost on channel 1, 0, [22:12] length of the pending packet
0x300 + 4 *q*  Q_SEG[*q*]    RO     0          [13:0] current segment, [29:16] previous segment
============== ============= ====== ========== ===============================================================

A write to a counter clears it, and an event in the same cycle as the write is not counted.
The per-queue registers show the state as the engine sees it in the cycle of the read, so
two registers of one queue read one after the other can belong to different moments.
