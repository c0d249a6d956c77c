# the full-rate configuration: the same sources with OT_ENTRIES at 56, built in build/mou_top56 on the
# full-rate slice of build/mou_slice56
include = ["signoff/mou_top56.limits.toml", "signoff/mou_top56.feed_points.toml"]
design = "designs/mou_top56.json"

# The constraint audit of the top, 110,000 placed cells with six slices, did not end within the
# default hour at SS in signoff-top-02, so every time-out is tripled.
patience = 3

[files]
synth = "build/mou_top56/synth.v"
def = "build/mou_top56/8_eco.def"
gds = "build/mou_top56/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_mode.sdc", "constraints/mou_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_mode.sdc", "constraints/mou_top_func.sdc"]

[[macro]]
name = "mou_slice"
lef = "build/mou_slice56/mou_slice.lef"
gds = "build/mou_slice56/eco.gds"
lib = { slow = "build/mou_slice56/mou_slice_SS.lib", typical = "build/mou_slice56/mou_slice_TT.lib", fast = "build/mou_slice56/mou_slice_FF.lib" }
report = "build/signoff/mou_slice56/report.json"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["model/fakeregfile_64x64.v"]

# the locked budgets are for func; shift keeps the same figures
[[timing.port]]
name = ["lane_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["link_*"]
modes = ["shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 12.0

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.3]
output_ns = [0.0, 1.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

# the project's own ports, on the west edge
[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["clk_core", "clk_fab", "rst_core_n", "rst_fab_n"]
driver = "BUFx4_ASAP7_75t_L"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through its own mou_reset_sync; test_mode bypasses them outside func"

[[crossing]]
scheme = "synchroniser"
from = ["*u_config_sync*request_q*"]
reason = "configuration request from the fabric side, through mou_sync2 on clk_core"

[[crossing]]
scheme = "qualified"
from = ["*u_config_sync*transmit_order_q*", "*u_config_sync*transmit_span_q*"]
reason = "masks held in the transmit register; the core loads them only while the synchronized request is high and settled"

[[crossing]]
scheme = "synchroniser"
from = ["*u_config_sync*acknowledge_q*"]
reason = "acknowledge of the configuration transfer, through mou_sync2 on clk_fab"

[[crossing]]
scheme = "synchroniser"
from = ["*u_reset_sync_core*stage2*"]
reason = "core reset seen by the fabric side, through mou_sync2 on clk_fab"

[[crossing]]
scheme = "synchroniser"
from = ["*u_config_sync*idle_q*", "*u_config_sync*fatal_q*", "*u_time*age_hold_q*"]
reason = "status levels for the STATUS register, each bit through its own mou_sync2 on clk_fab"

[[crossing]]
scheme = "synchroniser"
from = ["*u_config_sync*error_toggle_q*"]
reason = "error events sent as toggles at most once every four core cycles, each bit through its own mou_sync2 on clk_fab"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped after the floorplan and chains are stitched by location after global placement; the RTL ties the top's scan_out bits low"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every register holds 16 bits, one for each class, so write data above bit 15 is ignored; a transfer is taken on htrans[1] alone, since sequential and non-sequential transfers are treated alike"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "bits 31:17 read 0 in every register of the map; the only field above bit 15 is the version, 1, in bits 31:16 of the parameter register"

[power]
mode = "func"

# The top is fed at its bump sites on M9. The power grid stage writes these sites, and the
# committed copy must equal the one just built.
[[rebuilt]]
committed = "signoff/mou_top56.feed_points.toml"
built = "build/mou_top56/feed_points.toml"
