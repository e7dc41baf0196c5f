# Wide LUTs in synthesis

The whole-design synthesis runs `synth_ecp5 -nowidelut`, so every function of more than four
inputs is built from LUT4s. Because the design is mux-heavy (the packing shifter, the register
read muxes, the trace group select), we checked whether letting Yosys use the slice's PFUMX
and L6MUX21 for five- to seven-input functions would lower the logic cell count at full size.
Both netlists are of commit 3ac2414, synthesized with one thread and packed with
`nextpnr-ecp5 --pack-only`:

| Synthesis | LUT4 | PFUMX | L6MUX21 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_COMB after packing |
|---|---|---|---|---|---|---|
| `-nowidelut` (the flow) | 50,148 | 0 | 0 | 3,167 | 1,644 | 68,700 (82%) |
| wide LUTs allowed | 51,456 | 5,484 | 666 | 3,161 | 1,644 | 69,984 (83%) |

ABC maps more of the logic into wide functions and each one takes a whole slice or two, so
the packed count rises by 1,284 cells. The flow keeps `-nowidelut`. Timing was not compared.
