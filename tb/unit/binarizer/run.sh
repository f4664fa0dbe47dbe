#!/bin/sh
# Build and run the binarizer unit bench: run.sh [seed] [build folder] [measured blocks: dense, sparse, patchy]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
seed=${1:-1}
build=${2:-$root/build/binarizer/unit}
measured=${3:-dense}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"
python3 "$here/generate.py" --out "$build/vectors" --seed "$seed" --measured "$measured"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module binarizer_tb -Mdir "$build/obj" \
  -o binarizer_tb \
  "$here/binarizer_tb.sv" "$here/sram_regfile.sv" \
  "$root/rtl/cabac_binarizer.sv" "$root/rtl/cabac_group_read.sv" "$root/rtl/cabac_last_position.sv" \
  "$root/rtl/cabac_scheduler.sv" "$root/rtl/cabac_bypass.sv" \
  "$root/rtl/clock_gate.sv" "$cells" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
"$build/obj/binarizer_tb" +vectors="$build/vectors" +label="$measured" +verilator+seed+"$seed"
