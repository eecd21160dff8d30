#!/usr/bin/env bash
# Builds the base levels to GDS (release 1.3's bank, the top of release 1.5), makes the scan-output ECO on them, signs
# off all four configurations and runs the project's own checks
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
step rebuild_check make rebuild-check ${REBUILD_REFERENCE:+REBUILD_REFERENCE=$REBUILD_REFERENCE}

# ECO
step bank_eco make bank-eco bank-eco-abstract
step top_eco make top-eco top-eco-abstract
step eco_sources make eco-bench-src

# SIGN-OFF
# Full runs, one at a time, into sign-off's own folders, where the top's levels check finds the bank's run.
# SIGNOFF_RECORD=1 writes their figures to runs/signoff.csv.
record=${SIGNOFF_RECORD:+--record}
step bank_signoff signoff run signoff/tl1_bank.toml -j "$SIGNOFF_CORES" $record
step top_signoff signoff run signoff/tl1_top.toml -j "$SIGNOFF_CORES" $record
step bank_eco_signoff signoff run signoff/tl1_bank_eco.toml -j "$SIGNOFF_CORES" $record
step top_eco_signoff signoff run signoff/tl1_top_eco.toml -j "$SIGNOFF_CORES" $record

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

# OWN CHECKS ON THE ECO LAYOUTS
eco_bank=build/tl1_bank_eco/final/tl1_bank.v
eco_top=build/tl1_top_eco/final/tl1_top.v
step eco_report make eco-report
step eco_flat_timing make flat-timing FLAT_TOP_DIR=build/signoff/tl1_top_eco FLAT_BANK_DIR=build/signoff/tl1_bank_eco \
  FLAT_OUT=build/flat_eco
step eco_scan_bank make scan-sim-bank SIM_BANK_NETLIST=$eco_bank SCAN_BANK_OUT=build/sim/eco/scan_bank SCAN_GATED=1
step eco_scan_top make scan-sim-top SIM_TOP_NETLIST=$eco_top SIM_BANK_NETLIST=$eco_bank \
  SCAN_TOP_OUT=build/sim/eco/scan_top SCAN_GATED=1
step eco_chain_tables make eco-chain-tables
step eco_reset_four_state make reset-xsim-gate SIM_TOP_NETLIST=$eco_top SIM_BANK_NETLIST=$eco_bank RESET_SCAN_OUT=1 \
  RESET_GATE_OUT=build/sim/eco/reset_gate
step eco_alarm_gate_level make alarm-gatesim SIM_TOP_NETLIST=$eco_top SIM_BANK_NETLIST=$eco_bank \
  ALARM_GATE_OUT=build/sim/eco/alarm_gate
step eco_bench_gate_level make eco-bench-gate
step eco_targets make check-targets TARGETS_BANK_DEF=build/tl1_bank_eco/final/tl1_bank.def \
  TARGETS_TOP_DEF=build/tl1_top_eco/final/tl1_top.def TARGETS_BANK_LEF=build/tl1_bank_eco/views/tl1_bank.lef \
  TARGETS_SIGNOFF=build/signoff/tl1_top_eco
step eco_floorplan make check-floorplan-eco
step eco_spares make spare-ready-eco
step eco_sdc_readback make sdc-readback-eco
step eco_windows make eco-windows-bank eco-windows-top

# OWN CHECKS ON BAD INPUTS
step flat_timing_cases make flat-timing-cases
step sim_cases make sim-cases
step targets_cases make check-targets-cases
step sdc_readback_cases make sdc-readback-cases
step random_start_cases make random-start-cases
step bench_cases make bench-cases
step spares_cases make spare-ready-cases
step drc_windows_cases make drc-windows-cases eco-windows-cases
step eco_cases make eco-bench-cases eco-sim-cases spare-ready-eco-cases eco-windows-level-cases rebuild-check-cases \
  eco-chain-tables-cases

# HAND-OFF
step handoff make handoff handoff-bank-check
step handoff_cases make handoff-bank-check-cases

summary "make signoff"
