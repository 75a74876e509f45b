#!/usr/bin/env bash
# Builds the ingress, page store and dispatcher testbenches, and the bench of the three together,
# in Verilator and runs every test; run from the repository root.
set -euo pipefail

work=${R2C_WORK:-build/unit/store}/bench
mkdir -p "$work"

common=(rtl/r2c_pkg.sv)

ingress_sources=(
  rtl/r2c_clock_gate.sv
  rtl/r2c_skid.sv
  rtl/r2c_ingress.sv
  tb/models/ICGx1_ASAP7_75t_L.sv
  tb/unit/r2c_ingress_tb.sv
)

page_store_sources=(
  rtl/r2c_sram_256x128.sv
  rtl/r2c_page_store_bank.sv
  rtl/r2c_page_store.sv
  tb/models/fakeram_256x128.sv
  tb/unit/r2c_page_store_tb.sv
)

dispatch_sources=(
  rtl/r2c_dispatch.sv
  tb/unit/r2c_dispatch_tb.sv
)

path_sources=(
  rtl/r2c_clock_gate.sv
  rtl/r2c_skid.sv
  rtl/r2c_sram_256x128.sv
  rtl/r2c_ingress.sv
  rtl/r2c_page_store_bank.sv
  rtl/r2c_page_store.sv
  rtl/r2c_dispatch.sv
  tb/models/ICGx1_ASAP7_75t_L.sv
  tb/models/fakeram_256x128.sv
  tb/unit/r2c_store_path_tb.sv
)

build() {
  local top=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    --top-module "$top" -j 4 --Mdir "$work/$top" -o "$top" \
    "${common[@]}" "$@" > "$work/$top.build.log" 2>&1 \
    || { cat "$work/$top.build.log"; echo "BENCH FAIL (build of $top)"; exit 1; }
}

build r2c_ingress_tb "${ingress_sources[@]}"
build r2c_page_store_tb "${page_store_sources[@]}"
build r2c_dispatch_tb "${dispatch_sources[@]}"
build r2c_store_path_tb "${path_sources[@]}"

runs=(
  "r2c_ingress_tb +test=random +seed=1"
  "r2c_ingress_tb +test=random +seed=2"
  "r2c_ingress_tb +test=stream +seed=1"
  "r2c_ingress_tb +test=pressure +seed=1"
  "r2c_ingress_tb +test=backpressure +seed=1"
  "r2c_ingress_tb +test=disable +seed=1"
  "r2c_ingress_tb +test=disable +seed=2"
  "r2c_ingress_tb +test=reset +seed=1"
  "r2c_ingress_tb +test=reset +seed=2"
  "r2c_page_store_tb +test=random +seed=1"
  "r2c_page_store_tb +test=random +seed=2"
  "r2c_page_store_tb +test=contention +seed=1"
  "r2c_page_store_tb +test=writes +seed=1"
  "r2c_dispatch_tb +test=random +seed=1"
  "r2c_dispatch_tb +test=random +seed=2"
  "r2c_dispatch_tb +test=random +seed=3"
  "r2c_dispatch_tb +test=halves +seed=1"
  "r2c_dispatch_tb +test=slow +seed=1"
  "r2c_dispatch_tb +test=workload +seed=1"
  "r2c_store_path_tb +seed=1"
)

passed=0
failed=0
for run in "${runs[@]}"; do
  read -r top arguments <<< "$run"
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  # shellcheck disable=SC2086
  if timeout 120 "$work/$top/$top" $arguments +verilator+rand+reset+2 > "$work/$name.log" 2>&1 \
      && [ "$(grep -v '^- ' "$work/$name.log" | tail -n 1)" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "pass  $run  $(grep -E '^FIGURE' "$work/$name.log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL  $run  (log: $work/$name.log)"
    grep -E 'ERROR|BENCH' "$work/$name.log" | head -5 || true
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
