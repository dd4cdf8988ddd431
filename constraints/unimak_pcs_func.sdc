# Top level, functional mode

# core clock
create_clock -name core_clk -period 941.17 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# lane clocks, one for each SerDes
set lane_clocks {}
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name lane_clk$lane -period 3102.7 [get_ports "lane_clk\[$lane\]"]
  lappend lane_clocks lane_clk$lane
}
set_clock_uncertainty -setup 90 [get_clocks $lane_clocks]
set_clock_uncertainty -hold 8 [get_clocks $lane_clocks]

# AHB clock
create_clock -name ahb_clk -period 4000 [get_ports ahb_clk]
set_clock_uncertainty -setup 100 [get_clocks ahb_clk]
set_clock_uncertainty -hold 8 [get_clocks ahb_clk]

# Hold scan enable low in mission mode, so that every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode low, so that the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]

# ports and crossings
set core_clock core_clk
set ahb_clock ahb_clk
source [file join [file dirname [info script]] unimak_pcs_common.sdc]
