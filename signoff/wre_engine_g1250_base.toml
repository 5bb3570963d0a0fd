# Engine top level of the speed grade, at the base clock of 1.11 GHz
include = "signoff/wre_engine.limits.toml"
name = "wre_engine_g1250_base"
design = "designs/wre_engine_g1250_base.json"

[vars]
build = "build/g1250"

[files]
synth = "$build/wre_engine/synth.v"
def = "$build/wre_engine/final.def"
gds = "$build/wre_engine/final.gds"

# A drop-in for release 1.2: the outline, ports and pins of its routed top
[frozen]
start = "build/wre_engine_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade replaces release 1.2's engine in the same place of the chip, so its outline, ports and pins stay; the cells and wires inside are laid out anew at 800 ps"

[[mode]]
name = "func"
sdc = ["constraints/wre_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wre_engine.shift.sdc"]

[[macro]]
name = "wre_tile"
lef = "$build/wre_tile/views/wre_tile.lef"
gds = "$build/wre_tile/final.gds"
lib = { slow = "$build/wre_tile/views/wre_tile_ss.lib", typical = "$build/wre_tile/views/wre_tile_tt.lib", fast = "$build/wre_tile/views/wre_tile_ff.lib" }
report = "build/signoff/wre_tile_g1250_base/report.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after the floorplan"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req"]
to = ["u_csr.u_req_sync.first"]
stages = 2
reason = "four-phase APB request, two-flop synchronizer on clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.req_addr", "u_apb_slave.req_write", "u_apb_slave.req_wdata"]
to = ["u_csr.address", "u_csr.write", "u_csr.write_data"]
reason = "held from the request's rise until the acknowledge is seen; captured only while the synchronized request is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.ack"]
to = ["u_apb_slave.u_ack_sync.first"]
stages = 2
reason = "four-phase APB acknowledge, two-flop synchronizer on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_csr.ack_rdata", "u_csr.ack_error"]
to = ["u_apb_slave.apb_prdata", "u_apb_slave.apb_pslverr"]
reason = "stable while the acknowledge is high; loaded only when the synchronized acknowledge answers a raised request"

[[crossing]]
scheme = "reset"
from = ["presetn", "rst_n"]
reason = "asynchronous reset pins, released through two-flop reset synchronizers in each domain"

# Release 1.1's and 1.2's power budget at TT, an engine while computing
[[goal]]
figure = "power_mw"
max = 176.3

# Constraint views of the grade's layout at the base clock, committed and
# rebuilt by make GRADE=g1250 base-handoff-sdc; the other views are the grade's
[[rebuilt]]
committed = "views/1.4/base/wre_engine.func.sdc"
built = "$build/handoff_base/wre_engine.func.sdc"

[[rebuilt]]
committed = "views/1.4/base/wre_engine.shift.sdc"
built = "$build/handoff_base/wre_engine.shift.sdc"

# The top is fed at the chip's bumps over the macro (doc/integration.rst)
[power]
# The workload configures over APB at 100 MHz and is measured from the first
# start of the engine to its last result
workload = "+test=workload +seed=1 +config_pclk_ns=10"
from_ns = "compute_start_ns"
to_ns = "compute_end_ns"

# Bump feed points, written by scripts/bump_sources.py from build/wre_engine/final.def
# of release 1.1, whose outline and grid the grade keeps
# 8 x 6 pads of 20 um at 43.2 um, VDD and VSS alternating, one line a pad
sources.VDD = [
  ["M9", 13.756, 21.455], ["M9", 13.756, 23.455], ["M9", 13.756, 25.455], ["M9", 13.756, 27.455], ["M9", 13.756, 29.455], ["M9", 13.756, 31.455], ["M9", 13.756, 33.455], ["M9", 13.756, 35.455], ["M9", 13.756, 37.455], ["M9", 13.756, 39.455], ["M9", 13.756, 41.455],
  ["M9", 13.756, 107.855], ["M9", 13.756, 109.855], ["M9", 13.756, 111.855], ["M9", 13.756, 113.855], ["M9", 13.756, 115.855], ["M9", 13.756, 117.855], ["M9", 13.756, 119.855], ["M9", 13.756, 121.855], ["M9", 13.756, 123.855], ["M9", 13.756, 125.855], ["M9", 13.756, 127.855],
  ["M9", 13.756, 194.255], ["M9", 13.756, 196.255], ["M9", 13.756, 198.255], ["M9", 13.756, 200.255], ["M9", 13.756, 202.255], ["M9", 13.756, 204.255], ["M9", 13.756, 206.255], ["M9", 13.756, 208.255], ["M9", 13.756, 210.255], ["M9", 13.756, 212.255], ["M9", 13.756, 214.255],
  ["M9", 56.956, 64.655], ["M9", 56.956, 66.655], ["M9", 56.956, 68.655], ["M9", 56.956, 70.655], ["M9", 56.956, 72.655], ["M9", 56.956, 74.655], ["M9", 56.956, 76.655], ["M9", 56.956, 78.655], ["M9", 56.956, 80.655], ["M9", 56.956, 82.655], ["M9", 56.956, 84.655],
  ["M9", 56.956, 151.055], ["M9", 56.956, 153.055], ["M9", 56.956, 155.055], ["M9", 56.956, 157.055], ["M9", 56.956, 159.055], ["M9", 56.956, 161.055], ["M9", 56.956, 163.055], ["M9", 56.956, 165.055], ["M9", 56.956, 167.055], ["M9", 56.956, 169.055], ["M9", 56.956, 171.055],
  ["M9", 56.956, 237.455], ["M9", 56.956, 239.455], ["M9", 56.956, 241.455], ["M9", 56.956, 243.455], ["M9", 56.956, 245.455], ["M9", 56.956, 247.455], ["M9", 56.956, 249.455], ["M9", 56.956, 251.455], ["M9", 56.956, 253.455], ["M9", 56.956, 255.455], ["M9", 56.956, 257.455],
  ["M9", 100.156, 21.455], ["M9", 100.156, 23.455], ["M9", 100.156, 25.455], ["M9", 100.156, 27.455], ["M9", 100.156, 29.455], ["M9", 100.156, 31.455], ["M9", 100.156, 33.455], ["M9", 100.156, 35.455], ["M9", 100.156, 37.455], ["M9", 100.156, 39.455], ["M9", 100.156, 41.455],
  ["M9", 100.156, 107.855], ["M9", 100.156, 109.855], ["M9", 100.156, 111.855], ["M9", 100.156, 113.855], ["M9", 100.156, 115.855], ["M9", 100.156, 117.855], ["M9", 100.156, 119.855], ["M9", 100.156, 121.855], ["M9", 100.156, 123.855], ["M9", 100.156, 125.855], ["M9", 100.156, 127.855],
  ["M9", 100.156, 194.255], ["M9", 100.156, 196.255], ["M9", 100.156, 198.255], ["M9", 100.156, 200.255], ["M9", 100.156, 202.255], ["M9", 100.156, 204.255], ["M9", 100.156, 206.255], ["M9", 100.156, 208.255], ["M9", 100.156, 210.255], ["M9", 100.156, 212.255], ["M9", 100.156, 214.255],
  ["M9", 143.356, 64.655], ["M9", 143.356, 66.655], ["M9", 143.356, 68.655], ["M9", 143.356, 70.655], ["M9", 143.356, 72.655], ["M9", 143.356, 74.655], ["M9", 143.356, 76.655], ["M9", 143.356, 78.655], ["M9", 143.356, 80.655], ["M9", 143.356, 82.655], ["M9", 143.356, 84.655],
  ["M9", 143.356, 151.055], ["M9", 143.356, 153.055], ["M9", 143.356, 155.055], ["M9", 143.356, 157.055], ["M9", 143.356, 159.055], ["M9", 143.356, 161.055], ["M9", 143.356, 163.055], ["M9", 143.356, 165.055], ["M9", 143.356, 167.055], ["M9", 143.356, 169.055], ["M9", 143.356, 171.055],
  ["M9", 143.356, 237.455], ["M9", 143.356, 239.455], ["M9", 143.356, 241.455], ["M9", 143.356, 243.455], ["M9", 143.356, 245.455], ["M9", 143.356, 247.455], ["M9", 143.356, 249.455], ["M9", 143.356, 251.455], ["M9", 143.356, 253.455], ["M9", 143.356, 255.455], ["M9", 143.356, 257.455],
  ["M9", 186.556, 21.455], ["M9", 186.556, 23.455], ["M9", 186.556, 25.455], ["M9", 186.556, 27.455], ["M9", 186.556, 29.455], ["M9", 186.556, 31.455], ["M9", 186.556, 33.455], ["M9", 186.556, 35.455], ["M9", 186.556, 37.455], ["M9", 186.556, 39.455], ["M9", 186.556, 41.455],
  ["M9", 186.556, 107.855], ["M9", 186.556, 109.855], ["M9", 186.556, 111.855], ["M9", 186.556, 113.855], ["M9", 186.556, 115.855], ["M9", 186.556, 117.855], ["M9", 186.556, 119.855], ["M9", 186.556, 121.855], ["M9", 186.556, 123.855], ["M9", 186.556, 125.855], ["M9", 186.556, 127.855],
  ["M9", 186.556, 194.255], ["M9", 186.556, 196.255], ["M9", 186.556, 198.255], ["M9", 186.556, 200.255], ["M9", 186.556, 202.255], ["M9", 186.556, 204.255], ["M9", 186.556, 206.255], ["M9", 186.556, 208.255], ["M9", 186.556, 210.255], ["M9", 186.556, 212.255], ["M9", 186.556, 214.255],
  ["M9", 229.756, 64.655], ["M9", 229.756, 66.655], ["M9", 229.756, 68.655], ["M9", 229.756, 70.655], ["M9", 229.756, 72.655], ["M9", 229.756, 74.655], ["M9", 229.756, 76.655], ["M9", 229.756, 78.655], ["M9", 229.756, 80.655], ["M9", 229.756, 82.655], ["M9", 229.756, 84.655],
  ["M9", 229.756, 151.055], ["M9", 229.756, 153.055], ["M9", 229.756, 155.055], ["M9", 229.756, 157.055], ["M9", 229.756, 159.055], ["M9", 229.756, 161.055], ["M9", 229.756, 163.055], ["M9", 229.756, 165.055], ["M9", 229.756, 167.055], ["M9", 229.756, 169.055], ["M9", 229.756, 171.055],
  ["M9", 229.756, 237.455], ["M9", 229.756, 239.455], ["M9", 229.756, 241.455], ["M9", 229.756, 243.455], ["M9", 229.756, 245.455], ["M9", 229.756, 247.455], ["M9", 229.756, 249.455], ["M9", 229.756, 251.455], ["M9", 229.756, 253.455], ["M9", 229.756, 255.455], ["M9", 229.756, 257.455],
  ["M9", 272.956, 21.455], ["M9", 272.956, 23.455], ["M9", 272.956, 25.455], ["M9", 272.956, 27.455], ["M9", 272.956, 29.455], ["M9", 272.956, 31.455], ["M9", 272.956, 33.455], ["M9", 272.956, 35.455], ["M9", 272.956, 37.455], ["M9", 272.956, 39.455], ["M9", 272.956, 41.455],
  ["M9", 272.956, 107.855], ["M9", 272.956, 109.855], ["M9", 272.956, 111.855], ["M9", 272.956, 113.855], ["M9", 272.956, 115.855], ["M9", 272.956, 117.855], ["M9", 272.956, 119.855], ["M9", 272.956, 121.855], ["M9", 272.956, 123.855], ["M9", 272.956, 125.855], ["M9", 272.956, 127.855],
  ["M9", 272.956, 194.255], ["M9", 272.956, 196.255], ["M9", 272.956, 198.255], ["M9", 272.956, 200.255], ["M9", 272.956, 202.255], ["M9", 272.956, 204.255], ["M9", 272.956, 206.255], ["M9", 272.956, 208.255], ["M9", 272.956, 210.255], ["M9", 272.956, 212.255], ["M9", 272.956, 214.255],
  ["M9", 316.156, 64.655], ["M9", 316.156, 66.655], ["M9", 316.156, 68.655], ["M9", 316.156, 70.655], ["M9", 316.156, 72.655], ["M9", 316.156, 74.655], ["M9", 316.156, 76.655], ["M9", 316.156, 78.655], ["M9", 316.156, 80.655], ["M9", 316.156, 82.655], ["M9", 316.156, 84.655],
  ["M9", 316.156, 151.055], ["M9", 316.156, 153.055], ["M9", 316.156, 155.055], ["M9", 316.156, 157.055], ["M9", 316.156, 159.055], ["M9", 316.156, 161.055], ["M9", 316.156, 163.055], ["M9", 316.156, 165.055], ["M9", 316.156, 167.055], ["M9", 316.156, 169.055], ["M9", 316.156, 171.055],
  ["M9", 316.156, 237.455], ["M9", 316.156, 239.455], ["M9", 316.156, 241.455], ["M9", 316.156, 243.455], ["M9", 316.156, 245.455], ["M9", 316.156, 247.455], ["M9", 316.156, 249.455], ["M9", 316.156, 251.455], ["M9", 316.156, 253.455], ["M9", 316.156, 255.455], ["M9", 316.156, 257.455],
]
sources.VSS = [
  ["M9", 11.156, 64.655], ["M9", 11.156, 66.655], ["M9", 11.156, 68.655], ["M9", 11.156, 70.655], ["M9", 11.156, 72.655], ["M9", 11.156, 74.655], ["M9", 11.156, 76.655], ["M9", 11.156, 78.655], ["M9", 11.156, 80.655], ["M9", 11.156, 82.655], ["M9", 11.156, 84.655],
  ["M9", 11.156, 151.055], ["M9", 11.156, 153.055], ["M9", 11.156, 155.055], ["M9", 11.156, 157.055], ["M9", 11.156, 159.055], ["M9", 11.156, 161.055], ["M9", 11.156, 163.055], ["M9", 11.156, 165.055], ["M9", 11.156, 167.055], ["M9", 11.156, 169.055], ["M9", 11.156, 171.055],
  ["M9", 11.156, 237.455], ["M9", 11.156, 239.455], ["M9", 11.156, 241.455], ["M9", 11.156, 243.455], ["M9", 11.156, 245.455], ["M9", 11.156, 247.455], ["M9", 11.156, 249.455], ["M9", 11.156, 251.455], ["M9", 11.156, 253.455], ["M9", 11.156, 255.455], ["M9", 11.156, 257.455],
  ["M9", 54.356, 21.455], ["M9", 54.356, 23.455], ["M9", 54.356, 25.455], ["M9", 54.356, 27.455], ["M9", 54.356, 29.455], ["M9", 54.356, 31.455], ["M9", 54.356, 33.455], ["M9", 54.356, 35.455], ["M9", 54.356, 37.455], ["M9", 54.356, 39.455], ["M9", 54.356, 41.455],
  ["M9", 54.356, 107.855], ["M9", 54.356, 109.855], ["M9", 54.356, 111.855], ["M9", 54.356, 113.855], ["M9", 54.356, 115.855], ["M9", 54.356, 117.855], ["M9", 54.356, 119.855], ["M9", 54.356, 121.855], ["M9", 54.356, 123.855], ["M9", 54.356, 125.855], ["M9", 54.356, 127.855],
  ["M9", 54.356, 194.255], ["M9", 54.356, 196.255], ["M9", 54.356, 198.255], ["M9", 54.356, 200.255], ["M9", 54.356, 202.255], ["M9", 54.356, 204.255], ["M9", 54.356, 206.255], ["M9", 54.356, 208.255], ["M9", 54.356, 210.255], ["M9", 54.356, 212.255], ["M9", 54.356, 214.255],
  ["M9", 97.556, 64.655], ["M9", 97.556, 66.655], ["M9", 97.556, 68.655], ["M9", 97.556, 70.655], ["M9", 97.556, 72.655], ["M9", 97.556, 74.655], ["M9", 97.556, 76.655], ["M9", 97.556, 78.655], ["M9", 97.556, 80.655], ["M9", 97.556, 82.655], ["M9", 97.556, 84.655],
  ["M9", 97.556, 151.055], ["M9", 97.556, 153.055], ["M9", 97.556, 155.055], ["M9", 97.556, 157.055], ["M9", 97.556, 159.055], ["M9", 97.556, 161.055], ["M9", 97.556, 163.055], ["M9", 97.556, 165.055], ["M9", 97.556, 167.055], ["M9", 97.556, 169.055], ["M9", 97.556, 171.055],
  ["M9", 97.556, 237.455], ["M9", 97.556, 239.455], ["M9", 97.556, 241.455], ["M9", 97.556, 243.455], ["M9", 97.556, 245.455], ["M9", 97.556, 247.455], ["M9", 97.556, 249.455], ["M9", 97.556, 251.455], ["M9", 97.556, 253.455], ["M9", 97.556, 255.455], ["M9", 97.556, 257.455],
  ["M9", 140.756, 21.455], ["M9", 140.756, 23.455], ["M9", 140.756, 25.455], ["M9", 140.756, 27.455], ["M9", 140.756, 29.455], ["M9", 140.756, 31.455], ["M9", 140.756, 33.455], ["M9", 140.756, 35.455], ["M9", 140.756, 37.455], ["M9", 140.756, 39.455], ["M9", 140.756, 41.455],
  ["M9", 140.756, 107.855], ["M9", 140.756, 109.855], ["M9", 140.756, 111.855], ["M9", 140.756, 113.855], ["M9", 140.756, 115.855], ["M9", 140.756, 117.855], ["M9", 140.756, 119.855], ["M9", 140.756, 121.855], ["M9", 140.756, 123.855], ["M9", 140.756, 125.855], ["M9", 140.756, 127.855],
  ["M9", 140.756, 194.255], ["M9", 140.756, 196.255], ["M9", 140.756, 198.255], ["M9", 140.756, 200.255], ["M9", 140.756, 202.255], ["M9", 140.756, 204.255], ["M9", 140.756, 206.255], ["M9", 140.756, 208.255], ["M9", 140.756, 210.255], ["M9", 140.756, 212.255], ["M9", 140.756, 214.255],
  ["M9", 183.956, 64.655], ["M9", 183.956, 66.655], ["M9", 183.956, 68.655], ["M9", 183.956, 70.655], ["M9", 183.956, 72.655], ["M9", 183.956, 74.655], ["M9", 183.956, 76.655], ["M9", 183.956, 78.655], ["M9", 183.956, 80.655], ["M9", 183.956, 82.655], ["M9", 183.956, 84.655],
  ["M9", 183.956, 151.055], ["M9", 183.956, 153.055], ["M9", 183.956, 155.055], ["M9", 183.956, 157.055], ["M9", 183.956, 159.055], ["M9", 183.956, 161.055], ["M9", 183.956, 163.055], ["M9", 183.956, 165.055], ["M9", 183.956, 167.055], ["M9", 183.956, 169.055], ["M9", 183.956, 171.055],
  ["M9", 183.956, 237.455], ["M9", 183.956, 239.455], ["M9", 183.956, 241.455], ["M9", 183.956, 243.455], ["M9", 183.956, 245.455], ["M9", 183.956, 247.455], ["M9", 183.956, 249.455], ["M9", 183.956, 251.455], ["M9", 183.956, 253.455], ["M9", 183.956, 255.455], ["M9", 183.956, 257.455],
  ["M9", 227.156, 21.455], ["M9", 227.156, 23.455], ["M9", 227.156, 25.455], ["M9", 227.156, 27.455], ["M9", 227.156, 29.455], ["M9", 227.156, 31.455], ["M9", 227.156, 33.455], ["M9", 227.156, 35.455], ["M9", 227.156, 37.455], ["M9", 227.156, 39.455], ["M9", 227.156, 41.455],
  ["M9", 227.156, 107.855], ["M9", 227.156, 109.855], ["M9", 227.156, 111.855], ["M9", 227.156, 113.855], ["M9", 227.156, 115.855], ["M9", 227.156, 117.855], ["M9", 227.156, 119.855], ["M9", 227.156, 121.855], ["M9", 227.156, 123.855], ["M9", 227.156, 125.855], ["M9", 227.156, 127.855],
  ["M9", 227.156, 194.255], ["M9", 227.156, 196.255], ["M9", 227.156, 198.255], ["M9", 227.156, 200.255], ["M9", 227.156, 202.255], ["M9", 227.156, 204.255], ["M9", 227.156, 206.255], ["M9", 227.156, 208.255], ["M9", 227.156, 210.255], ["M9", 227.156, 212.255], ["M9", 227.156, 214.255],
  ["M9", 270.356, 64.655], ["M9", 270.356, 66.655], ["M9", 270.356, 68.655], ["M9", 270.356, 70.655], ["M9", 270.356, 72.655], ["M9", 270.356, 74.655], ["M9", 270.356, 76.655], ["M9", 270.356, 78.655], ["M9", 270.356, 80.655], ["M9", 270.356, 82.655], ["M9", 270.356, 84.655],
  ["M9", 270.356, 151.055], ["M9", 270.356, 153.055], ["M9", 270.356, 155.055], ["M9", 270.356, 157.055], ["M9", 270.356, 159.055], ["M9", 270.356, 161.055], ["M9", 270.356, 163.055], ["M9", 270.356, 165.055], ["M9", 270.356, 167.055], ["M9", 270.356, 169.055], ["M9", 270.356, 171.055],
  ["M9", 270.356, 237.455], ["M9", 270.356, 239.455], ["M9", 270.356, 241.455], ["M9", 270.356, 243.455], ["M9", 270.356, 245.455], ["M9", 270.356, 247.455], ["M9", 270.356, 249.455], ["M9", 270.356, 251.455], ["M9", 270.356, 253.455], ["M9", 270.356, 255.455], ["M9", 270.356, 257.455],
  ["M9", 313.556, 21.455], ["M9", 313.556, 23.455], ["M9", 313.556, 25.455], ["M9", 313.556, 27.455], ["M9", 313.556, 29.455], ["M9", 313.556, 31.455], ["M9", 313.556, 33.455], ["M9", 313.556, 35.455], ["M9", 313.556, 37.455], ["M9", 313.556, 39.455], ["M9", 313.556, 41.455],
  ["M9", 313.556, 107.855], ["M9", 313.556, 109.855], ["M9", 313.556, 111.855], ["M9", 313.556, 113.855], ["M9", 313.556, 115.855], ["M9", 313.556, 117.855], ["M9", 313.556, 119.855], ["M9", 313.556, 121.855], ["M9", 313.556, 123.855], ["M9", 313.556, 125.855], ["M9", 313.556, 127.855],
  ["M9", 313.556, 194.255], ["M9", 313.556, 196.255], ["M9", 313.556, 198.255], ["M9", 313.556, 200.255], ["M9", 313.556, 202.255], ["M9", 313.556, 204.255], ["M9", 313.556, 206.255], ["M9", 313.556, 208.255], ["M9", 313.556, 210.255], ["M9", 313.556, 212.255], ["M9", 313.556, 214.255],
]
# End of bump feed points
