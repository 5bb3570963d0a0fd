# Hold buffers beyond need on late paths

# Earlier stages can leave more hold buffers on a path than its hold check
# needs, as on the paths from the source stream's inputs, where each stage
# padded against its own parasitics. On every end under TRIM_SETUP_BELOW at
# the slow corner, take out single-fanout hold buffers of the path while
# the end keeps HOLD_SLACK_MARGIN plus TRIM_HOLD_GUARD at each corner.
set block [ord::get_db_block]
set below $::env(TRIM_SETUP_BELOW)
set keep [expr {$::env(HOLD_SLACK_MARGIN) + $::env(TRIM_HOLD_GUARD)}]

# Delay of each cell on the end's earliest path at a corner, by instance
proc cell_delays {end corner} {
  set delays {}
  set path_end [lindex [find_timing_paths -to $end -path_delay min -corner $corner] 0]
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      dict set delays [get_name [get_cells -of_objects $pin]] [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  return [list [get_property $path_end slack] $delays]
}

set removed {}
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $below -group_path_count 1000 -endpoint_path_count 1] {
  set end [get_property $path_end endpoint]
  lassign [cell_delays $end fast] fast_slack fast_delays
  lassign [cell_delays $end slow] slow_slack slow_delays
  set fast_spare [expr {$fast_slack - $keep}]
  set slow_spare [expr {$slow_slack - $keep}]

  # Hold buffers of this path that drive a single pin
  foreach name [dict keys $fast_delays] {
    if {![string match hold* $name] || $name in $removed || ![dict exists $slow_delays $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match HB* [[$inst getMaster] getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {[llength [[$output getNet] getITerms]] != 2} continue
    set fast_delay [dict get $fast_delays $name]
    set slow_delay [dict get $slow_delays $name]
    if {$fast_delay > $fast_spare || $slow_delay > $slow_spare} continue
    set fast_spare [expr {$fast_spare - $fast_delay}]
    set slow_spare [expr {$slow_spare - $slow_delay}]
    lappend removed $name
  }
}
utl::info FLW 986 "hold buffers taken off late paths: [llength $removed]"
if {[llength $removed]} {
  remove_buffers $removed
}
