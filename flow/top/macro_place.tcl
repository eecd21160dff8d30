source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

# BANKS
# Every copy faces the spine: the bank is drawn with its pins on the west edge.
set banks [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tl1_bank"} continue
  $inst getName
}]]
if {$banks ne {u_bank0 u_bank1 u_bank2 u_bank3}} {
  utl::error FLW 901 "expected banks u_bank0 to u_bank3, found: $banks"
}
foreach {name x y orient} [list \
    u_bank0 $::fp(west_x) $::fp(north_y) MY \
    u_bank1 $::fp(east_x) $::fp(north_y) R0 \
    u_bank2 $::fp(west_x) $::fp(south_y) MY \
    u_bank3 $::fp(east_x) $::fp(south_y) R0] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# SENSOR
set sensors [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tl1_sensor"} continue
  $inst getName
}]
if {[llength $sensors] != 1} { utl::error FLW 902 "expected one instance of tl1_sensor, found: $sensors" }
place_macro -macro_name [lindex $sensors 0] -location [list $::fp(sensor_x) $::fp(sensor_y)] -orientation R0 -exact
[$block findInst [lindex $sensors 0]] setPlacementStatus FIRM

foreach name [concat $banks $sensors] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "macro %-9s %-3s (%.3f %.3f) (%.3f %.3f)" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $::fp(dbu)}] [expr {double([$box yMin]) / $::fp(dbu)}] \
    [expr {double([$box xMax]) / $::fp(dbu)}] [expr {double([$box yMax]) / $::fp(dbu)}]]
}
puts [format "spine %.3f to %.3f um, channel %.3f to %.3f um" \
  $::fp(spine_x0) $::fp(spine_x1) $::fp(channel_y0) $::fp(channel_y1)]

# TRACK OFFSETS
# The bank was built on the same track pattern, from its own origin. Here is how far each
# copy's tracks lie from the top's, in nm; the mirrored copies sit half a pitch off on the
# vertical layers, which the bank's full-area obstructions on M1 to M6 make harmless.
set tech [[ord::get_db] getTech]
foreach name $banks {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set offsets {}
  foreach layer_name {M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
      set tracks [$grid getGridX]
      set origin [$box xMin]
      set size [$box dx]
    } else {
      set tracks [$grid getGridY]
      set origin [$box yMin]
      set size 0
    }
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    if {[$layer getDirection] eq "VERTICAL" && [$inst getOrient] eq "MY"} {
      set shift [expr {($origin + $size - 2 * $first) % $pitch}]
    } else {
      set shift [expr {$origin % $pitch}]
    }
    lappend offsets "$layer_name [expr {min($shift, $pitch - $shift) * 1000 / $::fp(dbu)}]"
  }
  puts "track offsets $name [$inst getOrient]: [join $offsets {, }]"
}
