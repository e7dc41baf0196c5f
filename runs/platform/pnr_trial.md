# Trial place and route, seed 1

The netlist of `runs/platform/synth_pack_first.md`, with the two black-box instances of the
still-empty `tm_desc` and `tm_trace` deleted (nextpnr refuses them), placed and routed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf syn/tm_fpga_top.lpf --placer static
--seed 1 --detailed-timing-report`. This is a flow trial and not a closure result: two units are
missing and their outputs are undriven.

## Router

The first attempt used the default router1. After 86,000 iterations and about 50 minutes it
still had 229,000 arcs to route and was slowing down, so it was stopped. router2 on the same
placement had 136 overused wires after 21 iterations and finished the whole run in 19 min 25 s
(2.9 GB). The flow now passes `--router router2`.

## Timing

Every clock except `clk_tx90` and the host clock misses. nextpnr reported no hold violation.

| Clock | Achieved MHz | Required MHz | Worst path |
|---|---|---|---|
| clk_core | 36.33 | 50 | reassembler engine to its row RAM read logic, 27.5 ns |
| clk_sdram | 82.56 | 125 | channel 0 reset flop to channel 1 engine, 12.1 ns |
| clk_tx | 91.05 | 125 | MAC 2 transmit FIFO valid through a carry chain to TX_CTL |
| clk_rx0 to clk_rx3 | 86.21, 89.49, 82.38, 98.66 | 125 | receive buffer XOFF compare (carry chain) to its write pointer |
| clk_tx90 | 147.15 | 125 | TXC retime flop to the TXC ODDR, 3.4 ns |
| clk_host | 117.30 | 60 | RXF# sampling to RD# |

The paths are in the units. The `clk_sdram` path crosses from one channel's reset to the other
channel's engine, which spans the die.

## Clock crossings

`syn/cdc_check.py` on this run listed 1,505 crossings and found every one under a rule and its
bound: 650 configuration copies, 394 reads of dual-clock FIFO storage, 363 synchronizer inputs,
64 SDRAM read transfers (1.6 to 2.0 ns against 5.8 ns), 22 reset synchronizer assertions and 12
TXC retimes. Getting there took three fixes to the checker, each found on this run: DP16KD in
its 36-bit mode writes both data halves on port A, nextpnr names the launching clock of a
combinational net after its latest input rather than marking it asynchronous, and reset nets
that nextpnr promotes are missing from the detailed report, so the driver's clock event is
used for them.

## Pads

Trellis warned that DRIVE can be set on 3.3 V pins only, so the 2.5 V groups now carry only a
slew rate. The 156 pad registers and DDR cells were all in IOLOGIC.

## Not checked

The bitstream was not packed, and no other seed was run.
