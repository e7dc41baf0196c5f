# Dual-clock FIFO flags as registers

`tm_afifo` computed `r_valid` and `w_ready` from its levels, and each level converted the
synchronized Gray pointer of the other side to binary and subtracted. In the SDRAM controller
that put a Gray-to-binary chain, a carry chain and a compare in front of every FIFO pop, and the
pop enable then ran back into the read pointer. Out of context it limited `clk_sdram` to
139.5 MHz, and the trial place and route (`runs/platform/pnr_trial.md`) showed the same
structure in the MAC transmit FIFO as the worst `clk_tx` path.

## Change

The FIFO now keeps `w_ready`, `r_valid`, `w_level` and `r_level` in registers, each computed
from the next value of its own pointer and the synchronized far pointer. The flags compare Gray
codes (equal for empty, the two top bits inverted for full), so no Gray-to-binary conversion or
subtraction stays on a flag path. The ports, the show-ahead read, the storage and the names of
the synchronizers are unchanged. A flag still follows its own side's push or pop at once and
sees the far side one cycle later than before, three or four of its cycles after the far
pointer moved. So `w_level` is still exact for the writer's own pushes and never below the
content, `r_level` never above it, and `w_ready` and `r_valid` still equal
`w_level != DEPTH` and `r_level != 0`. Both flags come out of reset as before (`w_ready` high,
`r_valid` low).

## Results

`make wrappers-test`: 15 of 15 pass, including the three `tb_fifo` runs (20,000 items each,
about 600,000 to 920,000 checks, full and empty seen). A copy of `rtl` with the full test
weakened (`w_ready` after a push compared against the unmasked read pointer) fails
`fifo_fast_w`, as it should.

`syn/ooc/ooc.sh tm_sdram_ctrl 67` with the clocks of `syn/ooc/tm_sdram_ctrl_clocks.py`, seed 1.
Both builds used the same controller RTL, the first with the FIFO as committed before this
change.

| Figure | Before | After |
|---|---|---|
| LUT4 | 2,078 | 2,144 |
| CCU2C | 207 | 196 |
| TRELLIS_FF | 1,732 | 1,765 |
| TRELLIS_DPR16X4 | 80 | 80 |
| `clk_sdram` (167 MHz target) | 139.5 MHz | 148.5 MHz |
| `clk_core` (67 MHz target) | 81.0 MHz | 101.5 MHz |

```
before: Info: Max frequency for clock 'clk_sdram': 139.51 MHz (FAIL at 167.00 MHz)
after:  ERROR: Max frequency for clock 'clk_sdram': 148.54 MHz (FAIL at 167.00 MHz)
        Info: Max frequency for clock  'clk_core': 101.47 MHz (PASS at 67.00 MHz)
```

The worst `clk_sdram` path before ran from the engine through `tm_afifo.sv` (the level
subtraction) to the write-data FIFO's read pointer enable, 7.2 ns. After the change it starts
at the engine's command register and runs through five LUT levels of the column decision to
the DQM output register's reset, 6.7 ns with 5.0 ns of routing. It is in `tm_sdram_engine`
and is proposed in `unit_fixes.md`.

## Not checked

The 167 MHz out-of-context target for `clk_sdram` is still missed by the controller. The ASIC
body of the FIFO is the same file and was covered by `asic_fifo` only.
