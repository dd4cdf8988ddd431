# Top level, scan shift mode

# scan clock on each clock port
create_clock -name scan_clk_core -period 10000 [get_ports core_clk]
set lane_clocks {}
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name scan_clk_lane$lane -period 10000 [get_ports "lane_clk\[$lane\]"]
  lappend lane_clocks scan_clk_lane$lane
}
create_clock -name scan_clk_ahb -period 10000 [get_ports ahb_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk_*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk_*]

# Hold scan enable high, so that every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode high, so that the reset ports bypass the reset synchronizers as they do under test.
set_case_analysis 1 [get_ports test_mode]
# The tester keeps the asynchronous resets released while the chains shift. Through the test mode
# bypass a reset port would otherwise reach the data input of every register with a reset.
set_case_analysis 1 [get_ports {core_rst_n lane_rst_n[*]}]

# ports and crossings
set core_clock scan_clk_core
set ahb_clock scan_clk_ahb
source [file join [file dirname [info script]] unimak_pcs_common.sdc]
