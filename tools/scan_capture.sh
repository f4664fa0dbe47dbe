#!/bin/bash
# Scan capture simulation of the final netlist in Poppy, four-state.
# Usage: tools/scan_capture.sh [NETLIST.v]
# SCAN_CAPTURE_CUT=WRAPPER runs a copy in which that SRAM wrapper's bypass
# register no longer reaches its read data, and records no signature.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BUILD_DIR:-build/maribo_cabac}
description=${CHAIN_DESCRIPTION:-$build/scan_chains.json}
cut=${SCAN_CAPTURE_CUT:-}
out=${SCAN_CAPTURE_DIR:-build/scan_capture${cut:+_cut}}
limit=${SCAN_CAPTURE_TIMEOUT:-900}
threads=${SCAN_CAPTURE_THREADS:-3}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=${PLATFORM_DIR:-$flow_home/platforms/asap7}
cell_dir=$platform/verilog/stdcell
input=${1:-$build/6_final.v}
cells=""
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  cells="$cells $cell_dir/asap7sc7p5t_$group.v"
done

# A check that can't run fails
missing=""
for command in poppy python3; do
  command -v $command > /dev/null 2>&1 || missing="$missing $command"
done
for file in "$input" "$description" $cells "$cell_dir/empty.v" tb/models/fakeregfile_64x64.v \
            tb/models/fakeram_256x64.v scripts/scan_capture_bench.py scripts/scan_shift_bench.py \
            scripts/cut_bypass.py; do
  [ -f "$file" ] || missing="$missing $file"
done
if [ -n "$missing" ]; then
  echo "missing:$missing"
  echo "SCAN CAPTURE FAIL"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out/cells"

netlist=$input
if [ -n "$cut" ]; then
  netlist=$out/$(basename "$input" .v)_cut.v
  if ! python3 scripts/cut_bypass.py --netlist "$input" --wrapper "$cut" --output "$netlist"; then
    echo "no netlist copy with the bypass of $cut cut"
    echo "SCAN CAPTURE FAIL"
    exit 1
  fi
fi

# The kit's models carry RVT names alone, so the LVT and SLVT cells get
# run-time copies with their own suffix
for flavor in L SL; do
  for file in $cells "$cell_dir/empty.v"; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$file"
  done > "$out/cells/asap7sc7p5t_$flavor.v"
done

if ! python3 scripts/scan_capture_bench.py --description "$description" --netlist "$netlist" \
     --output "$out/scan_capture_tb.sv"; then
  echo "no testbench"
  echo "SCAN CAPTURE FAIL"
  exit 1
fi

{
  echo "$netlist"
  echo "tb/models/fakeregfile_64x64.v"
  echo "tb/models/fakeram_256x64.v"
  for file in $cells "$cell_dir/empty.v" "$out/cells/asap7sc7p5t_L.v" "$out/cells/asap7sc7p5t_SL.v"; do
    echo "$file"
  done
  echo "$out/scan_capture_tb.sv"
} > "$out/files.f"

# Wall clock bound, so a hung run fails
log=$out/scan_capture.log
start=$(date +%s)
timeout "$limit" poppy sim -f "$out/files.f" --top scan_capture_tb --timescale 1ns/1ps -nospecify \
  --threads "$threads" --build-threads "$threads" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

verdict=$(grep -E '^SCAN CAPTURE (PASS|FAIL)$' "$log" | tail -n 1)
grep -E '^chain ' "$log" | grep -v ' ok$' | head -n 32
grep -E '^chain ' "$log" | grep ' ok$' | head -n 2
grep -E 'load cycles|captured bits|^SIGNATURE|^ERROR|[Ee]rror' "$log" | head -n 10
if [ $status -eq 124 ]; then
  echo "timed out after $limit s ($log)"
  verdict="SCAN CAPTURE FAIL"
elif [ -z "$verdict" ] || { [ $status -ne 0 ] && [ "$verdict" = "SCAN CAPTURE PASS" ]; }; then
  echo "simulator ended with status $status and no verdict after $seconds s ($log)"
  verdict="SCAN CAPTURE FAIL"
else
  echo "simulated in $seconds s ($log)"
fi

# The signature of a passing run on the unchanged netlist goes into the description
if [ "$verdict" = "SCAN CAPTURE PASS" ] && [ -z "$cut" ]; then
  if ! python3 scripts/scan_capture_bench.py --description "$description" --netlist "$(basename "$netlist")" \
       --record "$log"; then
    verdict="SCAN CAPTURE FAIL"
  fi
fi
echo "$verdict"
[ $status -eq 0 ] && [ "$verdict" = "SCAN CAPTURE PASS" ]
