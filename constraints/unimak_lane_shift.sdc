# Lane partition, scan shift mode

# scan clock on each clock port
create_clock -name scan_clk_core -period 10000 [get_ports core_clk]
create_clock -name scan_clk_lane -period 10000 [get_ports lane_clk]
set_clock_uncertainty -setup 100 [get_clocks {scan_clk_core scan_clk_lane}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk_core scan_clk_lane}]

# Hold scan enable high, so that every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode high, so that the reset ports bypass the reset synchronizers as they do under test.
set_case_analysis 1 [get_ports test_mode]
# The tester keeps both resets released while the chains shift. Through the test mode bypass a reset port
# would otherwise reach the data input of every register with a reset.
set_case_analysis 1 [get_ports {core_rst_n lane_rst_n}]

# ports and crossings
set core_clock scan_clk_core
set lane_clock scan_clk_lane
source [file join [file dirname [info script]] unimak_lane_common.sdc]
