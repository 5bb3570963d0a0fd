# Waveform-relaxation engine, top level, speed grade 1.25 GHz: limits from the
# engine specification, with the compute clock of the speed grade
kind = "block"
kit = "asap7"

# Ceiling at twice the 30,000-cell estimate of the top's own logic
cells = 60000

# The top's share of the 3% per rail
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis
[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_128x64 = 2.0
fakeram7_64x28 = 1.0

# Crossings and asynchronous inputs settle within one compute period
[timing]
max_delay_ns = 0.8

# Compute clock of the speed grade, 1.25 GHz; setup uncertainty 3% of the period, hold 10 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.024]

# APB clock, 100 MHz, asynchronous
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Source stream, west
[[timing.port]]
name = ["src_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Result stream, east
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# APB3, south
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Subnet step and window iteration (32 steps of 48 cycles, plus 64)
[[goal]]
figure = "bench_step_cycles"
max = 48

[[goal]]
figure = "bench_iteration_cycles"
max = 1600

# Outline at the RTL freeze: 334.476 x 278.910 um, from the tile grid and 12 um channels
[[goal]]
figure = "die_area_um2"
max = 93300
