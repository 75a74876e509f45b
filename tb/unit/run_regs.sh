#!/bin/bash
# run from the repository root: tb/unit/run_regs.sh ["SEED [+PLUSARGS]" ...]
set -u

out=${R2C_WORK:-build/unit}/regs
mkdir -p "$out"

sources=(
  rtl/r2c_pkg.sv
  rtl/r2c_sync.sv
  rtl/r2c_reset_sync.sv
  rtl/r2c_clock_gate.sv
  rtl/r2c_regs_counter.sv
  rtl/r2c_regs.sv
  rtl/r2c_reg_port.sv
  tb/models/ICGx1_ASAP7_75t_L.sv
  tb/unit/r2c_regs_tb.sv
)

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --unroll-count 4 --output-split-cfuncs 0 \
    --top-module r2c_regs_tb -Mdir "$out/obj" -o r2c_regs_tb \
    --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "BENCH FAIL"
  exit 1
fi

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=("1" "2" "3" "4 +core_period_ns=10")
fi

status=0
for run in "${runs[@]}"; do
  read -r seed extra <<< "$run"
  log="$out/seed_$seed.log"
  timeout 120 "$out/obj/r2c_regs_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 $extra > "$log" 2>&1
  result=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -1)
  if [ "$result" != "BENCH PASS" ]; then
    grep -E "^error|watchdog" "$log" | head -20
    status=1
  fi
  echo "run $run: ${result:-no verdict}"
done

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
