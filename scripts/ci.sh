#!/bin/bash
# Runs every continuous-integration step, even after a failure, and ends with a count.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# a step that runs beside the next ones, counted when wait_steps collects it
background=()
bg_step() {
  local name=$1
  shift
  rm -f "build/ci/$name.rc"
  (
    start=$SECONDS
    "$@" > "build/ci/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "build/ci/$name.rc"
  ) &
  background+=("$name")
}

wait_steps() {
  wait
  local name rc seconds
  for name in "${background[@]}"; do
    rc=1
    seconds=0
    if [ -f "build/ci/$name.rc" ]; then
      read -r rc seconds < "build/ci/$name.rc"
    fi
    if [ "$rc" = 0 ]; then
      passed=$((passed + 1))
      echo "PASS  $name  $seconds s (beside the steps above)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "FAIL  $name  $seconds s (beside the steps above)"
      tail -40 "build/ci/$name.log"
    fi
  done
  background=()
}

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  $((SECONDS - start)) s"
    tail -40 "$log"
  fi
}

step model python3 model/test_model.py
step cases-regenerate bash -c 'python3 model/gen_cases.py --out build/ci/cases > /dev/null && diff -r build/ci/cases tests/cases -x withdrawn_macro.v -x "lef_m7_*" -x "floorplan_*" -x "check_placed_*" -x "handoff_*" -x "models_*" -x "path_summary_*" -x "abstract_*" -x "dropin_*" -x "spare_*" -x "metal_*" -x "memory_gate*" -x "power_*" -x "congestion_*" -x "eco_references_*" -x "clock_spread_*" -q'
step unit-regs tb/unit/run_regs.sh
step unit-store tb/unit/run_store.sh
step unit-drain tb/unit/run_drain.sh
step unit-lane tb/unit/run_lane.sh
step path-summary-selftest bash -c 'if out=$(python3 scripts/path_summary.py cut=tests/cases/path_summary_cut.rpt); then echo "$out"; exit 1; fi; echo "$out"; grep -q "a path without start" <<< "$out"'
bg_step signoff-function signoff run signoff/r2c.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
step eco-src make eco-src
step eco-model python3 build/eco/src/model/test_model.py
step eco-unit-regs bash -c 'cd build/eco/src && R2C_WORK="$(cd ../.. && pwd)/eco/unit" tb/unit/run_regs.sh'
step eco-function signoff run signoff/r2c_eco.toml --only lock,design,bench --out build/signoff/ci_eco
step eco-registers-selftest make eco-registers-selftest
step metal-src make metal-src
step metal-model python3 build/metal/src/model/test_model.py
step metal-unit-regs bash -c 'cd build/metal/src && R2C_WORK="$(cd ../.. && pwd)/metal/unit" tb/unit/run_regs.sh'
bg_step metal-function signoff run signoff/r2c_metal.toml --only lock,design,bench --out build/signoff/ci_metal
bg_step metal-bench-selftest make metal-bench-selftest
step lp-src make lp-src
step lp-model python3 build/lp/src/model/test_model.py
bg_step lp-unit bash -c 'cd build/lp/src && for unit in regs store drain lane; do R2C_WORK="$(cd ../.. && pwd)/lp/unit/$unit" tb/unit/run_$unit.sh || exit 1; done'
bg_step lp-function signoff run signoff/r2c_lp.toml --only lock,design,bench --out build/signoff/ci_lp
bg_step lp-gates-bench make lp-gates-bench
step check-memory-gates-selftest make check-memory-gates-selftest
step grade-src make grade-src
step grade-function signoff run signoff/r2c_1g.toml --only lock,design,bench --out build/signoff/ci_1g
step check-dropin-selftest make check-dropin-selftest
step synth make synth
step place make place
step check-placed make check-placed
step check-placed-selftest make check-placed-selftest
step equivalence make equivalence
bg_step signoff-early signoff run signoff/r2c.toml --early build/layout/results/3_place.def --out build/signoff/early
step grade-synth make grade-synth
bg_step grade-signoff-early signoff run signoff/r2c_1g.toml --early build/1g/synth/r2c.v --out build/signoff/early_1g
step spare-src make spare-src
step spare-synth make spare-synth spare-netlist
bg_step spare-signoff-early signoff run signoff/r2c_spare.toml --early build/spare/synth/r2c.v --out build/signoff/early_spare
step metal-synth make metal-synth
bg_step metal-signoff-early signoff run signoff/r2c_metal.toml --early build/metal/synth/r2c.v --out build/signoff/early_metal
step lp-synth make lp-synth
step lp-check-memory-gates-synth make lp-check-memory-gates-synth
step lp-place make lp-place
step lp-check-placed make lp-check-placed
step lp-check-floorplan make lp-check-floorplan
step lp-check-spares-placed make lp-check-spares-placed
step lp-check-spares-selftest make lp-check-spares-selftest
bg_step lp-signoff-early signoff run signoff/r2c_lp.toml --early build/lp/layout/results/3_place.def --out build/signoff/early_lp
step compact-src make compact-src
bg_step compact-function signoff run signoff/r2c_compact.toml --only lock,design,bench --out build/signoff/ci_compact
bg_step compact-signoff-early signoff run signoff/r2c_compact.toml --early build/lp/synth/r2c.v --out build/signoff/early_compact
step balance-src make balance-src
bg_step balance-function signoff run signoff/r2c_balance.toml --only lock,design,bench --out build/signoff/ci_balance
bg_step balance-bench-selftest make balance-bench-selftest
bg_step balance-unit bash -c 'cd build/balance/src && for unit in regs store drain lane; do R2C_WORK="$(cd ../.. && pwd)/balance/unit/$unit" tb/unit/run_$unit.sh || exit 1; done'
step balance-synth make balance-synth
# the flow through placement for release 1.0 and the releases on offer, 2.0 and 3.1; the other levels
# are synthesized and checked early on their netlists, so that CI stays near 20 minutes
step balance-place make balance-place
step balance-check-placed make balance-check-placed
step balance-check-floorplan make balance-check-floorplan
step balance-check-spares-placed make balance-check-spares-placed
bg_step balance-signoff-early signoff run signoff/r2c_balance.toml --early build/balance/layout/results/3_place.def --out build/signoff/early_balance
step eco-references-selftest make eco-references-selftest
step pdn-strip-selftest make LEVEL=balance pdn-strip-selftest
step clock-spread-selftest make LEVEL=balance clock-spread-selftest
step check-floorplan make check-floorplan
step check-floorplan-selftest make check-floorplan-selftest
step check-macros make check-macros
step check-macros-selftest make check-macros-selftest
step scan-shift make scan-shift SCAN_NETLIST=build/layout/results/3_place.v
step scan-shift-selftest make scan-shift-selftest SCAN_NETLIST=build/layout/results/3_place.v
step check-lef-m7-selftest make check-lef-m7-selftest
step check-abstract-selftest make check-abstract-selftest
step xcheck make xcheck
step xcheck-selftest make xcheck-selftest
wait_steps

if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
