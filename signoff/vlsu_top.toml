# The bumps' feed points come from the power grid, written by flow/top/bumps.py and
# checked against the rebuilt copy below.
include = ["signoff/vlsu_top.limits.toml", "signoff/vlsu_top_power.toml"]
design = "design.json"
# The clock audit queries every port bit against every endpoint (17,690 bits in
# func), which took 35 to 40 minutes a mode on a quiet machine and passed the
# default hour beside the other checks.
patience = 3

# The tile's views. An early run can take others with -D tile_views=DIR.
[vars]
tile_views = "build/vlsu_top/tile"

[files]
synth = "build/vlsu_top/1_synth.v"
odb = "build/vlsu_top/9_final.odb"
gds = "build/vlsu_top/9_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vlsu_top_func.sdc"]

[[mode]]
name = "vecoff"
sdc = ["constraints/vlsu_top_vecoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlsu_top_shift.sdc"]

# PORT DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# PORT BUDGETS
# The functional budgets hold in shift too, counted from clk.
[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "acc_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.5]

# The power controller's outputs take the memory edge's budget.
[[timing.port]]
name = "pwr_iso_ack"
output_ns = [0.0, 0.425]

[[timing.port]]
name = "pwr_vec_idle"
output_ns = [0.0, 0.425]

# Scan pins get 40% of the period.
[[timing.port]]
name = "scan_*"
modes = ["func", "vecoff"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The tester drives both resets on clk while the synchronizers are bypassed.
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]

# HARDENED TILE
[[macro]]
name = "vlsu_tile"
lef = "$tile_views/vlsu_tile.lef"
gds = "build/vlsu_tile/8_final.gds"
lib = { slow = "$tile_views/vlsu_tile_SS.lib", typical = "$tile_views/vlsu_tile_TT.lib", fast = "$tile_views/vlsu_tile_FF.lib" }
model = ["rtl/vlsu_clock_gate.sv", "rtl/vlsu_late_and.sv", "rtl/ld_buffer.sv", "rtl/ld_rotate.sv", "rtl/ld_deal.sv", "rtl/st_gather.sv", "rtl/st_rotate.sv", "rtl/st_link.sv", "rtl/vlsu_tile.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "vecoff"]
reason = "outside pins into vlsu_reset_sync, which asserts asynchronously and releases on the second edge of its clock"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_iso_req", "pwr_vec_rst_n"]
reason = "outside pins from the chip's power controller, each into its own vlsu_sync"

[[crossing]]
scheme = "synchroniser"
from = ["ring_req", "ring_count_en"]
modes = ["func", "vecoff"]
reason = "request of the four-phase ring handshake, and CTRL.count_en as a level, into vlsu_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["ring_ack"]
modes = ["func", "vecoff"]
reason = "acknowledge of the four-phase ring handshake into vlsu_sync on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["ring_req_index", "ring_req_write", "ring_req_data"]
modes = ["func", "vecoff"]
reason = "request fields, held while req is high and taken on clk only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["ring_rsp_data"]
modes = ["func", "vecoff"]
reason = "read value, held while ack is high and taken on ring_clk only under the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's two chains are stitched by location after global placement, and the tiles' chains reach scan_out through their clamps, so scan_out is tied low in the RTL"

# GENERATED FILES
[[rebuilt]]
committed = "signoff/vlsu_top_power.toml"
built = "build/vlsu_top/power_sources.toml"
