#!/bin/sh
# every run of the bench with the proofs' environment checkers bound in
set -u
work=${WORK:-build/formal/environment}
mkdir -p $work
# the kit's fakeram models OR each write into the old word, so the copies write plainly
for macro in fakeram_256x64 fakeram_256x128 fakeram7_256x32; do
  sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $FLOW_HOME/platforms/asap7/verilog/$macro.v > $work/$macro.v
done
files=$($PYTHON -c "import json; d=json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
tests=${TESTS:-$($PYTHON -c "import json; d=json.load(open('design.json')); print(' '.join(p.split('=')[1] for p in d['bench']['plusargs']))")}
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module sme_tb --Mdir $work/obj -o bench \
  -j 2 -Irtl -Irtl/lib -Irtl/partition -Irtl/top tb/macros/*.v $work/fakeram*.v $files "$@" > $work/build.log 2>&1 \
  || { tail -20 $work/build.log; exit 1; }
status=0
for test in $tests; do
  $work/obj/bench +test=$test +period_ns=0.88889 > $work/$test.log 2>&1
  if grep -q " environment: \|%Error" $work/$test.log || ! grep -q "^BENCH PASS" $work/$test.log; then
    echo "FAIL  $test"; grep -m3 "environment\|Error\|BENCH" $work/$test.log; status=1
  else
    echo "PASS  $test"
  fi
done
exit $status
