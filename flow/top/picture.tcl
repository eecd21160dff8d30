foreach lef $::env(TOP_LEFS) { read_lef $lef }
read_def $::env(TOP_DEF)

# SPARE CLUSTERS
# Each cluster gets a frame, since its cells are too small to show at this scale.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set frames [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  if {[dict exists $frames $cluster]} {
    lassign [dict get $frames $cluster] x0 y0 x1 y1
    dict set frames $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set frames $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# Frames are drawn on the picture afterwards, 1.5 um out from each cluster.
if {[info exists ::env(TOP_FRAMES)]} {
  set out [open $::env(TOP_FRAMES) w]
  dict for {cluster box} $frames {
    lassign [lmap v $box {expr {double($v) / $dbu}}] x0 y0 x1 y1
    puts $out [format "%s %.3f %.3f %.3f %.3f" $cluster [expr {$x0 - 1.5}] [expr {$y0 - 1.5}] \
      [expr {$x1 + 1.5}] [expr {$y1 + 1.5}]]
  }
  close $out
}

# Cells, macros and signal wires; the grid would hide the placement.
set die [$block getDieArea]
save_image -area [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($v) / $dbu}}] \
  -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} $::env(TOP_IMAGE)
