# Netlist of a placed level

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Leave out the tap cells, which have no function
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
puts "netlist: $::env(NETLIST)"
