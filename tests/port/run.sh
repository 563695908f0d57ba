#!/bin/bash
# Build and run the top-level directed test in Verilator
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}/port_rtl/test
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

echo "building the test"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module l2c_port_test --Mdir "$build" -o l2c_port_test \
  rtl/l2c_pkg.sv rtl/common/*.sv rtl/port/*.sv models/*.sv \
  tests/port/bank_stand_in.sv tests/port/l2c_port_test.sv -v "$cells" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

echo "running the test"
"$build/l2c_port_test" | tee "$build/run.log"
tail -1 "$build/run.log" | grep -q "TEST PASS"
