include = "signoff/unimak_lane.limits.toml"
design = "designs/unimak_lane.json"

# The locked cells figure is twice the planned size of 8,000 cells. The synthesized netlist is held to
# 1.5 times the planned size.
[limits]
size_ratio = 0.75

[files]
synth = "build/unimak_lane/1_synth.v"
odb = "build/unimak_lane/6_final.odb"
gds = "build/unimak_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/unimak_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/unimak_lane_shift.sdc"]

# Port budgets, split with the top along its floorplan
[[timing.port]]
name = ["lane_rxd*"]
input_ns = [0.0, 1.10]
against = "pin"

[[timing.port]]
name = ["rd_en", "rd_aligned"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = ["eb_avail", "eb_head_align", "cw_*", "lane_up", "evt_*"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_eb_write.wr_ptr*"]
reason = "Gray write pointer into the core through u_wr_ptr_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb_read.rd_ptr*"]
reason = "Gray read pointer into the lane domain through u_rd_ptr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_eb_storage.*"]
reason = "buffer entries are read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_events.event_toggle*"]
reason = "error events cross as toggles, one synchronizer bit each"

[[crossing]]
scheme = "synchroniser"
from = ["u_descrambler.seeded"]
reason = "lane status level into the core"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each with a reset synchronizer in both domains"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"
