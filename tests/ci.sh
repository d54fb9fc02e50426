#!/usr/bin/env bash
# Runs every CI check, the flow and the bench side by side, and ends on a count line.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

record() {
  local name=$1 status=$2
  if [[ $status -eq 0 ]]; then
    passed=$((passed + 1))
    echo "CI PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "CI FAIL $name (log build/ci/$name.log)"
    tail -25 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

run() {
  local name=$1
  shift
  echo "CI RUN  $name: $*"
  "$@" > "build/ci/$name.log" 2>&1
  record "$name" $?
}

signoff_run() {
  local name=$1
  shift
  echo "CI RUN  $name: signoff run $*"
  signoff run "$@" > "build/ci/$name.log" 2>&1
  local status=$?
  # A run that leaves checks out ends PARTIAL, and one whose misses are all listed ends OPEN.
  if [[ $status -eq 0 ]] && ! tail -1 "build/ci/$name.log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'; then
    status=1
  fi
  record "$name" $status
}

# FLOW, IN THE BACKGROUND
# The lane goes through placement with 8 threads; the other levels are synthesized for
# their early checks.
(
  make place-vse_lane synth-vse_merge synth-vse > build/ci/flow.log 2>&1
  echo $? > build/ci/flow.status
) &
flow_job=$!

# MODEL, BENCH AND MUTANTS
run model python3 model/test_vse_model.py
run xcheck make xcheck
run model_selftest python3 model/vse_model.py --selftest
signoff_run bench signoff/vse.toml --only lock,design,bench,mutants -j 4 --out build/signoff/vse.ci

# FLOW GATES AND EARLY CHECKS
wait $flow_job
flow_status=$(cat build/ci/flow.status 2>/dev/null || echo 1)
cp build/ci/flow.log build/ci/flow_make.log
record flow_make "$flow_status"
if [[ $flow_status -eq 0 ]]; then
  run gate_vse_lane make gate-vse_lane
  run floorplan_vse_lane make check-floorplan-vse_lane
  run scan_vse_lane make scan-sim-vse_lane
  signoff_run early_vse_lane signoff/vse_lane.toml --early build/vse_lane/5_place.odb
  signoff_run early_vse_merge signoff/vse_merge.toml --early build/vse_merge/1_synth.v
  signoff_run early_vse signoff/vse.toml --early build/vse/1_synth.v
else
  for name in gate_vse_lane floorplan_vse_lane scan_vse_lane early_vse_lane early_vse_merge early_vse; do
    echo "not run: flow failed" > "build/ci/$name.log"
    record "$name" 1
  done
fi

# VERDICT
if ((failed > 0)); then
  echo "failed checks: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
