# Out-of-context run of the trace unit (`tm_trace`)

At full size the 17 block RAMs of the trace RAM were placed across half the die, and their
153 outputs met in one SECDED correction in front of the wrapper's output register. The RAM is
now two `tm_sram_1c` instances of 2,048 x 72 with their own word codes (memory numbers
`MEM_TR_RAM` and the next one), so each read path ends in a correction of 80 bits. The split
costs one block (18 instead of 17). The same commit range also fixed the arm-and-force `CTRL`
write, which adds one flop.

Command, from the repository root:

    OOC_SEEDS="1 2 3 4" syn/ooc/ooc.sh tm_trace 67 build/ooc/tm_trace clk=67

Yosys 0.69, nextpnr-ecp5 0.11.1, static placer, commit f0cde27 (the `tm_trace` sources are the
same at the end of the branch).

## Results

| Seed | clk (MHz) | Target | Result |
|---|---|---|---|
| 1 | 89.56 | 67 | met |
| 2 | 89.21 | 67 | met |
| 3 | 90.50 | 67 | met |
| 4 | 88.67 | 67 | met |

Resources (nextpnr, every seed the same): 2,943 LUT4 (2,985 TRELLIS_COMB), 1,535 flip-flops,
18 DP16KD.

Worst paths, as nextpnr reported them:

| Seed | From | To | LUT levels | Logic, routing (ns) |
|---|---|---|---|---|
| 1 | `g_half[1].u_ram.mem.0.6.DOB5` | `g_half[1].u_ram.u_check` output register | 8 | 5.70, 5.46 |
| 2 | `g_half[0].u_ram.mem.0.5.DOB0` | `g_half[0].u_ram.u_check` output register | 7 | 5.52, 5.69 |
| 3 | `g_half[1].u_ram.mem.0.1.DOB8` | `g_half[1].u_ram.u_check` output register | 7 | 5.52, 5.53 |
| 4 | `g_half[1].u_ram.mem.0.3.DOB3` | `g_half[1].u_ram.u_check` output register | 7 | 5.52, 5.76 |

The DP16KD output has no register in the FPGA body of the wrapper, so 4.26 ns of every path
is the block's clock to output.

## Before and after

The same script ran on the parent commit of the split (d8991d7, one 144-bit memory, the
arm-and-force fix already in) as `OOC_SEEDS="1 2"` and `OOC_SEEDS="3 4"` in an export of that
commit.

| Seed | Before, one memory (MHz) | After, two halves (MHz) |
|---|---|---|
| 1 | 81.23 | 89.56 |
| 2 | 82.48 | 89.21 |
| 3 | 84.04 | 90.50 |
| 4 | 81.00 | 88.67 |

| Quantity | Before | After |
|---|---|---|
| LUT4 (nextpnr) | 2,735 | 2,943 |
| TRELLIS_COMB | 2,773 | 2,985 |
| flip-flops | 1,474 | 1,535 |
| DP16KD | 17 | 18 |

Before, the worst path of every seed ran from a DP16KD output through 8 to 10 LUT levels of
the 153-bit correction, with 5.7 to 6.4 ns of routing. After, it has 7 to 8 levels and 5.5 to
5.8 ns of routing. The split adds the second correction and error counters, so the LUT count grows by
about 210.

## Not checked

Out of context the placer has the whole die for one unit, so the full-size spread of the
blocks is not reproduced here. That needs the full-size run.
