# Placed design report

source [file join [file dirname [info script]] stage_common.tcl]

# functional mode exactly as sign-off reads it
read_libraries
read_db $level_dir/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set reports $level_dir/reports
file mkdir $reports
estimate_parasitics -placement

# worst paths and slack of each path group at the slow corner
set timing $reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields { slew cap fanout } -digits 1 > $timing
report_checks -path_delay min -group_path_count 1 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

set summary [open $reports/3_place_summary.txt w]
puts $summary "# Placed timing of $design at $::env(FLOW_CORNERS) corner, written by flow/scripts/place_report.tcl"
puts $summary [format "%-16s %10s %12s %10s" path_group wns_ps tns_ps failing]
set groups {}
foreach clock [all_clocks] {
  lappend groups [get_property $clock name]
}
foreach name [concat $groups {{path delay}}] {
  set worst [find_timing_paths -path_group [list $name] -path_delay max -group_path_count 1]
  set wns [expr { [llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none" }]
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_group [list $name] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
    set tns [expr { $tns + [get_property $path slack] }]
    incr failing
  }
  puts $summary [format "%-16s %10s %12.1f %10d" [string map {" " _} $name] $wns $tns $failing]
  puts "place report: $name wns $wns ps, tns [format %.1f $tns] ps, $failing failing endpoints"
}

# cells, area and utilization
set cells 0
set slvt 0
foreach cell [[ord::get_db_block] getInsts] {
  set master [$cell getMaster]
  if { [$master isCore] && ![string match TAPCELL* [$master getName]] } {
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
}

# Utilization of the level's own region: its cells, taps and SRAMs over the core less the
# partitions placed in it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
set sram_area 0.0
set partition_area 0.0
set tap_area 0.0
foreach cell [$block getInsts] {
  set master [$cell getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master getName] eq $::env(SRAM_MASTER) } {
    set sram_area [expr { $sram_area + $area }]
  } elseif { [$master isBlock] } {
    set partition_area [expr { $partition_area + $area }]
  } elseif { [string match TAPCELL* [$master getName]] } {
    set tap_area [expr { $tap_area + $area }]
  }
}
set cell_area [std_cell_area]
set utilization [expr { 100.0 * ($cell_area + $tap_area + $sram_area) / ($core_area - $partition_area) }]
puts $summary "cells $cells"
puts $summary "slvt_cells $slvt ([format %.1f [expr { 100.0 * $slvt / $cells }]]%)"
puts $summary "std_cell_area_um2 [format %.1f $cell_area]"
puts $summary "region_utilization_pct [format %.1f $utilization]"
close $summary
puts "place report: region utilization [format %.1f $utilization]%"
report_design_area
puts "place report: $cells cells, $slvt SLVT ([format %.1f [expr { 100.0 * $slvt / $cells }]]%)"

# picture of the placement
save_image -width 2400 $level_dir/3_place.png

# Measure congestion by a global route that is not kept. A few rounds show where it overflows,
# and more only spend time at this stage.
source $::env(PLATFORM_DIR)/fastroute.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $reports/3_place_congestion.rpt -allow_congestion \
  -congestion_iterations 3 -verbose
