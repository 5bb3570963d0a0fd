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

# Write the worst hold endpoints with the class of each path
proc report_hold_endpoints {path count} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        set start_name [get_full_name $start]
        set end_name [get_full_name $end]
        set start_clock [get_property $path_end startpoint_clock]
        set end_clock [get_property $path_end endpoint_clock]
        set start_clock [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
        set end_clock [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]
        if {[string match */SI $end_name] || [string match */SE $end_name] || [string match scan_* $start_name]} {
            set class scan
        } elseif {$start_clock ne $end_clock || [string match -nocase *sync* $end_name]} {
            set class crossing
        } elseif {[regexp {u_regfile\.|m1_operand|answer_word_q} "$start_name $end_name"]} {
            set class "register file"
        } elseif {[llength [get_ports -quiet $start_name]] || [llength [get_ports -quiet $end_name]]} {
            set class port
        } else {
            set class register
        }
        lappend ends [list [get_property $path_end slack] $start_name $end_name $start_clock $class]
    }
    if {![llength $ends]} { cannot "no hold paths to report" }
    set handle [open $path w]
    puts $handle "slack_ps\tclass\tclock\tstartpoint\tendpoint"
    foreach row [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]] {
        lassign $row slack start end clock class
        puts $handle [format "%.1f\t%s\t%s\t%s\t%s" $slack $class $clock $start $end]
    }
    close $handle
}

# Read the Liberty files of LIBS once each. With skip_tile the tile's own
# views are left out, because its netlist stands in for them.
proc read_libraries {{skip_tile 0}} {
    set seen {}
    foreach lib [setting LIBS] {
        if {![file exists $lib]} { cannot "missing Liberty file $lib" }
        if {$skip_tile && [string match wre_tile_* [file tail $lib]]} continue
        if {[dict exists $seen $lib]} continue
        dict set seen $lib 1
        read_liberty $lib
    }
}

# Link the netlists read so far under their top
proc link_top {top failure} {
    if {[catch {link_design -no_black_boxes $top}] || ![sta::network_is_linked]} { cannot $failure }
}

# Read the parasitics file that a setting names
proc read_parasitics {name} {
    set spef [input_file $name]
    if {[catch {read_spef $spef} message]} { cannot "$spef does not read: $message" }
}

# Count drivers of loaded nets that the extraction left out
proc check_annotation {} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set loaded {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {![llength $pin]} { cannot "cannot find unannotated driver $name" }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
            || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            lappend loaded $name
        }
    }
    puts "Parasitics: [llength $loaded] loaded drivers without them"
    if {[llength $loaded]} { cannot "[llength $loaded] loaded nets have no parasitics [lrange $loaded 0 4]" }
}

# Read the mode's constraints on the built tree
proc read_mode_constraints {mode} {
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    set sdc [input_file SDC]
    if {[catch {read_sdc $sdc} message]} { cannot "$sdc does not read: $message" }
    set_propagated_clock [all_clocks]
}
