source [file join [file dirname [info script]] check_common.tcl]

proc box_um {x0 y0 x1 y1} {
    format "(%s %s) (%s %s)" [um $x0] [um $y0] [um $x1] [um $y1]
}

# INPUTS
set def_file [setting SENSOR_DEF build/tl1_top/final/tl1_top.def]
set kit $::env(FLOW_HOME)/platforms/asap7/lef
set lefs [list $kit/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $kit/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram7_128x64 fakeram7_64x28} {
    lappend lefs $kit/$memory.lef
}
lappend lefs [setting SENSOR_LEF views/tl1_sensor.lef] [setting SENSOR_BANK_LEF build/tl1_bank/views/tl1_bank.lef]
foreach file [concat $lefs [list $def_file]] {
    if {![file readable $file]} {
        fail_now "cannot read $file"
    }
}

# READ
foreach lef $lefs {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
puts "sensor check: $def_file"

set sensor [$block findInst u_sensor]
if {$sensor eq "NULL" || [[$sensor getMaster] getName] ne "tl1_sensor"} {
    fail_now "no instance u_sensor of tl1_sensor in $def_file"
}
set outline [$sensor getBBox]
set sx0 [$outline xMin]
set sy0 [$outline yMin]
set sx1 [$outline xMax]
set sy1 [$outline yMax]
puts "u_sensor at [box_um $sx0 $sy0 $sx1 $sy1] [$sensor getOrient]"

# KEEP-OUT
# Every standard cell counts, fillers and taps included. The gap is the larger of the x and y distances, which
# matches a square-cornered 3 um band; a negative gap is an overlap.
set keepout [expr {3 * $::dbu}]
set intruders 0
set worst ""
set worst_gap 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    set gap [expr {max($sx0 - [$cell xMax], [$cell xMin] - $sx1, $sy0 - [$cell yMax], [$cell yMin] - $sy1)}]
    if {$gap < $keepout} {
        incr intruders
        if {$worst eq "" || $gap < $worst_gap} {
            set worst "[$inst getName] ([[$inst getMaster] getName]) at [box_um [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]"
            set worst_gap $gap
        }
    }
}
report sensor_keepout [expr {!$intruders}] [expr {$intruders
    ? "$intruders cells within 3 um of the sensor, worst $worst, [expr {$worst_gap < 0 ? "over the outline" : "[um $worst_gap] um away"}]"
    : "no standard cell within 3 um of the sensor"}]

# CLEARANCE
set lower {M1 M2 M3 M4 M5 M6}
set ::shapes {}
proc note {net kind layer x0 y0 x1 y1} {
    global sx0 sy0 sx1 sy1 lower
    if {$layer ni $lower || $x0 >= $sx1 || $x1 <= $sx0 || $y0 >= $sy1 || $y1 <= $sy0} return
    set overlap [expr {double(min($x1, $sx1) - max($x0, $sx0)) * (min($y1, $sy1) - max($y0, $sy0))}]
    lappend ::shapes [list $overlap $layer "$net $kind $layer [box_um $x0 $y0 $x1 $y1]"]
}

# A via shape is given by its outline, so each metal box is moved from the via's own origin.
proc note_via {net kind via x0 y0 x1 y1} {
    global sx0 sy0 sx1 sy1
    if {$x0 >= $sx1 || $x1 <= $sx0 || $y0 >= $sy1 || $y1 <= $sy0} return
    set frame [$via getBBox]
    set dx [expr {$x0 - [$frame xMin]}]
    set dy [expr {$y0 - [$frame yMin]}]
    foreach box [$via getBoxes] {
        note $net $kind [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
    }
}

set routed 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                note_via $name "special via" $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            } else {
                note $name "special wire" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                note_via $name via $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            } else {
                note $name wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
}

if {!$routed} {
    report sensor_clearance 0 "no net of $def_file is routed"
} elseif {[llength $::shapes]} {
    set tally {}
    foreach shape $::shapes {
        dict incr tally [lindex $shape 1]
    }
    set worst [lindex [lsort -real -decreasing -index 0 $::shapes] 0]
    report sensor_clearance 0 "[llength $::shapes] shapes on M1 to M6 over the sensor ([join [lsort -stride 2 $tally] { }]),\
        worst [lindex $worst 2], [format %.3f [expr {[lindex $worst 0] / $::dbu / $::dbu}]] um2 over it"
} else {
    report sensor_clearance 1 "$routed routed nets, no wire or via on M1 to M6 over the sensor"
}

# RESULT
puts "sensor check: $::passed passed, $::failed failed"
if {$::failed} {
    exit 1
}
