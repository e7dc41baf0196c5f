# condamine-tm

Pre-silicon prototype of an edge-router traffic manager's packet buffer on an ECP5
LFE5U-85F (speed grade 8, CABGA756): four RGMII ports, two SDR SDRAM channels, a USB FIFO
host bridge and a trace unit. The RTL is written as ASIC RTL in SystemVerilog behind
technology wrappers, and the FPGA build changes only the wrapper bodies and the board
top.

## Test command

    make ci

`make ci` lints the design, runs the top-level testbench cases, synthesizes the whole
design with `synth_ecp5` and packs it with `nextpnr-ecp5 --pack-only`. `.ci/run` installs
what it needs and calls it.

## Status

Work in progress: the unit RTL is being written against the fixed interfaces in
`rtl/core/tm_pkg.sv` and `doc/unit_interfaces.rst`.
