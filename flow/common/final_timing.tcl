source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# PARASITICS
# The final report reads the SPEF for one corner only, which leaves fast-corner hold a few ps off. Each corner
# reads it here, before the constraints, so that the port budgets follow the extracted tree.
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}

# CONSTRAINTS
# As sign-off reads them in the functional mode: tree built, scan_en held low.
set ::env(SCAN_EN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# REPORT
set report [open $::env(TIMING_REPORT) w]
foreach scene [sta::scenes] {
  set name [$scene name]
  puts $report [format "scene %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $name \
    [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
    [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
}
foreach scene [sta::scenes] {
  set name [$scene name]
  with_output_to_variable text {
    report_clock_skew -setup -scenes $name
    report_clock_skew -hold -scenes $name
    report_clock_latency -scenes $name
    report_checks -scenes $name -path_delay max -group_path_count 5 -format end
    report_checks -scenes $name -path_delay min -group_path_count 5 -format end
    report_checks -scenes $name -path_delay min -fields {slew capacitance} -digits 1
  }
  puts $report "\n-- scene $name\n$text"
}
with_output_to_variable text {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $report "\n-- limits\n$text"
close $report
