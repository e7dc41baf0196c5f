# Out-of-context run of the host block (`tm_host`)

At full size the worst `clk_core` path ended in the host: a status flop of an SDRAM controller
at the left edge, a 9.8 ns net to reassembler 1, and the reassembler's register response into
the host's response OR (`u_host.u_cmd.rsp_any`). The block now registers every status and
event input (`desc_ready`, `ch_up`, `link_ok`, `mem_stat`, `events`, `enq_*`, `deq_*`) and every
unit's `rb_rsp` at its edge, before any read mux, counter or OR. `sdram_rd_held` enters through
its synchronizer as before. `rb_req` and `mem_ctl` already left from flops. The host FIFO logic
also gained the pad-register mode (`PAD_REGS`), which the FPGA top sets.

Command, from the repository root:

    OOC_SEEDS="1 2 3" syn/ooc/ooc.sh tm_host 67 build/ooc/tm_host_final clk_core=67 clk_host=80
    OOC_SEEDS="4" syn/ooc/ooc.sh tm_host 67 build/ooc/tm_host_final4 clk_core=67 clk_host=80

Yosys 0.69, nextpnr-ecp5 0.11.1, static placer, commit 825b9ea (the `tm_host` sources are the
same at the end of the branch). The unit is synthesized with its default `PAD_REGS` of 0, so
the write-wait state and the two strobe delay registers of the FPGA build are not in these
figures.

## Results

| Seed | clk_core (MHz) | clk_host (MHz) | Target | Result |
|---|---|---|---|---|
| 1 | 88.70 | 251.70 | 67 / 80 | met |
| 2 | 89.68 | 228.15 | 67 / 80 | met |
| 3 | 83.75 | 222.62 | 67 / 80 | met |
| 4 | 90.07 | 233.32 | 67 / 80 | met |

Resources (nextpnr, every seed the same): 3,271 LUT4 (3,373 TRELLIS_COMB), 2,888 flip-flops,
4 TRELLIS_RAMW, 2 DP16KD.

Worst paths, as nextpnr reported them:

| Seed | Clock | From | To | LUT levels | Logic, routing (ns) |
|---|---|---|---|---|---|
| 1 | clk_core | `u_count.u_ram.mem.0.1.DOA16` | `u_count.u_ram.u_check` output register | 10 | 6.22, 5.05 |
| 2 | clk_core | `u_count.u_ram.mem.0.1.DOB5` | `u_count.u_ram.u_check` output register | 13 | 6.14, 5.01 |
| 3 | clk_core | `u_count.u_ram.mem.0.0.DOB17` | `u_count.u_ram.u_check` output register | 11 | 6.26, 5.68 |
| 4 | clk_core | `u_count.u_ram.mem.0.0.DOA8` | `u_count.u_ram.u_check` output register | 12 | 6.10, 5.01 |
| 1 to 4 | clk_host | `u_cmd_fifo.wptr` | `u_cmd_fifo` push register | 9 | 1.85, 2.12 to 2.64 |

The worst `clk_core` path of every seed is now the counter RAM's read through the SECDED
correction of the SRAM wrapper, not the response OR.

## Before and after

The first column is the figure of the unit page, from an older commit and seed 1 only. The
second is a run of the same script at commit f0cde27, with the registered inputs and
responses but before the pad-register mode of the host FIFO logic.

| Quantity | Unit page (seed 1) | f0cde27 (seeds 1 to 4) | 825b9ea (seeds 1 to 4) |
|---|---|---|---|
| clk_core | 86.8 MHz | 82.22 to 89.20 MHz | 83.75 to 90.07 MHz |
| clk_host | 163.3 MHz | 219.01 to 228.26 MHz | 222.62 to 251.70 MHz |
| LUT4 | | 3,300 | 3,271 |
| TRELLIS_COMB | 3,097 | 3,402 | 3,373 |
| flip-flops | 2,156 | 2,888 | 2,888 |

The extra flip-flops are the input registers (about 140), the sixteen registered responses
(528) and the stale marks of the counter clear (64). The extra LUTs come mostly from the
clear-all logic and the read enable of stale words.

## Not checked

Out of context the inputs come from the unit's own ports, so the full-size gain on the path
through the response OR is not measured here. That needs the full-size run.
