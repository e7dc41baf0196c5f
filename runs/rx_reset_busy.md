# Receive soft reset of a busy port: a false frame start

The shaping reset cases were extended to every receive port after the release run of 1.1
(commit 2b5f844). `shape_reset_rx_3` failed with a length error counted on port 3, where the
specification drops the frame being received at a receive soft reset without a count. A case
without shaping, `rx_reset_busy` (port 3 at a third of its line, the other ports loaded),
showed the same on seeds 2 and 5 of 5, with the testbench and RTL of release 1.0 (commit
a60efbf) as with 1.1 (dd89fa2), so the defect was in 1.0:

```
FAIL counters       t=1303.568 us: rx_fcs[3] is 1, the reference model has 0
RESULT FAIL rx_reset_busy: 1 failures, first counters: rx_fcs[3] is 1, the reference model has 0
```

## Cause

A copy of the RTL with `$display` lines in `tm_mac_rx` (not committed) showed the sequence on
port 3. The front end left its hold and reset at 905.61 us with the PHY in the middle of a
frame: the first byte after the input registers left reset was 0x3E with RX_DV high. The
receiver stayed idle through that frame's data until a data byte of 0xD5 at 906.85 us, which
it took as an SFD. It then received the 173-byte tail of the frame and counted an FCS error
at its end. At 10 and 100 Mb/s a data nibble D does the same.

A first change armed the start only after RX_DV had been seen low. It did not help, because
the input register holds RX_DV low while it is in reset, so the flag was set in the first
cycle after reset from the reset value. Requiring a low RX_DV from the line instead broke the
frame that starts in the first RXC cycle after reset (`rx_reset_0` to `rx_reset_3`).

## Fix

While idle, a byte other than preamble (0x55) or SFD (0xD5), or below 1 Gb/s a nibble other
than 5 or D while the receiver hunts for the SFD, now disarms the start until RX_DV falls
(`tm_mac_rx`, one flip-flop and its logic). A frame whose preamble begins in the first cycle
after reset is still taken. A reset that ends exactly on a run of 0x55 bytes followed by 0xD5
inside a frame's data would still start a false frame.

## Results

| Run | Before (2b5f844) | After |
|---|---|---|
| `rx_reset_busy`, own seed | fails, `rx_fcs[3]` 1 | passes |
| the same case on seeds 1 to 6 | fails on seeds 2 and 5 | passes on all six |
| `shape_reset_rx_3`, own seed and seeds 1 to 6 | fails on its own seed | passes on all seven |
| `rx_reset_0` to `rx_reset_3`, `rxc_stop`, `rxc_speed`, `rxc_speed_change`, `rxc_stop_pause` | pass | pass |
| `make test` | 78 passed, 2 listed failures | 80 passed, 0 failed (commit e6de446) |
| `make unit-mac` | passes | passes |

`make test-asic` on the fix: 80 passed, 0 failed. `make ooc-tm_mac OOC_FREQ=67` on the fix:
3,586 LUT4 (3,581 in the release run), and every clock met on all four seeds:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 67 | 98.6 | 97.9 | 99.2 | 102.9 |
| clk_rx | 167 | 185.8 | 198.3 | 201.4 | 200.8 |
| clk_tx | 167 | 182.5 | 183.8 | 180.6 | 174.4 |

## Not run

The fix came after the release run of 1.1, so it has not been through `make release`, full-size
place and route, coverage, the board-top bench or the full-length runs. The MAC unit test has
no case of its own for a reset that ends inside a frame.
