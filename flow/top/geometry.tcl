# FLOORPLAN GEOMETRY
# Shared by the floorplan hooks. x is on 1.728 um, which every vertical track pitch and the
# site width divide; y is on 0.192 um, the common pitch of M4 and M6, where the banks have
# their pins. The spine is 42 x 1.728 um wide.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::fp(dbu) $dbu
set ::fp(die_w) [expr {double([$die xMax]) / $dbu}]
set ::fp(die_h) [expr {double([$die yMax]) / $dbu}]
set ::fp(x_grid) 1.728
set ::fp(y_grid) 0.192

set bank_master [[ord::get_db] findMaster tl1_bank]
set sensor_master [[ord::get_db] findMaster tl1_sensor]
if {$bank_master eq "NULL" || $sensor_master eq "NULL"} {
  utl::error FLW 900 "the LEF views of tl1_bank and tl1_sensor must be read"
}
set ::fp(bank_w) [expr {double([$bank_master getWidth]) / $dbu}]
set ::fp(bank_h) [expr {double([$bank_master getHeight]) / $dbu}]
set ::fp(sensor_w) [expr {double([$sensor_master getWidth]) / $dbu}]
set ::fp(sensor_h) [expr {double([$sensor_master getHeight]) / $dbu}]

# The banks keep 1.08 um (four rows) or more from the north and south edges.
set margin 1.08
set ::fp(west_x) $::fp(x_grid)
set ::fp(spine_x0) [expr {$::fp(west_x) + $::fp(bank_w)}]
set ::fp(spine_x1) [expr {$::fp(spine_x0) + 42 * $::fp(x_grid)}]
set ::fp(east_x) $::fp(spine_x1)
set ::fp(south_y) [expr {ceil($margin / $::fp(y_grid) - 1e-6) * $::fp(y_grid)}]
set ::fp(north_y) [expr {floor(($::fp(die_h) - $margin - $::fp(bank_h)) / $::fp(y_grid) + 1e-6) * $::fp(y_grid)}]
set ::fp(channel_y0) [expr {$::fp(south_y) + $::fp(bank_h)}]
set ::fp(channel_y1) $::fp(north_y)

set ::fp(sensor_x) [expr {round(($::fp(die_w) - $::fp(sensor_w)) / 2 / $::fp(x_grid)) * $::fp(x_grid)}]
set ::fp(sensor_y) [expr {round(($::fp(die_h) - $::fp(sensor_h)) / 2 / $::fp(y_grid)) * $::fp(y_grid)}]
set ::fp(sensor_keepout) 3.0

if {$::fp(east_x) + $::fp(bank_w) > $::fp(die_w) + 1e-6} {
  utl::error FLW 903 "banks do not fit the die width"
}
set channel [expr {$::fp(channel_y1) - $::fp(channel_y0)}]
if {$channel < 9.0 || $channel > 12.0} {
  utl::error FLW 904 "channel between north and south banks is [format %.3f $channel] um, outside 9 to 12 um"
}
