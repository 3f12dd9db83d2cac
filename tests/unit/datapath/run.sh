#!/bin/sh
# runs the datapath unit bench at 32 and 16 lanes, two-state (Verilator) and
# four-state (Icarus)
set -e
cd "$(dirname "$0")/../../.."
out=build/datapath
seed=${1:-1}
status=0
mkdir -p $out

for lanes in 32 16; do
  verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps -Irtl \
    -GMULT_LANES=$lanes --top-module tb_datapath \
    -f tests/unit/datapath/sources.f --Mdir $out/sim$lanes -o tb_datapath > $out/sim$lanes.build.log 2>&1
  $out/sim$lanes/tb_datapath +seed=$seed > $out/sim$lanes.log 2>&1 || true
  grep -E '^(shift|MULT_LANES|PASS|FAIL)|Error' $out/sim$lanes.log | head -n 20
  grep -q '^PASS$' $out/sim$lanes.log || status=1

  iverilog -g2012 -Ptb_datapath.MULT_LANES=$lanes -Irtl -s tb_datapath \
    -o $out/icarus$lanes.vvp $(cat tests/unit/datapath/sources.f)
  vvp -n $out/icarus$lanes.vvp +seed=$seed > $out/icarus$lanes.log 2>&1 || true
  grep -E '^(MULT_LANES|PASS|FAIL)|ERROR' $out/icarus$lanes.log | head -n 20
  grep -q '^PASS$' $out/icarus$lanes.log || status=1
done

exit $status
