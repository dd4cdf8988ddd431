# Final database, parasitics and reports

source [file join [file dirname [info script]] stage_common.tcl]

set ::clock_tree_built 1
# the routed database, or a level's ECO of it (FINAL_INPUT)
if { [info exists ::env(FINAL_INPUT)] } {
  load_stage $::env(FINAL_INPUT)
} else {
  load_stage 5_route.odb
}
set_propagated_clock [all_clocks]

set reports $level_dir/reports
file mkdir $reports

# connect the repair and fill cells to the supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Write the database and the DEF ahead of extraction, which drops the router's patches.
write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
set physical [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)]
write_verilog -remove_cells $physical $level_dir/6_final.v

# extract, then time each corner with its own annotation
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/6_final.spef
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $level_dir/6_final.spef
}

# report slack, clocks and electrical limits at each corner
set final_report $reports/6_final.rpt
file delete $final_report
foreach corner $::env(FLOW_CORNERS) {
  puts "finish: worst paths at $corner"
  report_checks -path_delay min_max -group_path_count 1 -format end -scenes $corner -digits 1
  report_checks -path_delay min_max -group_path_count 1 -format end -scenes $corner -digits 1 >> $final_report
  report_checks -path_delay min_max -group_path_count 3 -scenes $corner -fields { slew cap fanout } \
    -digits 1 >> $final_report
  report_clock_latency -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1 >> $final_report
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $final_report
report_design_area
report_design_area >> $final_report

# count cells and SLVT cells
set cells 0
set slvt 0
foreach cell [[ord::get_db_block] getInsts] {
  set master [[$cell getMaster] getName]
  if { [lsearch -exact $physical $master] < 0 } {
    incr cells
    if { [string match *_SL $master] } {
      incr slvt
    }
  }
}
set cell_line "cells $cells, SLVT $slvt ([format %.1f [expr { 100.0 * $slvt / $cells }]]%)"
puts "finish: $cell_line"
set summary [open $final_report a]
puts $summary $cell_line
close $summary

# picture of the routed partition
save_image -width 1600 $level_dir/6_final.png
