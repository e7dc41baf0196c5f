# condamine-tm packet buffer prototype

BUILD      ?= build
SHELL      := /bin/bash

RTL_PKG    := rtl/core/tm_pkg.sv
RTL_LIB    := $(sort $(wildcard rtl/lib/*.sv))
RTL_CORE   := $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/core/*.sv)))
TECH_FPGA  := $(sort $(wildcard rtl/tech/fpga/*.sv))
TECH_ASIC  := $(sort $(wildcard rtl/tech/asic/*.sv))
RTL_FPGA   := $(sort $(wildcard rtl/fpga/*.sv))

.PHONY: all ci model release clean help
all: lint test

help:
	@echo "ci        lint, testbench cases, synthesis and pack (what CI runs)"
	@echo "lint      Verilator lint of tm_chip"
	@echo "test      top-level testbench cases"
	@echo "synth     whole-design synthesis with synth_ecp5"
	@echo "pack      nextpnr-ecp5 --pack-only on the synthesized design"
	@echo "pnr       full-size place and route, four seeds"
	@echo "model     Murphi protocol models (outside CI)"
	@echo "release   every full-size result from a clean checkout"

ci: lint test synth pack

model:
	$(MAKE) -C model

release: model test coverage sim-4state sim-netlist test-full pnr bitstream

clean:
	rm -rf $(BUILD)/*

-include mk/*.mk
