# Memory clocks off the tree

# Take the memories' clock pins off the clock net before the tree is built.
# The tree builder would give them a macro tree of their own, which clocked
# them far ahead of the flops; the hook after the tree hangs them on its leaves.
set block [ord::get_db_block]
set ::memory_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend ::memory_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 950 "memory clocks: [llength $::memory_clocks] clock pins taken off the tree"
