# tm_reasm out of context, run from the repository root: yosys -s syn/ooc/tm_reasm.ys
# then: nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static
#         --json build/reasm/ooc/tm_reasm.json --pre-pack syn/ooc/tm_reasm_clocks.py
read_slang -D SYNTHESIS --top tm_reasm \
  rtl/core/tm_pkg.sv rtl/core/tm_reasm_pkg.sv \
  rtl/lib/tm_secded_enc.sv rtl/lib/tm_secded_fix.sv \
  rtl/lib/tm_mem_write.sv rtl/lib/tm_mem_check.sv rtl/lib/tm_sfifo.sv \
  rtl/tech/fpga/tm_rf.sv rtl/tech/fpga/tm_sram_1c.sv \
  rtl/core/tm_reasm_engine.sv rtl/core/tm_reasm_fill.sv \
  rtl/core/tm_reasm_parse.sv rtl/core/tm_reasm_tx.sv rtl/core/tm_reasm.sv
synth_ecp5 -nowidelut -top tm_reasm -json build/reasm/ooc/tm_reasm.json
tee -o build/reasm/ooc/tm_reasm_stat.txt stat
