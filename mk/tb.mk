# Top-level testbench of tm_chip (Verilator with a C++ harness, Icarus four-state run, netlist run)

TB_BUILD      := $(BUILD)/tb
TB_JOBS       ?= 8
TB_CASES      := $(sort $(wildcard tests/cases/*.case))
TB_FULL_CASES := $(sort $(wildcard tests/cases/full/*.case))
TB_SMOKE      := tests/cases/smoke.case
TB_CPP        := $(sort $(wildcard tb/*.cpp))
TB_HDR        := $(sort $(wildcard tb/*.h))
TB_UNIT_PKG   := $(filter %_pkg.sv,$(RTL_CORE))
TB_RTL        := $(RTL_PKG) $(TB_UNIT_PKG) $(RTL_LIB) $(TECH_FPGA) $(filter-out %_pkg.sv,$(RTL_CORE))
TB_RTL_ASIC   := $(RTL_PKG) $(TB_UNIT_PKG) $(RTL_LIB) $(TECH_ASIC) $(filter-out %_pkg.sv,$(RTL_CORE))
TB_CFLAGS     := -O2 -std=c++17
TB_VERILATOR  := verilator --cc --exe --build -j 2 --top-module tm_chip \
                 --x-assign unique --x-initial unique -Wno-fatal -Werror-USERERROR -Wno-lint -Wno-style \
                 -CFLAGS "$(TB_CFLAGS)" -CFLAGS -I$(CURDIR)/tb -o tm_tb
TB_INTERNAL   := -CFLAGS -DTB_INTERNAL tb/tm_chip.vlt
TB_RUN        := python3 tb/run_tests.py --known-fail tests/known_fail.txt

.PHONY: lint sim test test-asic test-boot test-full coverage sim-4state sim-netlist

lint:
	verilator --lint-only -Wall --top-module tm_chip $(TB_RTL)

# main build, FPGA wrapper bodies
$(TB_BUILD)/obj/tm_tb: $(TB_RTL) $(TB_CPP) $(TB_HDR) tb/tm_chip.vlt mk/tb.mk
	@mkdir -p $(TB_BUILD)
	$(TB_VERILATOR) $(TB_INTERNAL) --Mdir $(TB_BUILD)/obj $(TB_RTL) $(abspath $(TB_CPP)) > $(TB_BUILD)/build.log 2>&1 || (tail -40 $(TB_BUILD)/build.log; exit 1)

sim: $(TB_BUILD)/obj/tm_tb

test: sim
	$(TB_RUN) --bin $(TB_BUILD)/obj/tm_tb --out $(TB_BUILD)/runs --jobs $(TB_JOBS) $(TB_CASES)

# every CI case with the ASIC wrapper bodies
$(BUILD)/tb_asic/obj/tm_tb: $(TB_RTL_ASIC) $(TB_CPP) $(TB_HDR) tb/tm_chip.vlt mk/tb.mk
	@mkdir -p $(BUILD)/tb_asic
	$(TB_VERILATOR) $(TB_INTERNAL) --Mdir $(BUILD)/tb_asic/obj $(TB_RTL_ASIC) $(abspath $(TB_CPP)) > $(BUILD)/tb_asic/build.log 2>&1 || (tail -40 $(BUILD)/tb_asic/build.log; exit 1)

test-asic: $(BUILD)/tb_asic/obj/tm_tb
	$(TB_RUN) --bin $(BUILD)/tb_asic/obj/tm_tb --out $(BUILD)/tb_asic/runs --jobs $(TB_JOBS) $(TB_CASES)

# power-on with a single reset pulse, 40 seeds
TB_BOOT := tests/cases/boot_single_reset.case

test-boot: sim
	$(TB_RUN) --bin $(TB_BUILD)/obj/tm_tb --out $(TB_BUILD)/boot --jobs $(TB_JOBS) --seeds 40 $(TB_BOOT)

# full-length runs at the rated load, outside CI
test-full: sim
	$(TB_RUN) --bin $(TB_BUILD)/obj/tm_tb --out $(BUILD)/tb_full/runs --jobs 2 --timeout 14400 $(TB_FULL_CASES)

# line coverage over the CI cases
$(BUILD)/tb_cov/obj/tm_tb: $(TB_RTL) $(TB_CPP) $(TB_HDR) tb/tm_chip.vlt mk/tb.mk
	@mkdir -p $(BUILD)/tb_cov
	$(TB_VERILATOR) $(TB_INTERNAL) --coverage-line --Mdir $(BUILD)/tb_cov/obj $(TB_RTL) $(abspath $(TB_CPP)) > $(BUILD)/tb_cov/build.log 2>&1 || (tail -40 $(BUILD)/tb_cov/build.log; exit 1)

coverage: $(BUILD)/tb_cov/obj/tm_tb
	rm -f $(BUILD)/tb_cov/runs/*.dat
	-$(TB_RUN) --bin $(BUILD)/tb_cov/obj/tm_tb --out $(BUILD)/tb_cov/runs --jobs $(TB_JOBS) --coverage $(TB_CASES)
	verilator_coverage --write-info $(BUILD)/tb_cov/coverage.info $(BUILD)/tb_cov/runs/*.dat
	python3 tb/coverage_report.py --min 90 $(BUILD)/tb_cov/coverage.info $(TB_RTL)

# four-state run after reset (Icarus)
sim-4state:
	@mkdir -p $(BUILD)/tb_4state
	iverilog -g2012 -o $(BUILD)/tb_4state/tb_4state.vvp -s tb_4state $(TB_RTL) tb/tb_4state.sv
	cd $(BUILD)/tb_4state && vvp -n tb_4state.vvp > vvp.log
	grep -E '^(UNKNOWN|RESULT)' $(BUILD)/tb_4state/vvp.log
	python3 tb/check_4state.py $(BUILD)/tb_4state/vvp.log

# the smoke case on the synthesized netlist, from the platform flow's tm_chip synthesis. The
# DP16KD of cells_sim.v has no behaviour, so the platform's block RAM model goes first and
# Verilator keeps the first definition.
TB_NETLIST_JSON ?= $(BUILD)/synth/tm_chip.json
TB_DP16KD       := tests/unit/wrappers/dp16kd_model.v
TB_ECP5_CELLS   := $(shell yosys-config --datdir 2>/dev/null)/ecp5
TB_NETLIST      := verilator --cc --exe --build -j 2 --top-module tm_chip \
                   --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
                   -I$(TB_ECP5_CELLS) -CFLAGS "-O1 -std=c++17" -CFLAGS -I$(CURDIR)/tb -o tm_tb

# the netlist is a prerequisite, so make release under -j synthesizes it first
sim-netlist: $(TB_NETLIST_JSON) $(TB_CPP) $(TB_HDR) $(TB_DP16KD)
	@test -f $(TB_NETLIST_JSON) || (echo "no netlist at $(TB_NETLIST_JSON): run make synth-chip first"; exit 1)
	@mkdir -p $(BUILD)/tb_netlist
	yosys -q -p "read_json $(TB_NETLIST_JSON); write_verilog -noattr $(BUILD)/tb_netlist/netlist.v"
	$(TB_NETLIST) --Mdir $(BUILD)/tb_netlist/obj $(BUILD)/tb_netlist/netlist.v $(TB_DP16KD) $(TB_ECP5_CELLS)/cells_sim.v $(abspath $(TB_CPP)) > $(BUILD)/tb_netlist/build.log 2>&1 || (tail -40 $(BUILD)/tb_netlist/build.log; exit 1)
	$(TB_RUN) --bin $(BUILD)/tb_netlist/obj/tm_tb --out $(BUILD)/tb_netlist/runs --jobs 1 --timeout 3600 $(TB_SMOKE)
