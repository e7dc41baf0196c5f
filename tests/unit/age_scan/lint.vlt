`verilator_config
// the shared package serves every unit
lint_off -rule UNUSEDPARAM -file "*tm_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*tm_pkg.sv"
