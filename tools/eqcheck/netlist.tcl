# Placed netlist and its copy for the proof

read_db $::env(ODB_FILE)
write_verilog $::env(PLACED_VERILOG)

# Drop the scan outputs, because the chains are stitched only after synthesis
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out(\[[0-9]+\])?$} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "netlist: $removed scan outputs taken off the copy"

# Leave out the tap cells, which have no function
write_verilog -remove_cells {TAPCELL*} $::env(EQUIV_VERILOG)
