#!/usr/bin/env bash
# run from the repository root
set -euo pipefail

work=${R2C_WORK:-build/unit/drain}/bench
mkdir -p "$work"

sources=(
  rtl/r2c_pkg.sv
  rtl/r2c_clock_gate.sv
  rtl/r2c_skid.sv
  rtl/r2c_sram_256x64.sv
  rtl/r2c_sram_256x128.sv
  rtl/r2c_sram_256x32.sv
  rtl/r2c_xbar_fifo.sv
  rtl/r2c_xbar_queue.sv
  rtl/r2c_xbar_arbiter.sv
  rtl/r2c_xbar.sv
  rtl/r2c_column_store.sv
  rtl/r2c_drain_buffer.sv
  rtl/r2c_drain.sv
  tb/models/ICGx1_ASAP7_75t_L.sv
  tb/models/fakeram_256x64.sv
  tb/models/fakeram_256x128.sv
  tb/models/fakeram7_256x32.sv
  tb/unit/r2c_drain_path_tb.sv
)

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  --top-module r2c_drain_path_tb -j 4 --Mdir "$work/obj" -o r2c_drain_path_tb \
  "${sources[@]}" > "$work/build.log" 2>&1 || { cat "$work/build.log"; echo "BENCH FAIL (build)"; exit 1; }

runs=(
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  "+test=edges +seed=1"
  "+test=throughput +seed=1"
  "+test=reset +seed=1"
  "+test=reset +seed=2"
)

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  # shellcheck disable=SC2086
  if timeout 120 "$work/obj/r2c_drain_path_tb" $run +verilator+rand+reset+2 > "$work/$name.log" 2>&1 \
      && [ "$(grep -E '^BENCH' "$work/$name.log" | tail -n 1)" = "BENCH PASS" ] \
      && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$work/$name.log"; then
    passed=$((passed + 1))
    echo "pass  $run  $(grep -E '^(chunks|FIGURE)' "$work/$name.log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL  $run  (log: $work/$name.log)"
    grep -E 'ERROR|BENCH' "$work/$name.log" | head -5 || true
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
