# Settings of the timing checks

proc cannot {text} {
    puts "ERROR $text"
    exit 2
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { cannot "$name not given" }
    return $::env($name)
}

proc input_file {name} {
    set path [setting $name]
    if {![file exists $path]} { cannot "missing $name $path" }
    return $path
}
