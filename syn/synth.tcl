# Whole-design synthesis with synth_ecp5, of tm_fpga_top unless TM_TOP names another top.
# Run from the repository root: yosys -c syn/synth.tcl, with TM_OUT set to the output folder.
yosys -import

set out $::env(TM_OUT)
set top tm_fpga_top
if {[info exists ::env(TM_TOP)]} { set top $::env(TM_TOP) }
set cells [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

# packages first, then the library, the FPGA wrapper bodies, the core and the board top
set sources [list rtl/core/tm_pkg.sv]
foreach file [lsort [glob rtl/core/*_pkg.sv]] {
  if {$file ne "rtl/core/tm_pkg.sv"} { lappend sources $file }
}
foreach dir {rtl/lib rtl/tech/fpga rtl/core rtl/fpga} {
  foreach file [lsort [glob $dir/*.sv]] {
    if {[lsearch -exact $sources $file] < 0} { lappend sources $file }
  }
}

read_slang -v $cells -v syn/ecp5_stubs.v --empty-blackboxes -D SYNTHESIS {*}$sources --top $top
hierarchy -check -top $top
synth_ecp5 -nowidelut -top $top

# a unit left as an empty module would otherwise pass through as a black box
select -assert-none t:tm_*
tee -q -o $out/utilisation.txt stat
write_json $out/$top.json
