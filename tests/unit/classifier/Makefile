# Classifier unit test (Verilator). LIB lists the wrapper and library sources.
REPO  ?= $(abspath ../../..)
OUT   ?= $(REPO)/build/unit/classifier
LIB   ?= $(wildcard $(REPO)/rtl/lib/*.sv) $(wildcard $(REPO)/rtl/tech/fpga/*.sv)
RTL   ?= $(REPO)/rtl/core
SRCS  := $(RTL)/tm_pkg.sv $(LIB) $(RTL)/tm_classifier_lookup.sv $(RTL)/tm_classifier_occ.sv \
         $(RTL)/tm_classifier.sv tb_classifier.sv

.PHONY: test xcheck clean

test: $(OUT)/Vtb_classifier
	$(OUT)/Vtb_classifier | tee $(OUT)/run.log
	grep -q "^PASS tb_classifier" $(OUT)/run.log

$(OUT)/Vtb_classifier: $(SRCS)
	mkdir -p $(OUT)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert --top-module tb_classifier \
	  -Mdir $(OUT)/obj -o ../Vtb_classifier $(SRCS)

# four-state run with Icarus
xcheck:
	mkdir -p $(OUT)
	iverilog -g2012 -o $(OUT)/tb_classifier_x.vvp $(RTL)/tm_pkg.sv $(LIB) $(RTL)/tm_classifier_lookup.sv $(RTL)/tm_classifier_occ.sv $(RTL)/tm_classifier.sv tb_classifier_x.sv
	vvp -n $(OUT)/tb_classifier_x.vvp | tee $(OUT)/xcheck.log
	grep -q "^PASS tb_classifier_x" $(OUT)/xcheck.log

clean:
	rm -rf $(OUT)
