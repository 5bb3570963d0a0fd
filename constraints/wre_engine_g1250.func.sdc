# Engine top, functional mode, speed grade 1.25 GHz

# Compute clock, 1.25 GHz
create_clock -name clk -period 800.0 [get_ports clk]
set_clock_uncertainty -setup 24.0 [get_clocks clk]
set_clock_uncertainty -hold 10.0 [get_clocks clk]

# APB clock, 100 MHz
create_clock -name pclk -period 10000.0 [get_ports pclk]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold 10.0 [get_clocks pclk]

# On-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Widen the derate on the memories, which have only a typical view
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# Hold scan enable low, so that only the functional paths through the scan
# flops are timed. The layout flow leaves it free, so that hold repair sees
# the shift paths.
if {![info exists ::env(SDC_SCAN_EN_FREE)] || !$::env(SDC_SCAN_EN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Give the compute ports' budgets a margin in the layout flow only
# (SDC_PORT_MARGIN, ps). With both corners loaded, the flow counts them from
# another register than sign-off does at the slow corner, and its slack on
# these paths read up to 31 ps better than sign-off's.
set margin 0.0
if {[info exists ::env(SDC_PORT_MARGIN)]} {
  set margin $::env(SDC_PORT_MARGIN)
}

# Source stream, 45% of the compute period
set inputs [get_ports {src_valid src_data*}]
set_input_delay {*}$clk_outside -max [expr {360.0 + $margin}] $inputs
set_input_delay {*}$clk_outside -min 0.0 $inputs
set_output_delay {*}$clk_outside -max [expr {360.0 + $margin}] [get_ports src_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports src_ready]

# Result stream, 40% of the compute period
set outputs [get_ports {res_valid res_data*}]
set_input_delay {*}$clk_outside -max [expr {320.0 + $margin}] [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$clk_outside -max [expr {320.0 + $margin}] $outputs
set_output_delay {*}$clk_outside -min 0.0 $outputs

# APB, half the APB period
set inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 5000.0 $inputs
set_input_delay {*}$pclk_outside -min 0.0 $inputs
set_output_delay {*}$pclk_outside -max 5000.0 $outputs
set_output_delay {*}$pclk_outside -min 0.0 $outputs

# Scan chains, half the period of the chain's clock. Chain 0 holds the APB
# domain's flops and counts from pclk.
set inputs {}
foreach port [get_ports scan_in*] {
  if {[get_name $port] ne {scan_in[0]}} { lappend inputs $port }
}
set outputs {}
foreach port [get_ports scan_out*] {
  if {[get_name $port] ne {scan_out[0]}} { lappend outputs $port }
}
set_input_delay {*}$clk_outside -max [expr {400.0 + $margin}] $inputs
set_input_delay {*}$clk_outside -min 0.0 $inputs
set_output_delay {*}$clk_outside -max [expr {400.0 + $margin}] $outputs
set_output_delay {*}$clk_outside -min 0.0 $outputs
set_input_delay {*}$pclk_outside -max 5000.0 [get_ports {scan_in[0]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$pclk_outside -max 5000.0 [get_ports {scan_out[0]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[0]}]

# Requests and answers between the APB slave and the compute domain pass
# two-flop synchronizers, so these paths are asynchronous. Bound them to one
# compute period.
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# The synchronizers leave no hold relation on the same crossings
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Both resets assert asynchronously at the pin and are released through
# synchronizers. Bound their pins to one compute period.
set_max_delay 800.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# The reset pins have no clock, so no hold relation exists from them
set_false_path -hold -from [get_ports {rst_n presetn}]
