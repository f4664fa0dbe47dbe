#!/bin/sh
# Builds and runs the infrastructure unit testbenches with the simulator.
# Usage: tb/unit/infra/run.sh [csr|bist|wrappers]... (default: all)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/infra/unit
mkdir -p "$out"
cell_models="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"

rtl="$root/rtl/sync_bit.sv $root/rtl/sync_bit_clear.sv $root/rtl/reset_sync.sv \
$root/rtl/clock_gate.sv $root/rtl/sram_regfile.sv $root/rtl/sram_buffer.sv \
$root/rtl/cabac_csr.sv $root/rtl/cabac_mbist.sv $root/rtl/cabac_tap.sv \
$root/tb/models/fakeregfile_64x64.v $root/tb/models/fakeram_256x64.v $cell_models"

build() {
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j 2 \
    --Mdir "$out/$1" --top-module "$1_tb" -o "$1_tb" \
    $rtl "$root/tb/unit/infra/$1_tb.sv" > "$out/$1.build.log" 2>&1 \
    || { tail -20 "$out/$1.build.log"; exit 1; }
}

run() {
  bench=$1
  shift
  log=$out/$bench.$(echo "$*" | tr ' +=' '_..').log
  (cd "$root" && "$out/$bench/${bench}_tb" +verilator+rand+reset+2 "$@") > "$log" 2>&1 || true
  result=$(tail -n 5 "$log" | grep -E "BENCH (PASS|FAIL)" | tail -n 1)
  echo "$bench $*: ${result:-no verdict}"
  case "$result" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
}

status=0
benches=${*:-csr bist wrappers}
for bench in $benches; do
  build "$bench"
  case $bench in
    csr)
      for seed in 1 2 3; do
        run csr +verilator+seed+$seed
      done ;;
    bist)
      run bist +test=idcode
      run bist +test=pass +verilator+seed+4
      run bist +test=fault +mbist_fault
      run bist +test=regfile_fault +regfile_fault
      run bist +test=twice +verilator+seed+5
      run bist +test=abort
      run bist +test=core_reset
      run bist +test=reset_sweep
      run bist +test=reset_fault
      run bist +test=reset_repair ;;
    wrappers)
      run wrappers +verilator+seed+6 ;;
  esac
done
exit $status
