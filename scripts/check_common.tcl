proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail_now {message} {
    puts "FAIL setup: $message"
    exit 1
}

set ::passed 0
set ::failed 0
proc report {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}
