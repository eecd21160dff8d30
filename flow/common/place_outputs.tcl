source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set out $::env(PLACE_OUT)

# DEF AND NETLIST
write_def $out/3_place.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $out/3_place.v

# TIMING
# First as the flow sees it, scan_en free. Its net gets its buffer tree only in repair, so the placement is judged
# a second time with scan_en held low, as in the functional mode of sign-off.
estimate_parasitics -placement
set report [open $out/3_place_timing.rpt w]
foreach view {"scan_en free" "scan_en low"} {
  if {$view eq "scan_en low"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  puts $report "== $view"
  puts $report "setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
  foreach scene [sta::scenes] {
    with_output_to_variable paths {
      report_checks -scenes [$scene name] -path_delay max -group_path_count 30 -format end
    }
    puts $report "\n-- scene [$scene name]\n$paths"
  }
}
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1
}
puts $report $paths
close $report
