# Registered-read FIFO storage against its contract, reference runs and broken copies

RTL   ?= ../../../rtl
OUT   ?= ../../../build/platform/fifo
SEEDS ?= 1 2 3

HERE      := $(abspath .)
PKG       := $(RTL)/core/tm_pkg.sv
LIB       := $(sort $(wildcard $(RTL)/lib/*.sv)) $(RTL)/core/tm_packer_fifo.sv
FPGA      := $(sort $(wildcard $(RTL)/tech/fpga/*.sv))
ASIC      := $(sort $(wildcard $(RTL)/tech/asic/*.sv))
STRICT    := $(filter-out %/tm_rf_reg.sv,$(FPGA)) $(HERE)/tm_rf_reg_strict.sv
BENCH     := $(HERE)/tb_fifo_single.sv $(HERE)/tb_fifo_dual.sv $(HERE)/tb_fifo_top.sv \
             $(HERE)/tb_fifo_kinds.svh
VERILATOR := verilator --binary --timing -j 4 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
             -Werror-USERERROR --top-module tb_fifo_top -I$(HERE)

# each broken copy and the source it is made from
BROKEN        := sfifo_head_drop afifo_fetch_pointer afifo_early_valid afifo_level_early \
                 packer_flush_port packer_no_prefetch
SOURCE_sfifo  := lib/tm_sfifo.sv
SOURCE_afifo  := lib/tm_afifo.sv
SOURCE_packer := core/tm_packer_fifo.sv
ONLY_sfifo    := -GRUN_PACKER=0 -GRUN_AFIFO=0
ONLY_afifo    := -GRUN_SFIFO=0 -GRUN_PACKER=0
ONLY_packer   := -GRUN_SFIFO=0 -GRUN_AFIFO=0

# error kinds of a run, one line per instance and kind
KINDS := s/^\(tm_[^:]*\): [0-9]* x /\1: /p; s/^ERROR time-out.*/time-out/p

.PHONY: all checks test fpga asic reference model depth broken $(addprefix broken-,$(BROKEN)) FORCE

all:
	$(MAKE) -j4 -k --output-sync=target checks

checks: test fpga reference depth broken

# build the bench and run it: directory, options, sources, seeds
# Runs are never skipped, because a result made from another RTL folder could look up to date.
define run_bench
	@rm -rf $(1) && mkdir -p $(1)
	$(VERILATOR) $(2) --Mdir $(1)/obj -o tb $(3) $(filter %.sv,$(BENCH)) > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
	for seed in $(4); do $(1)/obj/tb +verilator+seed+$$seed; done > $(1)/run.log.tmp 2>&1; true
	@mv $(1)/run.log.tmp $(1)/run.log
	@grep -h "^ERROR\|^tm_\|^PASS\|^FAIL" $(1)/run.log | head -40
endef

# REG_READ = 1 with the testbench's storage body, which spoils a read of a fresh word
$(OUT)/test/run.log: FORCE $(BENCH) $(PKG) $(LIB) $(STRICT)
	$(call run_bench,$(OUT)/test,-GREG_READ=1,$(PKG) $(LIB) $(STRICT),$(SEEDS))

# REG_READ = 1 with the FPGA and the ASIC bodies of tm_rf_reg
$(OUT)/fpga/run.log: FORCE $(BENCH) $(PKG) $(LIB) $(FPGA)
	$(call run_bench,$(OUT)/fpga,-GREG_READ=1,$(PKG) $(LIB) $(FPGA),$(SEEDS))

$(OUT)/asic/run.log: FORCE $(BENCH) $(PKG) $(LIB) $(ASIC)
	$(call run_bench,$(OUT)/asic,-GREG_READ=1,$(PKG) $(LIB) $(ASIC),$(SEEDS))

# REG_READ = 0, the FIFOs as they were before the option
$(OUT)/reference/run.log: FORCE $(BENCH) $(PKG) $(LIB) $(FPGA)
	$(call run_bench,$(OUT)/reference,-GREG_READ=0,$(PKG) $(LIB) $(FPGA),$(SEEDS))

# the testbench's own registered-read FIFOs, a second design of the same contract
MODEL := $(sort $(wildcard $(HERE)/model/*.sv))

$(OUT)/model/run.log: FORCE $(BENCH) $(PKG) $(LIB) $(STRICT) $(MODEL)
	$(call run_bench,$(OUT)/model,-GREG_READ=1,$(PKG) $(filter-out %/tm_sfifo.sv %/tm_afifo.sv %/tm_packer_fifo.sv,$(LIB)) $(STRICT) $(MODEL),$(SEEDS))

test fpga asic reference model: %: $(OUT)/%/run.log
	@test $$(grep -c "^PASS" $<) -eq $(words $(SEEDS))

# DEPTH limits of both storage options
depth:
	$(HERE)/depth.sh $(RTL) $(OUT)/depth

# A broken copy is caught when its run fails with an error kind that the unbroken run on the
# same storage body does not show.
broken: $(addprefix broken-,$(BROKEN))

source_of = $(SOURCE_$(firstword $(subst _, ,$(1))))
only_for  = $(ONLY_$(firstword $(subst _, ,$(1))))

$(addprefix broken-,$(BROKEN)): broken-%: $(OUT)/test/run.log
	@rm -rf $(OUT)/broken/$* && mkdir -p $(OUT)/broken/$*
	sed -f $(HERE)/broken/$*.sed $(RTL)/$(call source_of,$*) > $(OUT)/broken/$*/$(notdir $(call source_of,$*))
	! cmp -s $(RTL)/$(call source_of,$*) $(OUT)/broken/$*/$(notdir $(call source_of,$*))
	$(call run_bench,$(OUT)/broken/$*/sim,-GREG_READ=1 $(call only_for,$*),$(PKG) $(filter-out %/$(notdir $(call source_of,$*)),$(LIB)) $(OUT)/broken/$*/$(notdir $(call source_of,$*)) $(STRICT),$(firstword $(SEEDS)))
	@sed -n '$(KINDS)' $(OUT)/test/run.log | sort -u > $(OUT)/broken/$*/unbroken.kinds
	@sed -n '$(KINDS)' $(OUT)/broken/$*/sim/run.log | sort -u > $(OUT)/broken/$*/broken.kinds
	@comm -13 $(OUT)/broken/$*/unbroken.kinds $(OUT)/broken/$*/broken.kinds > $(OUT)/broken/$*/new.kinds
	@grep -q "^FAIL" $(OUT)/broken/$*/sim/run.log
	@test -s $(OUT)/broken/$*/new.kinds || (echo "broken copy $* not caught"; exit 1)
	@echo "broken copy $* caught:" && sed 's/^/  /' $(OUT)/broken/$*/new.kinds

FORCE:
