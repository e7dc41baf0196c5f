# Out-of-context run of the trace unit (`tm_trace`)

At full size the trace unit took its eight 128-bit groups from all over the die and selected
one with an AND-OR inside the unit. The placer put those 1,024 wires into the congested band
around block RAM row 22, where the trace RAM nets carried 11% of router2's overuse on the
static placement of `runs/closure/04_congestion.md`. The selection now sits in
`tm_trace_select`, instantiated in `tm_chip`: each group is cleared by its select bit into a
first register by its source, and a second register stage ORs them into two 128-bit buses
for the unit. The unit exports the one-hot select (zero while not armed), ORs the two buses
into its sample register, delays the events by the same two cycles, and keeps the engine's
gate closed for two cycles after an arm while the stages fill.

Command, from the repository root:

    make ooc-tm_trace OOC_FREQ=67

which runs `OOC_SEEDS="1 2 3 4" syn/ooc/ooc.sh tm_trace 67 build/ooc/tm_trace clk=67`.
Yosys 0.69, nextpnr-ecp5 0.11.1, static placer, commit f28aa26, repeated on 96de02a
(where `tm_trace.sv` differs only in where one constant is declared) with the same figures on
every seed. The run covers `tm_trace` and its capture engine only.
`tm_trace_select` is spread over `tm_chip` and is not in it.

## Results

| Seed | clk (MHz) | Target | Result |
|---|---|---|---|
| 1 | 84.50 | 67 | met |
| 2 | 90.04 | 67 | met |
| 3 | 86.21 | 67 | met |
| 4 | 84.50 | 67 | met |

Resources (nextpnr, every seed the same): 2,337 LUT4 (2,387 TRELLIS_COMB), 1,665 flip-flops,
18 DP16KD. Yosys counts 2,183 LUT4 and 77 CCU2C.

Worst paths, as nextpnr reported them:

| Seed | From | To | LUT levels | Logic, routing (ns) |
|---|---|---|---|---|
| 1 | `g_half[0].u_ram.mem.0.0.DOB5` | `g_half[0].u_ram.u_check` output register | 8 | 5.70, 6.12 |
| 2 | `g_half[0].u_ram.mem.0.6.DOB1` | `g_half[0].u_ram.u_check` output register | 7 | 5.52, 5.58 |
| 3 | `g_half[1].u_ram.mem.0.1.DOB4` | `g_half[1].u_ram.u_check` output register | 7 | 5.52, 6.07 |
| 4 | `g_half[0].u_ram.mem.0.5.DOB7` | `g_half[0].u_ram.u_check` output register | 8 | 5.70, 6.15 |

```
Info: Max frequency for clock 'clk': 84.50 MHz (PASS at 67.00 MHz)
Info:   clk-to-q  4.26  4.26 Source g_half[0].u_ram.mem.0.0.DOB5
Info:    routing  1.54  5.80 Net g_half[0].u_ram.ram_q[5] (53,70) -> (53,50)
```

The worst path is the trace RAM read through a half's correction on every seed, as before.
The new paths (the OR of the two buses into the sample register, the event delay and the
select register) are not among them.

## Before and after

The same script ran on the parent commit (3ac2414, selection inside the unit) in an export of
that commit, seeds 1 to 4 side by side.

| Seed | Before (MHz) | After (MHz) |
|---|---|---|
| 1 | 90.68 | 84.50 |
| 2 | 87.95 | 90.04 |
| 3 | 91.04 | 86.21 |
| 4 | 84.03 | 84.50 |

| Quantity | Before | After |
|---|---|---|
| LUT4 (nextpnr) | 2,870 | 2,337 |
| TRELLIS_COMB | 2,916 | 2,387 |
| flip-flops | 1,535 | 1,665 |
| DP16KD | 18 | 18 |
| input wires of the groups | 1,024 | 256 |

The 130 new flops are the two 64-bit event delay registers and the two fill flags, with the
8-bit select register replacing the old one-hot register. The frequency moves by seed within
the spread of the RAM read path, which did not change.

`tm_trace_select` synthesized alone (`read_slang rtl/core/tm_trace_select.sv`, `synth_ecp5
-nowidelut`) takes 264 LUT4 and 1,280 flip-flops. Its first stage maps to the flops'
synchronous reset and takes one LUT per select bit, and the ORs of the second stage take the
other 256. So the whole selection costs 264 LUTs in `tm_chip` and saves 529 logic cells in the
unit.

## Whole design, synthesis and pack

`make synth pack` ran on commit 9f60ffd of this change and, in an export, on the parent commit
3ac2414, one Yosys thread each (12 minutes apiece).

| Quantity | Before (3ac2414) | After |
|---|---|---|
| LUT4 (Yosys) | 50,148 | 50,032 |
| CCU2C | 3,167 | 3,179 |
| flip-flops (Yosys) | 41,739 | 43,064 |
| TRELLIS_COMB after packing | 68,700 | 68,624 |
| DP16KD | 145 | 145 |

In the whole design the change saves 116 LUT4 and 76 logic cells, less than the 529 cells out
of context less the 264 LUT4 of the select stages, because synthesis had already dropped the
constant bits of groups 5 to 7 from the old AND-OR. It adds 1,325 flip-flops, 130 in the unit
and 1,195 in `tm_trace_select`.

## Not checked

The full-size place and route with this change has not been run here, so the effect on the
congestion around block RAM row 22 is not measured. Out of context the placer has the whole
die for one unit, and the stages of `tm_trace_select` are not placed at all.

# Earlier run: trace RAM in two halves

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

### Results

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

### Before and after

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

### Not checked

Out of context the placer has the whole die for one unit, so the full-size spread of the
blocks is not reproduced here. That needs the full-size run.
