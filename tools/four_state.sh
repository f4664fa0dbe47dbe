#!/bin/sh
# Runs the four-state reset check in function and in scan capture.
# Usage: tools/four_state.sh (RTL_DIR=DIR takes the RTL from another folder)
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=$root/build/xcheck
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells="$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
limit=${XCHECK_TIMEOUT:-120}
mkdir -p "$out"

# A check that can't run fails
missing=""
command -v poppy > /dev/null 2>&1 || missing="the simulator (poppy)"
for file in $cells "$root/tb/models/fakeregfile_64x64.v" "$root/tb/models/fakeram_256x64.v" \
            "$root/tests/four_state/reset_x_tb.sv" "$rtl/maribo_cabac.sv"; do
  [ -f "$file" ] || missing="$missing $file"
done
if [ -n "$missing" ]; then
  echo "missing: $missing"
  echo "XCHECK FAIL"
  exit 1
fi

{
  for file in "$rtl"/*.sv; do echo "$file"; done
  echo "$root/tb/models/fakeregfile_64x64.v"
  echo "$root/tb/models/fakeram_256x64.v"
  for file in $cells; do echo "$file"; done
  echo "$root/tests/four_state/reset_x_tb.sv"
} > "$out/files.f"

passed=0
failed=0
for variant in function scan_capture; do
  case $variant in
    function)     mode="" ;;
    scan_capture) mode="+test_mode" ;;
  esac
  log=$out/$variant.log

  # Wall clock bound, so a hung run fails
  timeout "$limit" poppy sim -f "$out/files.f" --top reset_x_tb --timescale 1ns/1ps -nospecify \
    --threads 2 $mode > "$log" 2>&1
  status=$?

  verdict=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
  if [ $status -eq 124 ]; then
    result="timed out after $limit s"
  elif [ $status -ne 0 ] && [ "$verdict" != "XCHECK FAIL" ]; then
    result="simulator ended with status $status"
  else
    result=$verdict
  fi
  case $result in
    "XCHECK PASS" | "XCHECK FAIL" | "timed out"* | "simulator ended"*) ;;
    *) result="no verdict, last line: $result" ;;
  esac
  if [ $status -eq 0 ] && [ "$verdict" = "XCHECK PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi

  echo "$variant: $result ($log)"
  grep -E '^miss: |^ERROR' "$log" | head -n 20 | sed 's/^/  /'
done

if [ $failed -eq 0 ]; then
  echo "XCHECK PASS"
else
  echo "XCHECK FAIL"
fi
echo "xcheck: $passed passed, $failed failed"
[ $failed -eq 0 ]
