# Out-of-context synthesis of the trace unit
read_slang -D SYNTHESIS \
  rtl/core/tm_pkg.sv \
  rtl/tech/fpga/tm_clk_gate.sv rtl/tech/fpga/tm_sram_1c.sv \
  rtl/lib/tm_secded_enc.sv rtl/lib/tm_secded_fix.sv rtl/lib/tm_mem_write.sv rtl/lib/tm_mem_check.sv \
  rtl/core/tm_trace_capture.sv rtl/core/tm_trace.sv \
  --top tm_trace
synth_ecp5 -nowidelut -top tm_trace
tee -o build/cht/ooc/tm_trace_stat.txt stat
