# Top level, both modes

# drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The packet buffer macro has a typical view only, so its delays carry 10% each way instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival $core_clock]
set ahb_arrival [at_mean_arrival $ahb_clock]

# lane data, each lane against its own lane_clk pin
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_bits {}
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend lane_bits "lane_rxd\[$bit\]"
  }
  set_input_delay -clock [lindex $lane_clocks $lane] -max 1100 [get_ports $lane_bits]
  set_input_delay -clock [lindex $lane_clocks $lane] -min 0 [get_ports $lane_bits]
}

# packet stream to the fabric
set packet_outputs [get_ports {pkt_valid pkt_sop pkt_eop pkt_bytes[*] pkt_crc_err pkt_data[*]}]
set_output_delay {*}$core_arrival -max 470 $packet_outputs
set_output_delay {*}$core_arrival -min 0 $packet_outputs
set_input_delay {*}$core_arrival -max 520 [get_ports pkt_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports pkt_ready]

# control symbols to the link layer
set symbol_outputs [get_ports {csym_valid csym_data[*]}]
set_output_delay {*}$core_arrival -max 420 $symbol_outputs
set_output_delay {*}$core_arrival -min 0 $symbol_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$ahb_arrival -max 1600 $ahb_inputs
set_input_delay {*}$ahb_arrival -min 0 $ahb_inputs
set_output_delay {*}$ahb_arrival -max 1600 $ahb_outputs
set_output_delay {*}$ahb_arrival -min 0 $ahb_outputs

# Scan chains, 40% of their clock's period outside. A partition's chain shows its clock only through the
# partition's timing view. Without the view no path leaves the port, so the core clock then stands in
# and constrains nothing.
source [file join [file dirname [info script]] unimak_scan_ports.tcl]
constrain_scan_ports 0.4 $core_clock

# AHB request into the core. The bound is 900 ps less 300 ps of AHB clock insertion, so the flow
# repairs each bit against the requirement itself.
set_max_delay -ignore_clock_latency 600 -to [get_pins {*u_request_sync*stage1*/D}]
# The first synchronizer stage has no hold requirement on the request.
set_false_path -hold -to [get_pins {*u_request_sync*stage1*/D}]

# Held address and write flag, sampled by the core only after the request has been synchronized.
# Bounded like the request, at 900 ps less 300 ps of AHB clock insertion.
set_max_delay -ignore_clock_latency 600 -from [get_cells {*u_ahb*held_addr* *u_ahb*held_write*}] -to [get_clocks $core_clock]
# The held address stays still while the core samples it, so it has no hold requirement.
set_false_path -hold -from [get_cells {*u_ahb*held_addr* *u_ahb*held_write*}] -to [get_clocks $core_clock]

# Acknowledge into the AHB clock. The bound is 900 ps less 600 ps of core clock insertion.
set_max_delay -ignore_clock_latency 300 -to [get_pins {*u_ack_sync*stage1*/D}]
# The first synchronizer stage has no hold requirement on the acknowledge.
set_false_path -hold -to [get_pins {*u_ack_sync*stage1*/D}]

# Held read data, sampled by the bridge only after the acknowledge has been synchronized. Bounded
# like the acknowledge, at 900 ps less 600 ps of core clock insertion.
set_max_delay -ignore_clock_latency 300 -from [get_cells {*u_counters*held_rdata*}] -to [get_clocks $ahb_clock]
# The held read data stays still while the bridge samples it, so it has no hold requirement.
set_false_path -hold -from [get_cells {*u_counters*held_rdata*}] -to [get_clocks $ahb_clock]

# Core reset port into the top's reset synchronizers, bounded at 900 ps.
set_max_delay -ignore_clock_latency 900 -from [get_ports core_rst_n]
# Reset ports to the partitions' reset pins. Each partition bounds its own part at 500 ps, so 400 ps
# here keeps the 900 ps bound flat. core_rst_n runs from the north centre to the partitions at both
# ends of the die.
set_max_delay -ignore_clock_latency 400 -from [get_ports {core_rst_n lane_rst_n[*]}] -to [get_pins {u_lane_*/core_rst_n u_lane_*/lane_rst_n}]
# Reset assertion is asynchronous and release is synchronized, so the ports have no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n[*]}]
