# condamine-tm packet buffer prototype

BUILD      ?= build
SHELL      := /bin/bash

# Yosys 0.69 runs opt_clean on several threads, and on the whole design that now and then drops
# a memory write port or crashes (runs/platform/yosys_threads.md), so every Yosys call here
# runs on one thread.
export YOSYS_MAX_THREADS := 1

.PHONY: all ci model release faults test-smoke check-pins help unit-test unit-sched-long formal-secded
all: ci

help:
	@echo "ci           lint, testbench cases, planted faults, synthesis and pack (what CI runs)"
	@echo "lint         Verilator lint of tm_chip"
	@echo "slice-test   register slice cells against their model, and one broken copy"
	@echo "wrappers-test  memory, FIFO, synchronizer and clock wrappers, both bodies"
	@echo "unit-test    every unit testbench (tests/unit), lint and simulation"
	@echo "test         top-level testbench cases"
	@echo "test-board   board-top testbench cases at the package pins of tm_fpga_top"
	@echo "synth        whole-design synthesis with synth_ecp5"
	@echo "pack         nextpnr-ecp5 --pack-only on the synthesized design"
	@echo "pnr          full-size place and route, four seeds"
	@echo "model        Murphi protocol models (outside CI)"
	@echo "formal-secded  SECDED encoder and syndrome against their reference bodies (outside CI)"
	@echo "release      every full-size result from a clean checkout"

ci: lint slice-test wrappers-test unit-test pins-check docs-check platform-selftest test test-board-smoke faults synth pack

# unit testbenches, each in its own build folder under build/
# Some testbenches wait for a count of dequeues or frames with no cycle limit, so a design
# that stops granting would hang them. The time limit turns that into a failure.
UNITS        := age_scan classifier desc host mac packer reasm sched sdram trace
UNIT_TIMEOUT ?= 20m

unit-test: $(addprefix unit-,$(UNITS))

.PHONY: $(addprefix unit-,$(UNITS))
$(addprefix unit-,$(UNITS)): unit-%:
	timeout $(UNIT_TIMEOUT) $(MAKE) --no-print-directory -C tests/unit/$*

# the scheduler's long-run rate at 1 Mb/s, too long for CI
unit-sched-long:
	timeout 60m $(MAKE) --no-print-directory -C tests/unit/sched shape-long

model:
	$(MAKE) -C model

test-smoke: sim
	$(TB_RUN) --bin $(TB_BUILD)/obj/tm_tb --out $(TB_BUILD)/smoke --jobs 1 $(TB_SMOKE)

check-pins: pins-check

# planted faults from the committed table, each must be caught
faults:
	python3 tools/mutate.py run --build $(abspath $(BUILD))/faults

# equivalence of the SECDED encoder and syndrome with their reference bodies, too long for CI
formal-secded:
	tests/formal/secded/prove.sh $(BUILD)/formal/secded

# place and route first, because it is the longest and make -j starts prerequisites in order
release: pnr bitstream test-full model formal-secded unit-test unit-sched-long test test-asic test-boot test-board test-board-fault coverage sim-4state synth-chip sim-netlist ooc-all

include mk/platform.mk
include mk/tb.mk
include mk/board.mk
include mk/docs.mk

# the pack and place stamps read the synthesis stamp, so it must exist first under make -j
$(FPGA_BUILD)/pack.stamp $(FPGA_BUILD)/pnr.stamp: $(FPGA_BUILD)/synth.stamp
