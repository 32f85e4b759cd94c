#!/bin/bash
set -e
cd "$(dirname "$0")/.."

out=build/tb/banks12
cells=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
mkdir -p $out

# the clock gate wrapper instantiates a kit cell, whose model comes from the platform
verilator --binary --timing -j 3 -Wno-fatal --top-module pelmo_mmp_tb -Itests/cases \
  +define+BENCH_NUM_BANKS=12 --Mdir $out/obj $cells $sources > $out/build.log 2>&1

$out/obj/Vpelmo_mmp_tb +test=slot_range +period_ns=0.941 | tee $out/slot_range.log
grep -v '^- ' $out/slot_range.log | tail -n 1 | grep -qx "BENCH PASS"
