set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set edge_margin 0.5

# Signal ports of one group, by base name as given and then by ascending bit.
proc group_ports {bases} {
  set ports {}
  foreach base $bases {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[regexp "^${base}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> _ bit]} {
        lappend bits [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
      }
    }
    if {![llength $bits]} {
      error "bank pins: no port $base"
    }
    foreach pair [lsort -integer -index 0 $bits] {
      lappend ports [lindex $pair 1]
    }
  }
  return $ports
}

# Height span of a pin bus of the data SRAMs.
proc sram_span {bus} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set low Inf
    set high -Inf
    foreach iterm [$inst getITerms] {
      if {![string match "${bus}\\\[*" [[$iterm getMTerm] getName]]} continue
      set box [$iterm getBBox]
      set low [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
  }
  error "bank pins: no data SRAM"
}

# SUPPLY STRAPS
# M6 pins keep clear of the straps, which are the bank's supply pins. Hooks run inside a procedure, so what
# place_group shares is global.
set ::strap_spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
      lappend ::strap_spans [list [expr {double([$wire yMin]) / $dbu - 0.1}] [expr {double([$wire yMax]) / $dbu + 0.1}]]
    }
  }
}

# Track offset, pitch and half the length of the least pin, which puts the pin on the west edge.
set ::tracks [dict create M4 {0.012 0.048 0.042} M6 {0.016 0.064 0.035}]
set ::last_on_layer [dict create M4 -Inf M6 -Inf]

# Spreads the ports evenly over a span, alternating M4 and M6, on free tracks 0.192 um apart or more on a layer.
proc place_group {ports low high} {
  global tracks last_on_layer strap_spans
  set step [expr {($high - $low) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    lassign [dict get $tracks $layer] offset pitch half_length
    set target [expr {max($low + ($index + 0.5) * $step, [dict get $last_on_layer $layer] + 0.192)}]
    set y [expr {$offset + ceil(($target - $offset) / $pitch - 1e-6) * $pitch}]
    if {$layer eq "M6"} {
      foreach span [lsort -real -index 0 $strap_spans] {
        lassign $span strap_low strap_high
        if {$y > $strap_low && $y < $strap_high} {
          set y [expr {$offset + ceil(($strap_high - $offset) / $pitch) * $pitch}]
        }
      }
    }
    place_pin -pin_name $port -layer $layer -location [list $half_length $y]
    dict set last_on_layer $layer $y
    incr index
  }
}

# GROUPS
# All signal pins stand on the west edge, from south to north in the order of the data flow: responses beside the
# data SRAMs' read ports, clock and reset, fills beside their write ports, then requests next to the address pins
# and tag SRAMs, misses, configuration and scan. The mirrored copies keep every pin at its height.
lassign [sram_span rd_out] read_low read_high
lassign [sram_span wd_in] write_low write_high

place_group [group_ports {resp_valid resp_port resp_slot resp_data}] $edge_margin $read_high
place_group [group_ports {clk rst_n scan_en}] $read_high $write_low
place_group [group_ports {fill_valid fill_ready fill_data}] $write_low $write_high

set upper_groups [list \
  [group_ports {req_valid req_ready req_addr req_quad req_port req_slot}] \
  [group_ports {miss_valid miss_addr}] \
  [group_ports {cfg_victim_en cfg_threshold cfg_invalidate idle}] \
  [group_ports {scan_in scan_out}]]
set upper_count 0
foreach ports $upper_groups {
  incr upper_count [llength $ports]
}
set low $write_high
set share [expr {($die_height - $edge_margin - $write_high) / $upper_count}]
foreach ports $upper_groups {
  set high [expr {$low + [llength $ports] * $share}]
  place_group $ports $low $high
  set low $high
}
