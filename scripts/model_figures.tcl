# Port timing of the engine, flat or from its model

source [file join [file dirname [info script]] settings.tcl]

set view [setting VIEW]
if {$view ni {flat model}} { cannot "unknown view $view" }
set out [setting OUT]
puts "Port timing of the $view view into $out"

# Read the flat macro with both levels' parasitics, or its model inside a
# wrapper with the same ports
if {$view eq "flat"} {
    read_libraries 1
    read_verilog [input_file NETLIST]
    link_top wre_engine "the netlist does not link"
    set tiles [get_cells -filter "ref_name == wre_tile" *]
    if {[llength $tiles] != 12} { cannot "found [llength $tiles] tile instances, expected 12" }
    if {[catch {read_spef [input_file TOP_SPEF]} message]} { cannot "top parasitics: $message" }
    foreach tile $tiles {
        if {[catch {read_spef -path [get_full_name $tile] [input_file TILE_SPEF]} message]} {
            cannot "tile parasitics into [get_full_name $tile]: $message"
        }
    }
} else {
    if {[catch {read_liberty [input_file MODEL]} message]} { cannot "the model does not read: $message" }
    read_verilog [input_file WRAPPER]
    link_top wrapper "the wrapper does not link to the model"
}

# Read the plain constraints without port drivers, as the model was written.
# The model has no memories or registers of its own, so its view leaves out
# the derates on the memories and the exceptions between registers.
set handle [open [input_file SDC]]
set lines [split [read $handle] "\n"]
close $handle
set dropped {^\s*set_driving_cell\s}
if {$view eq "model"} { set dropped {^\s*set_driving_cell\s|get_lib_cells|all_registers} }
set sdc $out.sdc
set handle [open $sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines $dropped] "\n"]
close $handle
if {[catch {read_sdc $sdc} message]} { cannot "$sdc does not read: $message" }
if {$view eq "flat"} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
}

# Leave out the clock ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# Find the worst slack through each port at each side. The model's figure is
# the Liberty value that its worst path used: the setup or hold time at an
# input, the clock-to-output delay at an output. The flat view reads the
# slack of the port alone, which is far quicker there. A port held constant
# reads a slack of exactly 0 and has no path.
proc worst {port side} {
    global view
    if {$view eq "flat"} {
        set slack [get_property $port slack_$side]
        if {$slack eq "" || $slack == 0.0 || abs($slack) > 1e6} { return {} }
        return [list $slack 0.0]
    }
    set direction [get_property $port direction]
    set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach end [find_timing_paths $from_to $port -path_delay $side -group_path_count 1] {
        if {[$end is_unconstrained]} continue
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    if {$worst eq ""} { return {} }
    set figure [expr {$direction eq "input" ? [$worst margin] : [$worst data_arrival_time]}]
    return [list [expr {1e12 * [$worst slack]}] [expr {1e12 * $figure}]]
}

set handle [open $out w]
set count 0
foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    if {$port in $clock_ports} continue
    set object [get_ports $port]
    foreach side {max min} {
        set found [worst $object $side]
        if {[llength $found]} {
            puts $handle [format "%s\t%s\t%s\t%.3f\t%.3f" $port [get_property $object direction] $side {*}$found]
            incr count
        }
    }
}
close $handle
puts "Wrote $count port figures"
exit 0
