Every figure marked (a) is assumed from the data sheet of the device class named, and has
not been checked against a particular part. The board figures (flight time 0.3 ns, skew
between traces of one bus 0.1 ns) are assumed as well. The FPGA I/O figures (a) are the
ECP5 family's external switching characteristics for speed grade 8 as we assume them:
output register clock to pad 3.5 to 5.4 ns from a global clock, input register setup 0 ns
and hold 2.7 ns without the input delay, setup 1.2 ns and hold 0 ns with it, generic
DDR X1 centred input setup and hold 0.6 ns each, and output skew between pins of one bank
of 0.4 ns.

**RGMII receive (1 Gb/s, 4 ns per edge).** The PHY's receive clock delay is on (RGMII-ID
class PHY), so it presents data centred on RXC with at least 1.2 ns of setup and 1.2 ns
of hold at its pins (a). The board adds up to 0.1 ns of skew. The IDDRX1F capture on
RXC in centred mode needs 0.6 ns each side (a), which leaves 0.5 ns of margin on each
side. At 10 and 100 Mb/s the window is 40 or 400 ns wide.

**RGMII transmit (1 Gb/s).** TXD and TX_CTL leave ODDRX1F cells on ``clk_tx``, and TXC
leaves an ODDRX1F on ``clk_tx90``, 2 ns later. The PHY's transmit delay is off, and it
needs 1.0 ns of setup and 0.8 ns of hold (a). With 0.4 ns of output skew and 0.1 ns of
board skew the margins are 0.5 ns of setup and 0.7 ns of hold.

**SDRAM command, address and write data (125 MHz, 8 ns).** All leave I/O registers on
``clk_sdram``. The SDRAM clock is ``clk_sdram`` inverted, driven by an ODDRX1F, so the
SDRAM samples 4 ns after the launch edge, give or take the difference between the
register and ODDR clock-to-pad delays (0.4 ns, a). The x32 SDR SDRAM at the -7 grade
needs 1.5 ns of input setup and 0.8 ns of hold (a). Setup margin is 4 - 0.4 - 0.1 - 1.5
= 2.0 ns and hold margin 4 - 0.4 - 0.1 - 0.8 = 2.7 ns.

**SDRAM read capture (CL3).** Take the READ launch edge as 0. The SDRAM clock reaches the
device at 4 ns plus the clock-to-pad delay (2.5 ns, a) plus flight (0.3 ns), so the READ
is sampled at 6.8 ns. With a CAS latency of 3 the device drives the data from tAC = 5.4 ns
after its second clock edge after the READ (22.8 ns) and holds it until tOH = 2.5 ns after
the third (a), a 5.1 ns window at its pins. With 0.3 ns of flight and 1.0 ns of input
buffer delay (a) the window at the input register runs from 29.5 to 34.6 ns. The register
needs 0.5 ns each side (a) from ``clk_sdram_rd``, so the capture edge may fall between
30.0 and 34.1 ns. We place it at 33.0 ns, 45 degrees after the ``clk_sdram`` edge at 32 ns,
which leaves 3.0 ns of early and 1.1 ns of late margin. The captured word then moves into
``clk_sdram`` at 40 ns, 7 ns later, which is a path inside one PLL that nextpnr times, and
the capture latency register's reset value (5) names that ``clk_sdram`` edge. Bring-up may
step the phase from 0 to 90 degrees (capture between 32 and 34 ns), a range that keeps the
capture edge after the ``clk_sdram`` edge at 32 ns, so the transfer keeps at least 6 ns.
The capture latency register is set to match the phase, and reads are held while it
steps. The assumed delays carry about 1 ns of uncertainty, which is why the phase is a
build setting and a register rather than a fixed design value.

**Host FIFO (60 MHz, 16.67 ns).** CLKOUT enters on a primary clock pin and clocks the I/O
registers directly. The bridge (USB 2.0 FIFO bridge, synchronous 245 mode, FT232H class)
needs RD#, WR#, OE# and write data 8 ns before its clock edge and 0 ns after (a), and
drives RXF#, TXE# and read data from 1 to 7.15 ns after its edge (a). Outputs arrive at
most 5.4 + 0.3 = 5.7 ns after the edge, 11.0 ns before the next one, so the setup margin
is 3.0 ns and the hold margin 3.5 + 0.3 = 3.8 ns. Inputs can change 1 + 0.3 = 1.3 ns after
the edge at the FPGA pin, which is less than the input register's 2.7 ns hold without
the input delay. The host inputs therefore use the input delay, with which the register
needs 1.2 ns of setup and 0 ns of hold: the hold margin is 1.3 ns and the setup margin is
16.67 - 7.15 - 0.3 - 1.2 = 8.0 ns.

**MDIO.** MDC runs at 2.5 MHz from a divider enable on ``clk_core``, so MDIO is driven and
sampled on core-clock edges hundreds of nanoseconds away from MDC edges and needs no
budget beyond the PHY's 10 ns setup and hold (a).
