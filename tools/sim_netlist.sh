#!/usr/bin/env bash
# Netlist simulation run
#
# Usage: sim_netlist.sh FILE_LIST TOP LOG [THREADS]
# Runs from X with the cells' timing blocks off, and exits non-zero when the
# simulator stops on an error or a failed assertion.
set -uo pipefail

file_list=$1
top=$2
log=$3
threads=${4:-4}

"${SIMULATOR_EXE:-poppy}" sim --threads "$threads" -nospecify -f "$file_list" --top "$top" --seed 1 > "$log" 2>&1
