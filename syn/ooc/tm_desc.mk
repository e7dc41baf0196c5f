# Out-of-context run of tm_desc at 67 MHz, from the repository root: make -f syn/ooc/tm_desc.mk
OOC_DESC := build/ooc_desc

.PHONY: ooc-desc
ooc-desc:
	mkdir -p $(OOC_DESC)
	TMPDIR=/tmp TERM=xterm yosys -q -l $(OOC_DESC)/synth.log -s syn/ooc/tm_desc.ys
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 67 --seed 1 \
	  --json $(OOC_DESC)/tm_desc.json --pre-pack syn/ooc/tm_desc_clocks.py \
	  --report $(OOC_DESC)/report.json --log $(OOC_DESC)/pnr.log > /dev/null
	grep -E "Max frequency|Total LUT4s|Total DFFs|DP16KD:" $(OOC_DESC)/pnr.log | tail -n 6

# read-address cones: fails when a request input or more than one mux reaches a table read address
.PHONY: cone-desc
cone-desc:
	TMPDIR=/tmp TERM=xterm yosys -q -s syn/ooc/tm_desc_cone.ys
