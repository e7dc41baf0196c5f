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
PNR_SEED     ?= 1
PNR_OTHERS   ?= 2 3 4
PNR_SEEDS    := $(PNR_SEED) $(PNR_OTHERS)
# the placer of the first full-size run; runs/closure/02_placer_and_floorplan.md compares HeAP
# and the floorplan (--placer heap --pre-place syn/floorplan.py), which are not the default yet
PNR_FLAGS    ?= --placer static --router router2
YOSYS_ENV    := TMPDIR=/tmp TERM=xterm

.PHONY: synth synth-chip pack pnr cdc bitstream pins pins-check platform-selftest slice-test wrappers-test wrappers-seeded wrapper-util FORCE
FORCE:

# stamps hold a sha256 of each stage's inputs and change only with their content
$(FPGA_BUILD)/synth.stamp: FORCE
	@python3 syn/stamp.py $@ --text "$$(yosys -V)" $(SYNTH_INPUTS)

$(FPGA_BUILD)/tm_fpga_top.json: $(FPGA_BUILD)/synth.stamp
	$(YOSYS_ENV) TM_OUT=$(FPGA_BUILD) yosys -q -l $(FPGA_BUILD)/synth.log -c syn/synth.tcl
	@grep -E "LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C|EHXPLLL|MULT18" $(FPGA_BUILD)/utilisation.txt

synth: $(FPGA_BUILD)/tm_fpga_top.json

# tm_chip alone, for the netlist smoke test
$(BUILD)/synth/synth.stamp: FORCE
	@python3 syn/stamp.py $@ --text "$$(yosys -V)" $(SYNTH_INPUTS)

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

# full place and route, one folder per seed
$(FPGA_BUILD)/pnr.stamp: FORCE
	@python3 syn/stamp.py $@ --text "$$(nextpnr-ecp5 --version 2>&1) $(PNR_FLAGS)" $(FPGA_BUILD)/synth.stamp $(LPF) syn/floorplan.py

$(FPGA_BUILD)/seed_%/timing.txt: $(FPGA_BUILD)/pnr.stamp $(FPGA_BUILD)/tm_fpga_top.json
	@rm -rf $(FPGA_BUILD)/seed_$*
	@mkdir -p $(FPGA_BUILD)/seed_$*
	-$(NEXTPNR) --json $(FPGA_BUILD)/tm_fpga_top.json --lpf $(LPF) $(PNR_FLAGS) --seed $* \
	  --report $(FPGA_BUILD)/seed_$*/report.json --detailed-timing-report \
	  --write $(FPGA_BUILD)/seed_$*/routed.json \
	  --textcfg $(FPGA_BUILD)/seed_$*/tm_fpga_top.config --log $(FPGA_BUILD)/seed_$*/pnr.log > /dev/null 2>&1
	-python3 syn/placement_png.py $(FPGA_BUILD)/seed_$*/routed.json $(FPGA_BUILD)/seed_$*/placement.png
	-python3 syn/timing_report.py $(FPGA_BUILD)/seed_$*/report.json $(FPGA_BUILD)/seed_$*/pnr.log > $@.tmp 2>&1
	mv $@.tmp $@

pnr: $(foreach seed,$(PNR_SEEDS),$(FPGA_BUILD)/seed_$(seed)/timing.txt)
	python3 syn/seeds.py --committed $(PNR_SEED) $(foreach seed,$(PNR_SEEDS),$(FPGA_BUILD)/seed_$(seed))
	$(MAKE) --no-print-directory cdc

# clock crossings of the committed seed against the permitted list and their bounds
cdc: $(FPGA_BUILD)/seed_$(PNR_SEED)/timing.txt
	python3 syn/cdc_check.py --report $(FPGA_BUILD)/seed_$(PNR_SEED)/report.json \
	  --netlist $(FPGA_BUILD)/seed_$(PNR_SEED)/routed.json \
	  --lpf $(LPF) --list > $(FPGA_BUILD)/seed_$(PNR_SEED)/cdc.txt; status=$$?; tail -n 8 $(FPGA_BUILD)/seed_$(PNR_SEED)/cdc.txt; exit $$status

# bitstream of the committed seed, only when its timing passed
$(FPGA_BUILD)/tm_fpga_top.bit: $(FPGA_BUILD)/seed_$(PNR_SEED)/timing.txt
	grep -q "^timing: PASS" $<
	ecppack --compress $(FPGA_BUILD)/seed_$(PNR_SEED)/tm_fpga_top.config $@

bitstream: $(FPGA_BUILD)/tm_fpga_top.bit

# out-of-context run of one unit, clocks from syn/ooc/<unit>_clocks.py when it exists
OOC_FREQ  ?= 67
OOC_SEEDS ?= 1 2 3 4

ooc-%: FORCE
	OOC_SEEDS="$(OOC_SEEDS)" syn/ooc/ooc.sh $* $(OOC_FREQ) $(BUILD)/ooc/$* \
	  $$(test -f syn/ooc/$*_clocks.py && sed -n 's/^ctx.addClock("\([^"]*\)", *\([0-9.]*\)).*/\1=\2/p' syn/ooc/$*_clocks.py)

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
