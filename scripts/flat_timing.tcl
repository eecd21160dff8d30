set root [file normalize [file join [file dirname [info script]] ..]]

source [file join $root scripts sta_inputs.tcl]

# INPUTS
# Each level's final netlist and extracted parasitics as sign-off wrote them, one corner and one mode a session.
set top_dir [setting FLAT_TOP_DIR]
set bank_dir [setting FLAT_BANK_DIR]
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set report_file [setting FLAT_REPORT]
set work [file dirname $report_file]
file mkdir $work
if {$corner ni {SS FF}} {
    puts "FAIL setup: FLAT_CORNER must be SS or FF, not $corner"
    exit 1
}
set kit $::env(FLOW_HOME)/platforms/asap7
set speed [dict get {SS SS FF FF} $corner]
set sensor_view [dict get {SS ss FF ff} $corner]

# LIBRARIES
set libraries {}
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libraries [need [lindex [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${speed}_nldm_*.lib*] 0]]
    }
    lappend libraries [need [lindex [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${speed}_nldm_*.lib] 0]]
}
foreach memory {fakeram_256x128 fakeram7_128x64 fakeram7_64x28} {
    lappend libraries [need $kit/lib/NLDM/$memory.lib]
}
lappend libraries [need $root/views/tl1_sensor_$sensor_view.lib]
read_libraries $libraries $work

# DESIGN
read_verilog [need $bank_dir/layout/final.v]
read_verilog [need $top_dir/layout/final.v]
link_design tl1_top
set banks [lsort [lmap cell [get_cells -filter "ref_name == tl1_bank" *] { get_full_name $cell }]]
if {$banks ne {u_bank0 u_bank1 u_bank2 u_bank3}} {
    puts "FAIL setup: expected bank instances u_bank0 to u_bank3, found $banks"
    exit 1
}

# PARASITICS
read_spef [need $top_dir/parasitics/$corner.spef]
foreach bank $banks {
    read_spef -path $bank [need $bank_dir/parasitics/$corner.spef]
}

# CONSTRAINTS
# The top's own constraints, as sign-off reads them: tree built, scan_en held by the mode.
set ::env(SIGNOFF_MODE) $mode
set ::env(SCAN_EN_FREE) 0
set ::clock_tree_built 1
set constraints $root/constraints/tl1_top.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
    set constraints $::env(FLAT_SDC)
}
read_sdc [need $constraints]
set_propagated_clock [all_clocks]

# REPORT
set report [open $report_file w]
set failures 0
proc line {text} {
    puts $::report $text
    puts $text
}

proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
    if {![llength $paths]} { return "" }
    set path [lindex $paths 0]
    list [expr {[$path slack] * 1e12}] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

proc judge {name kind args} {
    set found [worst $kind {*}$args]
    if {$found eq ""} {
        line "FAIL $name $kind: no path found"
        incr ::failures
        return
    }
    lassign $found slack from to
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr ::failures }
    line [format "%s %s %s: %.1f ps, %s -> %s" $verdict $name $kind $slack $from $to]
}

line "flat timing $mode $corner: [llength [get_cells -hierarchical *]] instances"
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
line [format "tns setup %.1f ps, hold %.1f ps" $setup_tns $hold_tns]

# Whole design, then by where the path starts and ends
set kinds [expr {$corner eq "SS" ? {max min} : {min max}}]
set bank_data {}
set spine_data {}
foreach pin [all_registers -data_pins] {
    if {[string match u_bank* [get_full_name $pin]]} {
        lappend bank_data $pin
    } else {
        lappend spine_data $pin
    }
}
foreach kind $kinds {
    judge all $kind
    judge into_banks $kind -to $bank_data
    judge into_spine $kind -to $spine_data
    judge sensor_inputs $kind -to [get_pins u_sensor/*]
    judge sensor_alarm $kind -from [get_pins u_sensor/alarm]
    judge pass_in $kind -from [get_ports {pt_in_valid pt_in_data[*]}]
    judge pass_out $kind -to [get_ports {pt_out_valid pt_out_data[*]}]
}

proc arrivals {pins} {
    set times {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend times [expr {($early + $late) / 2}]
        }
    }
    return $times
}

# EACH BANK COPY
# Worst paths into and out of each copy's registers, for the two orientations (u_bank0 and u_bank2 MY,
# u_bank1 and u_bank3 R0).
foreach bank $banks {
    set into {}
    foreach pin $bank_data {
        if {[string match $bank/* [get_full_name $pin]]} { lappend into $pin }
    }
    set from {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[string match $bank/* [get_full_name $pin]]} { lappend from $pin }
    }
    foreach kind $kinds {
        judge ${bank}_into $kind -to $into
        judge ${bank}_from $kind -from $from
    }
}

# BANK PORT GROUPS
# Each group's worst flat path through the bank pins, over the four copies, against the split in the bank's
# constraints: an input reaches its pin at most 500 ps after the clock at the bank's registers, and an output
# leaves its pin within 250 ps of it (613 ps of output budget). The arrival is the latest at any pin of the
# group, less the mean clock arrival at that copy's registers.
set groups {
    request_in  in  {req_valid req_addr[*] req_quad[*] req_port[*] req_slot[*]}
    request_out out {req_ready resp_valid resp_data[*] resp_port[*] resp_slot[*]}
    miss_out    out {miss_valid miss_addr[*] fill_ready}
    fill_in     in  {fill_valid fill_data[*]}
    config_in   in  {cfg_victim_en cfg_threshold[*] cfg_invalidate}
    config_out  out {idle}
    reset_in    in  {rst_n}
}
if {$mode eq "shift"} {
    lappend groups scan_in in {scan_in[*]} scan_out out {scan_out[*]}
}
# Hierarchical pins carry no arrival, so an input is read at its loads inside the copy and an output at its loads on
# the spine side, each a little after the pin.
proc boundary_loads {bank port direction} {
    set loads {}
    foreach pin [get_pins $bank/$port] {
        if {$direction eq "in"} {
            set net [get_nets [get_full_name $pin]]
        } else {
            set net [get_nets -of_objects $pin]
        }
        foreach load [get_pins -of_objects $net] {
            if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} { continue }
            lappend loads $load
        }
    }
    return $loads
}
proc latest_arrival {pins} {
    set late ""
    set where ""
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        foreach {all rise fall} [regexp -all -inline {\(clk \^\) r [-0-9.]+:([-0-9.]+) f [-0-9.]+:([-0-9.]+)} $text] {
            foreach value [list $rise $fall] {
                if {$late eq "" || $value > $late} {
                    set late $value
                    set where [get_full_name $pin]
                }
            }
        }
    }
    return [list $late $where]
}
foreach bank $banks {
    set pins {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[string match $bank/* [get_full_name $pin]]} { lappend pins $pin }
    }
    set times [arrivals $pins]
    set bank_clock($bank) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set input_budget 500.0
set output_budget 250.0
if {[info exists ::env(FLAT_INPUT_BUDGET)]} {
    set input_budget $::env(FLAT_INPUT_BUDGET)
}
foreach {group direction ports} $groups {
    set pins {}
    foreach bank $banks {
        foreach port $ports { lappend pins {*}[get_pins $bank/$port] }
    }
    foreach kind $kinds {
        judge group_$group $kind -through $pins
    }
    # In shift every port of both levels has half the period, so the split is judged in func alone.
    if {$corner eq "SS" && $mode eq "func"} {
        set worst_offset ""
        set worst_pin ""
        foreach bank $banks {
            set loads {}
            foreach port $ports { lappend loads {*}[boundary_loads $bank $port $direction] }
            lassign [latest_arrival $loads] late where
            if {$late eq ""} { continue }
            set offset [expr {$late - $bank_clock($bank)}]
            if {$worst_offset eq "" || $offset > $worst_offset} {
                set worst_offset $offset
                set worst_pin $where
            }
        }
        if {$worst_offset eq ""} {
            line "FAIL budget $group: no arrival at its pins"
            incr failures
        } else {
            set limit [expr {$direction eq "in" ? $input_budget : $output_budget}]
            set verdict [expr {$worst_offset <= $limit ? "PASS" : "FAIL"}]
            if {$verdict eq "FAIL"} { incr failures }
            line [format "%s budget %s: latest arrival at the pins %.1f ps after the bank's clock (at most %.0f), at %s" \
                $verdict $group $worst_offset $limit $worst_pin]
        }
    }
}

# CLOCK ARRIVAL
# Latency at every register clock pin, spine and banks apart, and the skew that the tree leaves between them.

set register_pins [all_registers -clock_pins -edge_triggered]
set spine_pins {}
set bank_pins {}
foreach pin $register_pins {
    if {[string match u_bank* [get_full_name $pin]]} {
        lappend bank_pins $pin
    } else {
        lappend spine_pins $pin
    }
}
foreach {group pins} [list spine $spine_pins banks $bank_pins all $register_pins] {
    set times [arrivals $pins]
    if {![llength $times]} {
        line "FAIL clock $group: no register arrival"
        incr failures
        continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    line [format "clock %s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
        $group [llength $times] $low $high $mean [expr {$high - $low}]]
    set spread($group) [expr {$high - $low}]
    set latest($group) $high
}
with_output_to_variable skew_text { report_clock_skew -setup -digits 1 }
puts $report $skew_text
with_output_to_variable skew_text { report_clock_skew -hold -digits 1 }
puts $report $skew_text

# Targets of the plan: insertion within half the functional period, registers within a tenth of it
if {[info exists latest(all)]} {
    set verdict [expr {$latest(all) <= 444.0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    line [format "%s insertion: latest register arrival %.1f ps (at most 444)" $verdict $latest(all)]
    set verdict [expr {$spread(all) <= 88.8 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    line [format "%s skew: register arrivals spread %.1f ps (at most 88.8)" $verdict $spread(all)]
}

# PATHS
with_output_to_variable text {
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_checks -path_delay [lindex $kinds 0] -fields {slew capacitance} -digits 1
}
puts $report $text
line "result $mode $corner: [expr {$failures ? "FAIL" : "PASS"}] ($failures failed)"
close $report
exit [expr {$failures ? 1 : 0}]
