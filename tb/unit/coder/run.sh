#!/bin/sh
# Builds the coder's unit testbench and runs it on fresh vectors for each seed.
# Usage: tb/unit/coder/run.sh [OPS [SEED...]]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/coder/unit
mkdir -p "$out"
ops=${1:-3000}
shift || true
seeds=${*:-1 2 3}

rtl="$root/rtl/cabac_coder.sv $root/rtl/cabac_ctx_update.sv $root/rtl/cabac_ctx_update_pair.sv $root/rtl/cabac_lps_table.sv \
$root/rtl/cabac_range_step.sv $root/rtl/cabac_low.sv $root/rtl/cabac_packer.sv \
$root/rtl/sram_regfile.sv $root/tb/models/fakeregfile_64x64.v"

verilator --binary --timing --assert -Wno-fatal -Wno-TIMESCALEMOD -j 2 \
  --Mdir "$out/obj" --top-module coder_tb -o coder_tb \
  $rtl "$root/tb/unit/coder/coder_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

status=0
for seed in $seeds; do
  vectors=$out/seed$seed
  python3 "$root/tb/unit/coder/generate.py" --seed "$seed" --ops "$ops" --out "$vectors" > "$vectors.gen.log"
  log=$out/seed$seed.log
  "$out/obj/coder_tb" +dir="$vectors" +verilator+seed+"$seed" > "$log" 2>&1 || true
  result=$(grep -E "BENCH (PASS|FAIL)" "$log" | tail -n 1)
  echo "seed $seed ($(cat "$vectors.gen.log")): ${result:-no verdict}"
  case "$result" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done
exit $status
