# tm_egress_sched out of context, run from the repository root: yosys -s syn/ooc/tm_egress_sched.ys
# then: nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static
#         --json build/reasm/ooc/tm_egress_sched.json --pre-pack syn/ooc/tm_egress_sched_clocks.py
read_slang -D SYNTHESIS --top tm_egress_sched \
  rtl/core/tm_pkg.sv \
  rtl/lib/tm_secded_enc.sv rtl/lib/tm_secded_fix.sv \
  rtl/lib/tm_mem_write.sv rtl/lib/tm_mem_check.sv \
  rtl/tech/fpga/tm_sram_1c.sv rtl/core/tm_egress_sched.sv
synth_ecp5 -nowidelut -top tm_egress_sched -json build/reasm/ooc/tm_egress_sched.json
tee -o build/reasm/ooc/tm_egress_sched_stat.txt stat
