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
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Heights stay on the 0.048 um M4 grid, which puts the SRAM pins on tracks.
set pitch 0.048
set core_bottom [expr {ceil(double([$core yMin]) / $dbu / $pitch - 1e-6) * $pitch}]

# Rows need 14 um between their halos to get taps.
set channel 20.0

set data [macros_of fakeram_256x128]
set tags [macros_of fakeram7_64x28]
set victims [macros_of fakeram7_128x64]
if {[llength $data] != 2 || [llength $tags] != 2 || [llength $victims] != 2} {
  error "bank floorplan: expected two SRAMs of each kind"
}

# DATA SRAMS
# Two columns against the south edge of the core, the east one flush with its east edge. Their pin edges face each
# other across the way-select channel, and the west logic reaches the channel over the west column on M5 and M6.
lassign [macro_size [lindex $data 0]] data_width data_height
set east_x [expr {$core_right - $data_width}]
set west_x [expr {$east_x - $channel - $data_width}]
put [lindex $data 0] $east_x $core_bottom R0
put [lindex $data 1] $west_x $core_bottom MY

# TAG SRAMS
# On top of the data SRAMs, beside their address pins. The east one stays flush with the core edge, so that no
# sliver of rows is left behind it.
lassign [macro_size [lindex $tags 0]] tag_width tag_height
set tag_y [expr {$core_bottom + $data_height}]
put [lindex $tags 0] [expr {$core_right - $tag_width}] $tag_y R0
put [lindex $tags 1] [expr {$west_x + $data_width - $tag_width}] $tag_y MY

# VICTIM SRAMS
# Flush with the north edge. The gap below them is a corridor from the west logic into the channel.
lassign [macro_size [lindex $victims 0]] victim_width victim_height
set victim_y [expr {floor(($core_top - $victim_height) / $pitch + 1e-6) * $pitch}]
put [lindex $victims 0] $east_x $victim_y R0
put [lindex $victims 1] $west_x $victim_y MY
