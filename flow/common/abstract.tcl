source $::env(SCRIPTS_DIR)/load.tcl

# CONSTRAINTS
# The driving cell of the clock port would enter every arc of the model, so the constraints are read without
# set_driving_cell.
set source [open $::env(SDC_FILE)]
set sdc [open $::env(RESULTS_DIR)/3_views.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
load_design $::env(VIEW_DB) 3_views.sdc

# PARASITICS
# A routed level is timed on its extracted wires through its own clock tree, a placed one on estimates with an
# ideal clock.
if {$::env(VIEW_DB) eq "6_final.odb"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# VIEWS
# One corner a session, the one that CORNERS names: with several loaded, the fast view would take the slow
# clock-to-output.
set_clock_latency -source 0 [all_clocks]
set corner [lindex $::env(CORNERS) 0]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_LIB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
