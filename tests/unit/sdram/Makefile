# SDRAM controller unit tests (Verilator). RTL may point at a copy of rtl/core for mutant runs.
REPO  ?= $(abspath ../../..)
OUT   ?= $(REPO)/build/sdram/unit
LIB   ?= $(wildcard $(REPO)/rtl/lib/*.sv) $(wildcard $(REPO)/rtl/tech/fpga/*.sv)
RTL   ?= $(REPO)/rtl/core
DUT   := $(RTL)/tm_sdram_pkg.sv $(RTL)/tm_sdram_bank.sv $(RTL)/tm_sdram_rdpath.sv \
         $(RTL)/tm_sdram_engine.sv $(RTL)/tm_sdram_poison.sv $(RTL)/tm_sdram_front.sv $(RTL)/tm_sdram_regs.sv \
         $(RTL)/tm_sdram_ctrl.sv
SRCS  := $(REPO)/rtl/core/tm_pkg.sv $(LIB) $(DUT) tb_sdram_model.sv tb_sdram.sv
TESTS := random reset core_reset board_reset ecc poison capture efficiency refresh bound age_order urgent_read_taken
SEED  ?= 1

.PHONY: test lint xcheck mutants clean $(TESTS)

test: lint xcheck $(TESTS)

lint:
	verilator --lint-only -Wall --top-module tm_sdram_ctrl lint.vlt $(REPO)/rtl/core/tm_pkg.sv $(LIB) $(DUT)
	yosys -q -p "read_slang --top tm_sdram_ctrl $(REPO)/rtl/core/tm_pkg.sv $(LIB) $(DUT)"

$(OUT)/Vtb_sdram: $(SRCS)
	mkdir -p $(OUT)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --assert --top-module tb_sdram \
	  -Mdir $(OUT)/obj -o ../Vtb_sdram $(SRCS)

$(TESTS): $(OUT)/Vtb_sdram
	$(OUT)/Vtb_sdram +test=$@ +seed=$(SEED) > $(OUT)/$@.log
	grep -q "^PASS tb_sdram $@" $(OUT)/$@.log || { tail -30 $(OUT)/$@.log; exit 1; }
	grep -E "^(EFFICIENCY|CAPTURE|REFRESH|ECC|POISON|RESET|BOUND|AGE|TAKEN|requests)" $(OUT)/$@.log || true

# four-state run in Icarus: no unknown control output after reset
xcheck: $(SRCS) tb_sdram_x.sv
	mkdir -p $(OUT)
	iverilog -g2012 -o $(OUT)/tb_sdram_x.vvp -s tb_sdram_x $(REPO)/rtl/core/tm_pkg.sv $(LIB) $(DUT) tb_sdram_x.sv
	vvp -n $(OUT)/tb_sdram_x.vvp > $(OUT)/xcheck.log
	grep -q "^PASS tb_sdram_x" $(OUT)/xcheck.log || { tail -20 $(OUT)/xcheck.log; exit 1; }
	grep "^ch_up" $(OUT)/xcheck.log

mutants:
	sh mutants.sh

clean:
	rm -rf $(OUT)
