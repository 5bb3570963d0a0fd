# Setup repair after placement

# Buffer every input port that reaches logic directly, and keep the buffer
# through later repairs. The repairs inside timing-driven global placement
# can take a port buffer out again, as they did on presetn, whose only loads
# are the reset synchronizer's flops.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getName] in {clk pclk}} continue
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
  set direct 0
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {![$master isBlock] && ![regexp {^(BUF|HB)} [$master getName]]} { set direct 1 }
  }
  if {$direct} {
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer]
    set_dont_touch $buffer
    utl::info FLW 953 "port buffer on [$port getName]"
  }
}

# Repair setup as soon as the cells are placed. The tiles' scan outputs run
# up to 230 um to their pins on the south edge, and the slew repair before
# this leaves chains of small buffers on them.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
