set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST_PORT)

# FLOPS BY LOCATION
# The flops are cut into equal columns by x; each column is a chain that runs from the
# north edge to the south edge, snaking over bands of 2 um.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set band [expr {2 * $dbu}]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 930 "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# PORT ENDS
# A chain starts behind the input's port buffer. At the output, the tie cell that the logic
# left there goes, and the chain drives the port through the port buffer, or a new one.
proc chain_input {block name} {
  set net [port_net $block $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal]} { return [$out getNet] }
      }
    }
  }
  return $net
}

proc chain_output {block name from} {
  set net [port_net $block $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set buffer $driver
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
  } else {
    set buffer_name [string map {[ _ ] {}} $name]_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $buffer_name]
    [$buffer findITerm Y] connect $net
  }
  if {$driver ne ""} {
    if {![string match TIE* [[$driver getMaster] getName]]} {
      utl::error FLW 931 "$name is driven by [$driver getName], not by a tie cell"
    }
    odb::dbInst_destroy $driver
  }
  set old [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $from
  if {$old ne "NULL" && ![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
    odb::dbNet_destroy $old
  }
  if {![$buffer isPlaced]} {
    set last [lindex [lmap iterm [$from getITerms] {
      if {![$iterm isOutputSignal]} continue; $iterm getInst }] 0]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
  }
}

# STITCH
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $chains}]
  set column [lrange $flops $start [expr {$end - 1}]]
  set start $end

  set order {}
  foreach flop $column {
    lassign $flop inst x y
    dict lappend order [expr {-($y / $band)}] $flop
  }
  set sequence {}
  set reverse 0
  foreach key [lsort -integer [dict keys $order]] {
    set row [lsort -integer -index 1 [dict get $order $key]]
    if {$reverse} { set row [lreverse $row] }
    set reverse [expr {!$reverse}]
    lappend sequence {*}$row
  }

  set port [expr {$first_port + $chain}]
  set previous [chain_input $block "scan_in\[$port\]"]
  foreach flop $sequence {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block "[$inst getName]_scan"] }
    set previous [$output getNet]
  }
  chain_output $block "scan_out\[$port\]" $previous
  puts "scan chain $chain: scan_in\[$port\] to scan_out\[$port\], [llength $sequence] flops"
}
