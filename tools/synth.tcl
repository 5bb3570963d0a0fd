# Synthesis with gatesyn

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $out] $reports
set_thread_count $::env(SYNTH_THREADS)

# Read the cells, macros last because the first library sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Bar the flops without a scan twin and the platform's small cells
set_dont_use $::env(SYNTH_DONT_USE)

# Read the design
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_RTL)

# Name every cell after its module, for the floorplan; logic still crosses the borders
set_keep_hierarchy -all -across

# Keep every register under its RTL name, storing the RTL value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the constraints of the main mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build and report
synthesize -effort $::env(SYNTH_EFFORT)
report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_checks.txt
report_self_check > $reports/synth_self_check.txt
write_netlist -flat -paths $out
