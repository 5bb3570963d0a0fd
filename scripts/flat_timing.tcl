# Flat timing of the engine

source [file join [file dirname [info script]] settings.tcl]

set view [setting VIEW]
set mode [setting MODE]
set corner [setting CORNER]
if {$view ni {flat abstract}} { cannot "unknown view $view" }
set out [setting OUT]
file mkdir $out
set tag $view.$mode.$corner
puts "Timing $mode at $corner, $view view"

# Read the corner's libraries. The tile's own Liberty views stand in for its
# netlist only in the abstract view.
read_libraries [expr {$view eq "flat"}]

# Read and link the netlists
if {$view eq "flat"} {
    read_verilog [input_file TILE_NETLIST]
}
read_verilog [input_file TOP_NETLIST]
link_top wre_engine "the top does not link, see the errors above"

# Check every leaf instance has a Liberty cell
set unlinked {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} { lappend unlinked [get_full_name $inst] }
}
puts "Linked [sta::network_leaf_instance_count] leaf instances"
if {[llength $unlinked]} {
    cannot "[llength $unlinked] instances have no Liberty cell: [lrange $unlinked 0 4]"
}

# Find the tiles
set tiles [get_cells -filter "ref_name == wre_tile" *]
if {[llength $tiles] != 12} { cannot "found [llength $tiles] tile instances, expected 12" }
foreach tile $tiles {
    set leaf [$tile is_leaf]
    if {($view eq "flat") == $leaf} {
        cannot "tile [get_full_name $tile] is [expr {$leaf ? {a Liberty cell} : {a netlist}}] in the $view view"
    }
}

# Read parasitics: the top's own nets, then each tile's inside its instance
read_parasitics TOP_SPEF
if {$view eq "flat"} {
    set tile_spef [input_file TILE_SPEF]
    foreach tile $tiles {
        if {[catch {read_spef -path [get_full_name $tile] $tile_spef} message]} {
            cannot "$tile_spef does not read into [get_full_name $tile]: $message"
        }
    }
}

check_annotation

# Read the mode's constraints on the built tree
read_mode_constraints $mode

# Widen the derate on the tiles' waveform memories as the tile's own
# constraints do, because the top's name only the top's memories
if {$view eq "flat"} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
}
if {[array exists ::clock_arrival::chosen]} {
    puts "Port budgets count from [join [array names ::clock_arrival::chosen] {, }]"
}

# Check every register is clocked and every endpoint constrained
with_output_to_variable setup_check { check_setup -verbose -no_clock -unconstrained_endpoints -loops }
if {[string trim $setup_check] ne ""} {
    set lines [split [string trim $setup_check] "\n"]
    puts [join [lrange $lines 0 12] "\n"]
    cannot "check_setup is not clean ([llength $lines] lines in $out/$tag.check_setup.rpt)"
}
set handle [open $out/$tag.check_setup.rpt w]
puts $handle $setup_check
close $handle

# Measure slack
proc figure {command} {
    with_output_to_variable text [list {*}$command -digits 2]
    if {![regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
        cannot "cannot read '$command': $text"
    }
    return $value
}
set setup_wns [figure {report_worst_slack -max}]
set setup_tns [figure {report_tns -max}]
set hold_wns [figure {report_worst_slack -min}]
set hold_tns [figure {report_tns -min}]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
report_hold_endpoints $out/$tag.hold_endpoints.tsv 10

# Measure slack at the top's own registers and outputs, which both views
# time, and at the registers inside the tiles, which only the flat view sees
proc worst_at {pins delay} {
    with_output_to_variable text [list report_checks -to $pins -path_delay $delay \
        -group_path_count 1 -format end -digits 2]
    set slacks {}
    foreach line [split $text "\n"] {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} { lappend slacks $slack }
    }
    if {![llength $slacks]} { cannot "no $delay paths end at [llength $pins] pins such as [get_full_name [lindex $pins 0]]" }
    return [tcl::mathfunc::min {*}$slacks]
}
set tile_names {}
foreach tile $tiles { lappend tile_names [get_full_name $tile] }
set top_ends [get_ports -quiet [all_outputs]]
set tile_ends {}
foreach pin [all_registers -data_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] in $tile_names} {
        lappend tile_ends $pin
    } else {
        lappend top_ends $pin
    }
}
set top_setup_wns [worst_at $top_ends max]
set top_hold_wns [worst_at $top_ends min]
if {$view eq "flat"} {
    set tile_setup_wns [worst_at $tile_ends max]
    set tile_hold_wns [worst_at $tile_ends min]
} else {
    set tile_setup_wns none
    set tile_hold_wns none
}

# Write the worst paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 2 > $out/$tag.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 2 > $out/$tag.hold.rpt
puts "Worst setup endpoints"
report_checks -path_delay max -group_path_count 3 -format end -digits 2
puts "Worst hold endpoints"
report_checks -path_delay min -group_path_count 3 -format end -digits 2

set result [list view $view mode $mode corner $corner \
    setup_wns $setup_wns setup_tns $setup_tns setup_failing $setup_failing \
    hold_wns $hold_wns hold_tns $hold_tns hold_failing $hold_failing \
    top_setup_wns $top_setup_wns top_hold_wns $top_hold_wns \
    tile_setup_wns $tile_setup_wns tile_hold_wns $tile_hold_wns]
set handle [open $out/$tag.result w]
puts $handle $result
close $handle
puts "RESULT $result"

if {$setup_wns < 0 || $hold_wns < 0} {
    puts "FAIL  $mode $corner $view: negative slack"
    exit 1
}
puts "PASS  $mode $corner $view"
exit 0
