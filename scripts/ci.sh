#!/usr/bin/env bash
# Checks run on every landing; prints one closing line with the counts
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

mkdir -p build/ci

# model
step model python3 -m pytest -q tests

# function, both levels
step part_function signoff run signoff/tns_part.toml -j 4 \
  --only lock,design,bench,mutants --out build/ci/part_function
step top_function signoff run signoff/tns_top.toml -j 4 \
  --only lock,design,bench --out build/ci/top_function

# flow through global placement of the partition, and the top's netlist
step flow make ci-flow
step floorplan make check-floorplan

# constraints and taps before routing
step part_early signoff run signoff/tns_part.toml -j 4 \
  --early build/tns_part/3_place.odb --out build/ci/part_early
step top_early signoff run signoff/tns_top.toml -j 4 \
  --early build/tns_top/1_synth.v --out build/ci/top_early

if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
