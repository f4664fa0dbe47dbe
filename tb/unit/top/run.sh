#!/bin/sh
# Builds the top-level smoke bench with the simulator and runs it on test cases.
# Usage: tb/unit/top/run.sh [case]... (default: budget dr4)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=$root/build/integration/top
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cells_ao=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  -j 2 --Mdir "$out/obj" --top-module top_smoke_tb -o top_smoke_tb \
  "$rtl"/*.sv "$root/tb/models/fakeregfile_64x64.v" "$root/tb/models/fakeram_256x64.v" "$cells" "$cells_ao" \
  "$root/tb/unit/top/top_smoke_tb.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

status=0
for name in ${*:-budget dr4}; do
  for setting in "" "+gap=30 +ready=40"; do
    log=$out/$name$(echo "$setting" | tr ' +=' '_..').log
    (cd "$root" && "$out/obj/top_smoke_tb" +case=$name $setting) > "$log" 2>&1 || true
    verdict=$(grep -E "SMOKE (PASS|FAIL)" "$log" | tail -n 1 || true)
    summary=$(grep "^case" "$log" | tail -n 1 || true)
    echo "$name $setting: $summary ${verdict:-no verdict}"
    case "$verdict" in
      "SMOKE PASS") ;;
      *) status=1 ;;
    esac
  done
done
exit $status
