# Solver tile constraints, speed grade 1.25 GHz

# Select the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "wre_tile_g1250.sdc: unknown mode $mode"
}

# Compute clock, 1.25 GHz in func and 100 MHz in shift
if {$mode eq "func"} {
  set period 800.0
  set setup_uncertainty 24.0
} else {
  set period 10000.0
  set setup_uncertainty 300.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 10.0 [get_clocks clk]

# On-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Widen the derate on the waveform memory because it has only a typical view
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Hold scan enable low in func mode only, so that shift times it as a port.
# The layout flow leaves it free, so that hold repair sees the shift paths.
set scan_en_free [expr {[info exists ::env(SDC_SCAN_EN_FREE)] && $::env(SDC_SCAN_EN_FREE)}]
if {$mode eq "func" && !$scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads. The tile's views are written with SDC_PORT_DRIVERS
# set to 0, because the timing model would count the driver into every arc.
if {![info exists ::env(SDC_PORT_DRIVERS)] || $::env(SDC_PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# Sharp edges at the outputs, because the top drives its long wires to the
# south edge from them
set_max_transition 40.0 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.5 * $period}]

# Link from the top, half the period
set link_inputs [get_ports {rst_n ld_* seq_*}]
set_input_delay {*}$outside -max $budget $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs

# Link to the top, half the period
set link_outputs [get_ports {ex_* tile_sat}]
set_output_delay {*}$outside -max $budget $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# Scan ports, half the period in both modes
set scan_inputs [get_ports scan_in*]
if {$mode eq "shift"} {
  lappend scan_inputs [get_ports scan_en]
}
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Register-file path groups, every mode
set rf_entries [get_cells {u_regfile.g_entry*.value*}]
set rf_readers [get_cells {g_lane*.u_lane.m1_operand* answer_word_q*}]
set rf_writers [get_cells {g_lane*.u_lane.w_* load_* commit_*}]

# Group the write-backs, so that their slack is reported apart from the lanes
group_path -name rf_write -to $rf_entries

# Group the reads from the entries into the lane operands and the export word
group_path -name rf_read -from $rf_entries -to $rf_readers

# Group the write data that reaches the readers through the bypass
group_path -name rf_bypass -from $rf_writers -to $rf_readers
