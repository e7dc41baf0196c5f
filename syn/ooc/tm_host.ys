# Out-of-context synthesis of the host bridge, registers and counters
read_slang -D SYNTHESIS \
  rtl/core/tm_pkg.sv \
  rtl/tech/fpga/tm_sync.sv rtl/tech/fpga/tm_reset_sync.sv rtl/tech/fpga/tm_rf.sv \
  rtl/tech/fpga/tm_clk_div.sv rtl/tech/fpga/tm_sram_1c.sv \
  rtl/lib/tm_afifo.sv rtl/lib/tm_secded_enc.sv rtl/lib/tm_secded_fix.sv \
  rtl/lib/tm_mem_write.sv rtl/lib/tm_mem_check.sv \
  rtl/core/tm_host_fifo_if.sv rtl/core/tm_host_cmd.sv rtl/core/tm_host_mdio.sv \
  rtl/core/tm_host_regs.sv rtl/core/tm_host_count.sv rtl/core/tm_host.sv \
  --top tm_host
synth_ecp5 -nowidelut -top tm_host
tee -o build/cht/ooc/tm_host_stat.txt stat
