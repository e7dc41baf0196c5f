#!/bin/bash
# Wrapper and library unit tests, with both technology bodies, then synthesized SRAM netlists.
# usage: run.sh [OUT] [RTL_ROOT]    (RTL_ROOT lets the seeded-bug check run on a mutated copy)
set -u
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
OUT=${1:-$ROOT/build/platform/wrappers}
RTL=${2:-$ROOT/rtl}
ONLY=${ONLY:-}
mkdir -p "$OUT"
export TMPDIR=/tmp TERM=xterm

passed=0
failed=0
failures=""

# name, testbench, body, extra verilator arguments
TESTS=(
  "secded        tb_secded fpga"
  "sram_1c_beat  tb_sram   fpga -GCODE=1 -GWIDTH=144 -GDEPTH=64"
  "sram_1c_word  tb_sram   fpga -GCODE=0 -GWIDTH=20 -GDEPTH=128"
  "sram_1c_split tb_sram   fpga -GCODE=0 -GWIDTH=18 -GDEPTH=32 -GSPLIT=1"
  "sram_2c_beat  tb_sram   fpga -DTWO_CLK -GCODE=1 -GWIDTH=144 -GDEPTH=64 -GWPER=8.0 -GRPER=20.3"
  "sram_2c_word  tb_sram   fpga -DTWO_CLK -GCODE=0 -GWIDTH=36 -GDEPTH=32 -GWPER=20.3 -GRPER=8.0"
  "asic_1c_beat  tb_sram   asic -GCODE=1 -GWIDTH=144 -GDEPTH=64"
  "asic_1c_split tb_sram   asic -GCODE=0 -GWIDTH=18 -GDEPTH=32 -GSPLIT=1"
  "asic_2c_word  tb_sram   asic -DTWO_CLK -GCODE=0 -GWIDTH=14 -GDEPTH=256 -GWPER=8.0 -GRPER=16.7"
  "fifo_fast_w   tb_fifo   fpga"
  "fifo_fast_r   tb_fifo   fpga -GWPER=20.3 -GRPER=8.0 -GDEPTH=4"
  "asic_fifo     tb_fifo   asic -GWPER=16.667 -GRPER=20.0 -GDEPTH=64"
  "sync_fast_s   tb_sync   fpga"
  "sync_fast_d   tb_sync   asic -GSPER=20.3 -GDPER=8.0"
  "clk_fpga      tb_clk    fpga"
  "clk_asic      tb_clk    asic"
)

record() {
  if [ "$2" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    failures="$failures $1"
    echo "FAIL $1 (log in $3)"
  fi
}

for line in "${TESTS[@]}"; do
  read -r name tb body extra <<< "$line"
  if [ -n "$ONLY" ] && [[ " $ONLY " != *" $name "* ]]; then
    continue
  fi
  dir=$OUT/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  # shellcheck disable=SC2086
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module "$tb" $extra \
       -I"$HERE" "$ROOT/rtl/core/tm_pkg.sv" "$RTL"/lib/*.sv "$RTL/tech/$body"/*.sv "$HERE/$tb.sv" \
       -Mdir "$dir/obj" -o sim > "$dir/build.log" 2>&1; then
    "$dir/obj/sim" > "$dir/run.log" 2>&1
    status=$?
    grep -q "PASSED" "$dir/run.log" || status=1
  else
    status=1
  fi
  record "$name" "$status" "$dir"
done

# synthesized single-clock SRAM, simulated with the block RAM model in four states
if [ -z "$ONLY" ] || [[ " $ONLY " == *" netlist "* ]]; then
  dir=$OUT/netlist
  rm -rf "$dir"
  mkdir -p "$dir"
  cells=$(yosys-config --datdir)/ecp5
  status=1
  if yosys -q -l "$dir/synth.log" -p "read_slang $ROOT/rtl/core/tm_pkg.sv $RTL/lib/*.sv $RTL/tech/fpga/*.sv --top tm_sram_1c \
        -G DEPTH=64 -G WIDTH=144 -G CODE=1 -G MEM_ID=90; synth_ecp5 -nowidelut -top tm_sram_1c; write_verilog -noattr $dir/netlist.v" \
        > /dev/null 2>&1 &&
     iverilog -g2012 -DNETLIST -o "$dir/sim" -s tb_sram -P tb_sram.CODE=1 -P tb_sram.WIDTH=144 -P tb_sram.DEPTH=64 \
        -I"$HERE" -I"$cells" "$ROOT/rtl/core/tm_pkg.sv" "$dir/netlist.v" "$HERE/dp16kd_model.v" \
        "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$HERE/tb_sram.sv" > "$dir/build.log" 2>&1; then
    vvp -n "$dir/sim" > "$dir/run.log" 2>&1
    status=$?
    grep -q "PASSED" "$dir/run.log" || status=1
  fi
  record netlist "$status" "$dir"
fi

# a synthesized word SRAM (36-bit pseudo dual port block) with the same model in Verilator, the
# simulator of the netlist smoke test
if [ -z "$ONLY" ] || [[ " $ONLY " == *" netlist_word "* ]]; then
  dir=$OUT/netlist_word
  rm -rf "$dir"
  mkdir -p "$dir"
  cells=$(yosys-config --datdir)/ecp5
  status=1
  if yosys -q -l "$dir/synth.log" -p "read_slang $ROOT/rtl/core/tm_pkg.sv $RTL/lib/*.sv $RTL/tech/fpga/*.sv --top tm_sram_1c \
        -G DEPTH=32 -G WIDTH=28 -G CODE=0 -G MEM_ID=90; synth_ecp5 -nowidelut -top tm_sram_1c; write_verilog -noattr $dir/netlist.v" \
        > /dev/null 2>&1 &&
     verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -j 2 --top-module tb_sram -DNETLIST \
        -GCODE=0 -GWIDTH=28 -GDEPTH=32 --x-assign unique --x-initial unique -I"$HERE" -I"$cells" \
        "$ROOT/rtl/core/tm_pkg.sv" "$dir/netlist.v" "$HERE/dp16kd_model.v" "$cells/cells_sim.v" "$HERE/tb_sram.sv" \
        -Mdir "$dir/obj" -o sim > "$dir/build.log" 2>&1; then
    status=0
    for seed in 1 2 3; do
      "$dir/obj/sim" +verilator+seed+$seed > "$dir/run_$seed.log" 2>&1 || status=1
      grep -q "PASSED" "$dir/run_$seed.log" || status=1
    done
  fi
  record netlist_word "$status" "$dir"
fi

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
