# Solver tile of the speed grade, at the base clock of 1.11 GHz
include = "signoff/wre_tile.limits.toml"
name = "wre_tile_g1250_base"
design = "designs/wre_tile_g1250_base.json"

[vars]
build = "build/g1250"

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

# Link words carry two 27-bit values, each in one 32-bit half of the 64-bit
# bus (doc/interface.rst, Tile link). The five upper bits of each half are
# driven low and never read.
[[allow]]
what = "constant_output"
names = ["ex_data[27]", "ex_data[28]", "ex_data[29]", "ex_data[30]", "ex_data[31]",
         "ex_data[59]", "ex_data[60]", "ex_data[61]", "ex_data[62]", "ex_data[63]"]
reason = "upper five bits of each 32-bit half of the link word; the values are 27 bits wide"

[[allow]]
what = "unread_input"
names = ["ld_data[27]", "ld_data[28]", "ld_data[29]", "ld_data[30]", "ld_data[31]",
         "ld_data[59]", "ld_data[60]", "ld_data[61]", "ld_data[62]", "ld_data[63]"]
reason = "upper five bits of each 32-bit half of the link word; the values are 27 bits wide"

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

# Measured from the first start of the engine to its last result, as at the top
[power]
workload = "+test=workload +seed=1 +config_pclk_ns=10"
from_ns = "compute_start_ns"
to_ns = "compute_end_ns"

# A tile's power at TT with its memory clocks gated (7.26 mW in release 1.1).
# A gate left open, which no functional test can see, brings back about 6 mW.
[[goal]]
figure = "power_mw"
max = 8.0
