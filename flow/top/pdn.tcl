source [file join [file dirname [info script]] geometry.tcl]

# SUPPLIES
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# MESH ORIGIN
# M8 and M9 alternate VSS and VDD straps, 2 um wide (the M8 maximum) about 4.167 um apart, so that each rail repeats
# every 8.333 um and six of its straps span the 50 um bump pitch. The first VSS strap is centred 6.25 um south-west of the
# sensor's centre, which puts a VSS and a VDD bump over the sensor. M7 to M9 are 0.4 ohm a square, so the straps
# are as wide and as dense as the layers allow.
set mesh_pitch [expr {25.0 / 3}]
set mesh_width 2.0
set mesh_gap [expr {floor(($mesh_pitch / 2 - $mesh_width) * 1000) / 1000 - 0.001}]
set sensor_cx [expr {$::fp(sensor_x) + $::fp(sensor_w) / 2}]
set sensor_cy [expr {$::fp(sensor_y) + $::fp(sensor_h) / 2}]
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {double([$core xMin]) / $::fp(dbu)}]
set core_y [expr {double([$core yMin]) / $::fp(dbu)}]
set m9_offset [expr {fmod($sensor_cx - 6.25 - $core_x, $mesh_pitch)}]
set m8_offset [expr {fmod($sensor_cy - 6.25 - $core_y, $mesh_pitch)}]

# M7 PAIRS
# In the spine and the channels M7 pairs repeat every 5.184 um. The pitch divides the 160.704 um between the west
# and east bank columns, so every bank sees the same pattern at its edges.
set m7_pitch 5.184
set bank_cx [expr {$::fp(west_x) + $::fp(bank_w) / 2}]
set m7_offset [expr {fmod($bank_cx - 0.4 - $core_x, $m7_pitch)}]
set m7_rest [expr {fmod($::fp(east_x) - $::fp(west_x), $m7_pitch)}]
if {min($m7_rest, $m7_pitch - $m7_rest) > 1e-6} {
  utl::error FLW 905 "the bank columns are not a multiple of the M7 pitch apart"
}

# CORE GRID
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {0.256} -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid {top} -layer {M8} -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
  -offset $m8_offset
add_pdn_stripe -grid {top} -layer {M9} -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
  -offset $m9_offset -extend_to_boundary

# Cut pitches above M6 keep the via arrays inside the kit's via spacing rules.
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# BANKS
# The bank's supply pins are its M6 straps, joined from M7 pairs every 1.296 um over the bank, which no signal of
# the top crosses on M7. A VSS and a VDD strap stand 0.324 um either side of the bank's centre line, where each M6
# strap takes its share of the bank's current. The pairs stop at least 2.4 um short of either edge, so that the router can
# still reach the pins from M7. Over a bank these replace the core grid's M7 straps.
define_pdn_grid -name {bank} -voltage_domains {CORE} -macro -cells {tl1_bank} -halo {0 0 0 0}
set bank_pitch 1.296
set bank_pairs [expr {int(floor(($::fp(bank_w) / 2 - 0.324 - 2.4) / $bank_pitch))}]
set bank_offset [expr {$::fp(bank_w) / 2 - 0.324 - $bank_pairs * $bank_pitch}]
add_pdn_stripe -grid {bank} -layer {M7} -width {0.544} -spacing {0.104} -pitch $bank_pitch -offset $bank_offset \
  -number_of_straps [expr {2 * $bank_pairs + 1}]
add_pdn_connect -grid {bank} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {bank} -layers {M7 M8}

# SENSOR
# Its supply pins are on M7 and join the M8 straps above it. The core's M7 straps cross the sensor, which only M1
# to M6 must keep clear of, and pdngen cuts the one that would meet a supply pin of the other net. The signal pins
# face north on M7, between the straps.
set halo $::fp(sensor_keepout)
define_pdn_grid -name {sensor} -voltage_domains {CORE} -macro -cells {tl1_sensor} \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid {sensor} -layers {M7 M8}
