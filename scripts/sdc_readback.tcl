set root [file normalize [file join [file dirname [info script]] ..]]

source [file join $root scripts sta_inputs.tcl]

# INPUTS
# One level and one mode a session, at SS. Without READBACK_SDC the session reads the project's constraints and
# writes their worst setup slack to READBACK_REFERENCE, with it the session reads the written file and compares.
set design [setting READBACK_DESIGN]
set mode [setting READBACK_MODE]
set netlist [need [setting READBACK_NETLIST]]
set spef [need [setting READBACK_SPEF]]
set reference_file [setting READBACK_REFERENCE]
set work [file dirname $reference_file]
file mkdir $work
set written ""
if {[info exists ::env(READBACK_SDC)] && $::env(READBACK_SDC) ne ""} {
    set written [need $::env(READBACK_SDC)]
}
set write_to ""
if {[info exists ::env(READBACK_WRITE)] && $::env(READBACK_WRITE) ne ""} {
    set write_to $::env(READBACK_WRITE)
}
if {$mode ni {func shift}} {
    puts "FAIL setup: READBACK_MODE must be func or shift, not $mode"
    exit 1
}

# LIBRARIES
read_libraries [setting READBACK_LIBS] $work

# DESIGN
read_verilog $netlist
link_design $design
read_spef $spef

# HAND-OFF FILE
# write_sdc names the library of the input driver, which a session at another corner does not read, so the name is
# dropped again, as the project's constraints leave it out.
proc strip_driver_library {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set file [open $path w]
    puts -nonewline $file [regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1}]
    close $file
}

# CONSTRAINTS
# The project's constraints as sign-off reads them, or the written file alone. With READBACK_WRITE the project's
# constraints are written out as plain SDC from this same session, so that the port budgets hang on the register
# that OpenSTA finds nearest the mean clock arrival. A warning while the file is read
# fails it as an error does, because OpenSTA only warns about an object that it cannot find and drops the constraint.
if {$written eq ""} {
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SCAN_EN_FREE) 0
    set ::clock_tree_built 1
    read_sdc [need $root/constraints/$design.sdc]
    set_propagated_clock [all_clocks]
    set source "project constraints"
    if {$write_to ne ""} {
        write_sdc -no_timestamp $write_to
        strip_driver_library $write_to
        puts "wrote $write_to"
        exit 0
    }
} else {
    sta::redirect_string_begin
    set failed [catch {read_sdc $written} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        puts "FAIL read: $written: $message"
        exit 1
    }
    set complaints [regexp -all -line -nocase {^\s*(\[)?(warning|error)} $text]
    if {$complaints} {
        puts "FAIL read: $complaints warnings or errors while reading $written"
        exit 1
    }
    set source [file tail $written]
}

# WORST SETUP
set paths [find_timing_paths -path_delay max -group_path_count 1]
if {![llength $paths]} {
    puts "FAIL slack: no setup path with $source"
    exit 1
}
set path [lindex $paths 0]
set slack [expr {[$path slack] * 1e12}]
set endpoint [get_full_name [get_property $path endpoint]]
puts [format "slack %s %s SS: %.2f ps at %s, %s" $design $mode $slack $endpoint $source]

if {$written eq ""} {
    set out [open $reference_file w]
    puts $out [format %.3f $slack]
    close $out
    exit 0
}

# COMPARISON
# Within 1 ps of the project's constraints on the same netlist and parasitics
set in [open [need $reference_file]]
set reference [string trim [read $in]]
close $in
set gap [expr {abs($slack - $reference)}]
set verdict [expr {$gap <= 1.0 ? "PASS" : "FAIL"}]
puts [format "%s readback %s %s: %.2f ps against %.2f ps, %.2f ps apart (at most 1)" \
    $verdict $design $mode $slack $reference $gap]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
