#!/usr/bin/env bash
# Checks run on every landing; prints one closing line with the counts
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

record() {
  local name="$1"
  local status="$2"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED (exit $status)"
  fi
}

step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  "$@"
  record "$name" $?
}

mkdir -p build/ci

# The flow runs on 8 threads beside the simulations, which take 4 each
echo "=== flow: make ci-flow (log build/ci/flow.log)"
make ci-flow > build/ci/flow.log 2>&1 &
flow_pid=$!

step model python3 -m pytest -q tests
step merge_equiv scripts/merge_equiv.sh build/ci/merge_equiv
step ingress_equiv scripts/ingress_equiv.sh build/ci/ingress_equiv
step part_function signoff run signoff/tns_part.toml -j 4 \
  --only lock,design,bench,mutants,coverage --out build/ci/part_function
step top_function signoff run signoff/tns_top.toml -j 4 \
  --only lock,design,bench,mutants,coverage --out build/ci/top_function

wait "$flow_pid"
flow_status=$?
tail -n 40 build/ci/flow.log
record flow "$flow_status"

# Constraints and taps before routing
step part_early signoff run signoff/tns_part.toml -j 8 \
  --early build/tns_part/3_place.odb --out build/ci/part_early
step top_early signoff run signoff/tns_top.toml -j 8 \
  --early build/tns_top/1_synth.v --out build/ci/top_early

if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
