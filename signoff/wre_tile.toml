# Solver tile
include = "signoff/wre_tile.limits.toml"
design = "designs/wre_tile.json"

[vars]
build = "build"

[files]
synth = "$build/wre_tile/synth.v"
def = "$build/wre_tile/final.def"
gds = "$build/wre_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wre_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wre_tile.sdc"]

# Link ports: half the period each side of the tile edge
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after the floorplan"

# Memories of the top, which the tile's bench instantiates around it
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]
