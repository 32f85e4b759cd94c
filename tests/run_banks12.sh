#!/bin/bash
set -eu -o pipefail
cd "$(dirname "$0")/.."

out=build/tb/banks12
cells=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
tests=${*:-slot_range latency}
mkdir -p $out

# the clock gate wrapper instantiates a kit cell, whose model comes from the platform
if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module pelmo_mmp_tb \
    -Itests/cases +define+BENCH_NUM_BANKS=12 --Mdir $out/obj $cells $sources > $out/build.log 2>&1; then
  echo "build failed, see $out/build.log"
  exit 1
fi

status=0
for test in $tests; do
  log=$out/$test.log
  $out/obj/Vpelmo_mmp_tb +test=$test +period_ns=0.941 > $log 2>&1 || true
  if grep -q "BENCH FAIL" $log || [ "$(grep -v '^- ' $log | tail -n 1)" != "BENCH PASS" ]; then
    echo "FAIL 12 banks +test=$test, see $log"
    grep -m 1 "BENCH FAIL" $log || true
    status=1
  else
    echo "PASS 12 banks +test=$test"
  fi
done
exit $status
