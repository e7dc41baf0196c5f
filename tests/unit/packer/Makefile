# Write packer unit tests: make (all tests), make lint, make mutants
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/packer
TECH  ?= fpga
SEED  ?= 1

RTL := $(ROOT)/rtl/core/tm_pkg.sv $(ROOT)/rtl/core/tm_packer_pkg.sv \
       $(filter-out %/tm_packer_pkg.sv,$(wildcard $(ROOT)/rtl/core/tm_packer*.sv)) \
       $(ROOT)/rtl/lib/tm_secded_enc.sv $(ROOT)/rtl/lib/tm_secded_fix.sv $(ROOT)/rtl/lib/tm_secded_locate.sv $(ROOT)/rtl/lib/tm_secded_flip.sv \
       $(ROOT)/rtl/lib/tm_beat_ecc_enc.sv $(ROOT)/rtl/lib/tm_beat_ecc_dec.sv \
       $(ROOT)/rtl/lib/tm_mem_write.sv $(ROOT)/rtl/lib/tm_mem_check.sv $(ROOT)/rtl/lib/tm_age_scan.sv \
       $(ROOT)/rtl/tech/$(TECH)/tm_rf.sv $(ROOT)/rtl/tech/$(TECH)/tm_sram_1c.sv

TESTS := random back_to_back channel_down aged age_order age_scan fresh_tail fresh_tail_gap idle_flush regs reset

# known failures, reported as XFAIL, and an error if one passes
KNOWN_FAIL :=

VFLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 2 --x-assign unique --x-initial unique

.PHONY: all lint sim mutants icarus clean

all: lint sim

lint:
	verilator --lint-only -Wall -I$(ROOT)/rtl/core lint.vlt $(RTL) --top-module tm_packer

$(BUILD)/side%/Vtb_packer: tb_packer.sv $(RTL)
	mkdir -p $(BUILD)/side$*
	verilator $(VFLAGS) -DTB_SIDE=$* --Mdir $(BUILD)/side$* -o Vtb_packer \
	  $(RTL) tb_packer.sv --top-module tb_packer > $(BUILD)/side$*/build.log 2>&1 || \
	  (tail -30 $(BUILD)/side$*/build.log; exit 1)

# every test on side 1, the random test on side 0 as well
sim: $(BUILD)/side1/Vtb_packer $(BUILD)/side0/Vtb_packer
	@rm -f $(BUILD)/results.txt
	@for t in $(TESTS); do \
	  $(BUILD)/side1/Vtb_packer +test=$$t +seed=$(SEED) +verilator+seed+$(SEED) > $(BUILD)/$$t.log 2>&1; \
	  echo "$$t side 1: $$(grep -E '^(PASS|FAIL)' $(BUILD)/$$t.log || echo 'FAIL: no verdict')" | tee -a $(BUILD)/results.txt; \
	done
	@$(BUILD)/side0/Vtb_packer +test=random +seed=$(SEED) > $(BUILD)/random_side0.log 2>&1; \
	  echo "random side 0: $$(grep -E '^(PASS|FAIL)' $(BUILD)/random_side0.log || echo 'FAIL: no verdict')" | tee -a $(BUILD)/results.txt
	@for t in $(KNOWN_FAIL); do \
	  $(BUILD)/side1/Vtb_packer +test=$$t +seed=$(SEED) +verilator+seed+$(SEED) > $(BUILD)/$$t.log 2>&1; \
	  if grep -q '^FAIL' $(BUILD)/$$t.log; then \
	    echo "$$t side 1: XFAIL ($$(grep -m1 '^ERROR' $(BUILD)/$$t.log | cut -c1-120))"; \
	  else \
	    echo "$$t side 1: FAIL: known failure gave $$(grep -E '^PASS' $(BUILD)/$$t.log || echo 'no verdict')" | tee -a $(BUILD)/results.txt; \
	  fi; \
	done
	@! grep -q FAIL $(BUILD)/results.txt

# seeded bugs, each must make at least one test fail
mutants:
	BUILD=$(BUILD) ROOT=$(ROOT) ./mutants.sh

clean:
	rm -rf $(BUILD)/side0 $(BUILD)/side1 $(BUILD)/*.log $(BUILD)/results.txt
