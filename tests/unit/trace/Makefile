# Trace unit test (Verilator). LIB lists the wrapper and library sources.
REPO   ?= $(abspath ../../..)
OUT    ?= $(REPO)/build/unit/trace
LIB    ?= $(wildcard $(REPO)/rtl/lib/*.sv) $(wildcard $(REPO)/rtl/tech/fpga/*.sv)
RTL    ?= $(REPO)/rtl/core
UNIT   := $(RTL)/tm_pkg.sv $(LIB) $(RTL)/tm_trace_capture.sv $(RTL)/tm_trace.sv
SRCS   := $(UNIT) $(RTL)/tm_trace_select.sv tb_trace.sv
VFLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert --top-module tb_trace

.PHONY: test broken xcheck clean

test: $(OUT)/Vtb_trace
	$(OUT)/Vtb_trace | tee $(OUT)/run.log
	grep -q "^PASS tb_trace" $(OUT)/run.log

$(OUT)/Vtb_trace: $(SRCS)
	mkdir -p $(OUT)
	verilator $(VFLAGS) -Mdir $(OUT)/obj -o ../Vtb_trace $(SRCS)

# Group 3 reaches the second select stage one cycle early in this copy, so the test must fail.
broken:
	mkdir -p $(OUT)/broken
	sed 's/buses\[1\] <= near\[3\]/buses[1] <= (groups[3] \& {128{select[3]}})/' $(RTL)/tm_trace_select.sv > $(OUT)/broken/tm_trace_select.sv
	! cmp -s $(RTL)/tm_trace_select.sv $(OUT)/broken/tm_trace_select.sv
	verilator $(VFLAGS) -Mdir $(OUT)/broken/obj -o ../Vtb_trace $(UNIT) $(OUT)/broken/tm_trace_select.sv tb_trace.sv
	$(OUT)/broken/Vtb_trace > $(OUT)/broken/run.log || true
	grep "group 3" $(OUT)/broken/run.log
	grep -q "^FAIL tb_trace" $(OUT)/broken/run.log

# four-state run with Icarus
xcheck:
	mkdir -p $(OUT)
	iverilog -g2012 -o $(OUT)/tb_trace_x.vvp $(UNIT) $(RTL)/tm_trace_select.sv tb_trace_x.sv
	vvp -n $(OUT)/tb_trace_x.vvp | tee $(OUT)/xcheck.log
	grep -q "^PASS tb_trace_x" $(OUT)/xcheck.log

clean:
	rm -rf $(OUT)
