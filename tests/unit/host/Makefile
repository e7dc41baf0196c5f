# Host bridge unit test (Verilator). LIB lists the wrapper and library sources.
REPO  ?= $(abspath ../../..)
OUT   ?= $(REPO)/build/unit/host
LIB   ?= $(wildcard $(REPO)/rtl/lib/*.sv) $(wildcard $(REPO)/rtl/tech/fpga/*.sv)
RTL   ?= $(REPO)/rtl/core
SRCS  := $(RTL)/tm_pkg.sv $(LIB) $(RTL)/tm_host_fifo_if.sv $(RTL)/tm_host_cmd.sv \
         $(RTL)/tm_host_mdio.sv $(RTL)/tm_host_regs.sv $(RTL)/tm_host_count.sv $(RTL)/tm_host.sv \
         tb_host.sv

.PHONY: test xcheck clean

# once with the pins straight to the model, once with the FPGA top's pad registers
test: $(OUT)/Vtb_host $(OUT)/Vtb_host_pads
	$(OUT)/Vtb_host | tee $(OUT)/run.log
	grep -q "^PASS tb_host" $(OUT)/run.log
	$(OUT)/Vtb_host_pads | tee $(OUT)/run_pads.log
	grep -q "^PASS tb_host" $(OUT)/run_pads.log

$(OUT)/Vtb_host: $(SRCS)
	mkdir -p $(OUT)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert --top-module tb_host \
	  -Mdir $(OUT)/obj -o ../Vtb_host $(SRCS)

$(OUT)/Vtb_host_pads: $(SRCS)
	mkdir -p $(OUT)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert --top-module tb_host \
	  -GPAD_REGS=1 -Mdir $(OUT)/obj_pads -o ../Vtb_host_pads $(SRCS)

# four-state run with Icarus
xcheck:
	mkdir -p $(OUT)
	iverilog -g2012 -o $(OUT)/tb_host_x.vvp $(RTL)/tm_pkg.sv $(LIB) $(RTL)/tm_host_fifo_if.sv $(RTL)/tm_host_cmd.sv $(RTL)/tm_host_mdio.sv $(RTL)/tm_host_regs.sv $(RTL)/tm_host_count.sv $(RTL)/tm_host.sv tb_host_x.sv
	vvp -n $(OUT)/tb_host_x.vvp | tee $(OUT)/xcheck.log
	grep -q "^PASS tb_host_x" $(OUT)/xcheck.log

clean:
	rm -rf $(OUT)
