source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The router follows the edits from here to the end of the session.
global_route -start_incremental

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bound [expr {$::env(SPARE_BOUND) * $dbu}]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts $::report $text
  puts "eco: $text"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {hypot([lindex $from 0] - [lindex $to 0], [lindex $from 1] - [lindex $to 1])}
}

proc um {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# CHAIN ENDS
# Each scan output is followed back through buffers to a scan flop; the buffer that the flop drives is the chain-end
# buffer, and the gate goes into its input. A bank output reaches a partition pin instead and passes through.
set ends {}
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![regexp {^scan_out\[(\d+)\]$} $bterm -> bit]} continue
  set net [[$block findBTerm $bterm] getNet]
  set buffer NULL
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { utl::error FLW 970 "eco: $bterm has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} break
    if {[[$inst getMaster] isBlock]} {
      note "pass-through $bterm from [$inst getName]/[[$driver getMTerm] getName]"
      set inst NULL
      break
    }
    if {![is_buffer $inst]} { utl::error FLW 971 "eco: $bterm is driven through $master [$inst getName]" }
    set buffer $inst
    set net [[$inst findITerm A] getNet]
  }
  if {$inst eq "NULL"} continue
  if {$buffer eq "NULL"} { utl::error FLW 972 "eco: [$inst getName] drives $bterm with no buffer between" }
  lappend ends [list $bit $inst $buffer $net]
  note [format "chain end scan_out\[%d\]: flop %s at (%s %s), buffer %s at (%s %s), net %s" $bit [$inst getName] \
    {*}[lmap value [centre $inst] {um $value}] [$buffer getName] {*}[lmap value [centre $buffer] {um $value}] \
    [$net getName]]
}
if {[llength $ends] != $::env(ECO_CHAIN_ENDS)} {
  utl::error FLW 973 "eco: [llength $ends] chain ends, $::env(ECO_CHAIN_ENDS) expected"
}

# SCAN ENABLE TREE
# The tree holds inverter pairs, so each net's polarity is followed from the port. Only nets driven by a cell of the
# tree with true polarity may feed a gate.
set enable_drivers {}
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $inst]} {
      set flip 0
    } elseif {[string match INV* $master]} {
      set flip 1
    } else {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set polarity [expr {$inverted ^ $flip}]
    if {!$polarity} { lappend enable_drivers [list $inst $output] }
    lappend queue [list $output $polarity]
  }
}
note "scan_en tree: [llength $enable_drivers] drivers of true polarity"
if {![llength $enable_drivers]} { utl::error FLW 974 "eco: the scan_en tree has no buffered net of true polarity" }

# SPARE GATES
# A cluster offers an AND as its AO22 with the second pair left low, or as a NAND2 and an inverter. A gate is free
# while every input sits on its cluster's tie nets and its output drives nothing.
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> cluster kind]} {
    dict set clusters $cluster $kind $inst
  }
}

proc is_free {inst} {
  regexp {^(spare_\d+)_} [$inst getName] -> cluster
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ni [list ${cluster}_lo ${cluster}_hi]} { return 0 }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
    }
  }
  return 1
}

set offers {}
dict for {cluster cells} $clusters {
  set xs {}
  set ys {}
  dict for {kind inst} $cells {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set middle [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  dict set offers $cluster centre $middle
  set forms {}
  if {[dict exists $cells ao22] && [is_free [dict get $cells ao22]]} {
    lappend forms [list ao22 [dict get $cells ao22]]
  }
  foreach pair {0 1} {
    if {[dict exists $cells nand2_$pair] && [dict exists $cells inv_$pair] &&
        [is_free [dict get $cells nand2_$pair]] && [is_free [dict get $cells inv_$pair]]} {
      lappend forms [list nand2 [dict get $cells nand2_$pair] [dict get $cells inv_$pair]]
    }
  }
  dict set offers $cluster forms $forms
}

# GATE COUNT
# The gates in reach of every chain end are counted before any is chosen.
set reach {}
set reachable {}
foreach end $ends {
  lassign $end bit flop
  set near {}
  dict for {cluster offer} $offers {
    set gap [distance [dict get $offer centre] [centre $flop]]
    if {$gap <= $bound && [llength [dict get $offer forms]]} {
      lappend near [list $cluster $gap [llength [dict get $offer forms]]]
    }
  }
  set near [lsort -real -index 1 $near]
  dict set reach $bit $near
  foreach entry $near { dict set reachable [lindex $entry 0] [lindex $entry 2] }
  note "reach scan_out\[$bit\]: [join [lmap entry $near {format "%s %s um (%d free)" [lindex $entry 0] [um [lindex $entry 1]] [lindex $entry 2]}] {, }]"
}
set free_total 0
foreach count [dict values $reachable] { incr free_total $count }
note "gates needed [llength $ends], free ANDs in reach [expr {$free_total}] in [dict size $reachable] clusters"

# CHOICE
# The chain ends with the fewest gates in reach choose first, each from the nearest cluster that has one left. The
# AO22 goes first, being one cell.
set order [lsort -integer -index 1 [lmap end $ends {
  set bit [lindex $end 0]
  set count 0
  foreach entry [dict get $reach $bit] { incr count [lindex $entry 2] }
  list $end $count
}]]
set choices {}
foreach item $order {
  set end [lindex $item 0]
  set bit [lindex $end 0]
  set chosen {}
  foreach entry [dict get $reach $bit] {
    set cluster [lindex $entry 0]
    set forms [dict get $offers $cluster forms]
    if {![llength $forms]} continue
    set chosen [list $cluster [lindex $entry 1] [lindex $forms 0]]
    dict set offers $cluster forms [lrange $forms 1 end]
    break
  }
  if {![llength $chosen]} { utl::error FLW 975 "eco: no free gate within [um $bound] um of scan_out\[$bit\]" }
  lappend choices [list $end {*}$chosen]
}

# EDITS
set touched {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# The spares are dont_touch, which holds for the rest of the session once a pin has moved.
proc move {inst pin net} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $held
}

set used {}
foreach choice [lsort -integer -index {0 0} $choices] {
  lassign $choice end cluster gap form
  lassign $end bit flop buffer end_net
  set gate [lindex $form 1]
  set nearest {}
  foreach entry $enable_drivers {
    set span [distance [centre [lindex $entry 0]] [centre $gate]]
    if {$nearest eq "" || $span < [lindex $nearest 1]} { set nearest [list [lindex $entry 1] $span [lindex $entry 0]] }
  }
  lassign $nearest enable_net span enable_driver
  set out_net [odb::dbNet_create $block "eco_scan_out_$bit"]
  if {[lindex $form 0] eq "ao22"} {
    move $gate A1 $end_net
    move $gate A2 $enable_net
    move $gate Y $out_net
    set cells [list [$gate getName]]
  } else {
    set inverter [lindex $form 2]
    set middle [odb::dbNet_create $block "eco_scan_nand_$bit"]
    move $gate A $end_net
    move $gate B $enable_net
    move $gate Y $middle
    move $inverter A $middle
    move $inverter Y $out_net
    set cells [list [$gate getName] [$inverter getName]]
  }
  move $buffer A $out_net
  lappend used "use scan_out\[$bit\] [join $cells { }]"
  note [format "gate scan_out\[%d\]: %s, cluster %s %s um from %s, scan_en from %s (%s) %s um away" $bit \
    [join $cells " + "] $cluster [um $gap] [$flop getName] [$enable_net getName] [$enable_driver getName] [um $span]]
}
foreach line $used { note $line }

# UNUSED GATES
set left {}
dict for {cluster offer} $offers {
  set forms [dict get $offer forms]
  if {[llength $forms] < 3} { lappend left "$cluster [llength $forms]" }
}
note "free ANDs left in the clusters used: [join $left {, }]"

# ROUTING
# Each net that gained or lost a pin loses its wires and is routed again.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "nets cleared: [dict size $touched] [lsort [dict keys $touched]]"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
note "antenna violations: $antennas"
if {$antennas} { utl::error FLW 976 "eco: $antennas antenna violations, and no diode may be added" }
if {![design_is_routed]} { utl::error FLW 977 "eco: unrouted nets" }
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
