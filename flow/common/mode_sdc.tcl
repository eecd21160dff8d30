source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# PARASITICS
# The port budgets hang on the register nearest the mean clock arrival, which the extracted tree decides.
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}

# CONSTRAINTS
# As sign-off reads them: tree built, scan_en held by the mode.
set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
set ::env(SCAN_EN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# OUTPUT
# write_sdc names the slow library of the input driver, which a session at another corner does not read, so the
# name is dropped again, as the project's constraints leave it out.
write_sdc -no_timestamp $::env(SDC_OUT)
set file [open $::env(SDC_OUT)]
set text [read $file]
close $file
set file [open $::env(SDC_OUT) w]
puts -nonewline $file [regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1}]
close $file
