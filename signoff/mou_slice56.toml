# the full-rate configuration: the same sources with OT_ENTRIES at 56, built in build/mou_slice56
include = ["signoff/mou_slice56.limits.toml", "signoff/mou_slice56.feed_points.toml"]
design = "designs/mou_slice56.json"

[files]
synth = "build/mou_slice56/synth.v"
def = "build/mou_slice56/8_eco.def"
gds = "build/mou_slice56/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_mode.sdc", "constraints/mou_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_mode.sdc", "constraints/mou_slice_func.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["model/fakeregfile_64x64.v"]

# port budgets of the slice, derived from the top's edge pipeline in the constraints manual
[[timing.port]]
name = ["lane_*", "link_*"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["token_in_watermark"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["token_out_watermark"]
output_ns = [0.0, 0.550]
load_ff = 20.0

[[timing.port]]
name = ["time_stamp"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["cfg_*"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["status_*"]
output_ns = [0.0, 0.550]
load_ff = 8.0

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["clk_core"]
driver = "BUFx4_ASAP7_75t_L"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped after the floorplan and chains are stitched by location after global placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice receives its reset already synchronized from the top, where test_mode bypasses the synchronizers, and its clock gates are opened in shift by scan_en; the pin stays in the slice's port list of the plan"

[power]
mode = "func"

# The slice is fed only where the top's via stacks land on its M5 straps. The power grid stage
# writes these sites, and the committed copy must equal the one just built.
[[rebuilt]]
committed = "signoff/mou_slice56.feed_points.toml"
built = "build/mou_slice56/feed_points.toml"
