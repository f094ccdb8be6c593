#!/bin/bash
set -euo pipefail

top=$1
file_list=$2
netlist=$3
stages=$4
work=$(realpath -m "$5")
scan_enable=${SCAN_ENABLE:-scan_en}
scan_outputs=${SCAN_OUTPUTS:-scan_out}
clocks=${CLOCKS:-clk}
budget=${BUDGET_S:-1800}

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
sources=$(grep -v '^\s*#' "$file_list" | grep -v '^\s*$' | xargs -n1 realpath)
libs=()
for lib in $LIB_FILES; do libs+=(--lib "$lib"); done
removed=()
for port in $scan_outputs; do removed+=(--remove-port "$port"); done
liberty=$(printf "'%s', " $LIB_FILES)
clock_list=$(printf "'%s', " $clocks)

# netlist copies keep their scan outputs as inner wires
strip_scan_outputs() {
    python3 - "$1" "$2" $scan_outputs <<'PY'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
header_end = text.index(';')
header = text[:header_end]
for port in ports:
    header = re.sub(r'\s*\b%s\b\s*,' % re.escape(port), '', header)
    header = re.sub(r',\s*\b%s\b(?=\s*\))' % re.escape(port), '', header)
body = text[header_end:]
for port in ports:
    body, count = re.subn(r'\boutput(\s+(?:\[[^\]]*\]\s*)?)%s\s*;' % re.escape(port), r'wire\1%s;' % port, body, count=1)
    if count != 1:
        sys.exit('equiv: no output %s in %s' % (port, source))
open(target, 'w').write(header + body)
PY
}

gatesyn ref --top "$top" "${libs[@]}" "${removed[@]}" --ignore-assertions \
    --threads "$THREADS" --findings "$work/in/ref.found" -o "$work/in/ref.v" $sources
touch "$work/in/ref.v.boxes"
strip_scan_outputs "$netlist" "$work/in/net.v"
cp -r "$(realpath "$stages")" "$work/in/stages"

# Reads past the end of an array are x in the reference and any value in the netlist,
# which only dont_care accepts.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then
    golden_x=dont_care
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
constants: {$scan_enable: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
JOB
cd "$work"
eqcheck --config job.yaml
