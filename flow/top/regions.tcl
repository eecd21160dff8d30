source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set dbu $::fp(dbu)

# Registers of one unit, by name, are held inside a box; their logic follows them. The placer
# keeps all other cells out of the box, so it is kept small.
proc hold_in_region {name box pattern} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} { utl::error FLW 940 "region $name: no register matches $pattern" }
  puts [format "region %s (%s): %d registers" $name \
    [join [lmap v $box {format %.3f [expr {double($v) / $::fp(dbu)}]}]] $members]
}

set sensor ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tl1_sensor"} { set sensor $inst }
}
set box [$sensor getBBox]
set keepout [expr {round($::fp(sensor_keepout) * $dbu)}]
set kx0 [expr {[$box xMin] - $keepout}]
set ky0 [expr {[$box yMin] - $keepout}]
set kx1 [expr {[$box xMax] + $keepout}]
set ky1 [expr {[$box yMax] + $keepout}]

# ALARM REGISTER
# Left alone the placer puts it some 30 um from the sensor, nearer the issue logic. It is
# held to a 4 um square just outside the keep-out, at the sensor's alarm pin.
set pin [[$sensor findITerm alarm] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set half [expr {2 * $dbu}]
set gaps [list [expr {$pin_x - $kx0}] west [expr {$kx1 - $pin_x}] east \
  [expr {$pin_y - $ky0}] south [expr {$ky1 - $pin_y}] north]
set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
set cx [expr {max($kx0 + $half, min($kx1 - $half, $pin_x))}]
set cy [expr {max($ky0 + $half, min($ky1 - $half, $pin_y))}]
switch $side {
  west  { set alarm_box [list [expr {$kx0 - 2 * $half}] [expr {$cy - $half}] $kx0 [expr {$cy + $half}]] }
  east  { set alarm_box [list $kx1 [expr {$cy - $half}] [expr {$kx1 + 2 * $half}] [expr {$cy + $half}]] }
  south { set alarm_box [list [expr {$cx - $half}] [expr {$ky0 - 2 * $half}] [expr {$cx + $half}] $ky0] }
  north { set alarm_box [list [expr {$cx - $half}] $ky1 [expr {$cx + $half}] [expr {$ky1 + 2 * $half}]] }
}
hold_in_region alarm $alarm_box u_alarm.*

# REQUEST CROSSBAR
# The crossbar drives the request pins of all four banks, which lie some 124 um apart in y.
# The placer puts it beside the skid buffers, 120 um from the south banks; its registers are
# held to a 4 um band across the spine just north of the alarm register, midway between.
set band_y0 [expr {$ky1 + 2 * $half}]
set crossbar_box [list [expr {round($::fp(spine_x0) * $dbu)}] $band_y0 \
  [expr {round($::fp(spine_x1) * $dbu)}] [expr {$band_y0 + 4 * $dbu}]]
hold_in_region crossbar $crossbar_box u_req_xbar.*

# PASS-THROUGH STAGES
# Each pin segment has 418 ps and the segment between the stages a whole cycle, so stage 1
# sits at the north pins, stage 2 at the south pins, and the bus runs the die's height between
# them. Each stage's band spans the spine and is sized for its registers at 30% density, which leaves room
# for the repair buffers that the placer must put beside them.
proc stage_band {name pattern edge} {
  set block [ord::get_db_block]
  set dbu $::fp(dbu)
  set area 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set row 0.27
  set core [$block getCoreArea]
  set x0 [expr {$::fp(spine_x0) + 1.0}]
  set x1 [expr {$::fp(spine_x1) - 1.0}]
  set height [expr {ceil($area / 0.3 / ($x1 - $x0) / $row) * $row}]
  if {$edge eq "north"} {
    set y1 [expr {double([$core yMax]) / $dbu}]
    set y0 [expr {$y1 - $height}]
  } else {
    set y0 [expr {double([$core yMin]) / $dbu}]
    set y1 [expr {$y0 + $height}]
  }
  hold_in_region $name [lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $dbu)}}] $pattern
}
stage_band passthru_stage1 u_passthru.*stage1* north
stage_band passthru_stage2 u_passthru.*stage2* south
