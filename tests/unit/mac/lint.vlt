`verilator_config
// items of tm_pkg that the MAC does not use
lint_off -rule UNUSEDPARAM -file "*/rtl/core/tm_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/core/tm_pkg.sv"
