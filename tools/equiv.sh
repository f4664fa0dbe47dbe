#!/bin/bash
# Equivalence checking of a netlist against the RTL
# Usage: tools/equiv.sh NETLIST [OUT_DIR] (from make, which exports the kit and the sources)
set -eu

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: tools/equiv.sh NETLIST [OUT_DIR]" >&2
  exit 2
fi

# The checker refuses a path through a symbolic link, so every path is resolved
netlist=$(realpath -m -- "$1")
out=""
if [ $# -eq 2 ]; then
  out=$(realpath -m -- "$2")
fi
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# A check that can't run fails
missing=""
for variable in DESIGN BUILD_DIR RTL_FILES LIB_SLOW LIB_MACRO; do
  [ -n "${!variable:-}" ] || missing="$missing \$$variable"
done
for command in gatesyn eqcheck python3; do
  command -v $command > /dev/null 2>&1 || missing="$missing $command"
done
if [ -n "$missing" ]; then
  echo "equiv: FAIL, missing:$missing"
  exit 1
fi
stages=$BUILD_DIR/1_synth_stages
for file in "$netlist" $RTL_FILES $LIB_SLOW $LIB_MACRO "$stages/hints.lec"; do
  [ -f "$file" ] || missing="$missing $file"
done
if [ -n "$missing" ]; then
  echo "equiv: FAIL, missing:$missing"
  exit 1
fi

name=$(basename "$netlist" .v)
out=${out:-$BUILD_DIR/equiv/$name}
mkdir -p "$out"
out=$(realpath "$out")
stages=$(realpath "$stages")

# The checker also refuses inputs in its own folder, so they go one below
rm -rf "$out/in" "$out/report.json" "$out/eqcheck.log"
mkdir -p "$out/in"

# The macros are compared at their pins
libraries="" boxes=""
for lib in $LIB_SLOW $LIB_MACRO; do
  libraries="$libraries --lib $lib"
done
for lib in $LIB_MACRO; do
  boxes="$boxes --blackbox $(basename "$lib" .lib)"
done

# Reference from the RTL. The RTL ties scan_out low, while the chains of the
# layout drive it, so the port is taken off both sides.
gatesyn ref --top "$DESIGN" $libraries $boxes --remove-port scan_out --threads 4 \
  --findings "$out/in/ref.findings" -o "$out/in/ref.v" $RTL_FILES > "$out/ref.log" 2>&1 || {
  tail -n 20 "$out/ref.log"
  echo "equiv: FAIL, no reference (see $out/ref.log)"
  exit 1
}

# Netlist copy without scan_out and without the physical cells (taps, fillers,
# decaps), which have no function. EQUIV_TIE_OPEN_SI=1 ties open scan inputs
# low, for a netlist written before the chains are stitched.
python3 - "$netlist" "$out/in/net.v" "$DESIGN" "${EQUIV_TIE_OPEN_SI:-0}" <<'EOF'
import re
import sys

source, target, top, tie_open_si = sys.argv[1:]
text = open(source).read()

header = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
if not header:
    sys.exit(f"no module {top} in {source}")
ports = [port.strip() for port in header.group(1).split(',')]
if 'scan_out' not in ports:
    sys.exit(f"{top} has no port scan_out")
ports.remove('scan_out')
text = text[:header.start(1)] + ', '.join(ports) + text[header.end(1):]
text, found = re.subn(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)scan_out\s*;', r'\1wire\2scan_out;',
                      text, count=1, flags=re.M)
if found != 1:
    sys.exit("no output declaration of scan_out")

instance = r'^\s*{}\w*\s+(?:\\\S+|\w+)\s*\(([^;]*)\);[ \t]*\n'
text, physical = re.subn(instance.format(r'(?:TAPCELL|FILLER|DECAP)'), '', text, flags=re.M)

tied = 0
if tie_open_si == '1':
    def tie(match):
        global tied
        if re.search(r'\.SI\s*\(', match.group(1)):
            return match.group(0)
        tied += 1
        return match.group(0).replace('(', "(.SI(1'b0), ", 1)
    text = re.sub(instance.format('SDF'), tie, text, flags=re.M)

open(target, 'w').write(text)
print(f"netlist copy: scan_out made internal, {physical} physical cells dropped, "
      f"{tied} open scan inputs tied low")
EOF

# Job file. Scan and test mode are held off, so the proof covers the
# functional mode alone. Three clocks need the control rule off, so glitches
# on clocks and resets and the crossings between clocks go unchecked. An x of
# the RTL may match any value, because a few reads past the end of an array in
# the distributor and the merger are x there and free in synthesis.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN'"
  echo "verilog_design2_top: '$DESIGN'"
  echo "liberty_files:"
  for lib in $LIB_SLOW $LIB_MACRO; do
    echo "  - '$(realpath "$lib")'"
  done
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'pclk', 'tck']"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "control_rule: off"
  echo "hints: ['$stages']"
  echo "threads: 4"
  echo "budget_wall_s: ${EQUIV_BUDGET_S:-1200}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$out/job.yaml"

start=$(date +%s)
status=0
(cd "$out" && eqcheck --config job.yaml) > "$out/run.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

verdict=$(grep -o 'Verdict: .*' "$out/run.log" | tail -n 1 || true)
if [ $status -eq 0 ]; then
  echo "equiv: PASS $name in $seconds s, $verdict ($out)"
else
  grep -E 'diagnosis:|Verdict:' "$out/run.log" | sed 's/^.*\] //' | tail -n 8
  echo "equiv: FAIL $name in $seconds s, exit $status, ${verdict:-no verdict} ($out)"
fi
exit $status
