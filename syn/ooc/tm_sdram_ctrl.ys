# tm_sdram_ctrl out of context, run from the repository root: yosys -s syn/ooc/tm_sdram_ctrl.ys
read_slang -D SYNTHESIS --top tm_sdram_ctrl \
  rtl/core/tm_pkg.sv rtl/core/tm_sdram_pkg.sv \
  rtl/lib/tm_secded_enc.sv rtl/lib/tm_secded_locate.sv rtl/lib/tm_secded_flip.sv rtl/lib/tm_secded_fix.sv \
  rtl/lib/tm_beat_ecc_enc.sv \
  rtl/lib/tm_pulse_sync.sv rtl/lib/tm_cfg_sync.sv rtl/lib/tm_afifo.sv \
  rtl/tech/fpga/tm_sync.sv rtl/tech/fpga/tm_reset_sync.sv rtl/tech/fpga/tm_rf.sv \
  rtl/core/tm_sdram_bank.sv rtl/core/tm_sdram_rdpath.sv rtl/core/tm_sdram_engine.sv \
  rtl/core/tm_sdram_poison.sv rtl/core/tm_sdram_front.sv rtl/core/tm_sdram_regs.sv rtl/core/tm_sdram_ctrl.sv
synth_ecp5 -nowidelut -top tm_sdram_ctrl -json build/sdram/ooc/tm_sdram_ctrl.json
tee -o build/sdram/ooc/tm_sdram_ctrl_stat.txt stat
