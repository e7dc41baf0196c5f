# Register slice cells: both stage counts, then a broken copy that must fail

ROOT  := ../../..
OUT   ?= $(ROOT)/build/platform/slice
CELLS := $(ROOT)/rtl/lib/tm_slice.sv $(ROOT)/rtl/lib/tm_pipe.sv
VERILATOR := verilator --binary --timing -Wno-fatal --top-module tb_slice

.PHONY: all test seeded

all: test seeded

test: $(OUT)/s1.log $(OUT)/s2.log
	verilator --lint-only -Wall --top-module tm_slice -GSTAGES=2 $(ROOT)/rtl/lib/tm_slice.sv
	verilator --lint-only -Wall --top-module tm_pipe -GSTAGES=2 $(ROOT)/rtl/lib/tm_pipe.sv

$(OUT)/s%.log: $(CELLS) tb_slice.sv
	@mkdir -p $(OUT)/s$*
	$(VERILATOR) -GSTAGES=$* -GSEED=$* --Mdir $(OUT)/s$* -o tb $(CELLS) tb_slice.sv > $(OUT)/s$*.build.log 2>&1 || (tail -20 $(OUT)/s$*.build.log; exit 1)
	$(OUT)/s$*/tb > $@.tmp
	tail -n 2 $@.tmp
	grep -q "^PASS" $@.tmp
	mv $@.tmp $@

# ready ignores a full skid register, so a held beat is overwritten
seeded: $(CELLS) tb_slice.sv
	@mkdir -p $(OUT)/seeded
	sed 's/ready\[k\]       = !skid_valid \&\& !flush/ready[k]       = !flush/' $(ROOT)/rtl/lib/tm_slice.sv > $(OUT)/seeded/tm_slice.sv
	! cmp -s $(OUT)/seeded/tm_slice.sv $(ROOT)/rtl/lib/tm_slice.sv
	$(VERILATOR) -GSTAGES=2 --Mdir $(OUT)/seeded/obj -o tb $(OUT)/seeded/tm_slice.sv $(ROOT)/rtl/lib/tm_pipe.sv tb_slice.sv > $(OUT)/seeded/build.log 2>&1
	$(OUT)/seeded/obj/tb > $(OUT)/seeded/run.log; true
	tail -n 1 $(OUT)/seeded/run.log
	! grep -q "^PASS" $(OUT)/seeded/run.log
	@echo "seeded slice fault caught"
