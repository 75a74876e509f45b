#!/bin/sh
# run from the repository root, with seeds as arguments (default 1)
set -e
out=${R2C_WORK:-build/unit}/lane
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module r2c_lane_tb --Mdir "$out/obj" -o r2c_lane_tb \
  rtl/r2c_pkg.sv rtl/r2c_clock_gate.sv rtl/r2c_lane.sv rtl/r2c_lane_walk.sv \
  rtl/r2c_lane_fetch.sv rtl/r2c_lane_row.sv rtl/r2c_lane_window.sv \
  tb/models/ICGx1_ASAP7_75t_L.sv tb/unit/r2c_lane_tb.sv > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; echo "BENCH FAIL"; exit 1; }
status=0
for seed in ${*:-1}; do
  "$out/obj/r2c_lane_tb" +seed="$seed" > "$out/run_$seed.log" 2>&1 || true
  grep -a -v "^- " "$out/run_$seed.log"
  grep -a -q "^BENCH PASS$" "$out/run_$seed.log" || status=1
done
exit $status
