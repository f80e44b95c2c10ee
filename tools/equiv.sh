#!/bin/bash
# Proves a gate netlist equal to the RTL with eqcheck, through a gatesyn reference.
# Only eqcheck's exit 0 counts as a pass: 1 is a difference and 2 or more no answer.
set -euo pipefail

clocks=()
libs=()
ignored=()
boxes=()
defines=()
scan=0
wall=1800
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --stages) stages=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --clock) clocks+=("$2"); shift 2 ;;
    --lib) libs+=("$2"); shift 2 ;;
    --ignore) ignored+=("$2"); shift 2 ;;
    --blackbox) boxes+=("$2"); shift 2 ;;
    --define) defines+=(-D "$2"); shift 2 ;;
    --wall) wall=$2; shift 2 ;;
    --scan) scan=1; shift ;;
    --) shift; break ;;
    *) echo "equiv.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
sources=("$@")

for file in "$netlist" "${sources[@]}" "${libs[@]}"; do
  [ -f "$file" ] || { echo "equiv.sh: missing input $file" >&2; exit 2; }
done
[ -d "$stages" ] || { echo "equiv.sh: missing stages folder $stages" >&2; exit 2; }

# eqcheck refuses paths through links and inputs in its working folder, so it runs in the
# real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Reference from the RTL; scan outputs that layout rewires are compared in neither design
remove=()
if [ $scan = 1 ]; then
  remove=(--remove-port scan_out)
fi
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
for box in "${boxes[@]}"; do
  lib_options+=(--blackbox "$box")
done
gatesyn ref --top "$top" "${lib_options[@]}" "${remove[@]}" "${defines[@]}" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log" >&2; exit 2; }

# Netlist copy, with the scan outputs turned into plain wires where scan is stitched
if [ $scan = 1 ]; then
  python3 - "$netlist" "$work/in/netlist.v" "$top" <<'EOF'
import re
import sys
source, target, top = sys.argv[1:4]
text = open(source).read()
start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text).start()
end = text.index("endmodule", start)
body = text[start:end]
header_end = body.index(");")
header = re.sub(r",?\s*scan_out\b", "", body[:header_end]).replace("(,", "(")
body = header + body[header_end:]
body = re.sub(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?scan_out\s*;)", r"wire\1", body)
open(target, "w").write(text[:start] + body + text[end:])
EOF
else
  cp "$netlist" "$work/in/netlist.v"
fi
cp -r "$stages" "$work/in/stages"

# Unknown values of the RTL may take any value where the reference has them
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "equiv.sh: the reference has unknown values, so golden_x is dont_care" >&2
fi

quoted() {
  local items=()
  for item in "$@"; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted "${libs[@]}")"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(quoted "${clocks[@]}")"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: $wall"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ $scan = 1 ]; then
    echo "constants: {scan_en: 0}"
  fi
  if [ ${#ignored[@]} -gt 0 ]; then
    echo "ignored_cells: $(quoted "${ignored[@]}")"
  fi
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
if [ $status -ne 0 ]; then
  echo "equiv.sh: eqcheck exit $status for $top ($netlist)" >&2
fi
exit $status
