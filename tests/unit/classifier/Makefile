# Classifier unit test (Verilator). LIB lists the wrapper and library sources.
REPO  ?= $(abspath ../../..)
OUT   ?= $(REPO)/build/unit/classifier
LIB   ?= $(wildcard $(REPO)/rtl/lib/*.sv) $(wildcard $(REPO)/rtl/tech/fpga/*.sv)
RTL   ?= $(REPO)/rtl/core
SRCS  := $(RTL)/tm_pkg.sv $(LIB) $(RTL)/tm_classifier_lookup.sv $(RTL)/tm_classifier_occ.sv \
         $(RTL)/tm_classifier.sv tb_classifier.sv

.PHONY: test xcheck param_check clean

test: param_check $(OUT)/Vtb_classifier
	$(OUT)/Vtb_classifier | tee $(OUT)/run.log
	grep -q "^PASS tb_classifier" $(OUT)/run.log

$(OUT)/Vtb_classifier: $(SRCS)
	mkdir -p $(OUT)
	verilator --binary --timing -j 2 -Wno-fatal -Werror-USERERROR -Wno-lint -Wno-style --assert --top-module tb_classifier \
	  -Mdir $(OUT)/obj -o ../Vtb_classifier $(SRCS)

# a MIN_FRAME below four beats must stop the lint at the classifier's static check
param_check:
	mkdir -p $(OUT)/param
	sed 's/MIN_FRAME   = 64;/MIN_FRAME   = 48;/' $(RTL)/tm_pkg.sv > $(OUT)/param/tm_pkg.sv
	grep -q 'MIN_FRAME   = 48;' $(OUT)/param/tm_pkg.sv
	! verilator --lint-only --top-module tm_classifier $(OUT)/param/tm_pkg.sv $(LIB) $(RTL)/tm_classifier_lookup.sv \
	  $(RTL)/tm_classifier_occ.sv $(RTL)/tm_classifier.sv > $(OUT)/param/min_frame.log 2>&1
	grep -q 'MIN_FRAME below four beats' $(OUT)/param/min_frame.log
	@echo "PASS param_check: the MIN_FRAME check stops the lint"

# four-state run with Icarus
xcheck:
	mkdir -p $(OUT)
	iverilog -g2012 -o $(OUT)/tb_classifier_x.vvp $(RTL)/tm_pkg.sv $(LIB) $(RTL)/tm_classifier_lookup.sv $(RTL)/tm_classifier_occ.sv $(RTL)/tm_classifier.sv tb_classifier_x.sv
	vvp -n $(OUT)/tb_classifier_x.vvp | tee $(OUT)/xcheck.log
	grep -q "^PASS tb_classifier_x" $(OUT)/xcheck.log

clean:
	rm -rf $(OUT)
