# tm_desc out of context, run from the repository root: yosys -s syn/ooc/tm_desc.ys
# then: nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 67
#         --json build/ooc_desc/tm_desc.json --pre-pack syn/ooc/tm_desc_clocks.py
read_slang -D SYNTHESIS --top tm_desc \
  rtl/core/tm_pkg.sv \
  rtl/lib/tm_secded_enc.sv rtl/lib/tm_secded_fix.sv \
  rtl/lib/tm_mem_write.sv rtl/lib/tm_mem_check.sv \
  rtl/tech/fpga/tm_sram_1c.sv \
  rtl/core/tm_desc.sv
synth_ecp5 -nowidelut -top tm_desc -json build/ooc_desc/tm_desc.json
tee -o build/ooc_desc/tm_desc_stat.txt stat
