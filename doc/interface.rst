Interface
=========

This page says what can be seen at the prototype's pins and registers. The pins and
their banks are listed in :doc:`pins`, and the internal unit interfaces in
:doc:`unit_interfaces`.

Ethernet ports
--------------

Each of the four ports is an RGMII interface to a PHY running at 1000, 100 or 10 Mb/s.
The PHY's receive clock delay must be on and its transmit clock delay off, because the
prototype shifts TXC by 90 degrees itself.

A port receives every frame addressed to any destination. A frame is accepted when its
FCS is correct, it carries no receive error, and its length from destination address to
FCS is 64 to 1,518 bytes, or 1,522 bytes with one VLAN tag. Every other frame is dropped
and counted. A frame is forwarded unchanged, FCS included, to the egress port chosen by
the classifier, and frames of one queue leave in the order they arrived. Frames of
different queues of one egress port leave in the order the scheduler chooses.

Flow control
~~~~~~~~~~~~

A port sends an XOFF pause frame (MAC control opcode 0x0001 to 01-80-C2-00-00-01, with the
port's source address and the configured quanta) when its receive FIFO holds more than
3 KB or admission asks it to, and repeats it before the quanta run out while the
condition holds. It sends an XON (quanta 0) when the FIFO holds less than 1.5 KB and
admission no longer asks. Pause frames are sent only between frames.

A pause frame received on a port stops that port's transmitter at the next frame
boundary for quanta x 512 bit times at the port's speed. Received pause frames are
consumed and never forwarded. A loss of the port's receive clock clears a received pause.

Receive clock loss and speed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port whose RXC stops is taken out of service within 50 us without affecting the other
ports or the frames already received. When RXC returns, the port measures it, sets its
speed and is back in service within 1 ms. A change of RXC frequency without a gap is
handled the same way. The speed can also be forced by register.

Management
~~~~~~~~~~

MDC and MDIO are shared by the four PHYs (addresses set by board straps) and driven by a
clause 22 master in the global registers. MDC runs at 2.5 MHz.

.. include:: host_protocol.rst

Registers
---------

A register address is 16 bits. Bits 15 to 12 select the unit and bits 11 to 0 the byte
address inside it. Registers are 32 bits wide and word aligned.

===== ===================================
Unit  Contents
===== ===================================
0     global registers
1 - 4 MAC of port 0 to 3
5     classifier and admission
6, 7  write packer of side 0, 1
8     descriptor manager
9, 10 reassembler of side 0, 1
11    egress schedulers (bits 9 and 8 select the port)
12,13 SDRAM controller of channel 0, 1
14    trace
15    counters
===== ===================================

.. include:: regs/global.rst
.. include:: regs/mac.rst
.. include:: regs/classifier.rst
.. include:: regs/packer.rst
.. include:: regs/desc.rst
.. include:: regs/reasm.rst
.. include:: regs/sched.rst
.. include:: regs/sdram.rst
.. include:: regs/trace.rst
.. include:: regs/counters.rst

Requests that meet
------------------

REQUESTS_THAT_MEET
