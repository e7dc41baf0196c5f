# tm_desc out of context: command register before the table reads

At full size the worst `clk_core` path ran from the request valids of both packers and both
reassemblers through the descriptor manager's round robin and command mux into the next
table's read address (`runs/closure/unit_fixes.md`, item 1). We registered the granted
command (S1) and drive every table read address from it, so the request cone now ends at
flip-flops. The first-header read moved from S3 to S4 for the same reason, since its address
came out of the queue-word bypass.

Command, from the repository root, four seeds side by side after one synthesis:

```
make ooc-tm_desc OOC_FREQ=67
```

Yosys 0.69, nextpnr-ecp5 0.11.1, static placer, `--out-of-context`, target 67 MHz. The
"before" run is the same script on commit 0887dbc. The change itself was run twice: on
commit cf8dffa, and on b7b67af, which only renames the command register from `c1` to `s1`.
The rename moved every seed by a few MHz, which shows how much of the spread is placement
noise.

## Results

| Seed | Before, 0887dbc (MHz) | After, cf8dffa (MHz) | After, b7b67af (MHz) | Target |
|---|---|---|---|---|
| 1 | 76.78 | 81.04 | 79.22 | 67 |
| 2 | 80.85 | 77.61 | 81.39 | 67 |
| 3 | 77.87 | 83.69 | 81.75 | 67 |
| 4 | 78.30 | 81.33 | 84.13 | 67 |

Every seed passes with at least 16% margin after the change (18% on b7b67af). Resources are the same on
every seed.

| | LUT4 | Flip-flops | DP16KD |
|---|---|---|---|
| Before | 1,650 | 767 | 37 |
| After | 1,643 | 820 | 37 |
| Specification's unit table | 4,500 | | 34 |

The LUT4 figure is nextpnr's and counts each CCU2C as two (after: 1,415 LUT4 and 114 CCU2C
from Yosys). The 53 extra flip-flops are the command register and the S6 lookup stage. The
RAM count is 3 over the unit table, as before: the next table takes 20 blocks (14 + 6 bits
as 16K x 1) and the first-header table 16 (12 + 6 bits as 2K x 9).

## Worst paths

Before, seed 4 showed the arbitration cone itself (12.77 ns, 11 LUT levels, 9.75 ns of
routing):

```
free_segments_CCU2C_S0_B0_TRELLIS_FF_Q_1.Q
starved_LUT4_Z_D_LUT4_D_A_LUT4_Z.F
lk_valid_LUT4_D_1_Z_LUT4_Z.F
rl_valid_LUT4_C_1.F
al_ready_LUT4_Z.F
accept_LUT4_Z_B_CCU2C_S1_CIN_CCU2C_COUT$CCU2_COMB0.FCO
cmd_LUT4_Z_16.F
u_next.raddr_LUT4_Z_4.F
u_next.mem.0.11.ADB13
```

After, the worst path of every seed is inside the first-header table's wrapper: the DP16KD
output (4.26 ns clock to output, no output register), the mux over its eight 2K x 9
blocks and the SECDED correction into the wrapper's `rdata` register. It was also the worst
path of seeds 1 to 3 before.

| Seed | Path (b7b67af) | Delay | LUT levels | Logic / routing |
|---|---|---|---|---|
| 1 | `u_fh.mem.0.6.DOB4` to a `u_fh.u_check.corrected` flop | 12.62 ns | 9 | 6.39 / 6.24 ns |
| 2 | `u_fh.mem.0.5.DOB0` to a `u_fh.u_check.corrected` flop | 12.29 ns | 9 | 6.39 / 5.90 ns |
| 3 | `u_fh.mem.0.6.DOB5` to a `u_fh.u_check.corrected` flop | 12.23 ns | 8 | 6.26 / 5.97 ns |
| 4 | `u_fh.mem.0.3.DOB0` to a `u_fh.u_check.corrected` flop | 11.89 ns | 9 | 6.39 / 5.50 ns |

On cf8dffa the four worst paths were the same kind, 11.95 to 12.89 ns.

This path belongs to `tm_sram_1c` and `tm_mem_check` and is not changed here.

nextpnr reports only the worst path of each clock, so the read-address cones are checked
structurally as well. `make -f syn/ooc/tm_desc.mk cone-desc` runs `syn/ooc/tm_desc_cone.ys`,
which fails if any request input reaches a table read address or read enable without a
flip-flop in between, or if more than one cell drives the next table's address. On commit
0887dbc it fails (all eight request ports reach `next_raddr` and `q_raddr`, 72 cells in the
cone). On b7b67af it passes: `q_raddr` and `fh_raddr` are flip-flops and `next_raddr` is
a single mux of `s1.p` and `fhead`, selected by the flip-flop `s1_next`. Two hand-made bad
variants (the mux selected by `pop_read`, `fh_raddr` taken from `lookup_ptr`) make it fail
as well.

## Not run

The full-size place and route was not repeated for this change, so the new full-size
`clk_core` figure is not known. The register slices that tm_chip will get on the request
buses are not part of this unit.
