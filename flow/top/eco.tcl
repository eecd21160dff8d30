source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_PATCH)

# The router follows the edits from here to the end of the session.
global_route -start_incremental

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts $::report $text
  puts "eco: $text"
}

# The database keeps the brackets of a flattened register's name escaped, as the netlist reader wrote them.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} { utl::error FLW 960 "eco: no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [[find_inst $inst] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 961 "eco: $inst/$pin has no net" }
  return [$iterm getNet]
}

# ANCHOR
# The new cells join the alarm register's region, a 4 um square beside the sensor's alarm pin.
set region [$block findRegion alarm]
set group [$block findGroup alarm]
if {$region eq "NULL" || $group eq "NULL"} { utl::error FLW 962 "eco: no alarm region" }
set box [lindex [$region getBoundaries] 0]
set box_x0 [$box xMin]
set box_y0 [$box yMin]
set box_x1 [$box xMax]
set box_y1 [$box yMax]
set centre_x [expr {($box_x0 + $box_x1) / 2}]
set centre_y [expr {($box_y0 + $box_y1) / 2}]
note [format "region alarm: (%.3f %.3f) to (%.3f %.3f) um" [expr {$box_x0 / 1000.0}] [expr {$box_y0 / 1000.0}] \
  [expr {$box_x1 / 1000.0}] [expr {$box_y1 / 1000.0}]]

# TAKE-OVER
# The register whose sinks a new register takes over keeps its cell; its output moves to a new net, and the new
# register drives the old net with its buffers and sinks, so that the stall keeps its tree and its scan hop.
set taken {}
foreach entry $eco_take_over {
  lassign $entry new_name new_pin old_name old_pin
  dict set taken $new_name [list $new_pin [pin_net $old_name $old_pin]]
}

# SCAN AND CLOCK
# The new flops are stitched behind the register whose sinks they take over, in their order here, the one that
# takes over last, and share its clock leaf and scan enable.
set anchor [find_inst $eco_scan_after]
set clock_net [[$anchor findITerm CLK] getNet]
set enable_net [[$anchor findITerm SE] getNet]
note "scan: behind $eco_scan_after, clock [$clock_net getName], enable [$enable_net getName]"

# NETS
set touched {}
proc eco_net {name} {
  regsub -all {[^A-Za-z0-9_]+} $name _ name
  set net_name eco_[string trim $name _]
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
  }
  dict set ::touched [$net getName] $net
  return $net
}

# Of a register's output and the buffers behind it, the net whose driver is nearest the region
proc nearest_copy {net} {
  set best $net
  set best_distance -1
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set driver [$current getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $::centre_x) + abs($y - $::centre_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $current
        set best_distance $distance
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUFx* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend queue $output }
    }
  }
  return $best
}

# The old register moves to its new net before the cone inputs are found, so that none is read from the tree that
# the new register takes over.
foreach entry $eco_take_over {
  lassign $entry new_name new_pin old_name old_pin
  set old_iterm [[find_inst $old_name] findITerm $old_pin]
  set old_net [$old_iterm getNet]
  set kept [eco_net ${old_name}_$old_pin]
  $old_iterm disconnect
  $old_iterm connect $kept
  dict set touched [$old_net getName] $old_net
  note "take-over: $new_name/$new_pin drives [$old_net getName], $old_name/$old_pin now drives [$kept getName]"
}

set net_map {}
foreach entry $eco_inputs {
  lassign $entry net_name kind inst pin
  switch $kind {
    reg - macro { set net [nearest_copy [pin_net $inst $pin]] }
    port {
      set bterm [$block findBTerm $inst]
      if {$bterm eq "NULL"} { utl::error FLW 963 "eco: no port $inst" }
      set net [$bterm getNet]
    }
  }
  dict set net_map $net_name $net
  dict set touched [$net getName] $net
  note "input $inst/$pin: net [$net getName]"
}

proc map_net {name} {
  if {[dict exists $::net_map $name]} { return [dict get $::net_map $name] }
  set net [eco_net $name]
  dict set ::net_map $name $net
  return $net
}

# FILL
# Fill and decap cells in the region give way to the new cells and are placed again around them at the end.
set removed_fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]} continue
  set bounds [$inst getBBox]
  if {[$bounds xMax] <= $box_x0 || [$bounds xMin] >= $box_x1 || [$bounds yMax] <= $box_y0 || [$bounds yMin] >= $box_y1} continue
  lappend removed_fill [$inst getName]
  odb::dbInst_destroy $inst
}
note "fill removed: [llength $removed_fill] cells: [lsort $removed_fill]"

# CELLS
# Registers keep the resynthesized netlist's names and take the kit's scan twin; gates are named eco_ and
# the gate's name in that netlist.
set added {}
proc place_new {inst} {
  $::group addInst $inst
  $inst setLocation $::centre_x $::centre_y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
}

set chain_previous [$anchor findITerm QN]
set ordered {}
foreach entry $eco_new_registers {
  if {![dict exists $taken [lindex $entry 0]]} { lappend ordered $entry }
}
foreach entry $eco_new_registers {
  if {[dict exists $taken [lindex $entry 0]]} { lappend ordered $entry }
}
foreach entry $ordered {
  lassign $entry name master pins
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} { utl::error FLW 964 "eco: $master has no scan twin" }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst [odb::dbInst_create $block $twin [db_name $name]]
  place_new $inst
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect $enable_net
  [$inst findITerm SI] connect [$chain_previous getNet]
  [$inst findITerm D] connect [map_net [dict get $pins D]]
  if {[dict exists $taken $name]} {
    lassign [dict get $taken $name] new_pin old_net
    [$inst findITerm $new_pin] connect $old_net
  } else {
    [$inst findITerm QN] connect [map_net [dict get $pins QN]]
  }
  set chain_previous [$inst findITerm QN]
  note "register $name: [$twin getName]"
}
dict set touched [$clock_net getName] $clock_net
dict set touched [$enable_net getName] $enable_net

foreach entry $eco_gates {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 965 "eco: no cell $master_name" }
  set inst [odb::dbInst_create $block $master eco_[string trim $name _]]
  place_new $inst
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [map_net $net_name]
  }
}
note "cells added: [llength $added]"

# DEAD GATES
# Gates on the nets that the patch changed whose outputs no longer reach a load are removed, and then the gates
# that fed only them.
set swept {}
set candidates {}
foreach net [dict values $touched] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { lappend candidates [[$driver getInst] getName] }
}
while {[llength $candidates]} {
  set next {}
  foreach name [lsort -unique $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} continue
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
    if {![llength $outputs]} continue
    set dead 1
    foreach net $outputs {
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set dead 0 }
    }
    if {!$dead} continue
    if {[lsearch -exact $added $inst] >= 0} { utl::error FLW 966 "eco: new gate [$inst getName] has no load" }
    lappend swept [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      dict set touched [$net getName] $net
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [$driver getInst] ne $inst} { lappend next [[$driver getInst] getName] }
    }
    odb::dbInst_destroy $inst
  }
  set candidates $next
}
note "dead gates swept: [llength $swept] [lsort $swept]"

# PLACEMENT
# Every other cell is locked while the new ones are legalized within the region.
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  lassign [$inst getLocation] x y
  if {$x < $box_x0 || $x >= $box_x1 || $y < $box_y0 || $y >= $box_y1} {
    utl::error FLW 967 "eco: [$inst getName] placed outside the region at $x $y"
  }
}
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/eco_1_place.odb

# ROUTING
# Each net with a new or moved pin loses its wires and is routed again.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "nets rerouted: [dict size $touched] [lsort [dict keys $touched]]"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
note "antenna repair rounds: $rounds"
orfs_write_db $::env(RESULTS_DIR)/eco_2_route.odb

# FILL AGAIN
filler_placement -prefix eco_fill_ $::env(FILL_CELLS)
global_connect
check_placement
set refilled {}
foreach inst [$block getInsts] {
  if {[string match eco_fill_* [$inst getName]]} { lappend refilled [$inst getName] }
}
note "fill added: [llength $refilled] cells"
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
