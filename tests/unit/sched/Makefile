# Egress scheduler unit tests: make (lint, the release 1.0 tests and the shaping tests), make lint, make mutants
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/reasm/sched
TECH  ?= fpga
SEED  ?= 1
VJ    ?= 2

RTL_DIR ?= $(ROOT)/rtl/core

RTL := $(RTL_DIR)/tm_pkg.sv $(RTL_DIR)/tm_egress_sched.sv \
       $(ROOT)/rtl/lib/tm_secded_enc.sv $(ROOT)/rtl/lib/tm_secded_fix.sv $(ROOT)/rtl/lib/tm_secded_locate.sv $(ROOT)/rtl/lib/tm_secded_flip.sv \
       $(ROOT)/rtl/lib/tm_mem_write.sv $(ROOT)/rtl/lib/tm_mem_check.sv \
       $(ROOT)/rtl/tech/$(TECH)/tm_sram_1c.sv

TESTS := drr small_quantum strict random regs

VFLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j $(VJ) --x-assign unique --x-initial unique

.PHONY: all lint sim mutants icarus clean

all: lint sim shape

lint:
	verilator --lint-only -Wall lint.vlt $(RTL) --top-module tm_egress_sched

$(BUILD)/Vtb_sched: tb_sched.sv $(RTL)
	mkdir -p $(BUILD)
	verilator $(VFLAGS) --Mdir $(BUILD) -o Vtb_sched $(RTL) tb_sched.sv --top-module tb_sched \
	  > $(BUILD)/build.log 2>&1 || (tail -30 $(BUILD)/build.log; exit 1)

sim: $(BUILD)/Vtb_sched
	@rm -f $(BUILD)/results.txt
	@for t in $(TESTS); do \
	  $(BUILD)/Vtb_sched +test=$$t +seed=$(SEED) +verilator+seed+$(SEED) > $(BUILD)/$$t.log 2>&1; \
	  echo "$$t: $$(grep -E '^(PASS|FAIL)' $(BUILD)/$$t.log || echo 'FAIL: no verdict')" | tee -a $(BUILD)/results.txt; \
	done
	@! grep -q FAIL $(BUILD)/results.txt

# short four-state run in Icarus: idle inputs, no unknown output after reset
icarus:
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/tb_xcheck.vvp -s tb_xcheck $(RTL) tb_xcheck.sv
	vvp -n $(BUILD)/icarus/tb_xcheck.vvp | tee $(BUILD)/icarus/xcheck.log
	@grep -q '^PASS' $(BUILD)/icarus/xcheck.log

# seeded bugs, each must make at least one test fail
mutants:
	BUILD=$(BUILD) ROOT=$(ROOT) ./mutants.sh

clean:
	rm -rf $(BUILD)

# shaping testbench: make shape (every test but the long ones), make shape-<test> (one test),
# make shape-long (the tests that run longer, for make release)
SHAPE_TESTS      := rate refill lowest big_packet burst burst_min pause cap_loss held drr_example order mix off \
                    writes collide regs reset ecc ecc_double
SHAPE_LONG_TESTS := rate_low

.PHONY: shape shape-long r10

$(BUILD)/Vtb_shape: tb_shape.sv r10_sched.sv $(RTL)
	mkdir -p $(BUILD)
	verilator $(VFLAGS) --Mdir $(BUILD)/shape -o ../Vtb_shape $(RTL) r10_sched.sv tb_shape.sv --top-module tb_shape \
	  > $(BUILD)/build_shape.log 2>&1 || (tail -30 $(BUILD)/build_shape.log; exit 1)

shape: $(BUILD)/Vtb_shape
	@BUILD=$(BUILD) SEED=$(SEED) ./run_shape.sh $(SHAPE_TESTS)

shape-long: $(BUILD)/Vtb_shape
	@BUILD=$(BUILD) SEED=$(SEED) ./run_shape.sh $(SHAPE_LONG_TESTS)

shape-%: $(BUILD)/Vtb_shape
	@BUILD=$(BUILD) SEED=$(SEED) ./run_shape.sh $*

# the shaping-off reference, release 1.0's scheduler under another name
r10:
	(echo "// Release 1.0 egress scheduler, the reference of the shaping-off test. Made by 'make r10' from"; \
	 echo "// rtl/core/tm_egress_sched.sv of commit a60efbf with the module renamed; do not edit."; \
	 git -C $(ROOT) show a60efbf:rtl/core/tm_egress_sched.sv | sed 's/^module tm_egress_sched$$/module tm_egress_sched_r10/') > r10_sched.sv
