# Board-top testbench: first run, the capture latency fix and the planted fault

`make test-board` runs `tm_fpga_top`, the top that the bitstream is built from, at its
package pins: the PLLs and their phase step, the RGMII DDR cells and TXC pattern, the SDRAM
clock, command registers, DQ tristate and capture on `clk_sdram_rd`, and the host FIFO pad
registers. The harness, models and reference model are those of the `tm_chip` bench, and the
pin models and ECP5 cell models are described in the board-top section of
`doc/verification.rst`. All runs below were on the shared machine with at most three cores.

## First run: every SDRAM read one cycle early

At commit 91a3ae6 (the bench, before any RTL change) `board_smoke` delivered no frame. Every
port took its 40 frames in, the SDRAM pins showed reads, and nothing left an egress port:

```
FAIL tb.timeout     t=3806.176 us: every expected frame at its egress port not reached within 3000 us
MEASURE sdram0 pin edges=475522 min_setup_ns=4.00 min_hold_ns=4.00 read_beats=6648
MEASURE sdram1 pin edges=475522 min_setup_ns=4.00 min_hold_ns=4.00 read_beats=4376
RESULT FAIL board_smoke: 1 failures, first tb.timeout: every expected frame at its egress port not reached within 3000 us
```

With the same `CAPTURE` of 5 written under one read hold and the counters read back after the
traffic, `HDR_ERR` counted 76 and 79 on the two sides, `SKIP` 71 and 77, and `TX_OK` of
port 0 stayed 0. `CAPTURE` 6 written the same way delivered all 160 frames with every counter
as the reference model has it.

The cause is in the board top. The SDRAM engine drives its command and DQ pins from its own
pin registers, and `CAPTURE` counts from the edge that loads a READ into them. The `tm_chip`
bench and the unit test put the SDRAM model straight on those registers. `tm_fpga_sdram_io`
registers every command, address, DQM and DQ pin a second time in the I/O cells
(`OFS1P3DX`, and `TRELLIS_FF` beside the DQ pads), so on the board the READ reaches the
device one cycle later, its data come back one cycle later, and the reset value of 5 took
the word before each beat. Writes were not affected, because data and command move together.
The read budget counted from the I/O register's edge and named the transfer edge as cycle 5
from there, which is cycle 6 from the engine's register.

The fix (commit a2ca4e5) gives `tm_chip` a parameter `SDRAM_PAD_REGS`, which the controllers
add to the `CAPTURE` reset value, and `tm_fpga_top` sets it, as it already did for the host
pins with `HOST_PAD_REGS`. `tm_chip` alone still resets to 5, so `make test` and the unit
tests are unchanged. The register page, the controller's unit page and the read budget now
say which register the count starts from.

| `board_smoke` | Frames delivered | Counters | Result |
|---|---|---|---|
| 91a3ae6, `CAPTURE` resets to 5 | 0 of 160 | `HDR_ERR` 76 and 79 with 5 written under traffic | fail |
| a2ca4e5, `CAPTURE` resets to 6 | 160 of 160 | every compared counter as the reference model has it | pass |

## Bring-up of the bench itself

These were faults of the bench, found and fixed before the commits above or after them:

* The Yosys library's `TRELLIS_IO` compares `T` with z, and Verilator stops with
  "Unsupported: tristate in top-level IO". The project's pad model is read first.
* The first PLL model declared its phase shift with an initializer inside a loop, which SV
  runs once, so every output had no shift and the capture edge measured 0 ps instead of
  1,000 ps. The `capture` action's comparison of the measured edge caught it.
* `arst_n` is low from time 0 with no falling edge, so in simulation a flop on a PLL clock
  takes its asynchronous reset only at its first clock edge, and an SDRAM engine assertion
  fired at 0.723 us on the random state before it. The device holds such a flop in reset from
  the start, so the assertions are now off until the power-on reset ends.
* `board_reset` failed on the SDRAM model's power-up check, because the command already in the
  two pin registers reached a model that had just been power-cycled, and then on a frame cut
  by the reset. The models now see no SDRAM edge and decode no frame while `board_reset_n` is
  low, as the `tm_chip` build does.
* Run on the board top, the `tm_chip` case `rxc_speed_change` failed on the TXC check
  (`port 0 TXC period 40000 ps at 1000 Mb/s, expected 8000 ps`). The check expected the new
  receive speed at once, while the MAC keeps its transmit speed until it has measured the new
  clock. The check now takes the speed from the TXC period and fails a period that is no
  RGMII speed or a speed change inside a frame (f78cbcd).

## Results at commit f78cbcd

`make test-board TB_JOBS=3`, 276 s of wall time in all. The board cases:

| Case | Simulated | Wall | Frames | What the pins showed |
|---|---|---|---|---|
| `board_smoke` | 924 us | 11.1 s | 160 | four ports at 1000 Mb/s, TXD and TX_CTL 2.00 ns before and after each TXC edge, SDRAM commands 4.00 ns either side of the device edge |
| `board_speed_1000` | 1,317 us | 17.8 s | 60 | port 1: 49,272 TXC cycles checked, period 8 ns, high 50.0% |
| `board_speed_100` | 2,679 us | 22.1 s | 16 | port 1: 26,686 TXC cycles, period 40 ns, high 50.0%, setup 14.00 ns, hold 6.00 ns |
| `board_speed_10` | 1,563 us | 16.7 s | 4 | port 1: 1,238 TXC cycles, period 400 ns, high 50.0%, setup 102.00 ns, hold 98.00 ns |
| `board_capture_sweep` | 2,243 us | 26.2 s | 432 | capture edge 0 to 2,000 ps after `clk_sdram` in steps of 250 ps, 8,864 to 10,680 read words at each of the nine positions, `CAPTURE` 6 |
| `board_registers` | 807 us | 10.2 s | 5 | 249 host transactions through the pad registers, `CAPTURE` 6 on both channels |
| `board_reset` | 2,039 us | 25.6 s | 275 | the read waiting at the bridge answered after the release, both SDRAMs initialised again |

The harness self-test passed as well, and so did the 39 `tm_chip` cases that read no signal
inside the chip (listed in `mk/board.mk`), the longest `hdr_corrupt` in 53 s. Of the other
12 of the 51 case files, 11 stop with `RESULT ERROR` or fail their own check for want of core signals
(first-cycle and clear-all checks, `STATUS` sources, the classifier's enqueue log), and
`registers` expects `CAPTURE` to reset to 5, which `board_registers` replaces. The seven
board cases also passed at seeds 1 to 3 (`run_tests.py --seeds 3`, 21 of 21, 123 s). Every bridge output changed with a `usb_clk` rising
edge. `make test-board-smoke` took 225 s from an empty build folder (3.5 minutes of Verilator
and compiler with two jobs, 12 s of simulation), and it now runs in `make ci`.

## Planted faults

`make test-board-fault` swaps the RXD nibbles at the IDDRX1F outputs in a copy of
`tm_fpga_rgmii_io.sv`. It caught the fault at 0a63408 and again at b6ca3d6 (217 s with the
build):

```
<     IDDRX1F u_iddr (.D(rxd_pin[i]), .SCLK(rxc), .RST(1'b0), .Q0(rxd[i]), .Q1(rxd[i + 4]));
>     IDDRX1F u_iddr (.D(rxd_pin[i]), .SCLK(rxc), .RST(1'b0), .Q0(rxd[i + 4]), .Q1(rxd[i]));
```

The link status between frames repeats one nibble, so every port still came into service,
but no frame passed the MACs' checks and none was written to SDRAM:

```
FAIL tb.timeout     t=3806.176 us: every expected frame at its egress port not reached within 3000 us
MEASURE sdram0 pin edges=475522 min_setup_ns=4.00 min_hold_ns=4.00 read_beats=0
RESULT FAIL board_smoke: 1 failures, first tb.timeout: every expected frame at its egress port not reached within 3000 us
planted fault caught
```

A capture latency one too low or one too high, written with the `capture` action at position
+2 in a case like one step of the sweep (seed 71, 12 frames per port), gave no frame at the
egress ports with 5 and with 7 (`tb.timeout` in the drain), against 48 delivered with 6 at
every position of the sweep.

## Not run or not checked

* The RTL and the cell models have no delays. Pad delays, routing and the DELAYG's delay are
  not simulated. Each setup and hold is measured from the launching edge at the pins and
  compared with the budget's figures plus its skews, so a routed margin is still only
  `make io-timing`'s. The ODDRX1F's own pipeline latency is not modelled.
* The PLL model follows the pin plan's assumed conventions for CPHASE, the step size and the
  direction of PHASEDIR. The bench shows that the RTL and the model agree, not that the
  silicon does. Its lock takes about 0.8 us, much less than a device's.
* The soft-reset first-cycle checks, the clear-all outcome, the `STATUS` source comparison and
  the worst-case latency alignment need core signals, which the board build does not read,
  so `rx_reset_0` to `rx_reset_3`, `tx_reset`, `sdram_reset_0`, `sdram_reset_1`,
  `counters_clear_all`, `selftest_clear`, `selftest_status` and `latency_worst` ran on
  `tm_chip` only. The full-length cases did not run on the board top.
* MDIO saw only its pull-up (no PHY answers), and `phy_reset_n` and `usb_siwu_n` are not
  checked.
* Drift of `usb_clk`, and the bridge's clock stopping, were not tried.
