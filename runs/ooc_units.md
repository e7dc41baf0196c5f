# Out-of-context timing of each unit

Each unit was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static`, with its
clocks a third above their targets: 67 MHz for `clk_core`, 167 MHz for `clk_sdram`, `clk_tx`
and `clk_rx`, 80 MHz for `clk_host`. The scripts are `syn/ooc/ooc.sh` and `syn/ooc/<unit>.ys`
with `syn/ooc/<unit>_clocks.py`. The figures are the routed Fmax that nextpnr reported on
the final RTL of each unit as it landed, and the resources that nextpnr counted.

| Unit | Seeds | Fmax (MHz) | Target | LUT4 | DP16KD | Result |
|---|---|---|---|---|---|---|
| MAC, clk_core | 1 to 4 | 86.5, 86.2, 83.2, 89.2 | 67 | 2,418 (3,814 cells) | 4 | met |
| MAC, clk_rx | 1 to 4 | 194.3, 179.1, 188.8, 189.8 | 167 | | | met |
| MAC, clk_tx | 1 to 4 | 169.7, 164.0, 172.0, 162.3 | 167 | | | missed on seeds 2 and 4 |
| Classifier | 1 | 79.0 | 67 | 4,000 | 4 | met |
| Write packer | 1 to 4 | 70.1, 67.3, 68.8, 65.4 | 67 | 5,685 | 16 | missed on seed 4 |
| Descriptor manager | 1 | 76.7 | 67 | 1,643 | 37 | met |
| Reassembler | 1, 2 | 71.7, 70.7 | 67 | 6,033 sites | 16 | met |
| Egress scheduler | 1 | 115.7 | 67 | 580 sites | 1 | met |
| SDRAM controller, clk_core | 1 | 101.5 | 67 | 2,144 | 0 | met |
| SDRAM controller, clk_sdram | 1 | 148.5 | 167 | | | missed |
| Host bridge, clk_core | 1 | 86.8 | 67 | 3,097 | 2 | met |
| Host bridge, clk_host | 1 | 163.3 | 80 | | | met |
| Trace | 1 | 81.4 | 67 | 2,831 | 17 | met |

The SDRAM controller's figure is after the dual-clock FIFO flags were registered
(`runs/closure/01_afifo_flags.md`, 139.5 MHz before). Its worst path is now in the engine's
column decision (five LUT levels, 5.0 ns of its 6.7 ns in routing).

The packer and the reassembler are both limited by the FPGA body of the 2,048 x 144 SRAM
wrapper: the DP16KD output has no register (4.3 ns clock to output) and feeds the SECDED
correction of 144 bits before the wrapper's output register. With the correction taken out
of a copy of the wrapper, the packer reached 80.4 MHz on seed 1. The wrapper alone reaches
81.8 MHz (`runs/platform/wrapper_ooc.md`).

The descriptor manager's first version reached 42.2 MHz, limited by a loop-built
round-robin arbiter, which a masked priority pick replaced. The classifier first placed at
57 MHz and was re-pipelined (registered lookup request, four beat slots per port, next port
picked a cycle ahead).

## Not checked

Only the seeds listed were run. The LUT figures are nextpnr's packed counts and differ
from the Yosys cell counts in the unit pages.
