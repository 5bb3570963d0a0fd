# Final timing at both corners

# Read the extracted parasitics into each corner. The stock report reads them
# once, and the fast corner's hold then comes out a few picoseconds off.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Slack at each corner
set report [open $::env(REPORTS_DIR)/final_corners.rpt w]
foreach corner {slow fast} {
  puts $report [format "setup_wns_ps_%s %.1f" $corner [worst_slack -max -corner $corner]]
  puts $report [format "setup_tns_ps_%s %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $report [format "hold_wns_ps_%s %.1f" $corner [worst_slack -min -corner $corner]]
  puts $report [format "hold_tns_ps_%s %.1f" $corner [total_negative_slack -min -corner $corner]]
}

# Sort the clock pins of clk into the top's flops, the tiles and the memories
set sinks {flop {} tile {} memory {}}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
  set name [get_property $pin lib_pin_name]
  set master [get_property [$pin instance] ref_name]
  if {$master eq "wre_tile" && $name eq "clk"} {
    dict lappend sinks tile $pin
  } elseif {[string match fakeram* $master] && $name eq "clk"} {
    dict lappend sinks memory $pin
  } elseif {[string match SDF* $master] && $name eq "CLK"} {
    dict lappend sinks flop $pin
  }
}

# Late clock arrival of each kind of sink, midway between early and late
proc arrivals {pins corner} {
  set times {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  return [lsort -real $times]
}
foreach corner {slow fast} {
  dict for {kind pins} $sinks {
    set times [arrivals $pins $corner]
    if {![llength $times]} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "clk_latency_ps_%s_%s count %d min %.1f mean %.1f max %.1f" $kind $corner \
      [llength $times] [lindex $times 0] $mean [lindex $times end]]
  }
}

# Buffers that hold repair added
set hold 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold }
}
puts $report "hold_buffers $hold"
close $report

# Paths and clocks at each corner
set paths [open $::env(REPORTS_DIR)/final_corners_paths.rpt w]
foreach corner {slow fast} {
  foreach command [list \
    [list report_clock_skew -scenes $corner -digits 1] \
    [list report_clock_latency -scenes $corner -include_internal_latency -digits 1] \
    [list report_checks -path_delay max -scenes $corner -group_path_count 5 -format end] \
    [list report_checks -path_delay min -scenes $corner -group_path_count 5 -format end]] {
    with_output_to_variable text $command
    puts $paths $text
  }
}
foreach command {
  {report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1}
  {report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1}
} {
  with_output_to_variable text $command
  puts $paths $text
}
close $paths
