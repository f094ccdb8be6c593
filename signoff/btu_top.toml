include = ["signoff/btu_top.limits.toml", "signoff/btu_top.power.toml"]
design = "design.json"
patience = 2

[vars]
tile = "build/btu_tile"
tileviews = "build/btu_tile/views"
top = "build/btu_top"

[files]
synth = "$top/synth/btu_top.v"
def = "$top/layout/final.def"
gds = "$top/layout/final.gds"

# power over the virus's chosen window, which the bench prints from the vectors' header
[power]
from_ns = "virus_window_from_ns"
to_ns = "virus_window_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/btu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btu_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/btu_top_mbist.sdc"]

[[macro]]
name = "btu_tile"
lef = "$tileviews/btu_tile.lef"
gds = "$tile/layout/final.gds"
lib = { slow = "$tileviews/btu_tile_SS.lib", typical = "$tileviews/btu_tile_TT.lib", fast = "$tileviews/btu_tile_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# scan, test access and shift-mode budgets, which the locked ones leave open
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["scan_fill_in"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["scan_fill_out"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["tms", "tdi"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["tdo"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["ray_*", "node*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["result*"]
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["fill_in*"]
modes = ["shift"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["fill_out*"]
modes = ["shift"]
output_ns = [0.0, 0.500]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n is asynchronous and passes through a two-stage synchronizer for both edges"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives the gclk reset directly during scan"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous TAP reset, which clears the TAP registers at once and is released while tck is low"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held high through scan test and low otherwise"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start_level"]
reason = "MBIST start level from tck to gclk"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.done"]
to = ["u_tap.status_held[0]"]
reason = "done is copied into the held status with the other status bits, on the rising edge of its own synchronized copy, while it stays high"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
reason = "MBIST done level from gclk to tck"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_mirror", "u_mbist.fail_queue", "u_mbist.discarded", "u_mbist.first_address", "u_mbist.first_sram"]
reason = "status bits are held while done is high and are copied into tck registers on the rising edge of the synchronized done"

[[allow]]
what = "unread_input"
names = ["fill_rst_n"]
reason = "the fill stages have no reset, because the load-store unit flushes the bus with idle words during its own reset"

[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*", "scan_fill_in", "scan_fill_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement, which also joins the tiles' scan inputs to the top's chains"

# views that integration reads from the repository, copied by make views
[[rebuilt]]
committed = "views/btu_top.lef"
built = "$top/views/btu_top.lef"

[[rebuilt]]
committed = "views/btu_top_*.lib"
built = "$top/views/btu_top_*.lib"
