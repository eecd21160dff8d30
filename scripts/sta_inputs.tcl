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

# The clock gate's arcs carry a condition on ENA and SE, under which a gate held open would pass no edge. A run-time
# copy of the sequential libraries drops that condition, as sign-off does, so that the gated registers are timed.
proc read_libraries {libraries work} {
    suppress_msg 1212
    set copies [file join $work libraries_[pid]]
    file mkdir $copies
    foreach library $libraries {
        need $library
        if {[string match *_SEQ_* [file tail $library]]} {
            set copy [file join $copies [file tail $library]]
            set in [open $library]
            set out [open $copy w]
            puts -nonewline $out [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} [read $in] ""]
            close $in
            close $out
            set library $copy
        }
        read_liberty $library
    }
    file delete -force $copies
}
