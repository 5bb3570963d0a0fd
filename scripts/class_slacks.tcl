# Worst slack of each path class of a routed level

source [file join [file dirname [info script]] settings.tcl]

set level [setting LEVEL]
set corner [setting CORNER]
puts "Path classes of $level at $corner"

# Read the routed level, with the tile's Liberty view at the top
read_libraries
read_verilog [input_file NETLIST]
link_top $level "$level does not link, see the errors above"
read_parasitics SPEF
read_mode_constraints func

# Classes by their ends: to registers, from registers, to or from ports, or
# through the memories' pins
if {$level eq "wre_tile"} {
    set classes {
        accumulate     to    {g_lane*.u_lane.accumulator*}
        multiply       to    {g_lane*.u_lane.a_product* g_lane*.u_lane.m2_*}
        rf_read        group rf_read
        rf_write       group rf_write
        rf_bypass      group rf_bypass
        link_inputs    from_ports {ld_* seq_*}
        link_outputs   to_ports   {ex_* tile_sat}
        scan_ports     ports      {scan_in* scan_out*}
        memory         memory     {u_wave_mem.*}
    }
} else {
    set classes {
        decision       to    {u_conv_check.* u_window_seq.committing* u_window_seq.restoring*}
        tile_links     to    {g_tile*.u_link.* g_tile*.u_tile}
        stream_ports   ports {src_* res_*}
        apb_ports      ports {apb_*}
        scan_ports     ports {scan_in* scan_out*}
        memory         memory {u_src_ingress.* u_start_mem.* u_cfg_mem.*}
    }
}

# Find the ends of a class and the worst setup slack over them
foreach {name kind patterns} $classes {
    set options {}
    switch $kind {
        to {
            set pins {}
            foreach cell [get_cells -quiet $patterns -filter "ref_name !~ TAPCELL*"] {
                foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                    if {![get_property $pin is_register_clock]} { lappend pins $pin }
                }
            }
            set options [list -to $pins]
        }
        group { set options [list -path_group $patterns] }
        from_ports { set options [list -from [get_ports $patterns]] }
        to_ports { set options [list -to [get_ports $patterns]] }
        ports {
            set worst ""
            foreach direction {-from -to} {
                foreach path_end [find_timing_paths $direction [get_ports $patterns] -path_delay max -group_path_count 1 -endpoint_path_count 1] {
                    set slack [get_property $path_end slack]
                    if {$worst eq "" || $slack < $worst} { set worst $slack }
                }
            }
            if {$worst eq ""} { cannot "no path of class $name" }
            puts [format "CLASS %-13s %-5s setup %8.1f ps" $name $corner $worst]
            continue
        }
        memory {
            set macros [get_cells -quiet $patterns -filter "ref_name =~ fake*"]
            if {![llength $macros]} { cannot "no memory matches $patterns" }
            set worst ""
            foreach direction {-from -to} {
                foreach path_end [find_timing_paths $direction $macros -path_delay max -group_path_count 1 -endpoint_path_count 1] {
                    set slack [get_property $path_end slack]
                    if {$worst eq "" || $slack < $worst} { set worst $slack }
                }
            }
            if {$worst eq ""} { cannot "no path of class $name" }
            puts [format "CLASS %-13s %-5s setup %8.1f ps" $name $corner $worst]
            continue
        }
    }
    if {[lindex $options 0] eq "-to" && ![llength [lindex $options 1]]} { cannot "no register of class $name matches $patterns" }
    set worst ""
    foreach path_end [find_timing_paths {*}$options -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { cannot "no path of class $name" }
    puts [format "CLASS %-13s %-5s setup %8.1f ps" $name $corner $worst]
}
exit 0
