#!/usr/bin/env bash
# Rebuilds both levels to GDS, runs the full sign-off at each level and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/make_signoff
SIGNOFF_CORES=${SIGNOFF_CORES:-8}
STEP_LOGS=build/make_signoff
STEP_TAIL=20
source scripts/steps.sh

# LAYOUT
step bank_layout make bank-final bank-abstract
step top_layout make top-final

# SIGN-OFF
# Full runs, one at a time, into sign-off's own folders, where the top's levels check finds the bank's run.
# SIGNOFF_RECORD=1 writes their figures to runs/signoff.csv.
record=${SIGNOFF_RECORD:+--record}
step bank_signoff signoff run signoff/tl1_bank.toml -j "$SIGNOFF_CORES" $record
step top_signoff signoff run signoff/tl1_top.toml -j "$SIGNOFF_CORES" $record

# OWN CHECKS
step flat_timing make flat-timing
step scan_bank make scan-sim-bank
step scan_top make scan-sim-top
step reset_four_state make reset-xsim
step alarm_gate_level make alarm-gatesim
step targets make check-targets
step floorplan make check-floorplan
step spares make spare-ready
step random_start make random-start START_SEEDS="$(seq -s ' ' 1 12)" START_TESTS='random reset alarm'
step bank_monitor make bench-monitor
step bank_monitor_routed make bench-monitor-gate SIM_BANK_SYNTH=build/tl1_bank/final/tl1_bank.v
step mutant_proofs make formal-mutants

# OWN CHECKS ON BAD INPUTS
step flat_timing_cases make flat-timing-cases
step sim_cases make sim-cases
step targets_cases make check-targets-cases
step sdc_readback_cases make sdc-readback-cases
step random_start_cases make random-start-cases
step bench_cases make bench-cases
step spares_cases make spare-ready-cases
step drc_windows_cases make drc-windows-cases eco-windows-cases

# HAND-OFF
step handoff make handoff

summary "make signoff"
