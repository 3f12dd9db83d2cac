#!/bin/sh
# Builds the top-level bench on a copy of the RTL with 16 multiplier lanes and runs the pass-rate test and the
# workload, both against 200 cycles a pass. An optional argument names another RTL folder to copy.
set -e
cd "$(dirname "$0")/../.."
source_rtl=${1:-rtl}
out=build/bench_tests
rtl16=$out/rtl16
status=0

rm -rf $rtl16
mkdir -p $out
cp -r $source_rtl $rtl16
sed -i 's/parameter int MULT_LANES = 32/parameter int MULT_LANES = 16/' $rtl16/tisza_mae.sv
if ! grep -q 'parameter int MULT_LANES = 16' $rtl16/tisza_mae.sv; then
  echo "lanes16: no 'parameter int MULT_LANES = 32' in $source_rtl/tisza_mae.sv"
  exit 1
fi

# the bench's own sources, in the order design.json gives them, with the macro and clock-gate models
sources=$(python3 -c 'import json; print(*json.load(open("design.json"))["files"])' | sed "s|rtl/|$rtl16/|g")
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -I$rtl16 \
  --top-module tisza_mae_tb --Mdir $out/lanes16 -o bench \
  $rtl16/models/*.sv tests/reset/ICGx1_ASAP7_75t_L.sv $sources tb/tisza_mae_tb.sv > $out/lanes16.build.log 2>&1

for test in pass_rate workload; do
  $out/lanes16/bench +verilator+seed+1 +test=$test +lanes=16 +period_ns=0.889 > $out/lanes16_$test.log 2>&1 || true
  grep -E '^(ERROR|FIGURE|pass_rate:|workload:)' $out/lanes16_$test.log | head -n 20
  verdict=$(grep -E '^BENCH (PASS|FAIL)' $out/lanes16_$test.log | tail -n 1)
  echo "lanes16 $test: ${verdict:-no verdict}"
  [ "$verdict" = "BENCH PASS" ] || status=1
done

exit $status
