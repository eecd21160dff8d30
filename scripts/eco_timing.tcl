set root [file normalize [file join [file dirname [info script]] ..]]

source [file join $root scripts sta_inputs.tcl]

# INPUTS
# One level, mode and corner a session, on sign-off's netlist and parasitics of that corner
set design [setting ECO_TIMING_DESIGN]
set mode [setting ECO_TIMING_MODE]
set corner [setting ECO_TIMING_CORNER]
set work [setting ECO_TIMING_WORK]
file mkdir $work
set drivers {}
if {[info exists ::env(ECO_TIMING_DRIVERS)]} { set drivers $::env(ECO_TIMING_DRIVERS) }

read_libraries [setting ECO_TIMING_LIBS] $work
read_verilog [need [setting ECO_TIMING_NETLIST]]
link_design $design
read_spef [need [setting ECO_TIMING_SPEF]]

# With ECO_TIMING_ENABLE_FREE scan_en is timed in the functional constraints as a port from 0 ps, as the flow reads
# it, so that its path to the scan outputs can be measured. Otherwise it is held as sign-off holds it.
set enable_free [expr {[info exists ::env(ECO_TIMING_ENABLE_FREE)] && $::env(ECO_TIMING_ENABLE_FREE) eq "1"}]
set ::env(SIGNOFF_MODE) $mode
set ::env(SCAN_EN_FREE) $enable_free
# The port budgets hang on the clock's latency once the tree is built, which would count into the delay from scan_en.
set ::clock_tree_built [expr {!$enable_free}]
read_sdc [need $root/constraints/$design.sdc]
set_propagated_clock [all_clocks]

# SCAN OUTPUTS
set ports [lsort -dictionary [lmap port [get_ports scan_out*] {get_full_name $port}]]
if {![llength $ports]} {
    puts "FAIL setup: no scan_out ports"
    exit 1
}
foreach port $ports {
    if {$enable_free} {
        set paths [find_timing_paths -from [get_ports scan_en] -to [get_ports $port] -path_delay max]
        if {![llength $paths]} {
            puts "FAIL $port: no path from scan_en"
            continue
        }
        set arrival [[lindex $paths 0] data_arrival_time]
        puts [format "scan_en to %s %s: %.1f ps" $port $corner [expr {$arrival * 1e12}]]
        continue
    }
    set line "slack $port $mode $corner:"
    foreach kind {max min} {
        set paths [find_timing_paths -to [get_ports $port] -path_delay $kind]
        if {[llength $paths]} {
            append line [format " %s %.1f ps" [expr {$kind eq "max" ? "setup" : "hold"}] \
                [expr {[[lindex $paths 0] slack] * 1e12}]]
        } else {
            append line " [expr {$kind eq "max" ? "setup" : "hold"}] untimed"
        }
    }
    puts $line
}

# SPARE DRIVES
# Load and transition at each driving pin of a spare gate that the ECO connected
foreach name $drivers {
    set pin [get_pins $name]
    if {$pin eq ""} {
        puts "FAIL drive $name: no such pin"
        continue
    }
    set net [get_nets -of_objects $pin]
    sta::redirect_string_begin
    report_net -digits 3 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: (?:[-0-9.]+-)?([-0-9.]+)} $text -> load]} {
        puts "FAIL drive $name: no load in the net report"
        continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    puts [format "drive %s %s %s: net %s, load %.2f fF, transition %.1f ps" $name $mode $corner [get_full_name $net] \
        $load $slew]
}
