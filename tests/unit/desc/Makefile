# Descriptor manager unit tests: make (all tests), make lint, make mutants
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/desc
TECH  ?= fpga
SEED  ?= 1

RTL := $(ROOT)/rtl/core/tm_pkg.sv \
       $(ROOT)/rtl/lib/tm_secded_enc.sv $(ROOT)/rtl/lib/tm_secded_fix.sv $(ROOT)/rtl/lib/tm_secded_locate.sv $(ROOT)/rtl/lib/tm_secded_flip.sv \
       $(ROOT)/rtl/lib/tm_mem_write.sv $(ROOT)/rtl/lib/tm_mem_check.sv \
       $(ROOT)/rtl/tech/$(TECH)/tm_sram_1c.sv

DUT ?= $(ROOT)/rtl/core/tm_desc.sv

TESTS := init back_to_back low_free random regs

VFLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 2 \
          --x-assign unique --x-initial unique --assert

.PHONY: all lint sim mutants clean

all: lint sim

lint:
	verilator --lint-only -Wall -DSYNTHESIS $(ROOT)/tests/unit/packer/lint.vlt $(RTL) $(DUT) --top-module tm_desc

$(BUILD)/Vtb_desc: tb_desc.sv $(RTL) $(DUT)
	mkdir -p $(BUILD)
	verilator $(VFLAGS) --Mdir $(BUILD)/obj -o $(BUILD)/Vtb_desc \
	  $(RTL) $(DUT) tb_desc.sv --top-module tb_desc > $(BUILD)/build.log 2>&1 || \
	  (tail -30 $(BUILD)/build.log; exit 1)

sim: $(BUILD)/Vtb_desc
	@rm -f $(BUILD)/results.txt
	@for t in $(TESTS); do \
	  $(BUILD)/Vtb_desc +test=$$t +seed=$(SEED) +verilator+seed+$(SEED) > $(BUILD)/$$t.log 2>&1; \
	  echo "$$t: $$(grep -E '^(PASS|FAIL)' $(BUILD)/$$t.log || echo 'FAIL: no verdict')" | tee -a $(BUILD)/results.txt; \
	done
	@! grep -q FAIL $(BUILD)/results.txt

# seeded bugs from the protocol model, each must make at least one test fail
mutants:
	BUILD=$(BUILD) ROOT=$(ROOT) ./mutants.sh

clean:
	rm -rf $(BUILD)
