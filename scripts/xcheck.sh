#!/usr/bin/env bash
# Control outputs known after reset, simulated from all-X
#
# Usage: xcheck.sh TOP WORK_DIR NETLIST...
# The first netlist holds TOP, the others the partitions it instantiates.
# NETLIST_SIM names the simulator run (tools/sim.mk).
set -uo pipefail

top=$1
work=$2
shift 2
netlists=("$@")
here=$(cd "$(dirname "$0")/.." && pwd)
stdcells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# Outputs that carry a handshake, credit or status
control_pattern='(valid|ready|credit|init_done|hreadyout|hresp)'

fail() {
  echo "xcheck: FAIL $*"
  exit 1
}

# Check the inputs
[ -n "${NETLIST_SIM:-}" ] || fail "no simulator run given (NETLIST_SIM)"
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "missing netlist $netlist"
done
for kind in AO INVBUF OA SIMPLE; do
  [ -s "$(echo "$stdcells"/asap7sc7p5t_${kind}_RVT_TT_*.v)" ] || fail "missing cell models $kind in $stdcells"
done
mkdir -p "$work"
rm -f "$work"/sim.log "$work"/xcheck_dut.svh

# Instance with idle inputs (ahb_hready high, the rest low), a wire for each
# output and the check of the control outputs
echo "xcheck: reading the ports of $top in ${netlists[0]}"
awk -v top="$top" -v pattern="$control_pattern" '
  $1 == "module" { inside = ($2 ~ "^" top "([(]|$)") }
  inside && /^ *(input|output)[ \[]/ {
    line = $0
    sub(/;.*/, "", line)
    range = ""
    if (match(line, /\[[0-9]+:[0-9]+\]/)) range = substr(line, RSTART, RLENGTH) " "
    name = line
    sub(/.*[ \]]/, "", name)
    if (name == "clk" || name == "rst_n") {
      connections = connections sprintf("    .%s(%s),\n", name, name)
    } else if ($1 == "input") {
      connections = connections sprintf("    .%s(%s),\n", name, (name == "ahb_hready" ? "1'\''b1" : "'\''0"))
    } else {
      wires = wires sprintf("  wire %s%s;\n", range, name)
      connections = connections sprintf("    .%s(%s),\n", name, name)
      if (name ~ pattern) {
        checks = checks sprintf("    note(\"%s\", $isunknown(%s), cycle);\n", name, name)
        shows = shows sprintf("    $display(\"xcheck: %s = %%b\", %s);\n", name, name)
        count++
      }
    }
  }
  $1 == "endmodule" { inside = 0 }
  END {
    sub(/,\n$/, "\n", connections)
    printf "%s\n  %s dut (\n%s  );\n\n", wires, top, connections
    printf "  initial checked = %d;\n\n", count
    printf "  function automatic void check_controls(input int cycle);\n%s  endfunction\n\n", checks
    printf "  function automatic void show_controls();\n%s  endfunction\n", shows
  }' "${netlists[0]}" > "$work/xcheck_dut.svh"
controls=$(grep -c 'note("' "$work/xcheck_dut.svh")
[ "$controls" -gt 0 ] || fail "no control outputs found on $top"
echo "xcheck: $controls control outputs: $(grep -o 'note("[^"]*' "$work/xcheck_dut.svh" | cut -c7- | tr '\n' ' ')"

# Cell models: the kit's combinational cells in each threshold flavour, the
# project's sequential cells and memories
mkdir -p "$work/cells"
for kind in AO INVBUF OA SIMPLE; do
  source=$(echo "$stdcells"/asap7sc7p5t_${kind}_RVT_TT_*.v)
  cp "$source" "$work/cells/${kind}_R.v"
  for vt in L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e '/^primitive/,/^endprimitive/d' "$source" > "$work/cells/${kind}_$vt.v"
  done
done
{
  echo "+incdir+$work"
  ls "$work"/cells/*.v
  echo "$here/tests/scan/seq_cells.sv"
  ls "$here"/models/*.sv
  printf '%s\n' "${netlists[@]}"
  echo "$here/tests/xcheck/xcheck_tb.sv"
} > "$work/files.f"

# Simulate
echo "xcheck: simulating, log in $work/sim.log"
$NETLIST_SIM "$work/files.f" xcheck_tb "$work/sim.log" 4
status=$?
grep "^xcheck:" "$work/sim.log"
[ $status -eq 0 ] || fail "simulation exit $status, see $work/sim.log: $(grep -v '^xcheck:' "$work/sim.log" | grep -i -m1 error)"
grep -q "^xcheck: PASS" "$work/sim.log" || fail "no verdict in $work/sim.log"
echo "xcheck: PASS $top"
