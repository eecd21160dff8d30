source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu $::fp(dbu)

# ROWS
# Rows are cut back here, before the end caps go in: around each macro by the row halo, and
# around the sensor by its keep-out. Pieces under 3 um, such as those between the banks and
# the west and east edges, are dropped.
proc trim_rows {box min_width} {
  lassign $box x0 y0 x1 y1
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $y0 || [$bounds yMin] >= $y1 || [$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} continue
    set site [$row getSite]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] row_x row_y
    set name [$row getName]
    set orient [$row getOrient]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set left [expr {($x0 - $row_x) / $pitch}]
    if {$left * $pitch >= $min_width} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $left $pitch
    }
    set first [expr {($x1 - $row_x + $pitch - 1) / $pitch}]
    if {($sites - $first) * $pitch >= $min_width} {
      odb::dbRow_create $block ${name}_e $site [expr {$row_x + $first * $pitch}] $row_y $orient \
        HORIZONTAL [expr {$sites - $first}] $pitch
    }
  }
}

set min_width [expr {3 * $dbu}]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set core [$block getCoreArea]
set sensor ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq "tl1_sensor"} { set sensor $inst }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  # A bank that leaves less than a row piece to the die's side takes that strip along.
  if {$x0 - [$core xMin] < $min_width} { set x0 [$core xMin] }
  if {[$core xMax] - $x1 < $min_width} { set x1 [$core xMax] }
  trim_rows [list $x0 [expr {[$box yMin] - $halo_y}] $x1 [expr {[$box yMax] + $halo_y}]] $min_width
}

# SENSOR KEEP-OUT
set box [$sensor getBBox]
set x0 [$box xMin]
set y0 [$box yMin]
set x1 [$box xMax]
set y1 [$box yMax]
set keepout [expr {round($::fp(sensor_keepout) * $dbu)}]
set kx0 [expr {$x0 - $keepout}]
set ky0 [expr {$y0 - $keepout}]
set kx1 [expr {$x1 + $keepout}]
set ky1 [expr {$y1 + $keepout}]
odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1
trim_rows [list $kx0 $ky0 $kx1 $ky1] $min_width
puts [format "sensor keep-out (%.3f %.3f) (%.3f %.3f)" [expr {double($kx0) / $dbu}] \
  [expr {double($ky0) / $dbu}] [expr {double($kx1) / $dbu}] [expr {double($ky1) / $dbu}]]

# ROUTING BLOCKAGE
# M1 to M6 are closed over the sensor. On a layer that carries sensor pins, the blockage
# stops short of the deepest pin by one pitch, so that the pins stay reachable.
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  set layer [$tech findLayer $layer_name]
  set inset 0
  foreach iterm [$sensor getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $layer} continue
        set pin_box [$iterm getBBox]
        set depth [tcl::mathfunc::min \
          [expr {[$pin_box xMax] - $x0}] [expr {$x1 - [$pin_box xMin]}] \
          [expr {[$pin_box yMax] - $y0}] [expr {$y1 - [$pin_box yMin]}]]
        set inset [tcl::mathfunc::max $inset [expr {$depth + [$layer getPitch]}]]
      }
    }
  }
  odb::dbObstruction_create $block $layer \
    [expr {$x0 + $inset}] [expr {$y0 + $inset}] [expr {$x1 - $inset}] [expr {$y1 - $inset}]
  puts [format "sensor routing blockage %s inset %.3f um" $layer_name [expr {double($inset) / $dbu}]]
}
