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
