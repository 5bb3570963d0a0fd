# Slack of the convergence decision's stages

source [file join [file dirname [info script]] settings.tcl]

set corner [setting CORNER]
puts "Decision stages of wre_engine at $corner"

# Read the routed top with the tile's Liberty view
read_libraries
read_verilog [input_file NETLIST]
link_top wre_engine "the top does not link, see the errors above"
read_parasitics SPEF
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[catch {read_sdc [input_file SDC]} message]} { cannot "SDC does not read: $message" }
set_propagated_clock [all_clocks]

# Stages from the change capture to the tile pins
set stages {
    "flags"           {u_conv_check.flags*}
    "decision"        {u_conv_check.exceeded* u_window_seq.committing* u_window_seq.restoring*}
    "commands"        {u_window_seq.cmd_commit* u_window_seq.cmd_read_all*}
    "link"            {g_tile*.u_link.seq_commit* g_tile*.u_link.seq_read*}
    "tile"            {g_tile*.u_tile}
}
foreach {stage patterns} $stages {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            set filter [expr {$stage eq "tile" ? "direction == input && name =~ seq_*" : "direction == input"}]
            foreach pin [get_pins -quiet -of_objects $cell -filter $filter] {
                if {[get_property $pin is_register_clock]} continue
                lappend pins $pin
            }
        }
    }
    if {![llength $pins]} { cannot "no register of the $stage stage matches $patterns" }
    foreach delay {max min} {
        set worst ""
        foreach path_end [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path_end slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        if {$worst eq ""} { cannot "no $delay path ends at the $stage stage" }
        puts [format "%-9s %-5s %s  worst %s slack %.1f ps over %d pins" $stage $corner \
            [expr {$delay eq "max" ? "setup" : "hold "}] $delay $worst [llength $pins]]
    }
}
exit 0
