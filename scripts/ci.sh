#!/usr/bin/env bash
# Runs the landing checks in order and prints one closing count
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci

# The bank's views come from its global placement here, not from its routed layout
export bank_VIEWS_FROM=place

STEP_LOGS=build/ci
STEP_TAIL=30
source scripts/steps.sh

step bank_function signoff run signoff/tl1_bank.toml --only lock,design,bench,coverage,mutants --out build/ci/bank_function
step top_function signoff run signoff/tl1_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function
step random_start make random-start random-start-cases
step bank_monitor make bench-monitor bench-cases
step eco_bench make eco-bench
step mutant_proofs make formal-mutants
step bank_place make bank-place
step bank_monitor_gate make bench-monitor-gate
step bank_equiv make bank-equiv
step bank_early signoff run signoff/tl1_bank.toml --early build/tl1_bank/place/3_place.def --out build/ci/bank_early
step top_synth make top-synth
step top_early signoff run signoff/tl1_top.toml --early build/tl1_top/synth/tl1_top.v --out build/ci/top_early
step floorplan_check make check-floorplan

summary "ci"
