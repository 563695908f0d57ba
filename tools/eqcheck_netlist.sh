#!/bin/bash
# Equivalence of a layout netlist against the RTL
set -euo pipefail

# Read the arguments: constants are name=value pairs, Liberty files macros last
top=$1
netlist=$(realpath "$2")
work=$3
hints=$(realpath "$4")
removed=$5
constants=$6
libs=$7
shift 7
sources=()
for source in "$@"; do
  sources+=("$(realpath "$source")")
done

# Work in the real folder, inputs one folder below, as the checker wants
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in"
cd "$work"

# Write the reference without the removed outputs
echo "== reference of $top"
lib_flags=()
for lib in $libs; do
  lib_flags+=(--lib "$lib")
done
port_flags=()
for port in $removed; do
  port_flags+=(--remove-port "$port")
done
"${SYNTHESIS_EXE:-gatesyn}" ref --top "$top" "${lib_flags[@]}" "${port_flags[@]}" \
  --findings in/findings.txt -o in/ref.v "${sources[@]}" > ref.log 2>&1 || { tail -20 ref.log; exit 1; }

# Copy the netlist and take the removed outputs off it, keeping their nets
echo "== netlist $netlist"
python3 - "$netlist" in/net.v $removed <<'PYTHON'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    text, header = re.subn(r"(\n\s+)" + re.escape(port) + r",", "", text, count=1)
    if not header:
        text, header = re.subn(r",\s*\n\s+" + re.escape(port) + r"\)", ")", text, count=1)
    text, declared = re.subn(r"\boutput\s+((\[[^\]]+\]\s+)?)" + re.escape(port) + r";",
                             r"wire \1" + port + ";", text, count=1)
    if not (header and declared):
        sys.exit(f"port {port} not found in {source}")
open(target, "w").write(text)
PYTHON
cp -r "$hints" in/stages

# Write the job and run it
quoted_libs=$(for lib in $libs; do printf "'%s', " "$lib"; done)
constant_map=$(for pair in $constants; do printf "%s: %s, " "${pair%%=*}" "${pair#*=}"; done)
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {${constant_map%, }}
hints: ['in/stages']
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
budget_wall_s: 900
threads: ${THREADS:-8}
JOB
mkdir -p out
echo "== equivalence check in $work"
"${EQUIVALENCE_EXE:-eqcheck}" --config job.yaml
