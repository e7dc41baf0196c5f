# tm_mac out of context, run from the repository root: yosys -s syn/ooc/tm_mac.ys, then
# nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static
#   --json build/mac/ooc/tm_mac.json --pre-pack syn/ooc/tm_mac_clocks.py
read_slang --top tm_mac \
  rtl/core/tm_pkg.sv rtl/core/tm_mac_pkg.sv \
  rtl/lib/tm_secded_enc.sv rtl/lib/tm_secded_fix.sv rtl/lib/tm_secded_dec.sv \
  rtl/lib/tm_beat_ecc_enc.sv rtl/lib/tm_beat_ecc_dec.sv \
  rtl/lib/tm_mem_write.sv rtl/lib/tm_mem_check.sv \
  rtl/lib/tm_pulse_sync.sv rtl/lib/tm_cfg_sync.sv rtl/lib/tm_afifo.sv rtl/lib/tm_sfifo.sv \
  rtl/tech/fpga/tm_sync.sv rtl/tech/fpga/tm_reset_sync.sv rtl/tech/fpga/tm_rf.sv \
  rtl/tech/fpga/tm_clk_div.sv rtl/tech/fpga/tm_sram_2c.sv \
  rtl/core/tm_mac_rx.sv rtl/core/tm_mac_rx_buf.sv rtl/core/tm_mac_tx.sv \
  rtl/core/tm_mac_link.sv rtl/core/tm_mac.sv
synth_ecp5 -nowidelut -top tm_mac -json build/mac/ooc/tm_mac.json
tee -o build/mac/ooc/tm_mac_stat.txt stat
