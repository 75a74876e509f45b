#!/usr/bin/env bash
# usage: tb/power/run_gates.sh SOURCE_DIR [WORK_DIR]
# SOURCE_DIR holds rtl/, tb/ and tests/ of the level under test (the patched copy of release 2.0)
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
source_dir=$(cd "${1:?source folder}" && pwd)
work=$(mkdir -p "${2:-build/lp/gates}" && cd "${2:-build/lp/gates}" && pwd)

for file in rtl/r2c_pkg.sv rtl/r2c_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv tb/r2c_tb.sv; do
  [ -f "$source_dir/$file" ] || { echo "BENCH FAIL (no $source_dir/$file)"; exit 1; }
done

build() {
  local top=$1
  shift
  local files=()
  for file in "$@"; do
    case $file in
      /*) files+=("$file") ;;
      *) files+=("$source_dir/$file") ;;
    esac
  done
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --timescale 1ns/1ps \
    --top-module "$top" -j 4 --Mdir "$work/$top" -o "$top" \
    "${files[@]}" > "$work/$top.build.log" 2>&1 \
    || { tail -n 30 "$work/$top.build.log"; echo "BENCH FAIL (build of $top)"; exit 1; }
}

gate=(rtl/r2c_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv)

build r2c_gates_icg_tb \
  tb/models/ICGx1_ASAP7_75t_L.sv "$here/r2c_gates_icg_tb.sv"

build r2c_gates_store_tb \
  rtl/r2c_pkg.sv "${gate[@]}" rtl/r2c_sram_256x128.sv rtl/r2c_page_store_bank.sv rtl/r2c_page_store.sv \
  tb/models/fakeram_256x128.sv "$here/r2c_gates_store_tb.sv"

build r2c_gates_dispatch_tb \
  rtl/r2c_pkg.sv "${gate[@]}" rtl/r2c_dispatch.sv "$here/r2c_gates_dispatch_tb.sv"

build r2c_gates_column_tb \
  rtl/r2c_pkg.sv "${gate[@]}" rtl/r2c_sram_256x64.sv rtl/r2c_sram_256x128.sv rtl/r2c_sram_256x32.sv \
  rtl/r2c_column_store.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv \
  "$here/r2c_gates_column_tb.sv"

# the drain path testbench and the top-level testbench, with the gate checkers bound in
build r2c_drain_path_tb \
  rtl/r2c_pkg.sv "${gate[@]}" rtl/r2c_skid.sv rtl/r2c_sram_256x64.sv rtl/r2c_sram_256x128.sv \
  rtl/r2c_sram_256x32.sv rtl/r2c_xbar_fifo.sv rtl/r2c_xbar_queue.sv rtl/r2c_xbar_arbiter.sv rtl/r2c_xbar.sv \
  rtl/r2c_column_store.sv rtl/r2c_drain_buffer.sv rtl/r2c_drain.sv \
  tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv \
  tb/unit/r2c_drain_path_tb.sv "$here/r2c_gates_bind.sv"

top_sources=(rtl/r2c_pkg.sv)
for file in "$source_dir"/rtl/*.sv; do
  [ "$(basename "$file")" = r2c_pkg.sv ] || top_sources+=("$file")
done
top_sources+=("$source_dir"/tb/models/*.sv tb/r2c_tb.sv "$here/r2c_gates_bind.sv" "$here/r2c_gates_bind_top.sv")
build r2c_tb "${top_sources[@]}"

runs=(
  "r2c_gates_icg_tb +seed=1"
  "r2c_gates_store_tb +seed=1"
  "r2c_gates_store_tb +seed=2"
  "r2c_gates_store_tb +seed=3"
  "r2c_gates_dispatch_tb +seed=1"
  "r2c_gates_dispatch_tb +seed=2"
  "r2c_gates_column_tb +seed=1"
  "r2c_gates_column_tb +seed=2"
  "r2c_drain_path_tb +test=random +seed=1"
  "r2c_drain_path_tb +test=edges +seed=1"
  "r2c_drain_path_tb +test=reset +seed=1"
  "r2c_tb +test=workload"
  "r2c_tb +test=formats +seed=1"
  "r2c_tb +test=lanes +seed=4"
  "r2c_tb +test=stall +seed=5"
  "r2c_tb +test=core_reset +seed=6"
  "r2c_tb +test=reset_length +seed=8"
)

# the top-level testbench reads its cases relative to the source folder
cd "$source_dir"
passed=0
failed=0
for run in "${runs[@]}"; do
  read -r top arguments <<< "$run"
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  log="$work/$name.log"
  # shellcheck disable=SC2086
  if timeout 600 "$work/$top/$top" $arguments +period_ns=1.176 +verilator+rand+reset+2 > "$log" 2>&1 \
      && [ "$(grep -E '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ] \
      && ! grep -qE 'BENCH FAIL|%Error|GATE CHECK FAIL' "$log"; then
    passed=$((passed + 1))
    echo "pass  $run  $(grep -E '^(store|dispatch|column|icg|gates):' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL  $run  (log: $log)"
    grep -E 'ERROR|BENCH|GATE CHECK' "$log" | head -8 || true
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
