# tm_packer out of context, run from the repository root: yosys -s syn/ooc/tm_packer.ys
# then: nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static
#         --json build/packer/ooc/tm_packer.json --pre-pack syn/ooc/tm_packer_clocks.py
read_slang --top tm_packer \
  rtl/core/tm_pkg.sv rtl/core/tm_packer_pkg.sv \
  rtl/lib/tm_secded_enc.sv rtl/lib/tm_secded_fix.sv \
  rtl/lib/tm_beat_ecc_enc.sv rtl/lib/tm_beat_ecc_dec.sv \
  rtl/lib/tm_mem_write.sv rtl/lib/tm_mem_check.sv \
  rtl/tech/fpga/tm_rf.sv rtl/tech/fpga/tm_sram_1c.sv \
  rtl/core/tm_packer_fifo.sv rtl/core/tm_packer_arb.sv \
  rtl/core/tm_packer_align.sv rtl/core/tm_packer_seg.sv rtl/core/tm_packer_writer.sv \
  rtl/core/tm_packer.sv
synth_ecp5 -nowidelut -top tm_packer -json build/packer/ooc/tm_packer.json
tee -o build/packer/ooc/tm_packer_stat.txt stat
