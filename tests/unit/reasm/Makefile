# Read reassembler unit tests: make (lint and all tests), make lint, make mutants
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/reasm/unit
TECH  ?= fpga
SEED  ?= 1
VJ    ?= 2

RTL_DIR  ?= $(ROOT)/rtl/core
AGE_SCAN ?= $(ROOT)/rtl/lib/tm_age_scan.sv

RTL := $(RTL_DIR)/tm_pkg.sv $(RTL_DIR)/tm_reasm_pkg.sv \
       $(RTL_DIR)/tm_reasm_engine.sv $(RTL_DIR)/tm_reasm_fill.sv \
       $(RTL_DIR)/tm_reasm_parse.sv $(RTL_DIR)/tm_reasm_tx.sv \
       $(RTL_DIR)/tm_reasm.sv \
       $(ROOT)/rtl/lib/tm_secded_enc.sv $(ROOT)/rtl/lib/tm_secded_fix.sv $(ROOT)/rtl/lib/tm_secded_locate.sv $(ROOT)/rtl/lib/tm_secded_flip.sv \
       $(ROOT)/rtl/lib/tm_beat_ecc_enc.sv $(ROOT)/rtl/lib/tm_beat_ecc_dec.sv \
       $(ROOT)/rtl/lib/tm_mem_write.sv $(ROOT)/rtl/lib/tm_mem_check.sv $(AGE_SCAN) \
       $(ROOT)/rtl/lib/tm_sfifo.sv \
       $(ROOT)/rtl/tech/$(TECH)/tm_rf.sv $(ROOT)/rtl/tech/$(TECH)/tm_sram_1c.sv

TESTS := random light small backlog corrupt corrupt_lag corrupt_tail chdrop chdrop_held ecc poison regs mixed age \
         age_span age_port age_since age_saturate idle_seg_end idle_reset hold_lookup express_whole

# known failures, reported as XFAIL, and an error if one passes
KNOWN_FAIL := age_since_rev

VFLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j $(VJ) --x-assign unique --x-initial unique --output-split-cfuncs 0

.PHONY: all lint sim mutants icarus clean

all: lint sim

lint:
	verilator --lint-only -Wall lint.vlt $(RTL) --top-module tm_reasm

$(BUILD)/side%/Vtb_reasm: tb_reasm.sv $(RTL)
	mkdir -p $(BUILD)/side$*
	verilator $(VFLAGS) -DTB_SIDE=$* --Mdir $(BUILD)/side$* -o Vtb_reasm \
	  $(RTL) tb_reasm.sv --top-module tb_reasm > $(BUILD)/side$*/build.log 2>&1 || \
	  (tail -30 $(BUILD)/side$*/build.log; exit 1)

# every test on side 0, the random test on side 1 as well
sim: $(BUILD)/side0/Vtb_reasm $(BUILD)/side1/Vtb_reasm
	@rm -f $(BUILD)/results.txt
	@for t in $(TESTS); do \
	  $(BUILD)/side0/Vtb_reasm +test=$$t +seed=$(SEED) +verilator+seed+$(SEED) > $(BUILD)/$$t.log 2>&1; \
	  echo "$$t side 0: $$(grep -E '^(PASS|FAIL)' $(BUILD)/$$t.log || echo 'FAIL: no verdict')" | tee -a $(BUILD)/results.txt; \
	done
	@$(BUILD)/side1/Vtb_reasm +test=mixed +seed=$(SEED) > $(BUILD)/mixed_side1.log 2>&1; \
	  echo "mixed side 1: $$(grep -E '^(PASS|FAIL)' $(BUILD)/mixed_side1.log || echo 'FAIL: no verdict')" | tee -a $(BUILD)/results.txt
	@for t in $(KNOWN_FAIL); do \
	  $(BUILD)/side0/Vtb_reasm +test=$$t +seed=$(SEED) +verilator+seed+$(SEED) > $(BUILD)/$$t.log 2>&1; \
	  if grep -q '^FAIL' $(BUILD)/$$t.log; then \
	    echo "$$t side 0: XFAIL ($$(grep -m1 '^ERROR' $(BUILD)/$$t.log | cut -c1-120))"; \
	  else \
	    echo "$$t side 0: FAIL: known failure gave $$(grep -E '^PASS' $(BUILD)/$$t.log || echo 'no verdict')" | tee -a $(BUILD)/results.txt; \
	  fi; \
	done
	@! grep -q FAIL $(BUILD)/results.txt

# short four-state run in Icarus: idle inputs, no unknown control output after reset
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
