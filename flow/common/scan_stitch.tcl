# SCAN CHAINS
# Flops are ordered along a serpentine over bands of the die and cut into as many balanced chains as there are
# scan_in ports. Each chain runs from scan_in[k] through SI and QN, so its data inverts at every flop, and its last
# flop drives scan_out[k] through a new buffer in place of the tie cell that the RTL left there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {10 * $dbu}]

proc bits_of {base} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${base}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend found [list $bit $bterm]
    }
  }
  lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}
set inputs [bits_of scan_in]
set outputs [bits_of scan_out]
set chains [llength $inputs]
if {$chains == 0 || $chains != [llength $outputs]} {
  error "scan: scan_in and scan_out differ in width"
}

set keyed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
set count [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set previous [[lindex $inputs $chain] getNet]
  foreach flop [lrange $flops $first $last] {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The port's net leads back through buffers to the tie cell, which goes.
  set net [[lindex $outputs $chain] getNet]
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
  } elseif {$driver ne ""} {
    error "scan: scan_out\[$chain\] is driven by [$driver getName]"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_driver_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  lassign [[lindex $flops $last] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan: chain $chain holds [expr {$last - $first + 1}] flops"
}
global_connect
