# Register-file path groups of the tile

source [file join [file dirname [info script]] settings.tcl]

set mode [setting MODE]
set corner [setting CORNER]
set groups {rf_read rf_write rf_bypass}
puts "Path groups of wre_tile in $mode at $corner"

# Read the routed tile
read_libraries
read_verilog [input_file NETLIST]
link_top wre_tile "the tile does not link, see the errors above"
read_parasitics SPEF
check_annotation

# Read the mode's constraints on the built tree
read_mode_constraints $mode

# Read a group's endpoints and slacks from the timer's end report
proc group_ends {group delay} {
    with_output_to_variable text [list report_checks -path_group $group -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1 -format end -digits 2]
    set slacks {}
    foreach line [split $text "\n"] {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} { lappend slacks $slack }
    }
    if {![llength $slacks] && ![string match "*No paths found*" $text]} {
        cannot "cannot read the $delay report of $group: [string range $text 0 300]"
    }
    return $slacks
}

# Judge each group
set failures 0
set defined [sta::group_path_names]
foreach group $groups {
    if {$group ni $defined} {
        puts [format "FAIL  %-10s %-6s %-5s not defined by the constraints" $group $mode $corner]
        incr failures
        continue
    }
    set setup [group_ends $group max]
    set hold [group_ends $group min]
    if {![llength $setup] || ![llength $hold]} {
        puts [format "FAIL  %-10s %-6s %-5s empty: %d setup and %d hold endpoints" \
            $group $mode $corner [llength $setup] [llength $hold]]
        incr failures
        continue
    }
    set worst_setup [tcl::mathfunc::min {*}$setup]
    set worst_hold [tcl::mathfunc::min {*}$hold]
    set ok [expr {$worst_setup >= 0 && $worst_hold >= 0}]
    puts [format "%s  %-10s %-6s %-5s setup %8.2f ps, hold %8.2f ps, %d endpoints" \
        [expr {$ok ? "PASS" : "FAIL"}] $group $mode $corner $worst_setup $worst_hold [llength $setup]]
    if {!$ok} {
        incr failures
        report_checks -path_group $group -path_delay [expr {$worst_setup < 0 ? "max" : "min"}] \
            -format full_clock_expanded -digits 2
    }
}

# List the tile's worst hold endpoints for the run records
if {[info exists ::env(HOLD_ENDPOINTS)]} {
    report_hold_endpoints $::env(HOLD_ENDPOINTS) 10
    puts "Wrote the 10 worst hold endpoints to $::env(HOLD_ENDPOINTS)"
}

if {$failures} {
    puts "PATH GROUPS FAIL: $failures groups in $mode at $corner"
    exit 1
}
puts "PATH GROUPS PASS: $mode at $corner"
exit 0
