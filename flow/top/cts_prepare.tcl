source [file join [file dirname [info script]] .. common cts_prepare.tcl]

# PORT NETS
# Timing repair after the tree can remove the buffer that placement put behind a port (req0_valid in one layout),
# which leaves the port driving logic. A signal port's net that ends on one buffer alone is kept as it stands from
# here on; nets such as scan_in's, which reach a flop directly, stay open to hold repair.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getName] eq $::env(SPARE_CLOCK_PORT)} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {[string match BUF* [$master getName]]} {
    $net setDoNotTouch 1
  }
}
