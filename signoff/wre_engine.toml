# Engine top level
include = "signoff/wre_engine.limits.toml"
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/wre_engine/synth.v"
def = "$build/wre_engine/final.def"
gds = "$build/wre_engine/final.gds"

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
