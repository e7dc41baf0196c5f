# Age scan unit tests: make (lint, simulation and seeded bugs), make lint, make sim, make seeded
ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/age_scan
SEED   ?= 1
SWEEPS ?= 6000
DUT    ?= $(ROOT)/rtl/lib/tm_age_scan.sv

RTL := $(ROOT)/rtl/core/tm_pkg.sv $(DUT)

VFLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 2 \
          --x-assign unique --x-initial unique --assert

.PHONY: all lint sim seeded clean

all: lint sim seeded

lint:
	verilator --lint-only -Wall lint.vlt $(RTL) --top-module tm_age_scan
	verilator --lint-only -Wall lint.vlt -GNSET=1 $(RTL) --top-module tm_age_scan

$(BUILD)/Vtb_age_scan: tb_age_scan.sv $(RTL)
	mkdir -p $(BUILD)
	verilator $(VFLAGS) --Mdir $(BUILD)/obj -o $(BUILD)/Vtb_age_scan \
	  $(RTL) tb_age_scan.sv --top-module tb_age_scan > $(BUILD)/build.log 2>&1 || \
	  (tail -30 $(BUILD)/build.log; exit 1)

sim: $(BUILD)/Vtb_age_scan
	$(BUILD)/Vtb_age_scan +seed=$(SEED) +sweeps=$(SWEEPS) > $(BUILD)/sim.log 2>&1; true
	@grep -E '^(ERROR|[0-9]+ sweeps|published|members)' $(BUILD)/sim.log | head -20
	@grep -q '^PASS' $(BUILD)/sim.log || { grep -E '^FAIL' $(BUILD)/sim.log || echo 'FAIL: no verdict'; exit 1; }
	@grep '^PASS' $(BUILD)/sim.log

# seeded bugs in copies of the scan, each must fail the simulation
seeded:
	BUILD=$(BUILD) ROOT=$(ROOT) SWEEPS=$(SWEEPS) ./seeded.sh

clean:
	rm -rf $(BUILD)
