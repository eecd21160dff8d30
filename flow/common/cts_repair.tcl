# CONSTRAINTS
# Port budgets count from the mean clock arrival at the registers, which exists only now. SDC_FILE is unset at
# this stage, so the flow passes the path as DESIGN_SDC.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
# The SRAM clock pins are sinks of the register tree, so their arrival is shown against the registers' mean at
# each corner. A separate macro tree would show here as SRAMs clocked well apart from that mean.
proc arrival_at {pin scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock tree: no rising arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

set clock [get_name [lindex [all_clocks] 0]]
foreach scene [sta::scenes] {
  set name [$scene name]
  puts [format "clock tree: %s setup WNS %.1f ps, hold WNS %.1f ps, register mean arrival %.1f ps" $name \
    [worst_slack -max -scene $name] [worst_slack -min -scene $name] [mean_clock_arrival $clock $name]]
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ni $::env(SRAM_MASTERS)} continue
    set pin [get_pins -of_objects $inst -filter "name == $::env(SRAM_CLOCK_PIN)"]
    puts [format "clock tree: %s %s at %.1f ps" $name [get_full_name $pin] [arrival_at $pin $name]]
  }
}
report_clock_skew -setup
report_clock_skew -hold
