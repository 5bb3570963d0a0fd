# Upper layers for the nets between the top's ports and the tiles

source $::env(SCAN_STITCH_TCL)

# Give these nets the upper layers before any repair, so that their repeaters
# are planned on the faster wire. The tiles' scan ports reach pins up to
# 230 um away on the south edge. New buffers take the range over.
set block [ord::get_db_block]
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {CLOCK POWER GROUND} || [llength [$net getBTerms]] == 0} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend long_nets [$net getName]
      break
    }
  }
}
utl::info FLW 985 "nets between ports and tiles on $::env(LONG_NET_LAYERS): [llength $long_nets]"
set_net_routing -layers $::env(LONG_NET_LAYERS) [get_nets $long_nets]

# Keep the next tracks free beside late long nets in setup repair
set_opt_config -wide_late_nets 1
