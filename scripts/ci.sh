#!/usr/bin/env bash
# Runs the landing checks in order and prints one closing count
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci

# The bank's views come from its global placement here, not from its routed layout
export bank_VIEWS_FROM=place

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log"
  fi
  grep -E '^SIGNOFF |^(PASS|FAIL|OPEN|N/A) ' "$log" || true
}

step bank_function signoff run signoff/tl1_bank.toml --only lock,design,bench,coverage,mutants --out build/ci/bank_function
step top_function signoff run signoff/tl1_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function
step bank_place make bank-place
step bank_equiv make bank-equiv
step bank_early signoff run signoff/tl1_bank.toml --early build/tl1_bank/place/3_place.def --out build/ci/bank_early
step top_synth make top-synth
step top_early signoff run signoff/tl1_top.toml --early build/tl1_top/synth/tl1_top.v --out build/ci/top_early
step floorplan_check make check-floorplan

if [ "$failed" -ne 0 ]; then
  echo "failed steps:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
