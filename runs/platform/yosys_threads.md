# Yosys on one thread

CI failed on commit 0a37253 in whole-design synthesis with

    ERROR: no valid mapping found for memory tm_fpga_top.u_chip.g_sdram[1].u_sdram.u_cmd_fifo.u_rf.mem

after the same netlist had synthesized cleanly several times. Two earlier whole-design runs
had failed the same way on `u_wd_fifo.u_rf.mem` of either channel, and one had crashed with a
segmentation fault in `opt_clean`.

## Cause

The memory that fails has lost its write port before `memory_libmap`. Its `$mem_v2` cell
reaches the pass with `WR_PORTS 0`, and a memory forced to distributed RAM with no write
port has no legal mapping. We dumped the design before `memory -nomap` (Yosys 0.69, the
commands of `synth_ecp5` up to and including the `opt` before it) and ran the memory passes
on that one file many times, counting `$memwr_v2` cells after each pass:

| Command on the same RTLIL file | Runs | Runs that lost write ports |
|---|---|---|
| `memory -nomap; opt_clean` | 12 | 4 |
| pass by pass to `memory_share` | 40 | 2, both in the `opt_clean` after `memory_dff` (106 to 104 cells) |
| the same with `YOSYS_MAX_THREADS=1` | 42 | 0 |

Four whole-design runs of the same steps side by side gave one more segmentation fault, again
in the `opt_clean` after `memory_dff`. The input does not change between runs, so the
outcome depends on thread timing. Yosys 0.69 runs `opt_clean` on a thread pool (upstream pull
request "Parallelize opt_clean pass", YosysHQ/yosys 5664), and since pull request 2399 a
`$memwr_v2` cell is kept only when a read port of its memory is marked as used. A write port
dropped in this way is reported only because every memory of the design carries a
`syn_ramstyle` attribute. Without it, the memory would have been mapped as a ROM without a
word of warning.

## Fix

The Makefile exports `YOSYS_MAX_THREADS=1`, so every Yosys call of the flow runs its passes
on one thread, and the synthesis stamps include the setting, so netlists from a threaded run
are made again.

## Not checked

The race itself was not located in the Yosys source, and it was not reported upstream from
here. Netlists synthesized before this change were not compared cell by cell with a
one-thread run of the same RTL.
