proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Heights stay on the 0.048 um M4 grid, which puts the SRAM pins on tracks.
set pitch 0.048
set core_bottom [expr {ceil(double([$core yMin]) / $dbu / $pitch - 1e-6) * $pitch}]
proc below {y pitch} {
  expr {floor($y / $pitch + 1e-6) * $pitch}
}

# Rows need 14 um between a halo and the core edge, or between two halos, to get taps.
set strip [expr {14.0 + $::env(MACRO_ROWS_HALO_X)}]

set data [macros_of fakeram_256x128]
set tags [macros_of fakeram7_64x28]
set victims [macros_of fakeram7_128x64]
if {[llength $data] != 2 || [llength $tags] != 2 || [llength $victims] != 2} {
  error "bank floorplan: expected two SRAMs of each kind"
}
lassign [macro_size [lindex $data 0]] data_width data_height
lassign [macro_size [lindex $tags 0]] tag_width tag_height
lassign [macro_size [lindex $victims 0]] victim_width victim_height

# COLUMNS
# From the west: a strip of logic at the pins, the tag SRAMs, the west SRAM column, the way-select channel and
# the east SRAM column flush with the core edge. Whatever width is left goes to the channel.
set tag_x [expr {$core_left + $strip}]
set west_x [expr {$tag_x + $tag_width}]
set east_x [expr {$core_right - $data_width}]
set channel [expr {$east_x - $west_x - $data_width}]
if {$channel < 2 * $::env(MACRO_ROWS_HALO_X) + 14.0} {
  error "bank floorplan: way-select channel of [format %.3f $channel] um leaves no tapped rows"
}

# DATA SRAMS
# Against the south edge of the core, their pin edges facing each other across the way-select channel. Read data
# leaves at the south end of the pin edge, beside the response pins.
put [lindex $data 0] $east_x $core_bottom R0
put [lindex $data 1] $west_x $core_bottom MY

# VICTIM SRAMS
# Flush with the north edge, on top of the data SRAMs and facing the same channel, so that a swap or an eviction
# runs from one pin edge to the one above it. The gap between them, a plain channel, is a corridor of rows from
# the west strip into the way-select channel.
set victim_y [below [expr {$core_top - $victim_height}] $pitch]
if {$victim_y - $core_bottom - $data_height > 12.0} {
  error "bank floorplan: the gap under the victim SRAMs is wider than a plain channel"
}
put [lindex $victims 0] $east_x $victim_y R0
put [lindex $victims 1] $west_x $victim_y MY

# TAG SRAMS
# Stacked in the north-west corner against the west column, their pins facing the request pins on the bank edge.
set tag_y [below [expr {$core_top - $tag_height}] $pitch]
put [lindex $tags 0] $tag_x $tag_y R0
put [lindex $tags 1] $tag_x [below [expr {$tag_y - $tag_height - 2.0}] $pitch] R0
puts [format "bank floorplan: strip %.3f um, way-select channel %.3f um, victim gap %.3f um" \
  [expr {$tag_x - $core_left}] $channel [expr {$victim_y - $core_bottom - $data_height}]]
