#!/bin/sh
# Runs the rate bench on each rate case in the simulator and judges its
# bins a cycle against 16. A case below 16 passes only while signoff/pending
# lists it under rate_CASE.
# Usage: tools/rate_bench.sh [CASE]... (default: every case that tests/cases/rate/generate.py writes)
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/rate
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells="$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
pending=${RATE_PENDING:-$root/signoff/pending}
limit=${RATE_TIMEOUT:-300}
cases=${*:-$(ls "$root"/tests/cases/rate/*.meta.hex 2>/dev/null | sed 's|.*/||; s|\.meta\.hex$||')}
mkdir -p "$out"

# A check that can't run fails
missing=""
command -v poppy > /dev/null 2>&1 || missing="the simulator (poppy)"
for file in $cells "$root/tb/models/fakeregfile_64x64.v" "$root/tb/models/fakeram_256x64.v" \
            "$root/tb/bench_pkg.sv" "$root/tb/maribo_cabac_rate_tb.sv" "$root/rtl/maribo_cabac.sv"; do
  [ -f "$file" ] || missing="$missing $file"
done
[ -n "$cases" ] || missing="$missing the rate cases in tests/cases/rate"
if [ -n "$missing" ]; then
  echo "missing: $missing"
  echo "RATE FAIL"
  exit 1
fi

{
  for file in "$root"/rtl/*.sv; do echo "$file"; done
  for file in $cells; do echo "$file"; done
  echo "$root/tb/models/fakeregfile_64x64.v"
  echo "$root/tb/models/fakeram_256x64.v"
  echo "$root/tb/bench_pkg.sv"
  echo "$root/tb/maribo_cabac_rate_tb.sv"
} > "$out/files.f"

passed=0
failed=0
for name in $cases; do
  log=$out/$name.log
  (cd "$root" && timeout "$limit" poppy sim -f "$out/files.f" --top maribo_cabac_rate_tb \
    --timescale 1ns/1ps --seed 1 +case=$name +period_ns=0.8333) > "$log" 2>&1
  status=$?
  rate=$(sed -n "s/^FIGURE ${name}_bins_per_cycle \([0-9.]*\)\$/\1/p" "$log" | tail -n 1)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ $status -eq 124 ]; then
    result="timed out after $limit s"
    ok=0
  elif [ -z "$rate" ]; then
    result="no rate figure (status $status, ${verdict:-no verdict})"
    ok=0
  elif [ "$verdict" = "BENCH PASS" ] && [ $status -eq 0 ]; then
    result="$rate bins a cycle"
    ok=1
  elif grep -q "^rate_$name[[:space:]]" "$pending" 2>/dev/null && \
       [ "$verdict" = "BENCH FAIL (1 errors)" ] && grep -q "ERROR $name: .* bins a cycle from 10% to 90% of the bins, below 16" "$log"; then
    result="$rate bins a cycle, below 16 and listed in signoff/pending as rate_$name"
    ok=1
  else
    result="$rate bins a cycle, $verdict"
    ok=0
  fi
  if [ $ok -eq 1 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$name: $result ($log)"
  grep -E 'ERROR' "$log" | head -n 10 | sed 's/^/  /'
done

if [ $failed -eq 0 ]; then
  echo "RATE PASS"
else
  echo "RATE FAIL"
fi
echo "rate: $passed passed, $failed failed"
[ $failed -eq 0 ]
