# gatesyn script for tl1_top; tools/top.mk passes the design and the kit in the environment.
# It differs from synth.tcl in one point: the banks and the sensor stay black boxes, timed by
# their Liberty views.
set out $::env(SYNTH_DIR)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The first Liberty sets the units, so the views of the banks and the sensor come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top tl1_top -blackbox tl1_bank -blackbox tl1_sensor {*}$::env(SYNTH_FILES)
link_design tl1_top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages
report_results
report_cell_usage -flat
report_checks -path_count 10

write_netlist $out/tl1_top.v
