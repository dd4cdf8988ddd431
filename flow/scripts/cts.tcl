# Clock trees and post-tree repair

source [file join [file dirname [info script]] stage_common.tcl]

load_stage 3_place.odb

set reports $level_dir/reports
file mkdir $reports

# A level whose clock gates drive registers spread far apart clones them first
# (CLOCK_GATE_MAX_SPAN in its settings).
if { [info exists ::env(CLOCK_GATE_MAX_SPAN)] } {
  source [file join [file dirname [info script]] clone_clock_gates.tcl]
  clone_clock_gates $::env(CLOCK_GATE_MAX_SPAN)
  global_connect
  detailed_placement
}

# Estimate clock wires on M5, where the trunks run, in place of the platform's average.
set_wire_rc -clock -layer M5

# Build both trees from SLVT buffers. In RVT the lane tree took 280 ps at SS, and every
# capture register of lane_rxd needs as much hold delay as its clock insertion. Clock nets
# keep the default rule: M4 and M5 allow no width between 24 and 120 nm, and double spacing
# alone left 722 router violations after two passes against 509 without, in five times the time.
repair_clock_inverters

# A level with a scripted trunk (CLOCK_TRUNK, the clock that it carries) builds the trunk and
# runs the tree builder below it in its own script.
if { [info exists ::env(CLOCK_TRUNK)] } {
  source [file join [file dirname [info script]] clone_clock_gates.tcl]
  source [file join [file dirname [info script]] .. $design clock_trunk.tcl]
} else {
  clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list { BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL } \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none
}
report_cts -out_file $reports/4_cts_tree.rpt

# legalize the clock buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# report the trees at each corner
set tree_report $reports/4_cts_clocks.rpt
file delete $tree_report
foreach corner $::env(FLOW_CORNERS) {
  puts "cts: clock latency at $corner"
  report_clock_latency -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1 >> $tree_report
}

# Read the constraints again, so that the port budgets count from the built tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair setup, then hold at both corners
repair_design -verbose
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose

# Free the delay cells for hold repair, because each lane_rxd bit needs about 190 ps at SS.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 10 -verbose

# legalize the repair
detailed_placement
check_placement -verbose

# report slack of every path group at each corner
set slack_report $reports/4_cts_slack.rpt
file delete $slack_report
foreach corner $::env(FLOW_CORNERS) {
  puts "cts: worst paths at $corner"
  report_checks -path_delay min_max -group_path_count 1 -format end -scenes $corner -digits 1
  report_checks -path_delay min_max -group_path_count 1 -format end -scenes $corner -digits 1 >> $slack_report
}
report_tns
report_design_area

save_stage 4_cts.odb
