#!/usr/bin/env bash
# usage: tb/run_bench.sh ["+test=formats +seed=3" ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${R2C_BENCH_DIR:-build/bench}
build=$work/obj
logs=$work/logs
period_ns=1.176

runs=(
  "+test=workload"
  "+test=formats +seed=1"
  "+test=errors +seed=2"
  "+test=batches +seed=3"
  "+test=lanes +seed=4"
  "+test=stall +seed=5"
  "+test=core_reset +seed=6"
  "+test=reg_reset +seed=7"
  "+test=reset_length +seed=8"
  "+test=registers +seed=9"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

cd "$root" || exit 2
mkdir -p "$build" "$logs"

sources=(rtl/r2c_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/r2c_pkg.sv ] || sources+=("$file")
done
sources+=(tb/models/*.sv tb/r2c_tb.sv)

echo "building in $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module r2c_tb -Mdir "$build" --build-jobs 4 -j 4 "${sources[@]}" > "$logs/build.log" 2>&1; then
  grep -E '^%Error' "$logs/build.log" | head -20
  echo "build failed, see $logs/build.log"
  exit 2
fi

failed=0
total_start=$EPOCHREALTIME
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$logs/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$EPOCHREALTIME
  timeout 300 "$build/Vr2c_tb" $run "+period_ns=$period_ns" > "$log" 2>&1
  seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.2f", b - a }')
  # verilator ends every run with its own lines, which start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %s %6s s  %s\n' "$name" "$result" "$seconds" "$log"
  grep -E '^FIGURE' "$log" | sed 's/^/    /'
done
total=$(awk -v a="$total_start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.2f", b - a }')
printf 'total %s s, %d of %d runs failed\n' "$total" "$failed" "${#runs[@]}"
[ "$failed" -eq 0 ]
