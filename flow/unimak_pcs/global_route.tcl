# Top level global route

source [file join [file dirname [info script]] .. scripts stage_common.tcl]
load_stage 3_place.odb

set reports $level_dir/reports
file mkdir $reports

# route with the platform's adjustments on every layer the top owns
source $::env(PLATFORM_DIR)/fastroute.tcl
set route_layers [file join [file dirname [info script]] route_layers.tcl]
if { [file exists $route_layers] } {
  source $route_layers
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file delete -force $reports/5_1_congestion.rpt
global_route -congestion_report_file $reports/5_1_congestion.rpt -allow_congestion -verbose
set guides $level_dir/5_1_grt.guide
write_guides $guides

# demand and supply across the cuts, the modules behind them and the overflow
set congestion_report $reports/5_1_congestion.rpt
source [file join [file dirname [info script]] cut_table.tcl]

# timing with the routed wire lengths
estimate_parasitics -global_routing
report_wns
report_tns
set timing $reports/5_1_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields { slew cap fanout } -digits 1 > $timing
set groups [lmap clock [all_clocks] { get_property $clock name }]
foreach group [concat $groups {{path delay}}] {
  set worst [find_timing_paths -path_group [list $group] -path_delay max]
  if { [llength $worst] } {
    puts "global route: $group wns [format %.1f [get_property [lindex $worst 0] slack]] ps"
  }
}

save_stage 5_1_grt.odb
