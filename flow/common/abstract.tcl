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
load_design 3_3_place_gp.odb 3_views.sdc

# VIEWS
# One corner a session, the one that CORNERS names: with several loaded, the fast view would take the slow
# clock-to-output.
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
set corner [lindex $::env(CORNERS) 0]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_LIB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
