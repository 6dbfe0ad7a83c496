#!/bin/sh
# Runs the bench's unknown-bit check in Icarus on a micro-op with one unknown bit; passes only if the check reports
# that bit and nothing on the known outputs before it.
set -u
cd "$(dirname "$0")/.."
build=build/tb/unknown_bits
mkdir -p $build
rm -f $build/case.vvp $build/run.log

if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  echo "negative_unknown_bits: FAIL, iverilog or vvp not found"
  exit 1
fi
if ! iverilog -g2012 -Itb -Itests/cases -s unknown_uop_field -o $build/case.vvp tests/cases/unknown_uop_field.sv \
    > $build/compile.log 2>&1; then
  echo "negative_unknown_bits: FAIL, the case did not compile (see $build/compile.log)"
  exit 1
fi

timeout 60 vvp -n $build/case.vvp > $build/run.log 2>&1
status=$?
if [ $status -eq 0 ] && [ "$(grep -c . $build/run.log)" -eq 1 ] \
    && grep -q "^ERROR unknown bits: uop_data slot 1 [01]*x[01]*$" $build/run.log; then
  echo "negative_unknown_bits: PASS, $(cat $build/run.log)"
  exit 0
fi
echo "negative_unknown_bits: FAIL, the check did not report exactly the unknown bit (exit $status, see $build/run.log)"
exit 1
