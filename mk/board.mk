# Board-top testbench: tm_fpga_top at its package pins, Verilator with timing and the C++ harness.
# The I/O registers and the fabric flop come from the installed Yosys ECP5 simulation library
# (cells_sim.v, read from the install path). The PLL, DDR cells, input delay and pad are the
# project's models in tb/board, and they go first so that Verilator keeps them over the
# library's pad.

BOARD_BUILD  := $(BUILD)/tb_board
BOARD_CASES  := $(sort $(wildcard tests/cases/board/*.case))
BOARD_SMOKE  := tests/cases/board/board_smoke.case
BOARD_CELLS  := $(shell yosys-config --datdir 2>/dev/null)/ecp5
BOARD_MODELS := tb/board/ecp5_models.sv
BOARD_CPP    := $(TB_CPP) $(sort $(wildcard tb/board/*.cpp))
BOARD_RTL    := $(TB_RTL) $(RTL_FPGA)
BOARD_VERILATOR := verilator --cc --exe --build -j 2 --top-module tm_fpga_top --timing --pins-inout-enables --timescale 1ps/1ps \
                   --x-assign unique --x-initial unique -Wno-fatal -Werror-USERERROR -Wno-lint -Wno-style -Wno-MODDUP \
                   -Wno-SPECIFYIGN -Wno-ZERODLY -I$(BOARD_CELLS) -CFLAGS "-O2 -std=c++20 -DTB_BOARD" -CFLAGS -I$(CURDIR)/tb \
                   -o tm_board_tb

# The tm_chip cases that read no signal inside the chip run on the board top too, named here so
# that a new case joins only once it has passed there. Those left out read core signals
# (first-cycle and clear-all checks, STATUS sources, the classifier's enqueue log), and
# registers expects CAPTURE to reset to 5, where board_registers covers the board.
BOARD_CHIP_NAMES := admission_thresh bad_frames board_reset boot_single_reset hdr_corrupt hdr_corrupt_filling \
                    hdr_corrupt_last host_reset latency_idle latency_loaded latency_overload line_rate_64 lockstep_2q \
                    lockstep_3q long_frames mem_inject mix pause_egress payload_flip phase_step \
                    proto_commit_out_of_order proto_release_before_lookup proto_release_tail_segment \
                    proto_reset_stale_completion proto_skip_release_while_filling rx_fifo_commit rx_fifo_poison rxc_speed \
                    rxc_speed_change rxc_stop rxc_stop_pause selftest_corrupt_byte selftest_sdram_timing \
                    selftest_wrong_queue short_frames slow_channel small_32q smoke trace_arm_force
BOARD_CHIP_CASES := $(addprefix tests/cases/,$(addsuffix .case,$(BOARD_CHIP_NAMES)))

.PHONY: sim-board test-board test-board-smoke

$(BOARD_BUILD)/obj/tm_board_tb: $(BOARD_RTL) $(BOARD_MODELS) $(BOARD_CPP) $(TB_HDR) tb/board/tm_fpga_top.vlt mk/board.mk
	@test -f $(BOARD_CELLS)/cells_sim.v || (echo "no Yosys ECP5 simulation library at $(BOARD_CELLS)"; exit 1)
	@mkdir -p $(BOARD_BUILD)
	$(BOARD_VERILATOR) --Mdir $(BOARD_BUILD)/obj tb/board/tm_fpga_top.vlt $(BOARD_RTL) $(BOARD_MODELS) $(BOARD_CELLS)/cells_sim.v \
	  $(abspath $(BOARD_CPP)) > $(BOARD_BUILD)/build.log 2>&1 || (tail -40 $(BOARD_BUILD)/build.log; exit 1)

sim-board: $(BOARD_BUILD)/obj/tm_board_tb

test-board: sim-board
	$(TB_RUN) --bin $(BOARD_BUILD)/obj/tm_board_tb --out $(BOARD_BUILD)/runs --jobs $(TB_JOBS) --timeout 3600 $(BOARD_CASES)
	$(TB_RUN) --bin $(BOARD_BUILD)/obj/tm_board_tb --out $(BOARD_BUILD)/chip_cases --jobs $(TB_JOBS) --timeout 3600 $(BOARD_CHIP_CASES)

test-board-smoke: sim-board
	$(TB_RUN) --bin $(BOARD_BUILD)/obj/tm_board_tb --out $(BOARD_BUILD)/smoke --jobs 1 $(BOARD_SMOKE)

# The bench must fail on a planted fault of the board top: the RXD nibbles swapped at the IDDR
# outputs in a copy of tm_fpga_rgmii_io.sv, run with the board smoke case.
BOARD_FAULT := $(BOARD_BUILD)/fault

.PHONY: test-board-fault
test-board-fault:
	@mkdir -p $(BOARD_FAULT)
	sed -e 's/\.Q0(rxd\[i\]), \.Q1(rxd\[i + 4\])/.Q0(rxd[i + 4]), .Q1(rxd[i])/' rtl/fpga/tm_fpga_rgmii_io.sv > $(BOARD_FAULT)/tm_fpga_rgmii_io.sv
	@if cmp -s rtl/fpga/tm_fpga_rgmii_io.sv $(BOARD_FAULT)/tm_fpga_rgmii_io.sv; then echo "the planted fault did not apply"; exit 1; fi
	$(BOARD_VERILATOR) --Mdir $(BOARD_FAULT)/obj tb/board/tm_fpga_top.vlt $(TB_RTL) $(filter-out %/tm_fpga_rgmii_io.sv,$(RTL_FPGA)) \
	  $(BOARD_FAULT)/tm_fpga_rgmii_io.sv $(BOARD_MODELS) $(BOARD_CELLS)/cells_sim.v $(abspath $(BOARD_CPP)) \
	  > $(BOARD_FAULT)/build.log 2>&1 || (tail -40 $(BOARD_FAULT)/build.log; exit 1)
	-$(BOARD_FAULT)/obj/tm_board_tb --case $(BOARD_SMOKE) > $(BOARD_FAULT)/smoke.log 2>&1
	@grep -E "^(FAIL|RESULT)" $(BOARD_FAULT)/smoke.log | head -6
	@if grep -q "^RESULT FAIL" $(BOARD_FAULT)/smoke.log; then echo "planted fault caught"; else echo "planted fault not caught"; exit 1; fi
