source [file join [file dirname [info script]] check_common.tcl]

proc on_grid {value grid} {
    set steps [expr {$value / $grid}]
    expr {abs($steps - round($steps)) < 1e-3}
}

proc inside {inner outer} {
    expr {[$inner xMin] >= [$outer xMin] && [$inner yMin] >= [$outer yMin]
        && [$inner xMax] <= [$outer xMax] && [$inner yMax] <= [$outer yMax]}
}

proc overlap {first second} {
    expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}
}

proc box_um {box} {
    format "(%s %s) (%s %s)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc some {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown "and [expr {[llength $names] - 5}] more"
    }
    join $shown ", "
}

# INPUTS
set level [setting FLOORPLAN_LEVEL ""]
if {$level ni {bank top}} {
    fail_now "FLOORPLAN_LEVEL must be bank or top"
}
set def_file [setting FLOORPLAN_DEF build/tl1_$level/place/3_place.def]
set config_file [setting FLOORPLAN_CONFIG flow/$level/config.mk]
# FLOORPLAN_SCAN=0 is for a DEF from before the scan swap.
set scan_checked [expr {[setting FLOORPLAN_SCAN 1] ne "0"}]
set kit $::env(FLOW_HOME)/platforms/asap7/lef
set lefs [list $kit/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $kit/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram7_128x64 fakeram7_64x28} {
    lappend lefs $kit/$memory.lef
}
if {$level eq "top"} {
    lappend lefs views/tl1_sensor.lef [setting FLOORPLAN_BANK_LEF build/tl1_bank/views/tl1_bank.lef]
}
foreach file [concat $lefs [list $def_file $config_file]] {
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
set tech [[ord::get_db] getTech]
set ::dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $::dbu}]
set die_height [expr {double([$die dy]) / $::dbu}]
puts "floorplan check of $level: $def_file, $config_file"

# DIE AND CORE
if {$level eq "bank"} {
    set ratio [expr {$die_height / $die_width}]
    set area [expr {$die_width * $die_height}]
    report die [expr {$area >= 9091 && $area <= 11112 && $ratio >= 1.27 && $ratio <= 1.33
        && [on_grid $die_width 1.728] && [on_grid $die_height 0.192]}] \
        [format "%.3f x %.3f um, %.0f um2, height %.3f times the width (10,102 um2 within 10%%, 1.27 to 1.33, on 1.728 x 0.192 um)" \
            $die_width $die_height $area $ratio]
} else {
    report die [expr {abs($die_width - 252.288) <= 12.61 && abs($die_height - 243.54) <= 12.18}] \
        [format "%.3f x %.3f um (252.288 x 243.54 um within 5%%)" $die_width $die_height]
}
set core_share [expr {100.0 * [$core area] / [$die area]}]
report core [expr {[inside $core $die] && $core_share >= 90}] \
    [format "%s, %.1f%% of the die (inside it, at least 90%%)" [box_um $core] $core_share]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core area]) / $::dbu / $::dbu}]
if {$core_area <= $macro_area} {
    report utilization 0 [format "the core (%.0f um2) has no room beside the macros (%.0f um2)" $core_area $macro_area]
} elseif {$level eq "bank"} {
    set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
    report utilization [expr {$utilization >= 48 && $utilization <= 60}] \
        [format "%.1f%% of the core in cells and SRAMs (53%% at the start, 48 to 60%% after placement)" $utilization]
} else {
    set utilization [expr {100 * $cell_area / ($core_area - $macro_area)}]
    report utilization [expr {$utilization <= 60}] \
        [format "%.1f%% of the core outside the macros in cells (at most 60%%)" $utilization]
}

# MACROS
# A fakeram has its pins on the west edge of its R0 outline.
proc pin_side {inst} {
    switch [$inst getOrient] {
        R0 - MX { return west }
        MY - R180 { return east }
    }
    return [$inst getOrient]
}

set loose {}
foreach inst $macros {
    set box [$inst getBBox]
    if {![inside $box $die] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend loose "[$inst getName] [$inst getPlacementStatus] [box_um $box]"
    }
    foreach other $macros {
        if {$other ne $inst && [overlap $box [$other getBBox]] && [$inst getName] < [$other getName]} {
            lappend loose "[$inst getName] overlaps [$other getName]"
        }
    }
}
report macro_placement [expr {![llength $loose]}] \
    [expr {[llength $loose] ? [some $loose] : "[llength $macros] macros fixed inside the die, without overlap"}]

if {$level eq "bank"} {
    # Hold buffers on the SRAM inputs need room in front of every pin edge.
    set facing {}
    set data {}
    foreach inst $macros {
        set box [$inst getBBox]
        set side [pin_side $inst]
        if {$side eq "west"} {
            set room [expr {[$box xMin] - [$core xMin]}]
        } elseif {$side eq "east"} {
            set room [expr {[$core xMax] - [$box xMax]}]
        } else {
            lappend facing "[$inst getName] turned $side"
            continue
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
            if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
                set room [expr {min($room, [$box xMin] - [$other_box xMax])}]
            }
            if {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
                set room [expr {min($room, [$other_box xMin] - [$box xMax])}]
            }
        }
        if {$room < 5 * $::dbu} {
            lappend facing "[$inst getName] pins $side with [um $room] um free"
        }
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            lappend data [list [$box xMin] $side [$inst getName]]
        }
    }
    set data [lsort -integer -index 0 $data]
    if {[llength $data] != 2 || [lindex $data 0 1] ne "east" || [lindex $data 1 1] ne "west"} {
        lappend facing "data SRAMs do not face each other: [join [lmap entry $data {lrange $entry 1 2}] {, }]"
    }
    report macro_orientation [expr {![llength $facing]}] \
        [expr {[llength $facing] ? [some $facing] : "every SRAM has 5 um or more in front of its pins, the data SRAMs face each other"}]
} else {
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set wrong {}
    foreach {name orient quadrant} {u_bank0 MY NW u_bank1 R0 NE u_bank2 MY SW u_bank3 R0 SE} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend wrong "$name missing"
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set found [expr {$y > $centre_y ? "N" : "S"}][expr {$x > $centre_x ? "E" : "W"}]
        if {[$inst getOrient] ne $orient || $found ne $quadrant} {
            lappend wrong "$name [$inst getOrient] $found (wanted $orient $quadrant)"
        }
        if {![on_grid [expr {[$box xMin] - [$die xMin]}] [expr {1.728 * $::dbu}]]
                || ![on_grid [expr {[$box yMin] - [$die yMin]}] [expr {0.192 * $::dbu}]]} {
            lappend wrong "$name at [box_um $box] is off the 1.728 x 0.192 um grid"
        }
    }
    report bank_orientation [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [some $wrong] : "u_bank0 MY NW, u_bank1 R0 NE, u_bank2 MY SW, u_bank3 R0 SE, on the grid"}]

    # Plain channels between the north and south banks
    set wide {}
    foreach {north south} {u_bank0 u_bank2 u_bank1 u_bank3} {
        set north_inst [$block findInst $north]
        set south_inst [$block findInst $south]
        if {$north_inst eq "NULL" || $south_inst eq "NULL"} continue
        set gap [expr {[[$north_inst getBBox] yMin] - [[$south_inst getBBox] yMax]}]
        if {$gap < 0 || $gap > 12 * $::dbu} {
            lappend wide "$south to $north [um $gap] um"
        }
    }
    report channels [expr {![llength $wide]}] \
        [expr {[llength $wide] ? [some $wide] : "the channels between north and south banks are 12 um or less"}]

    # SENSOR
    set sensor [$block findInst u_sensor]
    if {$sensor eq "NULL" || [[$sensor getMaster] getName] ne "tl1_sensor"} {
        report sensor_place 0 "no instance u_sensor of tl1_sensor"
    } else {
        set box [$sensor getBBox]
        set offset [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $centre_x, ([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
        set orient [$sensor getOrient]
        report sensor_place [expr {$offset <= $::dbu && $orient in {R0 MY}
            && [on_grid [expr {[$box xMin] - [$die xMin]}] [expr {0.064 * $::dbu}]]}] \
            "[box_um $box] $orient, [um $offset] um from the die centre (at most 1 um, R0 or MY, x on the 0.064 um M7 pitch)"

        # The keep-out is judged on the cells as placed, whatever blockage or halo made it.
        set keepout [expr {3 * $::dbu}]
        set ring_x0 [expr {[$box xMin] - $keepout}]
        set ring_y0 [expr {[$box yMin] - $keepout}]
        set ring_x1 [expr {[$box xMax] + $keepout}]
        set ring_y1 [expr {[$box yMax] + $keepout}]
        set intruders {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            set cell [$inst getBBox]
            if {[$cell xMin] < $ring_x1 && [$cell xMax] > $ring_x0 && [$cell yMin] < $ring_y1 && [$cell yMax] > $ring_y0} {
                lappend intruders [$inst getName]
            }
        }
        report sensor_keepout [expr {![llength $intruders]}] \
            [expr {[llength $intruders] ? "[llength $intruders] cells within 3 um: [some $intruders]" : "no cell within 3 um of the sensor"}]

        # Routing blockage: the view's obstructions or the layout's blockages must cover the sensor on M1 to M6.
        set master [$sensor getMaster]
        set open {}
        foreach layer_name {M1 M2 M3 M4 M5 M6} {
            set layer [$tech findLayer $layer_name]
            set covered 0
            foreach obstruction [$master getObstructions] {
                if {[$obstruction getTechLayer] eq $layer && [$obstruction xMin] <= 0 && [$obstruction yMin] <= 0
                        && [$obstruction xMax] >= [$master getWidth] && [$obstruction yMax] >= [$master getHeight]} {
                    set covered 1
                }
            }
            foreach obstruction [$block getObstructions] {
                set shape [$obstruction getBBox]
                if {[$shape getTechLayer] eq $layer && [inside $box $shape]} {
                    set covered 1
                }
            }
            if {!$covered} {
                lappend open $layer_name
            }
        }
        report sensor_blockage [expr {![llength $open]}] \
            [expr {[llength $open] ? "open over the sensor on [join $open {, }]" : "M1 to M6 closed over the whole sensor"}]
    }
}

# PINS
proc pin_edges {bterm die} {
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] == [$die xMin]} {
                lappend edges west $layer
            } elseif {[$box xMax] == [$die xMax]} {
                lappend edges east $layer
            } elseif {[$box yMax] == [$die yMax]} {
                lappend edges north $layer
            } elseif {[$box yMin] == [$die yMin]} {
                lappend edges south $layer
            } else {
                lappend edges inside $layer
            }
        }
    }
    return $edges
}

if {$level eq "bank"} {
    set rules {* west {M4 M6}}
} else {
    set rules {
        req* north {M3 M5}
        pt_in* north {M7}
        clk north {M3 M5}
        ret* south {M3 M5}
        pt_out* south {M7}
        scan_out* south {M3 M5 M7}
        l2_* west {M4 M6}
        * {north south} {M3 M5 M7}
    }
}
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set name [$bterm getName]
    foreach {pattern sides layers} $rules {
        if {[string match $pattern $name]} break
    }
    set edges [pin_edges $bterm $die]
    if {![llength $edges]} {
        lappend misplaced "$name unplaced"
    }
    foreach {edge layer} $edges {
        if {$edge ni $sides || $layer ni $layers} {
            lappend misplaced "$name $edge $layer"
        }
    }
}
set wanted [expr {$level eq "bank" ? "all on the west edge on M4 or M6"
    : "req*, pt_in*, clk north; ret*, pt_out*, scan_out* south; l2_* west; layers as planned"}]
report pins [expr {![llength $misplaced]}] \
    "$count signal pins, $wanted[expr {[llength $misplaced] ? "; wrong: [some $misplaced]" : ""}]"

# ROUTING LAYERS
set top_layer ""
set config [open $config_file]
foreach line [split [read $config] \n] {
    if {[regexp {^\s*(?:override\s+)?(?:export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $line -> value]} {
        set top_layer $value
    }
}
close $config
set allowed [expr {$level eq "bank" ? "M6" : "M7"}]
report routing_layers [expr {$top_layer eq $allowed}] \
    "MAX_ROUTING_LAYER is [expr {$top_layer eq "" ? "not set" : $top_layer}] (wanted $allowed)"

# SCAN
# Flops of the kit are DFF* (no scan) and SDF* (scan). Chains are traced from each scan_in
# through SI and QN, and through buffers, inverters, the bank partitions and the AND-type
# gates that scan_en opens.
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# What drives a net, back through buffers and inverters: {kind detail inversion}, with kind
# port, tie (detail 0 or 1 before the inversion), cell or none
proc source_of {net} {
    set parity 0
    set seen {}
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $parity]
            }
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {[llength $drivers] != 1} {
            return [list none [expr {[llength $drivers] ? "[llength $drivers] drivers" : "no driver"}] $parity]
        }
        set driver [lindex $drivers 0]
        set master [[$driver getMaster] getName]
        if {[regexp {^TIE(HI|LO)} $master -> level]} {
            return [list tie [expr {$level eq "HI"}] $parity]
        }
        if {![regexp {^(BUF|HB|INV)} $master -> kind] || [$driver findITerm A] eq "NULL"} {
            return [list cell "[$driver getName] ($master)" $parity]
        }
        if {$kind eq "INV"} {
            set parity [expr {!$parity}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list none "no net or a loop" $parity]
}

# A side input of a gate in shift: {enable text}, {0 text}, {1 text} or {bad reason}
proc side_of {iterm} {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return [list bad "$pin is open"]
    }
    set name [$net getName]
    lassign [source_of $net] kind detail parity
    switch $kind {
        tie {
            return [list [expr {$detail ^ $parity}] "$pin is on tie net $name"]
        }
        port {
            if {$detail ne "scan_en"} {
                return [list bad "$pin is on net $name, from the input $detail"]
            } elseif {$parity} {
                return [list bad "$pin is on net $name, which carries scan_en inverted"]
            }
            return [list enable "$pin follows scan_en"]
        }
        cell {
            return [list bad "$pin is on the functional net $name, driven by $detail"]
        }
    }
    return [list bad "$pin is on net $name, which has $detail"]
}

# An AND-type gate (AND, NAND, AO, AOI) passes the chain on one input while scan_en is 1
# where that input's own term holds true scan_en and otherwise constant 1, and every other
# term holds a constant 0. Gives {} or the reason.
proc gate_blocks {inst pin} {
    set master [[$inst getMaster] getName]
    set grouped [regexp {^AO} $master]
    set terms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set name [[$iterm getMTerm] getName]
            dict lappend terms [expr {$grouped ? [string index $name 0] : ""}] $iterm
        }
    }
    set own [expr {$grouped ? [string index $pin 0] : ""}]
    set reasons {}
    set enabled 0
    set high {}
    foreach iterm [dict get $terms $own] {
        if {[[$iterm getMTerm] getName] eq $pin} continue
        lassign [side_of $iterm] value text
        if {$value eq "enable"} {
            set enabled 1
        } elseif {$value eq "1"} {
            lappend high "$text, not on scan_en"
        } else {
            lappend reasons $text
        }
    }
    if {!$enabled && ![llength $reasons]} {
        lappend reasons {*}[expr {[llength $high] ? $high : [list "no input beside $pin follows scan_en"]}]
    }
    dict for {group members} $terms {
        if {$group eq $own} continue
        set low 0
        set texts {}
        foreach iterm $members {
            lassign [side_of $iterm] value text
            set low [expr {$low || $value eq "0"}]
            lappend texts $text
        }
        if {!$low} {
            lappend reasons "[join [lmap iterm $members {[$iterm getMTerm] getName}] { and }] hold no tie-low net ([join $texts {, }])"
        }
    }
    if {[llength $reasons]} {
        return "[$inst getName] ($master) does not pass it: [join $reasons {, }]"
    }
    return ""
}

# The next flops, bank inputs or ports of a chain net. With gates, the AND-type gates that
# do not pass it but lead to one of these go to ::blocked.
proc next_stage {net {gates 1}} {
    set pending [list $net]
    set seen {}
    set stages {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend stages [list port $bterm]
            }
        }
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend stages [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {$master eq "tl1_bank" && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                lappend stages [list bank [$inst findITerm "scan_out\[$bit\]"]]
            } elseif {$gates && [regexp {^(N?AND|AOI?)\d+x} $master]} {
                set reason [gate_blocks $inst $pin]
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal]} continue
                    if {$reason eq ""} {
                        lappend pending [$output getNet]
                    } elseif {[llength [next_stage [$output getNet] 0]]} {
                        lappend ::blocked $reason
                    }
                }
            }
        }
    }
    return $stages
}

if {!$scan_checked} {
    puts "SKIP scan: FLOORPLAN_SCAN=0"
} else {
    set plain {}
    set scan_flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master]} {
            lappend plain [$inst getName]
        } elseif {[string match SDF* $master]} {
            lappend scan_flops $inst
        }
    }
    report scan_flops [expr {![llength $plain] && [llength $scan_flops]}] \
        "[llength $scan_flops] scan flops, [llength $plain] plain flops[expr {[llength $plain] ? ": [some $plain]" : ""}]"

    set enable [$block findBTerm scan_en]
    set unheld {}
    foreach flop $scan_flops {
        set net [[$flop findITerm SE] getNet]
        set inversions 0
        while {$net ne "NULL" && [lsearch [lmap bterm [$net getBTerms] {$bterm getName}] scan_en] < 0} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName] -> kind]} {
                set net NULL
                break
            }
            set inversions [expr {$inversions + ($kind eq "INV")}]
            set net [[$driver findITerm A] getNet]
        }
        if {$net eq "NULL" || $inversions % 2} {
            lappend unheld [$flop getName]
        }
    }
    report scan_enable [expr {$enable ne "NULL" && ![llength $unheld]}] \
        "[llength $unheld] scan flops whose SE is not scan_en through buffers or inverter pairs[expr {[llength $unheld] ? ": [some $unheld]" : ""}]"

    set broken {}
    set lengths {}
    set on_chain {}
    set inputs {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
            lappend inputs [list $bit $bterm]
        }
    }
    foreach pair [lsort -integer -index 0 $inputs] {
        lassign $pair bit bterm
        set net [$bterm getNet]
        set length 0
        set banks 0
        set end ""
        while {$end eq ""} {
            set ::blocked {}
            set stages [next_stage $net]
            if {[llength $stages] != 1} {
                set end "[join [concat [list "[llength $stages] next stages after $length flops"] $::blocked] {, }]"
                break
            }
            foreach reason $::blocked {
                lappend broken "scan_in\[$bit\] after $length flops, $reason"
            }
            lassign [lindex $stages 0] kind object
            switch $kind {
                port {
                    set end [$object getName]
                }
                flop {
                    if {[dict exists $on_chain [$object getName]]} {
                        set end "[$object getName] twice"
                        break
                    }
                    dict set on_chain [$object getName] 1
                    incr length
                    set net [[$object findITerm QN] getNet]
                }
                bank {
                    incr banks
                    set net [$object getNet]
                }
            }
        }
        if {$end ne "scan_out\[$bit\]"} {
            lappend broken "scan_in\[$bit\] ends at $end"
        } elseif {$length > 800} {
            lappend broken "scan_in\[$bit\] holds $length flops (at most 800)"
        }
        lappend lengths [expr {$banks ? "bank" : $length}]
    }
    set loose [expr {[llength $scan_flops] - [dict size $on_chain]}]
    if {$loose} {
        lappend broken "$loose scan flops on no chain"
    }
    report scan_chains [expr {[llength $lengths] && ![llength $broken]}] \
        "[llength $lengths] chains[expr {[llength $lengths] ? " of [join $lengths /] flops" : ""}][expr {[llength $broken] ? "; [some $broken]" : ""}]"
}

# RESULT
puts "floorplan check of $level: $::passed passed, $::failed failed"
if {$::failed} {
    exit 1
}
