# Lane partition, functional mode

# core clock, read side
create_clock -name core_clk -period 941.17 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# lane clock, write side
create_clock -name lane_clk -period 3102.7 [get_ports lane_clk]
set_clock_uncertainty -setup 90 [get_clocks lane_clk]
set_clock_uncertainty -hold 8 [get_clocks lane_clk]

# Hold scan enable low in mission mode, so that every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode low, so that the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]

# ports and crossings
set core_clock core_clk
set lane_clock lane_clk
source [file join [file dirname [info script]] unimak_lane_common.sdc]
