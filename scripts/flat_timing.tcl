set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need {path} {
    if {![file exists $path] || [file size $path] == 0} {
        puts "FAIL setup: missing $path"
        exit 1
    }
    return $path
}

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
# The clock gate's arcs carry a condition on ENA and SE, under which a gate held open would pass no edge. A run-time
# copy of the sequential libraries drops that condition, as sign-off does, so that the gated registers are timed.
set libraries {}
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libraries [need [lindex [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${speed}_nldm_*.lib*] 0]]
    }
    set source [need [lindex [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${speed}_nldm_*.lib] 0]]
    set copy [file join $work [file tail $source]]
    set in [open $source]
    set out [open $copy w]
    puts -nonewline $out [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} [read $in] ""]
    close $in
    close $out
    lappend libraries $copy
}
foreach memory {fakeram_256x128 fakeram7_128x64 fakeram7_64x28} {
    lappend libraries [need $kit/lib/NLDM/$memory.lib]
}
lappend libraries [need $root/views/tl1_sensor_$sensor_view.lib]
suppress_msg 1212
foreach library $libraries {
    read_liberty $library
}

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

# CLOCK ARRIVAL
# Latency at every register clock pin, spine and banks apart, and the skew that the tree leaves between them.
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
