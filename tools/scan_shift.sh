#!/bin/bash
# Scan shift simulation of a netlist against the chain description.
# Usage: tools/scan_shift.sh [NETLIST.v | LAYOUT.def]
# (default: the routed netlist if there is one, else a netlist written from 3_place.def)
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BUILD_DIR:-build/maribo_cabac}
description=${CHAIN_DESCRIPTION:-$build/scan_chains.json}
out=${SCAN_SHIFT_DIR:-build/scan_shift}
limit=${SCAN_SHIFT_TIMEOUT:-1800}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=${PLATFORM_DIR:-$flow_home/platforms/asap7}
cell_dir=$platform/verilog/stdcell
input=${1:-}
if [ -z "$input" ]; then
  if [ -f "$build/6_final.v" ]; then
    input=$build/6_final.v
  else
    input=$build/3_place.def
  fi
fi
cells=""
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  cells="$cells $cell_dir/asap7sc7p5t_$group.v"
done

# A check that can't run fails
missing=""
for command in poppy python3; do
  command -v $command > /dev/null 2>&1 || missing="$missing $command"
done
case $input in
  *.def) command -v openroad > /dev/null 2>&1 || missing="$missing openroad" ;;
esac
for file in "$input" "$description" $cells "$cell_dir/empty.v" tb/models/fakeregfile_64x64.v \
            tb/models/fakeram_256x64.v scripts/scan_shift_bench.py; do
  [ -f "$file" ] || missing="$missing $file"
done
if [ -n "$missing" ]; then
  echo "missing:$missing"
  echo "SCAN SHIFT FAIL"
  exit 1
fi
mkdir -p "$out/cells"

# A DEF becomes a netlist first
netlist=$input
case $input in
  *.def)
    netlist=$out/$(basename "$input" .def).v
    export TECH_LEF=${TECH_LEF:-$platform/lef/asap7_tech_1x_201209.lef}
    export CELL_LEF=${CELL_LEF:-$(ls "$platform"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef | tr '\n' ' ')}
    export MACRO_LEF=${MACRO_LEF:-"$platform/lef/fakeregfile_64x64.lef $platform/lef/fakeram_256x64.lef"}
    export SCAN_SHIFT_DEF=$input SCAN_SHIFT_NETLIST=$netlist
    cat > "$out/write_netlist.tcl" <<'EOF'
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(SCAN_SHIFT_DEF)
write_verilog $::env(SCAN_SHIFT_NETLIST)
EOF
    start=$(date +%s)
    if ! QT_QPA_PLATFORM=offscreen timeout 600 openroad -exit -no_splash -threads 2 "$out/write_netlist.tcl" \
         > "$out/write_netlist.log" 2>&1 || [ ! -s "$netlist" ]; then
      tail -n 20 "$out/write_netlist.log"
      echo "no netlist from $input"
      echo "SCAN SHIFT FAIL"
      exit 1
    fi
    echo "netlist: $netlist, from $input in $(( $(date +%s) - start )) s"
    ;;
esac

# The kit's models carry RVT names alone, so the LVT and SLVT cells get
# run-time copies with their own suffix
for flavor in L SL; do
  for file in $cells "$cell_dir/empty.v"; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$file"
  done > "$out/cells/asap7sc7p5t_$flavor.v"
done

if ! python3 scripts/scan_shift_bench.py --description "$description" --netlist "$netlist" \
     --output "$out/scan_shift_tb.sv"; then
  echo "no testbench"
  echo "SCAN SHIFT FAIL"
  exit 1
fi

{
  echo "$netlist"
  echo "tb/models/fakeregfile_64x64.v"
  echo "tb/models/fakeram_256x64.v"
  for file in $cells "$cell_dir/empty.v" "$out/cells/asap7sc7p5t_L.v" "$out/cells/asap7sc7p5t_SL.v"; do
    echo "$file"
  done
  echo "$out/scan_shift_tb.sv"
} > "$out/files.f"

# Wall clock bound, so a hung run fails
log=$out/scan_shift.log
start=$(date +%s)
timeout "$limit" poppy sim -f "$out/files.f" --top scan_shift_tb --timescale 1ns/1ps -nospecify \
  --threads 4 --build-threads 4 > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

verdict=$(grep -E '^SCAN SHIFT (PASS|FAIL)$' "$log" | tail -n 1)
grep -E '^chain ' "$log" | grep -v ' ok$' | head -n 32
grep -E '^chain ' "$log" | grep ' ok$' | head -n 2
grep -E 'shift cycles|^ERROR|[Ee]rror' "$log" | head -n 10
if [ $status -eq 124 ]; then
  echo "timed out after $limit s ($log)"
  verdict="SCAN SHIFT FAIL"
elif [ -z "$verdict" ] || { [ $status -ne 0 ] && [ "$verdict" = "SCAN SHIFT PASS" ]; }; then
  echo "simulator ended with status $status and no verdict after $seconds s ($log)"
  verdict="SCAN SHIFT FAIL"
else
  echo "simulated in $seconds s ($log)"
fi
echo "$verdict"
[ $status -eq 0 ] && [ "$verdict" = "SCAN SHIFT PASS" ]
