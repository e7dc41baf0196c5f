# Trace unit test (Verilator). LIB lists the wrapper and library sources.
REPO  ?= $(abspath ../../..)
OUT   ?= $(REPO)/build/unit/trace
LIB   ?= $(wildcard $(REPO)/rtl/lib/*.sv) $(wildcard $(REPO)/rtl/tech/fpga/*.sv)
RTL   ?= $(REPO)/rtl/core
SRCS  := $(RTL)/tm_pkg.sv $(LIB) $(RTL)/tm_trace_capture.sv $(RTL)/tm_trace.sv tb_trace.sv

.PHONY: test xcheck clean

test: $(OUT)/Vtb_trace
	$(OUT)/Vtb_trace | tee $(OUT)/run.log
	grep -q "^PASS tb_trace" $(OUT)/run.log

$(OUT)/Vtb_trace: $(SRCS)
	mkdir -p $(OUT)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert --top-module tb_trace \
	  -Mdir $(OUT)/obj -o ../Vtb_trace $(SRCS)

# four-state run with Icarus
xcheck:
	mkdir -p $(OUT)
	iverilog -g2012 -o $(OUT)/tb_trace_x.vvp $(RTL)/tm_pkg.sv $(LIB) $(RTL)/tm_trace_capture.sv $(RTL)/tm_trace.sv tb_trace_x.sv
	vvp -n $(OUT)/tb_trace_x.vvp | tee $(OUT)/xcheck.log
	grep -q "^PASS tb_trace_x" $(OUT)/xcheck.log

clean:
	rm -rf $(OUT)
