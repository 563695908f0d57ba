#!/usr/bin/env bash
# Scan shift simulation through every chain
#
# Usage: scan_shift.sh TOP WORK_DIR NETLIST...
# The first netlist holds TOP, the others the partitions it instantiates.
# NETLIST_SIM names the simulator run (tools/sim.mk).
set -uo pipefail

top=$1
work=$2
shift 2
netlists=("$@")
here=$(cd "$(dirname "$0")/.." && pwd)
chains=8
stdcells=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "scan_shift: FAIL $*"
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
rm -f "$work"/chains.* "$work"/sim.log "$work"/scan_shift_dut.svh

# Trace the chains in the netlist
echo "scan_shift: tracing $chains chains of $top in ${netlists[*]}"
tclsh "$here/tests/scan/scan_chains.tcl" "$top" "$chains" "${netlists[@]}" > "$work/chains.txt" 2> "$work/chains.log" \
  || fail "chain trace: $(grep -v -e '^Reading' -e 'on a chain$' "$work/chains.log" | head -1)"
[ "$(grep -c '^chain ' "$work/chains.txt")" -eq "$chains" ] || fail "chain trace found $(grep -c '^chain ' "$work/chains.txt") chains"
sed 's/^/scan_shift: /' "$work/chains.txt"
grep "scan flops on a chain" "$work/chains.log" | sed 's/^/scan_shift: /'

# Every chain must pass its data unchanged
while read -r _ chain _ flops _ inversions; do
  [ "$inversions" -eq 0 ] || fail "chain $chain inverts its data ($flops flops, no closing inverter)"
done < "$work/chains.txt"

# Instance of the netlist, other inputs tied low
lengths=$(awk '{ printf "%s%s", (NR > 1 ? ", " : ""), $4 }' "$work/chains.txt")
awk -v top="$top" -v lengths="$lengths" -v chains="$chains" '
  $1 == "module" { inside = ($2 == top || $2 == top "(") }
  inside && /^ *(input|output)/ {
    line = $0
    sub(/;.*/, "", line)
    name = line
    sub(/.*[ \]]/, "", name)
    if (name == "clk" || name == "rst_n" || name == "scan_en" || name == "scan_in" || name == "scan_out")
      connections = connections sprintf("    .%s(%s),\n", name, name)
    else if ($1 == "input")
      connections = connections sprintf("    .%s(%s),\n", name, "'\''0")
    else
      connections = connections sprintf("    .%s(),\n", name)
  }
  inside && /\);/ && !header_done { header_done = 1 }
  $1 == "endmodule" && inside { inside = 0 }
  END {
    sub(/,\n$/, "\n", connections)
    printf "  localparam int LENGTHS [CHAINS] = '\''{%s};\n\n", lengths
    printf "  %s dut (\n%s  );\n", top, connections
  }' "${netlists[0]}" > "$work/scan_shift_dut.svh"
grep -q "\.scan_out(scan_out)" "$work/scan_shift_dut.svh" || fail "no scan ports on $top"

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
  echo "$here/tests/scan/scan_shift_tb.sv"
} > "$work/files.f"

# Shift
echo "scan_shift: simulating, log in $work/sim.log"
$NETLIST_SIM "$work/files.f" scan_shift_tb "$work/sim.log" 4
status=$?
grep "^scan_shift:" "$work/sim.log"
[ $status -eq 0 ] || fail "simulation exit $status, see $work/sim.log: $(grep -v '^scan_shift:' "$work/sim.log" | grep -i -m1 error)"
grep -q "^scan_shift: PASS" "$work/sim.log" || fail "no verdict in $work/sim.log"
echo "scan_shift: PASS $top, $chains chains"
