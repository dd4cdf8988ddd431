# Lane partition, both modes

# drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival $core_clock]

# Lane data, timed against the lane_clk pin. The top's south strip buffers data and clock alike, so the
# port budget holds at the partition's pins.
set_input_delay -clock $lane_clock -max 1100 [get_ports {lane_rxd[*]}]
set_input_delay -clock $lane_clock -min 0 [get_ports {lane_rxd[*]}]

# reader controls from the top's centre
set_input_delay {*}$core_arrival -max 600 [get_ports {rd_en rd_aligned}]
set_input_delay {*}$core_arrival -min 0 [get_ports {rd_en rd_aligned}]

# flags, codewords, status and events to the top's band
set north_outputs [get_ports {eb_avail eb_head_align cw_* lane_up evt_*}]
set_output_delay {*}$core_arrival -max 550 $north_outputs
set_output_delay {*}$core_arrival -min 0 $north_outputs

# scan chains, 40% of their clock's period outside
source [file join [file dirname [info script]] unimak_scan_ports.tcl]
constrain_scan_ports 0.4

# Gray write pointer, lane to core. The bound is 900 ps from the lane clock pin at the top less 400 ps of
# lane clock insertion, so the flow repairs each bit against the requirement itself.
set_max_delay -ignore_clock_latency 500 -to [get_pins {*u_wr_ptr_sync*stage1*/D}]
# The first synchronizer stage has no hold requirement on the write pointer.
set_false_path -hold -to [get_pins {*u_wr_ptr_sync*stage1*/D}]

# Gray read pointer, core to lane. The bound is 900 ps less 600 ps of core clock insertion.
set_max_delay -ignore_clock_latency 300 -to [get_pins {*u_rd_ptr_sync*stage1*/D}]
# The first synchronizer stage has no hold requirement on the read pointer.
set_false_path -hold -to [get_pins {*u_rd_ptr_sync*stage1*/D}]

# Buffer storage into the core read multiplexer. An entry is read only behind the synchronized write
# pointer, at least two core cycles after its write, so the path needs a bound and no cycle relation.
set_max_delay -ignore_clock_latency 900 -from [get_cells {*u_eb_storage*entry_bits*}] -to [get_clocks $core_clock]
# Storage bits hold still while the core reads them, so they have no hold requirement.
set_false_path -hold -from [get_cells {*u_eb_storage*entry_bits*}] -to [get_clocks $core_clock]

# Event toggles and the seeded level into their synchronizers, one bit each, bounded at 900 ps.
set_max_delay -ignore_clock_latency 900 -to [get_pins {*u_event_sync*stage1*/D *u_ready_sync*stage1*/D}]
# The first synchronizer stages have no hold requirement on events and status.
set_false_path -hold -to [get_pins {*u_event_sync*stage1*/D *u_ready_sync*stage1*/D}]

# Reset ports into the reset synchronizers of both domains. The 900 ps bound is split into 400 ps across
# the top and 500 ps inside the partition, so it holds flat. The partition's paths take under 100 ps
# (run lane_001), while core_rst_n crosses half the die at the top, which missed 300 ps by 35.4 ps at
# global route (run pcs_005).
set_max_delay -ignore_clock_latency 500 -from [get_ports {core_rst_n lane_rst_n}]
# Reset assertion is asynchronous and release is synchronized, so the ports have no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]
