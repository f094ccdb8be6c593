include = ["signoff/btu_tile.limits.toml", "signoff/btu_tile.power.toml"]
design = "designs/btu_tile.json"

[files]
synth = "build/btu_tile/synth/btu_tile.v"
def = "build/btu_tile/layout/final.def"
gds = "build/btu_tile/layout/final.gds"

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
