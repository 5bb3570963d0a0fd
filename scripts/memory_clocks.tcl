# Where the memories' clocks land against the registers'

source [file join [file dirname [info script]] settings.tcl]

set level [setting LEVEL]
set corner [setting CORNER]
set limit [setting MEMORY_CLOCK_LIMIT_PS]
puts "Memory clocks of $level at $corner, limit $limit ps from the registers' mean"

# Read the routed level
read_libraries
read_verilog [input_file NETLIST]
link_top $level "$level does not link, see the errors above"
read_parasitics SPEF
read_mode_constraints func

# Latest arrival of the clock's rising edge at a clock pin
proc rise_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} { return "" }
    return $arrival
}

# Mean over the registers' clock pins, macros left out
set total 0.0
set count 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
}
if {!$count} { cannot "no register clock pin has an arrival" }
set mean [expr {$total / $count}]
puts [format "registers %d, mean clock arrival %.1f ps" $count $mean]

# Each memory's clock pin against that mean
set failed 0
set memories [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"]
if {![llength $memories]} { cannot "no memory in $level" }
foreach memory $memories {
    set pins [get_pins -quiet -of_objects $memory -filter "direction == input && is_clock"]
    if {![llength $pins]} { cannot "[get_name $memory] has no clock pin" }
    foreach pin $pins {
        set arrival [rise_arrival $pin]
        if {$arrival eq ""} { cannot "[get_full_name $pin] has no clock arrival" }
        set offset [expr {$arrival - $mean}]
        set verdict [expr {abs($offset) <= $limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} { set failed 1 }
        puts [format "%s  %s at %.1f ps, %+.1f ps from the mean" $verdict [get_full_name $pin] $arrival $offset]
    }
}
puts [expr {$failed ? "MEMORY CLOCKS FAIL" : "MEMORY CLOCKS PASS"}]
exit $failed
