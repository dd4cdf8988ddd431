include = "signoff/unimak_pcs.limits.toml"
design = "designs/unimak_pcs.json"

# The top runs several tools on the whole port, so every time-out is stretched.
patience = 4

# The partition's views, which an early run may take from another build with -D lane_views=...
[vars]
lane_views = "build/unimak_lane/views"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The locked cells figure is twice the planned size of 17,000 cells. The synthesized netlist is held to
# 1.5 times the planned size.
[limits]
size_ratio = 0.75

[files]
synth = "build/unimak_pcs/1_synth.v"
odb = "build/unimak_pcs/6_final.odb"
gds = "build/unimak_pcs/6_final.gds"

[[macro]]
name = "unimak_lane"
lef = "$lane_views/unimak_lane.lef"
gds = "$lane_views/unimak_lane.gds"
lib = { slow = "$lane_views/unimak_lane_slow.lib", typical = "$lane_views/unimak_lane_typical.lib", fast = "$lane_views/unimak_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/unimak_pcs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/unimak_pcs_shift.sdc"]

# Port budgets in shift mode, the functional figures against the scan clocks. The lane clocks reach no
# register of the top's own, so the lane inputs count from the pin edge here as in functional mode.
[[timing.port]]
name = ["lane_rxd*"]
modes = ["shift"]
input_ns = [0.0, 1.10]

[[timing.port]]
name = ["pkt_ready"]
modes = ["shift"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = ["pkt_*"]
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["csym_*"]
modes = ["shift"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["ahb_h*"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Scan ports, in both modes against the clock of their chain
[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 40]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["*u_ahb.request_level"]
reason = "AHB request level into the core through u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["*u_ahb.held_addr*", "*u_ahb.held_write"]
reason = "held address and write flag, sampled once the request is synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["*u_counters.ack_level"]
reason = "acknowledge level into the AHB clock through u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["*u_counters.held_rdata*"]
reason = "held read data, sampled once the acknowledge is synchronized"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane_rst_n"]
to = ["u_lane_*"]
modes = ["func"]
reason = "asynchronous reset ports into the partitions, whose own sign-off checks the reset synchronizers inside"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset port into the top's reset synchronizers in the core and AHB domains"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

# Ports that the interface leaves without function
[[allow]]
what = "unread_input"
names = ["ahb_hwdata", "ahb_htrans[0]"]
reason = "a write of any value clears a counter and every other register is read-only, so the write data is never read; htrans[1] alone tells an active transfer (NONSEQ or SEQ) from IDLE or BUSY"

[[allow]]
what = "constant_output"
names = ["pkt_bytes[0]", "pkt_bytes[1]", "pkt_bytes[2]", "ahb_hrdata[17]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[25]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "pkt_bytes is 0, 8 or 16, so its low three bits are always 0; these read-data bits are 0 in every register of the register map (ID 0x554D0100 among them)"
