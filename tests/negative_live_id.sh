#!/bin/sh
# Marks a live checkpoint id again; passes only if an assertion in the RTL stops the simulation.
set -u
cd "$(dirname "$0")/.."
test_name=${1:-reuse_live_id}
build=build/tb/negative
mkdir -p $build

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
# The run is short, so the bench is built without C++ optimisation
verilator --binary --timing -Wno-fatal -Itb -Itests/cases --top-module vector_rename_tb -Mdir $build -o negative -j 4 \
  -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' \
  $bench $rtl rtl/macro_models/*.v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  > $build/build.log 2>&1
if [ $? -ne 0 ]; then
  echo "negative_live_id: FAIL, the bench did not build (see $build/build.log)"
  exit 1
fi

$build/negative +test=$test_name +period_ns=1.111 > $build/run.log 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "Assertion failed" $build/run.log && ! grep -q "BENCH PASS" $build/run.log; then
  echo "negative_live_id: PASS, $(grep -m1 'Assertion failed' $build/run.log)"
  exit 0
fi
echo "negative_live_id: FAIL, no assertion stopped +test=$test_name (exit $status, see $build/run.log)"
exit 1
