# SPARE CLUSTERS
# Clusters of spare gates and one scan flop for metal-only fixes, placed and fixed on a grid over the rows before
# global placement. Gate inputs are tied through the cluster's own tie cells and gate outputs stay open. The flop
# is an ordinary sink of the ungated clock and is stitched into scan with the rest, so only its D input is tied.
# The flow sources hooks inside a procedure, so the names that the procedures below share are global.
global block db dbu rows row_height taken spare_cells spare_masters cluster_width upper_from clock_net enable_net samples centres
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set bound [expr {round($::env(SPARE_BOUND) * $dbu)}]
set margin $dbu

# Kind, master and the constant on its inputs, in the order of the cells along the two rows
set spare_cells {
  tielo TIELOx1 {}
  tiehi TIEHIx1 {}
  inv_0 INVx2 lo
  inv_1 INVx2 lo
  buf BUFx2 lo
  nand2_0 NAND2x2 hi
  nand2_1 NAND2x2 hi
  nor2_0 NOR2x2 lo
  nor2_1 NOR2x2 lo
  aoi22 AOI22x1 hi
  oai22 OAI22x1 hi
  xor2 XOR2x2 lo
  ao22 AO22x2 lo
  flop SDFHx2 lo
}
set spare_masters {}
foreach {kind cell tie} $spare_cells {
  set master [$db findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL"} { utl::error FLW 950 "spares: no master $cell" }
  lappend spare_masters $master
}

# The cells are split into the two rows where the longer row is shortest.
set total 0
foreach master $spare_masters { incr total [$master getWidth] }
set lower 0
set cluster_width $total
set split 0
foreach master $spare_masters {
  incr lower [$master getWidth]
  incr split
  set longer [expr {max($lower, $total - $lower)}]
  if {$longer < $cluster_width} {
    set cluster_width $longer
    set upper_from $split
  }
}

# FREE ROWS
# Each row's free spans, after macros, keep-outs, taps and end caps
set row_height 0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [$box dy]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 1 [lsort -integer -index 0 $rows]]

set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER PLACED}} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_spans {row_y x0 x1} {
  set spans [list [list $x0 $x1]]
  if {![dict exists $::taken $row_y]} { return $spans }
  foreach used [dict get $::taken $row_y] {
    lassign $used ux0 ux1
    set next {}
    foreach span $spans {
      lassign $span s0 s1
      if {$ux1 <= $s0 || $ux0 >= $s1} { lappend next $span; continue }
      if {$ux0 > $s0} { lappend next [list $s0 $ux0] }
      if {$ux1 < $s1} { lappend next [list $ux1 $s1] }
    }
    set spans $next
  }
  return $spans
}

# A cluster takes two stacked rows, each holding about half of its cells, so a spot is an x span that is free in a
# row and in the row above it.
proc spots {} {
  set found {}
  set by_y [dict create]
  foreach row $::rows {
    lassign $row y x0 x1 orient site
    dict lappend by_y $y [list $x0 $x1 $orient $site]
  }
  dict for {y pieces} $by_y {
    set above [expr {$y + $::row_height}]
    if {![dict exists $by_y $above]} continue
    foreach piece $pieces {
      lassign $piece x0 x1 orient site
      foreach upper [dict get $by_y $above] {
        lassign $upper u0 u1 upper_orient
        set a0 [expr {max($x0, $u0)}]
        set a1 [expr {min($x1, $u1)}]
        if {$a1 <= $a0} continue
        foreach span [free_spans $y $a0 $a1] {
          lassign $span s0 s1
          foreach upper_span [free_spans $above $s0 $s1] {
            lassign $upper_span t0 t1
            lappend found [list $y $t0 $t1 $orient $upper_orient $site]
          }
        }
      }
    }
  }
  return $found
}

# Places the cells from the spot's west end, row by row, and returns the cluster's centre.
proc place_cluster {index target_x target_y} {
  set half $::cluster_width
  set best {}
  set best_distance {}
  foreach spot [spots] {
    lassign $spot y s0 s1 orient upper_orient site
    if {$s1 - $s0 < $half} continue
    set x [expr {min(max($target_x - $half / 2, $s0), $s1 - $half)}]
    set x [expr {$s0 + (($x - $s0) / $site) * $site}]
    set distance [expr {hypot($x + $half / 2 - $target_x, $y + $::row_height - $target_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $x $y $orient $upper_orient]
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 951 "spares: no free spot for cluster $index" }
  lassign $best x0 y orient upper_orient

  set low [odb::dbNet_create $::block [format "spare_%02d_lo" $index]]
  set high [odb::dbNet_create $::block [format "spare_%02d_hi" $index]]
  set x $x0
  set row 0
  set count 0
  foreach {kind cell tie} $::spare_cells master $::spare_masters {
    if {$count == $::upper_from} {
      set row 1
      set x $x0
    }
    incr count
    set inst [odb::dbInst_create $::block $master [format "spare_%02d_%s" $index $kind]]
    $inst setOrient [expr {$row ? $upper_orient : $orient}]
    $inst setLocation $x [expr {$y + $row * $::row_height}]
    $inst setPlacementStatus LOCKED
    dict lappend ::taken [expr {$y + $row * $::row_height}] [list $x [expr {$x + [$master getWidth]}]]
    incr x [$master getWidth]
    if {$x > $x0 + $half} { utl::error FLW 952 "spares: cluster $index overruns its spot" }
    connect_spare $inst $kind $tie $low $high
  }
  return [list [expr {$x0 + $half / 2}] [expr {$y + $::row_height}]]
}

# CONNECTIONS
# The flop's clock is the clock port's net, ahead of any gate, so the tree builder makes it an ungated leaf. Scan
# enable is scan_en, and SI and QN are left to the stitching after global placement.
set clock_net [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
set enable_net [[$block findBTerm scan_en] getNet]

proc connect_spare {inst kind tie low high} {
  switch $kind {
    tielo { [$inst findITerm L] connect $low; $inst setDoNotTouch 1; return }
    tiehi { [$inst findITerm H] connect $high; $inst setDoNotTouch 1; return }
    flop {
      [$inst findITerm CLK] connect $::clock_net
      [$inst findITerm SE] connect $::enable_net
      [$inst findITerm D] connect $low
      return
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [expr {$tie eq "hi" ? $high : $low}]
    }
  }
  $inst setDoNotTouch 1
}

# SAMPLES
# Every fourth row is sampled each micron, and every signal pin at its centre. The margin covers the rows and
# points between samples.
set samples {}
set step $dbu
foreach row $rows {
  lassign $row y x0 x1
  if {([expr {$y / $row_height}]) % 4} continue
  for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
    lappend samples [list $x [expr {$y + $row_height / 2}]]
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} continue
  set box [$bterm getBBox]
  lappend samples [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CANDIDATE SPOTS
# Every free spot of the two rows is a candidate each 2 um along it, its centre where a cluster would stand.
set candidates {}
foreach spot [spots] {
  lassign $spot y s0 s1
  for {set x $s0} {$x + $cluster_width <= $s1} {incr x [expr {2 * $dbu}]} {
    lappend candidates [list [expr {$x + $cluster_width / 2}] [expr {$y + $row_height}]]
  }
}
set centres {}
set index 0

# ANCHORS
# A cluster beside a named pin, the given distance outside its instance
if {[info exists ::env(SPARE_ANCHORS)]} {
  foreach anchor $::env(SPARE_ANCHORS) {
    lassign [split $anchor :] inst_name pin_name offset
    set inst [$block findInst $inst_name]
    set pin [[$inst findITerm $pin_name] getBBox]
    set box [$inst getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set away [expr {round($offset * $dbu)}]
    set gaps [list [expr {$px - [$box xMin]}] west [expr {[$box xMax] - $px}] east \
      [expr {$py - [$box yMin]}] south [expr {[$box yMax] - $py}] north]
    switch [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] {
      west  { set px [expr {[$box xMin] - $away}] }
      east  { set px [expr {[$box xMax] + $away}] }
      south { set py [expr {[$box yMin] - $away}] }
      north { set py [expr {[$box yMax] + $away}] }
    }
    lappend centres [place_cluster $index $px $py]
    puts [format "spares: cluster %02d at %s/%s" $index $inst_name $pin_name]
    incr index
  }
}

# COVER
set job [file join $::env(RESULTS_DIR) spare_cover]
set out [open $job.json w]
puts $out [format {{"radius": %d, "samples": [%s], "candidates": [%s], "placed": [%s]}} [expr {$bound - $margin}] \
  [join [lmap p $samples {format {[%d, %d]} {*}$p}] ,] [join [lmap p $candidates {format {[%d, %d]} {*}$p}] ,] \
  [join [lmap p $centres {format {[%d, %d]} {*}$p}] ,]]
close $out
exec python3 [file join [file dirname [info script]] spare_cover.py] $job.json $job.out.json
set chosen [regexp -all -inline {\-?\d+} [read [open $job.out.json]]]
foreach {x y} $chosen {
  lappend centres [place_cluster $index $x $y]
  incr index
}

# The farthest sample from a cluster, as placed
set distance 0
foreach sample $samples {
  lassign $sample x y
  set nearest {}
  foreach centre $centres {
    set d [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    if {$nearest eq "" || $d < $nearest} { set nearest $d }
  }
  set distance [expr {max($distance, $nearest)}]
}
if {$distance > $bound} { utl::error FLW 953 [format "spares: a sample lies %.2f um from the nearest cluster" [expr {$distance / $dbu}]] }
global_connect
puts [format "spares: %d clusters of %d cells, farthest sample %.2f um from a cluster (bound %.1f um)" $index \
  [llength $spare_masters] [expr {$distance / $dbu}] $::env(SPARE_BOUND)]
