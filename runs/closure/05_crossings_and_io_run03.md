# Crossing and interface checks on the routed run 03

The routed design of the HeAP run of commit c373509, seed 1 (`build/run03/fpga/seed_1`),
was checked with the reworked `syn/cdc_check.py` and the new `syn/io_timing.py`. Both now take
their net delays from `syn/net_delays.py`, which nextpnr runs on the routed JSON:

    NET_DELAYS_OUT=delays.tsv nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
      --json build/run03/fpga/seed_1/routed.json --lpf syn/tm_fpga_top.lpf --run syn/net_delays.py
    python3 syn/cdc_check.py --report .../report.json --netlist .../routed.json \
      --delays delays.tsv --lpf syn/tm_fpga_top.lpf --phase-range -4:4 --list
    python3 syn/io_timing.py --netlist .../routed.json --delays delays.tsv --report .../report.json

The delay file took 99 s and 321,557 pins. 6,143 nets have no routing in the loaded design and
are left out. The twenty that the script printed are carry outputs with no load.

## Why the check changed

The earlier check walked nextpnr's detailed report. On this run it passed with 1,511
crossings and no failure, but the report leaves out the read nets of distributed RAM, so it
never saw the MAC's frame-length store (`u_rx_buf.u_len`, a `tm_rf` written in `clk_rx` and
read in `clk_core`), and it saw 394 of the 1,116 FIFO storage reads. Its delay per pin was also the arrival time
along the worst path, not the net's delay, so a path through several cells counted the same
routing more than once. The check now walks the routed netlist and asks nextpnr for each
net's delay.

| Rule | Before | After |
|---|---|---|
| synchronizer input | 363 | 363 |
| configuration copy | 650 | 650 |
| dual-clock FIFO storage read | 394 | 1,116 |
| reset synchronizer assertion | 28 | 36 |
| TXC pattern into `clk_tx90` | 12 | 12 |
| SDRAM read transfer | 64 | 64 |
| PLL phase step | 0 | 2 |
| unlisted | 0 | 72 |
| total, failures | 1,511, 0 | 2,315, 72 |

The 72 failures are the frame-length store of each MAC (18 paths per MAC into `cur_len` and
`first_beat`), which the dual-clock FIFO rule does not cover because the store is not a
`tm_afifo`. Once it becomes one, the existing rule covers it by the cell names (`u_rf`
storage beside a `u_wptr_sync`). The slowest bounded crossing is the read FIFO of
controller 0 into reassembler 0's fill registers, 11.66 ns against 19.8.

```
read transfer at step -4 (0.00 ns after clk_sdram): 64 paths, latest 1.66 ns (bound 7.50), earliest 0.66 ns (bound 0.40)  PASS
read transfer at step +0 (1.00 ns after clk_sdram): 64 paths, latest 1.66 ns (bound 6.50), earliest 0.66 ns (bound -0.60)  PASS
read transfer at step +4 (2.00 ns after clk_sdram): 64 paths, latest 1.66 ns (bound 5.50), earliest 0.66 ns (bound -1.60)  PASS
cdc_check.py: 2315 crossings, 72 failures
```

All nine steps pass. The build setting is 4 eighths of a VCO cycle (1.0 ns), read from the
PLL's parameters, and step 0 of the register (0 ns) is the tightest for hold.

## Interfaces

`syn/io_timing.py` passes every interface but one. SDRAM channel 1's write data leave fabric
registers that the placer put up to 5.2 ns of routing from their pads, against 2.0 ns in the
budget:

```
    u_sdram1.g_dq[9].u_pad         late 5.18 early 2.27 from u_sdram1.g_dq[9].out_q_TRELLIS_FF_Q
SDRAM 1 write data                 fabric        5.18    1.95   -3.18    4.65  FAIL
```

Channel 0's write data have 0.01 ns of setup margin left. Both want their output registers
held beside the pads, or moved into the I/O cells. The full table is in
`doc/timing_budgets.rst`.

## Bitstream

`ecppack --compress` packed the run 03 configuration (`tm_fpga_top.config` of seed 1) into a
1,632,918-byte bitstream in 29 s. It was not committed. `make bitstream` does the same for
the committed seed once that seed's timing passes.

## Not checked

The checks ran on the run 03 routing, which has neither the register slices nor the MAC's
new frame-length FIFO. The assumed cell delays are not compared with nextpnr's own cell
timing.
