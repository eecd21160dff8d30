source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

# PORT GROUPS
# Each group keeps its bits in ascending order along the edge.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}

proc port_bits {ports pattern} {
  set found [lsearch -all -inline -glob $ports $pattern]
  lsort -command {apply {{a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a - name_a bit_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b - name_b bit_b
    if {$name_a ne $name_b} { return [string compare $name_a $name_b] }
    expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}
  }}} $found
}

proc port_group {ports args} {
  set bits {}
  foreach pattern $args {
    foreach name [port_bits $ports $pattern] {
      if {$name ni $bits} { lappend bits $name }
    }
  }
  return $bits
}

proc request_pins {ports p} {
  port_group $ports req${p}_valid req${p}_addr* req${p}_quad* req${p}_tag* req${p}_cfg req${p}_ready
}
proc return_pins {ports p} {
  port_group $ports ret${p}_valid ret${p}_data* ret${p}_tag*
}

# North from west to east: ports 0 and 1, clock, reset and scan, ports 2 and 3; the
# pass-through bus above them on M7. South in the same order, with the scan outputs.
set north_low [concat [request_pins $ports 0] [request_pins $ports 1] [port_group $ports clk rst_n scan_en scan_in*] \
  [request_pins $ports 2] [request_pins $ports 3]]
set north_high [port_group $ports pt_in_valid pt_in_data*]
set south_low [concat [return_pins $ports 0] [return_pins $ports 1] [port_group $ports scan_out*] \
  [return_pins $ports 2] [return_pins $ports 3]]
set south_high [port_group $ports pt_out_valid pt_out_data*]
set west [port_group $ports l2_req_valid l2_req_addr* l2_req_id* l2_req_ready \
  l2_fill_valid l2_fill_id* l2_fill_data* l2_fill_credit]

set placed [concat $north_low $north_high $south_low $south_high $west]
set missing [lmap name $ports { if {$name in $placed} continue; set name }]
if {[llength $missing]} { utl::error FLW 910 "ports in no pin group: $missing" }
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  utl::error FLW 911 "a port is in two pin groups"
}

# PLACEMENT
# Runs after the grid is built: a track under a supply strap of the same layer that comes
# within 5 um of the edge, widened by two pitches, is not free.
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      dict lappend straps [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}

proc free_tracks {layer_name edge from to} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set clear [expr {2 * [$layer getPitch]}]
  set from [expr {round($from * $::fp(dbu))}]
  set to [expr {round($to * $::fp(dbu))}]
  set die [$block getDieArea]
  set tracks [expr {$edge eq "west" ? [$grid getGridY] : [$grid getGridX]}]
  set reach [expr {5 * $::fp(dbu)}]
  set blocked {}
  if {[dict exists $::pin_straps $layer_name]} {
    foreach shape [dict get $::pin_straps $layer_name] {
      lassign $shape x0 y0 x1 y1
      switch $edge {
        north { if {$y1 < [$die yMax] - $reach} continue; lappend blocked [list $x0 $x1] }
        south { if {$y0 > [$die yMin] + $reach} continue; lappend blocked [list $x0 $x1] }
        west  { if {$x0 > [$die xMin] + $reach} continue; lappend blocked [list $y0 $y1] }
      }
    }
  }
  set free {}
  foreach track $tracks {
    if {$track < $from || $track > $to} continue
    set ok 1
    foreach span $blocked {
      if {$track > [lindex $span 0] - $clear && $track < [lindex $span 1] + $clear} { set ok 0; break }
    }
    if {$ok} { lappend free $track }
  }
  return $free
}

# Each layer offers one slot on every other free track. Pins go to the layers in proportion
# to their slots, in turn along the edge, and spread evenly over each layer's free tracks.
proc spread {names layers edge from to} {
  set count [llength $names]
  if {!$count} return
  set die_top [expr {double([[[ord::get_db_block] getDieArea] yMax]) / $::fp(dbu)}]
  set slots 0
  foreach layer $layers {
    set free($layer) [free_tracks $layer $edge $from $to]
    set slots [expr {$slots + [llength $free($layer)] / 2}]
    set share($layer) {}
  }
  if {$slots < $count} { utl::error FLW 912 "$edge edge: $count pins for $slots slots on [join $layers /]" }
  set index 0
  foreach name $names {
    incr index
    set best ""
    foreach layer $layers {
      set due [expr {double([llength $free($layer)] / 2) * $index / $slots - [llength $share($layer)]}]
      if {$best eq "" || $due > $best_due} {
        set best $layer
        set best_due $due
      }
    }
    lappend share($best) $name
  }
  set summary {}
  foreach layer $layers {
    set index 0
    foreach name $share($layer) {
      set pick [expr {int(($index + 0.5) * [llength $free($layer)] / [llength $share($layer)])}]
      set track [expr {double([lindex $free($layer) $pick]) / $::fp(dbu)}]
      switch $edge {
        north { set location [list $track $die_top] }
        south { set location [list $track 0] }
        west  { set location [list 0 $track] }
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      incr index
    }
    lappend summary "$layer [llength $share($layer)] of [expr {[llength $free($layer)] / 2}]"
  }
  puts [format "pins %-5s %3d pins in %3d slots (%s)" $edge $count $slots [join $summary {, }]]
}

set ::pin_straps $straps
set margin 0.5
set spine_from [expr {$::fp(spine_x0) + $margin}]
set spine_to [expr {$::fp(spine_x1) - $margin}]
spread $north_low {M3 M5} north $spine_from $spine_to
spread $north_high {M7} north $spine_from $spine_to
spread $south_low {M3 M5} south $spine_from $spine_to
spread $south_high {M7} south $spine_from $spine_to
spread $west {M4 M6} west [expr {$::fp(channel_y0) + $margin}] [expr {$::fp(channel_y1) - $margin}]
