# Registered-read FIFO storage against its contract, reference runs and broken copies

RTL  ?= ../../../rtl
OUT  ?= ../../../build/platform/fifo
SEED ?= 1

HERE      := $(abspath .)
LIB       := $(sort $(wildcard $(RTL)/lib/*.sv))
FIFOS     := $(RTL)/lib/tm_sfifo.sv $(RTL)/lib/tm_afifo.sv $(RTL)/core/tm_packer_fifo.sv
OTHER_LIB := $(filter-out $(FIFOS),$(LIB))
FPGA      := $(sort $(wildcard $(RTL)/tech/fpga/*.sv))
ASIC      := $(sort $(wildcard $(RTL)/tech/asic/*.sv))
STRICT    := $(filter-out %/tm_rf_reg.sv,$(FPGA)) $(HERE)/tm_rf_reg_strict.sv
BENCH     := $(HERE)/tb_fifo_single.sv $(HERE)/tb_fifo_dual.sv $(HERE)/tb_fifo_top.sv
VERILATOR := verilator --binary --timing -j 4 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -Werror-USERERROR \
             --top-module tb_fifo_top

.PHONY: all test reference bodies model depth broken

all: test reference bodies depth broken

# build and run one bench: directory, REG_READ, sources
define bench
	@rm -rf $(1) && mkdir -p $(1)
	$(VERILATOR) -GREG_READ=$(2) --Mdir $(1)/obj -o tb $(3) $(BENCH) > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
	$(1)/obj/tb +verilator+seed+$(SEED) > $(1)/run.log 2>&1; true
endef

define passes
	@grep -h "^tm_\|^ERROR" $(1)/run.log | head -40
	@tail -n 1 $(1)/run.log
	@grep -q "^PASS" $(1)/run.log
endef

# REG_READ = 1 on the testbench's storage model, which spoils reads of fresh words
test:
	$(call bench,$(OUT)/reg1,1,$(RTL)/core/tm_pkg.sv $(LIB) $(STRICT) $(RTL)/core/tm_packer_fifo.sv)
	$(call passes,$(OUT)/reg1)

# REG_READ = 0, today's FIFOs
reference:
	$(call bench,$(OUT)/reg0,0,$(RTL)/core/tm_pkg.sv $(LIB) $(FPGA) $(RTL)/core/tm_packer_fifo.sv)
	$(call passes,$(OUT)/reg0)

# REG_READ = 1 on the FPGA and ASIC bodies of tm_rf_reg
bodies:
	$(call bench,$(OUT)/reg1_fpga,1,$(RTL)/core/tm_pkg.sv $(LIB) $(FPGA) $(RTL)/core/tm_packer_fifo.sv)
	$(call passes,$(OUT)/reg1_fpga)
	$(call bench,$(OUT)/reg1_asic,1,$(RTL)/core/tm_pkg.sv $(LIB) $(ASIC) $(RTL)/core/tm_packer_fifo.sv)
	$(call passes,$(OUT)/reg1_asic)

# the testbench's own registered-read FIFOs, a second design of the same contract
model:
	$(call bench,$(OUT)/model,1,$(RTL)/core/tm_pkg.sv $(OTHER_LIB) $(STRICT) $(HERE)/model/*.sv)
	$(call passes,$(OUT)/model)

# DEPTH limits
depth:
	./depth.sh $(RTL) $(OUT)/depth
