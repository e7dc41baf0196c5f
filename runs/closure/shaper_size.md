# Egress scheduler size with per-class shaping

The requirement lets shaping grow each scheduler by a tenth: 636 LUT4 and 661 `TRELLIS_COMB`
against release 1.0's 579 and 601. Three different attempts at the shaper all miss it. The
RTL of this branch, with every function of the scheduler page, measures 698 LUT4 and 724
`TRELLIS_COMB` on commit a8d1432 (119 and 123 over 1.0, 21%), with 217 flip-flops, one
DP16KD and 103 MHz or better on every seed. The miss is 62 LUT4 and 63 `TRELLIS_COMB`, and it
stays in the known issues.

All figures are out of context on the LFE5U-85F-8 with `make ooc-tm_egress_sched OOC_FREQ=67`,
run with `OOC_SEEDS="1 2"` and then `"3 4"`, so that at most two placements run at once. LUT
counts are nextpnr's "Total LUT4s", which counts each CCU2C as two, and they equal the
synthesis count of LUT4 plus two per CCU2C in every run here.

| Figure | 1.0, a60efbf | first shaper, 8f1fa55 | 8e55351 | c909a55, `SPLIT_ACCESS` | a8d1432, request order |
|---|---|---|---|---|---|
| LUT4 | 579 | 732 | 719 | 690 | 698 |
| `TRELLIS_COMB` | 601 | not recorded | 745 | 716 | 724 |
| flip-flops | 233 | 277 | 276 | 216 | 217 |
| DP16KD | 1 | 1 | 1 | 1 | 1 |
| Fmax routed, seed 1 | 113.08 MHz | 105.85 MHz | 107.89 MHz | 110.56 MHz | 110.49 MHz |
| Fmax routed, seed 2 | 107.42 MHz | 106.55 MHz | 106.43 MHz | 113.46 MHz | 103.44 MHz |
| Fmax routed, seed 3 | 107.32 MHz | 107.41 MHz | 110.74 MHz | 110.06 MHz | 113.66 MHz |
| Fmax routed, seed 4 | 108.45 MHz | 110.63 MHz | 107.30 MHz | 111.96 MHz | 113.84 MHz |

From seed 1 of a8d1432:

```
Info:     Total LUT4s:       698/83640     0%
Info:      Total DFFs:       217/83640     0%
Info: 	              DP16KD:       1/    208     0%
Info: 	        TRELLIS_COMB:     724/  83640     0%
Info: Max frequency for clock 'clk': 110.49 MHz (PASS at 67.00 MHz)
```

The last step (a8d1432) makes a charge wait for a refill of its class that was requested
before it, as the interface page specifies, where the earlier RTL always ran the charge first.
It adds one flip-flop and two gates, and the rest of its 8 LUTs is the noise of synthesis.

The worst path of every seed still runs from the DP16KD output through the SECDED correction
into the wrapper's output register.

## The three attempts

| Attempt | LUT4 | `TRELLIS_COMB` | Structure |
|---|---|---|---|
| first shaper, 8f1fa55 | 732 | not recorded | bucket state in the 32 x 18 state RAM, a sweep of all 32 words that answers register accesses |
| rebuild on 1.0's code (plan sketch) | 706, with the resume flag, 743 in synthesis | 732 | one function at a time on 1.0's own code, 1.0's 16-word sweep |
| third attempt | 691 | 717 | state RAM written directly (`SPLIT_ACCESS`), the rest a fresh coding of the same datapath, a charge always ahead of a refill |

The plan's sketch wrote `{resume_kept, 1'b0, deficit}`, 19 bits, into the 18-bit deficit word,
so the resume flag was cut off and its logic optimised away. Its 706 is therefore the figure of
a design without a working resume flag. The same sketch with the flag stored synthesizes to
743. The RTL here stores it and measured 719 before the wrapper change.

The RTL here takes the third attempt's structural saving and keeps its own coding, which
measured 690 against the third attempt's 691 before the order of requests was corrected.
The third attempt found the one structural saving. The FPGA body of `tm_sram_1c` performs
every write one edge late from registers and forwards that word to a read of the next cycle,
only so that a read and a write of the same edge never meet in the DP16KD. The scheduler never
reads and writes in one cycle, so the wrapper gained a parameter `SPLIT_ACCESS` that writes
straight into the block RAM and leaves out the late-write registers and the forwarding
compare and select. Both bodies assert in simulation that `we` and `re` never meet. The
32 x 18 wrapper synthesized alone goes from 257 to 207 LUT4 and from 131 to 71 flip-flops, and
the scheduler from 719 to 690 LUT4 and from 276 to 216 flip-flops. The function and the
timing seen at the scheduler's ports are unchanged.

## Where the LUTs go

The synthesis figures below move by 10 to 20 LUTs on unrelated edits (ABC), so each is rough.

| Part | LUT4 |
|---|---|
| state RAM wrapper, 32 x 18 with `SPLIT_ACCESS` (encode 25, correction 63, two saturating error counters 32, `mem_stat` zeroed when not selected 27, counter clear 17) | about 207 |
| length select, 8-to-1 of 11-bit `pkt_len` (1.0 function) | 66 |
| DRR turn search (1.0 function) | 24 |
| each shaping part: adder operand select, level write conditions, round test, held flags and candidate mask, 15-bit slot counter, level write-back into the RAM's write data | 8 to 30 |

Adding the shaping parts one at a time to 1.0's code, as the budgets page lists, comes to
about 120 to 140 LUTs against the 57 that a tenth allows, less the 29 that the direct-write
wrapper gives back. No single part is large enough to
close the gap, and the largest blocks (the wrapper's error logic, the length select and the
turn search) are 1.0 functions that the requirements or the decision timing fix.

## What was tried and not kept

| Change (synthesis only, on 8e55351 unless named) | LUT4 |
|---|---|
| 8e55351 as committed | 719 |
| power-of-two cap as a bit test of the level, in place of the 6-bit compare | 752 |
| round test through a decoded mask of E | 732 |
| coarser exponent, two bits in steps of 8 with an 11-bit M | 707 |
| the held-flag test of the current class written out, not through the candidate mask | 749 |
| adder operand select as a case on the operation | 725 |
| the charge length loaded into `loaded` and the level added from the RAM | 736 |
| no round test at all (third attempt, function removed) | 688 |
| no burst test at all (third attempt, function removed) | 723 |
| `mem_stat` registered with a synchronous clear (third attempt) | 659 |

The two encodings that the review of the plan suggested, a power-of-two cap and coarser
exponent steps, gave nothing outside the noise, and even removing the round test altogether
saves nothing measurable. Coarser steps would also lengthen the refill period at low rates
and lose the 10 ms accuracy from 6.25 to 12.5 Mb/s, so neither was kept. Registering
`mem_stat` would save about 30 LUTs, but it adds a cycle to the status of every memory in the
chip and fails release 1.0's scheduler unit test, so it was not taken either.

## Checks run on this RTL

On a8d1432 unless named:

- `make -C tests/unit/sched lint sim icarus mutants`: lint clean, release 1.0's five tests pass
  on seed 1 (on c909a55 also on seeds 2 and 3 and with `TECH=asic`), the Icarus four-state
  check passes, and the five seeded bugs are caught.
- The shaping unit testbench of commit 8e7c482 (`tb_shape.sv`, written from the scheduler
  page), run in a scratch copy with this RTL (`make shape`): all 19 tests pass on seed 1. On
  c909a55 `order` failed, because a charge requested one cycle after a refill of its class ran
  first, and a8d1432 fixes that.
- `make wrappers-test` on c909a55: 18 passed, with the two new `SPLIT_ACCESS` tests. The same
  testbench with reads in write cycles stops on the wrappers' assertion.
- `make test TB_JOBS=3`: 52 passed, 0 failed, and `make lint` is clean.
- The top-level shaping cases of commit c471168, built against this RTL in a scratch copy:
  all 20 pass (19 cases and the harness self-test). The full-length `full_shape_rates`,
  `full_shape_32q` and `full_shape_backlog` pass on c909a55. An earlier run of the cases of
  commit b48b73d on 8e55351 failed 4 of 19 on the frame granted just after a case wrote
  `SHAPE` to 0, which that monitor still held to the old setting at the grants. The monitor
  was changed, not the scheduler.

- `make test-asic TB_JOBS=2` (every CI case with the ASIC wrapper bodies): 52 passed, and
  `make sim-4state` passes (no unknown control output in 1,950 core cycles after reset).
- `make synth pack` of the whole design passes. Against release 1.0's synthesis (run 08) it
  gives 49,956 LUT4 (49,511), 3,187 CCU2C (3,166), 40,372 flip-flops (40,435) and 145 DP16KD
  (145), and after packing 68,572 `TRELLIS_COMB` (68,057, 81% in both). The four schedulers
  account for about 490 of the 515 more `TRELLIS_COMB` (4 x 123 out of context).

Not run: the long unit test `rate_low`, full-size place and route with shaping, coverage and
the netlist smoke test.
