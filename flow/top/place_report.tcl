set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/top_place.rpt

# UTILIZATION
# Standard cells against the rows that are left once macros and keep-outs are cut out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# TIMING
proc report_value {command} {
  with_output_to_variable text $command
  lindex [regexp -all -inline -- {-?[0-9]+\.?[0-9]*(?:e-?[0-9]+)?} $text] end
}
set setup [report_value {report_worst_slack -max -digits 1}]
set tns [report_value {report_tns -max -digits 1}]
set hold [report_value {report_worst_slack -min -digits 1}]

set out [open $report w]
puts $out [format "utilization %.1f%% (%.0f um2 of cells in %.0f um2 of rows; macros %.0f um2)" \
  [expr {100 * $cell_area / $row_area}] $cell_area $row_area $macro_area]
puts $out [format "wns %.1f ps (worst setup slack at the slow corner)" $setup]
puts $out [format "tns %.1f ps" $tns]
puts $out [format "hold %.1f ps (ideal clock)" $hold]
puts $out "instances [llength [$block getInsts]]"

# WHERE THE UNITS WENT
# Registers keep their module's name; the spread is the middle 80% of them.
set units {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^([^.]+)\.} $name - unit]} { set unit (top) }
  regsub -all {\[[0-9]+\]} $unit {[*]} unit
  lassign [$inst getLocation] x y
  dict lappend units $unit [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
dict for {unit points} $units {
  set count [llength $points]
  set xs [lsort -real [lmap p $points {lindex $p 0}]]
  set ys [lsort -real [lmap p $points {lindex $p 1}]]
  set low [expr {int(0.1 * ($count - 1))}]
  set mid [expr {int(0.5 * ($count - 1))}]
  set high [expr {int(0.9 * ($count - 1))}]
  puts $out [format "unit %-14s %5d registers  x %6.1f %6.1f %6.1f  y %6.1f %6.1f %6.1f" $unit $count \
    [lindex $xs $low] [lindex $xs $mid] [lindex $xs $high] [lindex $ys $low] [lindex $ys $mid] [lindex $ys $high]]
}

# ROUTABILITY
set clean [check_routability -report_file $::env(REPORTS_DIR)/top_congestion.rpt]
puts $out "routability [expr {$clean ? {clean} : {congested, see top_congestion.rpt}}]"
close $out

report_checks -path_delay max -group_path_count 40 -format end > $::env(REPORTS_DIR)/top_place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  -no_line_splits > $::env(REPORTS_DIR)/top_place_paths.rpt
report_failing_paths -format tsv -max_count 200 -file $::env(REPORTS_DIR)/top_place_failing.tsv

# BUMPS
# One bump a rail every 50 um, on every other M8/M9 crossing of its net, and one of each
# over the sensor: the list that the sign-off drop analysis takes as its sources.
set sensor [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tl1_sensor"} continue
  set inst
}] 0]
set sensor_box [$sensor getBBox]
set bumps [open $::env(REPORTS_DIR)/top_bumps.rpt w]
foreach net_name {VDD VSS} {
  set centres {M8 {} M9 {}}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer eq "M8"} { dict lappend centres M8 [expr {([$wire yMin] + [$wire yMax]) / 2}] }
      if {$layer eq "M9"} { dict lappend centres M9 [expr {([$wire xMin] + [$wire xMax]) / 2}] }
    }
  }
  set xs [lsort -integer -unique [dict get $centres M9]]
  set ys [lsort -integer -unique [dict get $centres M8]]
  set x_index [lsearch -exact $xs [lindex [lmap x $xs {
    if {$x < [$sensor_box xMin] || $x > [$sensor_box xMax]} continue; set x }] 0]]
  set y_index [lsearch -exact $ys [lindex [lmap y $ys {
    if {$y < [$sensor_box yMin] || $y > [$sensor_box yMax]} continue; set y }] 0]]
  set points {}
  for {set i [expr {$x_index % 2}]} {$i < [llength $xs]} {incr i 2} {
    for {set j [expr {$y_index % 2}]} {$j < [llength $ys]} {incr j 2} {
      lappend points [format "(%.3f, %.3f)" [expr {double([lindex $xs $i]) / $dbu}] \
        [expr {double([lindex $ys $j]) / $dbu}]]
    }
  }
  puts $bumps "$net_name [llength $points] [join $points { }]"
}
close $bumps

write_def $::env(RESULTS_DIR)/3_place.def
