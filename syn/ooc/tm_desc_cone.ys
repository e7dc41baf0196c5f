# tm_desc table read addresses start at flops, run from the repository root: yosys -s syn/ooc/tm_desc_cone.ys
read_slang -D SYNTHESIS --top tm_desc \
  rtl/core/tm_pkg.sv \
  rtl/lib/tm_secded_enc.sv rtl/lib/tm_secded_fix.sv \
  rtl/lib/tm_mem_write.sv rtl/lib/tm_mem_check.sv \
  rtl/tech/fpga/tm_sram_1c.sv \
  rtl/core/tm_desc.sv
hierarchy -top tm_desc
proc
opt_clean
cd tm_desc

# no request input reaches a read address or read enable
select -assert-none w:next_raddr w:next_re w:q_raddr w:q_re w:fh_raddr w:fh_re %u %u %u %u %u %ci*:-$dff,$adff,$dffe,$adffe,$sdff,$sdffe,$sdffce,$aldff i:* %i

# next address is one mux of flops, the others are flops
select -assert-max 1 w:next_raddr %ci*:-$dff,$adff,$dffe,$adffe,$sdff,$sdffe,$sdffce,$aldff t:* %i
select -assert-none w:q_raddr w:fh_raddr %u %ci*:-$dff,$adff,$dffe,$adffe,$sdff,$sdffe,$sdffce,$aldff t:* %i
