include = ["signoff/btu_tile.limits.toml", "signoff/btu_tile.power.toml"]
design = "designs/btu_tile.json"

[files]
synth = "build/btu_tile/synth/btu_tile.v"
def = "build/btu_tile/layout/final.def"
gds = "build/btu_tile/layout/final.gds"

# power over the virus's chosen window, which the bench prints from the vectors' header
[power]
from_ns = "virus_window_from_ns"
to_ns = "virus_window_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/btu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btu_tile_shift.sdc"]

# every port meets a register of the top's spine across one channel
[[timing.port]]
name = "*"
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches six chains by placement"

[[allow]]
what = "constant_output"
names = ["str_data[237]", "str_data[238]", "str_data[239]", "str_data[240]", "str_data[241]", "str_data[242]", "str_data[243]", "str_data[244]", "str_data[245]", "str_data[246]", "str_data[247]", "str_data[248]", "str_data[249]", "str_data[250]", "str_data[251]", "str_data[252]", "str_data[253]", "str_data[254]", "str_data[255]"]
reason = "the straddle entry fills 237 bits of the 256-bit straddle bus, and the rest are driven with zero"

# views that integration reads from the repository, copied by make views
[[rebuilt]]
committed = "views/btu_tile.lef"
built = "build/btu_tile/views/btu_tile.lef"

[[rebuilt]]
committed = "views/btu_tile_*.lib"
built = "build/btu_tile/views/btu_tile_*.lib"
