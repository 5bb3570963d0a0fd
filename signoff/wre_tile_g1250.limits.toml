# Solver tile, speed grade 1.25 GHz: limits from the engine specification,
# with the compute clock of the speed grade
kind = "block"
kit = "asap7"

# Ceiling at twice the 24,000-cell estimate
cells = 48000

# The tile's share of the 3% per rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR analysis
[power.macro_mw]
fakeregfile_64x64 = 2.0

# Compute clock of the speed grade, 1.25 GHz; setup uncertainty 3% of the period, hold 10 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.024]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Subnet step
[[goal]]
figure = "bench_step_cycles"
max = 48

# Outline at the RTL freeze: 71.604 x 55.080 um, 66% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3950
