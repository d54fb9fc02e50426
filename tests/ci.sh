#!/usr/bin/env bash
# Runs every CI check, the flow and the bench side by side, and ends on a count line.
set -uo pipefail
cd "$(dirname "$0")/.."

rm -rf build/ci
mkdir -p build/ci

# Each step leaves its log and its exit status under build/ci, in the order it ran.
step() {
  local name=$1
  shift
  echo "CI RUN  $name: $*"
  "$@" > "build/ci/$name.log" 2>&1
  local status=$?
  echo "$status" > "build/ci/$name.status"
  echo "$name" >> build/ci/order
  return "$status"
}

# A run that leaves checks out ends PARTIAL, and one whose misses are all listed ends OPEN.
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@"
  if [[ $(cat "build/ci/$name.status") -eq 0 ]] && ! tail -1 "build/ci/$name.log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'; then
    echo 1 > "build/ci/$name.status"
  fi
}

skip() {
  local name=$1
  echo "not run: $2" > "build/ci/$name.log"
  echo 1 > "build/ci/$name.status"
  echo "$name" >> build/ci/order
}

# FLOW
# The lane goes through placement with 8 threads, then its gate, floorplan and scan checks;
# the other levels are synthesized for their early checks.
flow_checks() {
  if step flow_make make place-vse_lane synth-vse_merge synth-vse; then
    step gate_vse_lane make gate-vse_lane
    step floorplan_vse_lane make check-floorplan-vse_lane
    signoff_step early_vse_lane signoff/vse_lane.toml --early build/vse_lane/5_place.odb
    signoff_step early_vse_merge signoff/vse_merge.toml --early build/vse_merge/1_synth.v
    signoff_step early_vse signoff/vse.toml --early build/vse/1_synth.v
    step scan_vse_lane make scan-sim-vse_lane
  else
    for name in gate_vse_lane floorplan_vse_lane early_vse_lane early_vse_merge early_vse scan_vse_lane; do
      skip "$name" "the flow failed"
    done
  fi
}

# MODEL, FOUR-STATE CHECK, FORMAL CHECK, CLOCK SLEW CASES, BENCH AND MUTANTS
function_checks() {
  step model python3 model/test_vse_model.py
  step model_selftest python3 model/vse_model.py --selftest
  step xcheck make xcheck
  step formal_qbus_pred_part make formal-qbus-pred-part
  step clock_slew_cases make clock-slew-cases
  signoff_step bench signoff/vse.toml --only lock,design,bench,mutants -j 4 --out build/signoff/vse.ci
  # COVERAGE
  # From RTL freeze on, every level's coverage.
  signoff_step coverage_vse_lane signoff/vse_lane.toml --only coverage -j 4 --out build/signoff/vse_lane.coverage
  signoff_step coverage_vse_merge signoff/vse_merge.toml --only coverage -j 4 --out build/signoff/vse_merge.coverage
  signoff_step coverage_vse signoff/vse.toml --only coverage -j 4 --out build/signoff/vse.coverage
}

# The SRAM views without placeholder power, which every sign-off configuration names.
step macro_libs make macro-libs
flow_checks &
flow_job=$!
function_checks
wait "$flow_job"

# VERDICT
passed=0
failed=0
failures=()
while read -r name; do
  if [[ $(cat "build/ci/$name.status") -eq 0 ]]; then
    passed=$((passed + 1))
    echo "CI PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "CI FAIL $name (log build/ci/$name.log)"
    tail -25 "build/ci/$name.log" | sed 's/^/    /'
  fi
done < build/ci/order
if ((failed > 0)); then
  echo "failed checks: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
