# Top-level cases with the ASIC wrapper bodies

With the ASIC bodies (`make test-asic`) on commit bfc4a58, `rxc_speed` and `rxc_speed_change`
failed, and `boot_single_reset` (one power-on pulse) sent a 43-byte garbage frame from port 0 at
1.47 us. The FPGA bodies passed all three. We compared the two bodies of every wrapper. The
SRAM and register file bodies give the same read latency, the same old-data rule for a read
and write of one address, and the same random contents at time zero. The FPGA `tm_sram_1c`
writes one edge late behind a bypass, and `SPLIT` only moves the correction of a beat word
across the output register, so neither is visible at the ports. `tm_sync` is the same in both.
The two causes were in the divider and in how a reset reaches logic behind a gated clock.

## 10 and 100 Mb/s transmit

The MAC drives its RGMII pins on `clk_tx` and found the start of each nibble from `line_step`,
the enable output of its `tm_clk_div`. The FPGA body gives a one-cycle enable every `ratio`
cycles there, but the ASIC body gates the clock and ties `en_out` high, because logic behind
a gated clock needs no enable. With the ASIC body the pins saw a nibble start on every cycle,
so `phase` never left 0 and TXC and TX_CTL were wrong at 10 and 100 Mb/s. The frames sent at
those speeds were lost or late, which the egress checker reports as an order fault.

We fixed it in `tm_mac`. A flop on the line clock now toggles at each line step, and the pin
logic in `clk_tx` takes a step where the toggle differs from its own copy. That is the same
cycle as the old `step_q` with either body, and the divider keeps its ASIC contract. Making
the ASIC `en_out` follow the pulse would also have worked, but it would add an enable mux to
every flop behind the gated clock in silicon.

The MAC unit tests (`tests/unit/mac`, all 16) were also run with the ASIC bodies of
`tm_sync`, `tm_reset_sync`, `tm_rf`, `tm_clk_div` and `tm_sram_2c` swapped in:

```
before  FAIL tx_100         3104850 ns ERROR: 19 frames not transmitted
        FAIL pause_rx_100   1448540 ns ERROR: 8 frames not transmitted
        FAIL clock_loss     1032101 ns ERROR: 1 frames not transmitted
after   PASS (16 of 16)
```

## Single power-on pulse

The harness raises `arst_n` for one evaluation and then pulls it low, so the board reset has a
falling edge. The synchronized reset nets do not always have one. A `tm_reset_sync` chain
starts with random contents, and when its output starts low it never falls. Flops on a free
clock are then reset at their first clock edge, but flops behind a clock gate that is closed
during reset see neither an edge of the reset nor of the clock. With the ASIC divider, the
line clock of each MAC stops while `rst_txp_n` is low, so the transmit engine left reset with
random state and sent the frame of `0xcb` bytes. Silicon applies an asynchronous reset by
level, so this is a fault of the simulation model, and the FPGA bodies never close a clock.

The ASIC `tm_reset_sync` model now starts with its chain released (simulation only), so the
first assertion of its reset input is a falling edge of its output, as a four-state power-up
gives. This covers every gated clock, including the trace gate, which has no reset input.
We first tried holding the divider's gate open while its reset is low instead. The boot case
then passed at 40 seeds, but a single-pulse copy of `trace_arm_force` failed at seed 32 of 40
("capture not complete within 200 us (STATUS 0x3070005)"), because the capture engine behind
the closed trace gate was not reset either.

The `clk_asic` and `clk_fpga` wrapper tests now hold a reset low from time zero and check that
the counters behind a closed gate and behind a held divider start from their reset value.
With the previous ASIC reset synchronizer the test fails:

```
FAIL 48000 count behind the closed gate 7 after a single reset
FAIL 48000 count behind the divider 7 after a single reset
tb_clk: 3203 checks, 3 errors
```

The same change is planted by `tests/unit/wrappers/seed.py`.

## Results

| Run | Bodies | Before (bfc4a58) | After |
|---|---|---|---|
| `rxc_speed`, own seed | ASIC | fail, egress.order | pass |
| `rxc_speed_change`, own seed | ASIC | fail, egress.order | pass |
| `boot_single_reset`, seed 1 | ASIC | fail, 43-byte frame at 1.47 us | pass |
| `boot_single_reset`, seeds 1 to 40 | ASIC | 14 pass, 26 fail | 40 pass |
| `rxc_speed`, seeds 1 to 40 | ASIC | | 40 pass |
| `rxc_speed_change`, seeds 1 to 40 | ASIC | 40 fail | 40 pass |
| `trace_arm_force` with one power-on pulse, seeds 1 to 40 | ASIC | | 40 pass |
| `boot_single_reset`, seeds 1 to 40 (`make test-boot`) | FPGA | | 40 pass |
| `make test-asic` | ASIC | | 49 pass, 3 fail |
| `make test` | FPGA | | 49 pass, 3 fail |
| MAC unit tests | ASIC | 13 pass, 3 fail | 16 pass |
| MAC unit tests | FPGA | | 16 pass, lint and parameter checks pass |
| `tests/unit/wrappers/run.sh` | both | | 16 pass |
| `tests/unit/wrappers/seed.py` | both | | 22 of 22 planted bugs caught |
| `make lint`, `make sim-4state` | FPGA | | pass |

Before the change, the 26 boot failures were stray frames without a preamble, frames that the
testbench never sent and extra `tx_ok`, `tx_fcs` and `pause_tx` counts, on every port. The
single-pulse copy of `trace_arm_force` is not a committed case. The three failures of
`make test-asic` and `make test` are the same cases with the same messages with both bodies,
and with the ASIC bodies before the change as well (`rx_fifo_poison`, `sdram_reset_0` and
`sdram_reset_1`). They are recorded in `runs/testbench.md`.

The "after" column is the RTL of commit 2aada5b. The runs were made with `make test-asic
TB_JOBS=4`, `make test TB_JOBS=4`, `make test-boot TB_JOBS=4`, and for the ASIC seed sweeps
`python3 tb/run_tests.py --known-fail tests/known_fail.txt --bin build/tb_asic/obj/tm_tb
--out <dir> --jobs 4 --seeds 40 <case>`. The "before" column used a copy of the ASIC binary
built from bfc4a58.

## MAC out of context

The toggle puts an XOR of two flops in front of the `phase` reset, where a flop was before. We
placed the MAC alone (`syn/ooc/ooc.sh tm_mac 67 <dir> clk_core=67 clk_tx=167 clk_rx=167`, as
`make ooc-tm_mac` does) on seeds 1 to 8, on bfc4a58 and on 2aada5b.

| Seed | `clk_tx` before | after | `clk_rx` before | after | `clk_core` before | after |
|---|---|---|---|---|---|---|
| 1 | 187.1 | 172.0 | 185.1 | 190.3 | 104.3 | 99.9 |
| 2 | 176.4 | 160.1 | 195.7 | 190.4 | 101.8 | 101.8 |
| 3 | 174.2 | 183.7 | 180.6 | 193.8 | 103.9 | 100.8 |
| 4 | 192.9 | 179.7 | 193.8 | 198.4 | 98.8 | 102.0 |
| 5 | 185.2 | 180.1 | 193.5 | 200.0 | 101.5 | 103.1 |
| 6 | 174.5 | 179.5 | 192.3 | 206.5 | 100.4 | 99.0 |
| 7 | 176.6 | 187.7 | 193.2 | 195.3 | 95.2 | 101.4 |
| 8 | 170.9 | 180.5 | 193.7 | 185.0 | 102.4 | 100.4 |

Figures in MHz, targets 167, 167 and 67 MHz. After the change `clk_tx` misses on seed 2
(160.1 MHz) and meets on the other seven. nextpnr reports 3,596 LUT4 and 2,211 flip-flops
against 3,586 and 2,210 before. The worst `clk_tx` path of seed 2 is the one that was already
worst before, from `phase` through its increment, the step multiplexer and the TX_CTL compare:

```
Info: 2.30 ns logic, 3.94 ns routing        (seed 2 after)
Info: 2.32 ns logic, 3.35 ns routing        (seed 2 before)
```

The logic depth is the same, so we take the miss as placement spread, but it is a miss on one of
the four seeds that the unit is placed on and stays open.

## Not covered

The `tests/unit/mac` makefile lists neither `tm_secded_locate.sv` nor `tm_secded_flip.sv`, so
its lint stops at a missing module. We ran it with both files added to `RTL` on the command
line. The MDIO engine behind its divider takes `rst_core_n`, which comes from a
`tm_reset_sync`, so the same change covers it, but no top-level case uses MDIO after a single
pulse. With the FPGA body, the crossing cells on the MAC line clock (transmit configuration,
pause state, FIFO read side) run at the full `clk_tx` rate, and with the ASIC body at the
divided rate. No case showed a difference from it, and we did not look for one.
