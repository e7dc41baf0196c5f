# LUT4 reduction: shared parity sums in the SECDED encoder and syndrome

At 0b376aa `make synth` gave 52,685 LUT4, 3,371 CCU2C, 1,656 TRELLIS_DPR16X4, 41,646
TRELLIS_FF and 145 DP16KD, and `make pack` 71,933 TRELLIS_COMB (86% of 83,640). The targets
are about 51,000 LUT4 and no more than the 82% of release 1.2 after packing.

## Where the LUT4 are

To see the units we synthesized the design with the flow of `syn/synth.tcl`, but with
`read_slang --keep-hierarchy` and `synth_ecp5 -nowidelut -noflatten`, and summed `stat` over
the hierarchy. Without flattening nothing is optimized across module ports, so the total is
higher than that of `make synth` (59,047 against 52,685 LUT4 at 0b376aa), but the split is
what we went by. The two largest modules, `tm_reasm_engine` and `tm_packer_writer`, hold 6,449
and 6,109 LUT4 of their own. The SECDED library came next: 58 encoders (4,316 LUT4), 44
syndrome blocks (4,656) and 44 correction blocks (2,801), in the memory wrappers, the packer
aligner, the MAC transmit check and receive FIFO, the SDRAM front and the classifier.

The 64-bit encoder took 82 LUT4 and the syndrome block 119. Each Hamming bit was written as
one XOR over about half of the data bits, and ABC shared little between those trees. Register
files are already distributed RAM, and a DPR16X4 costs six packed cells (four RAM LUTs and two
for its write port), so moving more small files into LUT RAM would not have helped the packed
figure.

## Change

`tm_secded_enc` and `tm_secded_locate` now split each codeword position into a column (its
low bits) and a row (the rest). Every data bit goes into one column sum and one row sum, each
Hamming or syndrome bit is the XOR of the sums whose index has its bit set, and the overall
parity is the XOR of the row sums and the check bits. The functions are unchanged, so every
unit is cycle-exact at its ports. Out of context with `synth_ecp5 -nowidelut` (ports only):

| Block | Width | LUT4 before | LUT4 after | LUT levels before | after |
|---|---|---|---|---|---|
| encoder | 64 | 82 | 55 | 6 | 5 |
| encoder | 72 | 93 | 67 | | |
| encoder | 18 | 25 | 15 | | |
| syndrome | 64 | 119 | 104 | 7 | 6 |
| syndrome | 36 | 80 | 65 | | |

The levels are `ltp -noff` path lengths, ports included.

## Results

| Netlist | LUT4 | CCU2C | TRELLIS_FF | DPR16X4 | DP16KD | TRELLIS_COMB packed |
|---|---|---|---|---|---|---|
| 0b376aa | 52,685 | 3,371 | 41,646 | 1,656 | 145 | 71,933 (86%) |
| 6a9d7e6 | 51,880 | 3,490 | 41,648 | 1,656 | 145 | 71,528 (85%) |

Per unit from the hierarchical run (LUT4 and FF before flattening, so not the figures of
`make synth`):

| Unit (instances) | LUT4 before | LUT4 after | CCU2C before | CCU2C after | FF before | FF after |
|---|---|---|---|---|---|---|
| tm_packer (2) | 14,081 | 13,705 | 638 | 638 | 9,225 | 9,225 |
| tm_mac (4) | 12,590 | 11,406 | 808 | 808 | 9,072 | 9,072 |
| tm_reasm (2) | 10,563 | 10,483 | 806 | 806 | 6,738 | 6,738 |
| tm_sdram_ctrl (2) | 6,346 | 6,158 | 492 | 492 | 4,924 | 4,924 |
| tm_classifier (1) | 3,335 | 3,222 | 199 | 202 | 1,859 | 1,859 |
| tm_host (1) | 3,183 | 3,136 | 115 | 115 | 2,905 | 2,905 |
| tm_trace (1) | 2,966 | 2,880 | 70 | 70 | 1,585 | 1,585 |
| tm_egress_sched (4) | 2,551 | 2,479 | 180 | 180 | 868 | 868 |
| tm_desc (1) | 1,551 | 1,504 | 112 | 114 | 888 | 888 |
| tm_slice (12) | 1,488 | 1,488 | 0 | 0 | 2,724 | 2,724 |
| tm_pipe (20) | 50 | 50 | 0 | 0 | 1,050 | 1,050 |
| tm_reset_sync (2) | 2 | 2 | 0 | 0 | 4 | 4 |
| tm_chip own logic | 293 | 293 | 4 | 4 | 153 | 153 |
| tm_fpga_top, total | 59,047 | 56,854 | 3,438 | 3,443 | 42,301 | 42,301 |

The flat saving (805 LUT4) is smaller than the hierarchical one (2,193), because in the flat
netlist the partial encoders of the MAC receive FIFO already lost their constant inputs.
Neither target is met: 51,880 LUT4 against about 51,000, and 85% packed against 82%.

Two things in the `make synth` run of 6a9d7e6 are not explained. CCU2C grew by 119 (238
packed cells), although the change has no adder or comparator and the hierarchical run grew
by 5 only. And ABC crashed in its `&mfs` step (`Assertion 'Lit >= 0' failed`, return code
134) after `&if` had written its mapping, so Yosys read back the mapping without `&mfs` and
finished with exit code 0. The hierarchical runs of both commits and a `-abc2` run of 0b376aa
had no such failure. The log of the baseline `make synth` was overwritten before it was checked.

## Proof and tests

Each module was proved equal to its previous body for every width W from 1 to 80, with R at
its default: Yosys builds `miter -equiv` of the two, and `yosys-abc iprove` must answer
UNSATISFIABLE (160 proofs, script in the build folder, not committed). The widths in the design
are 12, 14, 18, 28, 31, 51, 64 and 72. A copy of the new encoder with one row sum left out of
the overall parity gave SATISFIABLE, so the miter can fail. Widths above 80 were not proved (a
syndrome proof at W = 80 took 341 s).

| Command | Result |
|---|---|
| `make test TB_JOBS=2` | 88 passed, 0 failed |
| `make wrappers-test` | 18 passed, 0 failed |
| `make unit-mac` | passed |
| `make unit-packer` | passed |
| `make unit-sdram` | passed |
| `make synth`, `make pack` | figures above |

Not run: the other unit testbenches, place and route (so the timing of the new encoder is
not known beyond its LUT levels), the ASIC-body cases and the netlist smoke test.
