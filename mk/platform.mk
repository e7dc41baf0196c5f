# Platform flow: sources, synthesis, packing, place and route, bitstream, out-of-context runs, pins

BUILD     ?= build
RTL_PKG   := rtl/core/tm_pkg.sv
RTL_CORE  := $(sort $(filter-out $(RTL_PKG),$(wildcard rtl/core/*.sv)))
RTL_LIB   := $(sort $(wildcard rtl/lib/*.sv))
TECH_FPGA := $(sort $(wildcard rtl/tech/fpga/*.sv))
TECH_ASIC := $(sort $(wildcard rtl/tech/asic/*.sv))
RTL_FPGA  := $(sort $(wildcard rtl/fpga/*.sv))

FPGA_BUILD   := $(BUILD)/fpga
SYNTH_INPUTS := $(RTL_PKG) $(RTL_CORE) $(RTL_LIB) $(TECH_FPGA) $(RTL_FPGA) syn/synth.tcl syn/ecp5_stubs.v
LPF          := syn/tm_fpga_top.lpf
NEXTPNR      := nextpnr-ecp5 --85k --package CABGA756 --speed 8
PNR_SEED     ?= 3
PNR_OTHERS   ?= 1 2 4
PNR_SEEDS    := $(PNR_SEED) $(PNR_OTHERS)
# HeAP with its density cap lowered from 0.9 (runs/closure/04_congestion.md) and router1,
# nextpnr-ecp5's default router. router2 diverged on every full-size seed from 79% of the
# logic cells up, where router1 routed (runs/fullsize/06_router1.md). syn/reset_global.py puts
# the core reset on a global network (runs/closure/06_routing_cause.md) and syn/io_place.py
# holds the SDRAM DQ registers beside their pads. syn/floorplan.py is the unit floorplan, not used.
PNR_PRE_PLACE ?= syn/io_place.py
PNR_RESET     := syn/reset_global.py
PNR_FLAGS     ?= --placer heap --placer-heap-beta 0.8 --router router1 \
                 --pre-pack $(PNR_RESET) --pre-place $(PNR_RESET) --pre-place $(PNR_PRE_PLACE) --post-route $(PNR_RESET)
# a seed that router1 cannot finish is stopped and reported, so make pnr always ends. With
# the reset on a global every seed of record 06 ended within 80 minutes (placement and routing).
PNR_TIME_LIMIT ?= 3h
YOSYS_ENV    := TMPDIR=/tmp TERM=xterm

.PHONY: ooc-all synth synth-chip pack pnr cdc io-timing bitstream pins pins-check platform-selftest slice-test wrappers-test wrappers-seeded wrapper-util FORCE
FORCE:

# stamps hold a sha256 of each stage's inputs and change only with their content
$(FPGA_BUILD)/synth.stamp: FORCE
	@python3 syn/stamp.py $@ --text "$$(yosys -V) threads $$YOSYS_MAX_THREADS" $(SYNTH_INPUTS)

$(FPGA_BUILD)/tm_fpga_top.json: $(FPGA_BUILD)/synth.stamp
	$(YOSYS_ENV) TM_OUT=$(FPGA_BUILD) yosys -q -l $(FPGA_BUILD)/synth.log -c syn/synth.tcl
	@grep -E "LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C|EHXPLLL|MULT18" $(FPGA_BUILD)/utilisation.txt

synth: $(FPGA_BUILD)/tm_fpga_top.json

# tm_chip alone, for the netlist smoke test
$(BUILD)/synth/synth.stamp: FORCE
	@python3 syn/stamp.py $@ --text "$$(yosys -V) threads $$YOSYS_MAX_THREADS" $(SYNTH_INPUTS)

$(BUILD)/synth/tm_chip.json: $(BUILD)/synth/synth.stamp
	$(YOSYS_ENV) TM_OUT=$(BUILD)/synth TM_TOP=tm_chip yosys -q -l $(BUILD)/synth/synth.log -c syn/synth.tcl

synth-chip: $(BUILD)/synth/tm_chip.json

# packing only, for CI
$(FPGA_BUILD)/pack.stamp: FORCE
	@python3 syn/stamp.py $@ --text "$$(nextpnr-ecp5 --version 2>&1)" $(FPGA_BUILD)/synth.stamp $(LPF)

$(FPGA_BUILD)/pack/pack.log: $(FPGA_BUILD)/pack.stamp $(FPGA_BUILD)/tm_fpga_top.json
	@mkdir -p $(FPGA_BUILD)/pack
	$(NEXTPNR) --json $(FPGA_BUILD)/tm_fpga_top.json --lpf $(LPF) --pack-only --log $@.tmp > /dev/null
	mv $@.tmp $@
	@grep -E "Total LUT4s|Total DFFs|DP16KD:|TRELLIS_IO:|IOLOGIC:|EHXPLLL:|DCCA:" $@ | tail -n 7

pack: $(FPGA_BUILD)/pack/pack.log

# full place and route: the committed seed and three others, launched side by side because
# nextpnr uses one core
$(FPGA_BUILD)/pnr.stamp: FORCE
	@python3 syn/stamp.py $@ --text "$$(nextpnr-ecp5 --version 2>&1) $(PNR_FLAGS) $(PNR_SEEDS)" $(FPGA_BUILD)/synth.stamp $(LPF) $(PNR_PRE_PLACE) $(PNR_RESET)

$(FPGA_BUILD)/pnr.done: $(FPGA_BUILD)/pnr.stamp $(FPGA_BUILD)/tm_fpga_top.json
	@rm -f $@
	for seed in $(PNR_SEEDS); do \
	  rm -rf $(FPGA_BUILD)/seed_$$seed; mkdir -p $(FPGA_BUILD)/seed_$$seed; \
	  ( timeout $(PNR_TIME_LIMIT) $(NEXTPNR) --json $(FPGA_BUILD)/tm_fpga_top.json --lpf $(LPF) $(PNR_FLAGS) --seed $$seed \
	      --report $(FPGA_BUILD)/seed_$$seed/report.json --detailed-timing-report \
	      --write $(FPGA_BUILD)/seed_$$seed/routed.json \
	      --textcfg $(FPGA_BUILD)/seed_$$seed/tm_fpga_top.config --log $(FPGA_BUILD)/seed_$$seed/pnr.log \
	      > /dev/null 2>&1; echo $$? > $(FPGA_BUILD)/seed_$$seed/exit.txt ) & \
	done; wait
	for seed in $(PNR_SEEDS); do \
	  python3 syn/placement_png.py $(FPGA_BUILD)/seed_$$seed/routed.json $(FPGA_BUILD)/seed_$$seed/placement.png; \
	  python3 syn/timing_report.py $(FPGA_BUILD)/seed_$$seed/report.json $(FPGA_BUILD)/seed_$$seed/pnr.log \
	    > $(FPGA_BUILD)/seed_$$seed/timing.txt 2>&1; \
	done; true
	touch $@

# the crossing and interface checks run even when a seed misses timing, and any failure fails pnr
pnr: $(FPGA_BUILD)/pnr.done
	python3 syn/seeds.py --committed $(PNR_SEED) $(foreach seed,$(PNR_SEEDS),$(FPGA_BUILD)/seed_$(seed)); \
	  seeds=$$?; $(MAKE) --no-print-directory -k cdc io-timing; checks=$$?; test $$seeds = 0 -a $$checks = 0

# clock crossings of the committed seed against the permitted list and their bounds, with the
# net delays that nextpnr gives for its own routing
PNR_DIR     ?= $(FPGA_BUILD)/seed_$(PNR_SEED)
PHASE_RANGE := $(shell sed -n 's/.*PHASE_LOW *= *-8.sd\([0-9]*\);.*/-\1/p' rtl/core/tm_host_regs.sv):$(shell sed -n 's/.*PHASE_HIGH *= *8.sd\([0-9]*\);.*/\1/p' rtl/core/tm_host_regs.sv)

$(PNR_DIR)/delays.tsv: $(PNR_DIR)/routed.json
	NET_DELAYS_OUT=$(abspath $@) $(NEXTPNR) --json $< --lpf $(LPF) --run syn/net_delays.py --log $(PNR_DIR)/delays.log > /dev/null

cdc: $(PNR_DIR)/delays.tsv
	python3 syn/cdc_check.py --report $(PNR_DIR)/report.json --netlist $(PNR_DIR)/routed.json \
	  --delays $(PNR_DIR)/delays.tsv --lpf $(LPF) --phase-range="$(PHASE_RANGE)" --list \
	  > $(PNR_DIR)/cdc.txt; status=$$?; grep -E "^(read transfer|cdc_check)" $(PNR_DIR)/cdc.txt; exit $$status

# pad to first register and last register to pad of every external interface, against the
# budgets of doc/timing_budgets.rst
io-timing: $(PNR_DIR)/delays.tsv
	python3 syn/io_timing.py --netlist $(PNR_DIR)/routed.json --delays $(PNR_DIR)/delays.tsv \
	  --report $(PNR_DIR)/report.json > $(PNR_DIR)/io_timing.txt; status=$$?; cat $(PNR_DIR)/io_timing.txt; exit $$status

# bitstream of the committed seed, only when its timing passed
$(FPGA_BUILD)/tm_fpga_top.bit: $(FPGA_BUILD)/pnr.done
	grep -q "^timing: PASS" $(FPGA_BUILD)/seed_$(PNR_SEED)/timing.txt
	ecppack --compress $(FPGA_BUILD)/seed_$(PNR_SEED)/tm_fpga_top.config $@

bitstream: $(FPGA_BUILD)/tm_fpga_top.bit

# out-of-context run of one unit, clocks from syn/ooc/<unit>_clocks.py when it exists
OOC_FREQ  ?= 67
OOC_SEEDS ?= 1 2 3 4

ooc-%: FORCE
	OOC_SEEDS="$(OOC_SEEDS)" syn/ooc/ooc.sh $* $(OOC_FREQ) $(BUILD)/ooc/$* \
	  $$(test -f syn/ooc/$*_clocks.py && sed -n 's/^ctx.addClock("\([^"]*\)", *\([0-9.]*\)).*/\1=\2/p' syn/ooc/$*_clocks.py)

# every unit out of context on OOC_SEEDS, then the table of runs/ooc_units.md
OOC_UNITS := tm_mac tm_classifier tm_packer tm_desc tm_reasm tm_egress_sched tm_sdram_ctrl tm_host tm_trace

ooc-all:
	for unit in $(OOC_UNITS); do $(MAKE) --no-print-directory ooc-$$unit > $(BUILD)/ooc-$$unit.log 2>&1; done; \
	  python3 syn/ooc/table.py --build $(BUILD)/ooc --seeds "$(OOC_SEEDS)" > $(BUILD)/ooc/table.md; status=$$?; \
	  cat $(BUILD)/ooc/table.md; exit $$status

# pins: the LPF and the pin table are generated from the plan
pins:
	python3 syn/pins.py --table doc/pin_table.rst

pins-check:
	python3 syn/check_pins.py

# the flow's own checks must fail on bad input
platform-selftest:
	bash syn/selftest.sh $(BUILD)/platform/selftest

slice-test:
	$(MAKE) -C tests/unit/slice OUT=$(abspath $(BUILD))/platform/slice

wrappers-test:
	tests/unit/wrappers/run.sh $(BUILD)/platform/wrappers

wrappers-seeded:
	tests/unit/wrappers/seed.py $(BUILD)/platform/wrappers_seeded

wrapper-util:
	syn/wrapper_util.sh $(BUILD)/platform/wrapper_util
