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
# M8 and M9 carry VDD/VSS pairs 12.5 um apart at a 25 um pitch, placed so that one pair of
# each crosses the sensor; the bumps sit on every other pair (50 um per rail). An offset
# gives the centre of the first strap.
set mesh_pitch 25.0
set mesh_width 1.6
set mesh_gap [expr {$mesh_pitch / 2 - $mesh_width}]
set sensor_cx [expr {$::fp(sensor_x) + $::fp(sensor_w) / 2}]
set sensor_cy [expr {$::fp(sensor_y) + $::fp(sensor_h) / 2}]
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {double([$core xMin]) / $::fp(dbu)}]
set core_y [expr {double([$core yMin]) / $::fp(dbu)}]
set m9_offset [expr {fmod($sensor_cx - $mesh_pitch / 4 - $core_x, $mesh_pitch)}]
set m8_offset [expr {fmod($sensor_cy - $mesh_pitch / 4 - $core_y, $mesh_pitch)}]

# CORE GRID
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {4.856} -pitch {10.8} -offset {2.0}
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
# The bank's supply pins are its M6 straps, joined from the top's M7 straps.
define_pdn_grid -name {bank} -voltage_domains {CORE} -macro -cells {tl1_bank} -halo {0 0 0 0}
add_pdn_connect -grid {bank} -layers {M6 M7} -cut_pitch {0.34 0.08}

# SENSOR
# Its supply pins are on M7, so the core's straps stop at its keep-out and M8 joins them.
# Its signal pins face north on M7; the strap-free keep-out leaves room to reach them.
set halo $::fp(sensor_keepout)
define_pdn_grid -name {sensor} -voltage_domains {CORE} -macro -cells {tl1_sensor} \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid {sensor} -layers {M7 M8}
