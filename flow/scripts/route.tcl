# Global and detailed routing

source [file join [file dirname [info script]] stage_common.tcl]

# Port budgets count from the built tree.
set ::clock_tree_built 1
load_stage 4_cts.odb
set_propagated_clock [all_clocks]

set reports $level_dir/reports
file mkdir $reports

# route signals on M2 to M5 and clocks on M4 and M5
source $::env(PLATFORM_DIR)/fastroute.tcl
set route_layers [file join [file dirname [info script]] .. $design route_layers.tcl]
if { [file exists $route_layers] } {
  source $route_layers
}
pin_access
set iterations [expr { [info exists ::env(ROUTE_CONGESTION_ITERATIONS)] ? $::env(ROUTE_CONGESTION_ITERATIONS) : 30 }]
global_route -congestion_iterations $iterations -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

# Hold the registers and the clock tree where they are while repair cells are legalized, so
# that the clock wires that hold repair was timed against are not routed again.
set held {}
foreach cell [[ord::get_db_block] getInsts] {
  set clocked [regexp {^(SDFH|DFF|ICG)} [[$cell getMaster] getName]]
  foreach pin [$cell getITerms] {
    if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK" } {
      set clocked 1
    }
  }
  if { $clocked && [$cell getPlacementStatus] eq "PLACED" } {
    $cell setPlacementStatus LOCKED
    lappend held $cell
    set held_master($cell) [[$cell getMaster] getName]
  }
}
puts "route: [llength $held] registers and clock cells held in place"

# A level that repairs with a wider setup margin (ROUTE_SETUP_MARGIN) may resize held
# registers, and lets those move in legalization, since a locked cell that grew overlaps its
# neighbours (run pcs_009).
proc free_resized { } {
  if { ![info exists ::env(ROUTE_SETUP_MARGIN)] } {
    return
  }
  set freed 0
  foreach cell $::held {
    if { [$cell getPlacementStatus] eq "LOCKED" && [[$cell getMaster] getName] ne $::held_master($cell) } {
      $cell setPlacementStatus PLACED
      incr freed
    }
  }
  puts "route: $freed resized registers and clock cells free to move"
}

# A level may leave the few edges that repair cells overflow in the incremental global routes to
# the detailed router (ROUTE_ALLOW_CONGESTION): on the top's 6:1 outline the incremental route
# after timing repair stopped the stage (GRT-0116, run pcs_026) where the first global route had
# none.
set allow_congestion {}
if { [info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION) } {
  set allow_congestion -allow_congestion
}

# Repair slew, capacitance and fanout on the routed wires. A level may keep a margin
# (ROUTE_SLEW_MARGIN, percent) where extraction gives more slew than the global-route estimate.
estimate_parasitics -global_routing
if { [info exists ::env(ROUTE_SLEW_MARGIN)] } {
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN) -verbose
} else {
  repair_design -verbose
}
global_route -start_incremental
free_resized
detailed_placement
global_route -end_incremental {*}$allow_congestion -congestion_report_file $reports/5_1_grt_congestion_design.rpt

# Repair setup, then hold at both corners. A level may set a wider setup margin
# (ROUTE_SETUP_MARGIN) where extraction takes more than 10 ps from the global-route estimate.
estimate_parasitics -global_routing
set setup_margin 10
if { [info exists ::env(ROUTE_SETUP_MARGIN)] } {
  set setup_margin $::env(ROUTE_SETUP_MARGIN)
}

# A level may let timing repair move the held cells (ROUTE_REPAIR_UNLOCKED): on the top's 6:1
# outline a repair move relocated a held register and stopped the stage (ODB-0359, run
# pcs_021). They are held again, where they ended up, for the legalization that follows.
set unlocked [expr { [info exists ::env(ROUTE_REPAIR_UNLOCKED)] && $::env(ROUTE_REPAIR_UNLOCKED) }]
if { $unlocked } {
  foreach cell $held {
    if { [$cell getPlacementStatus] eq "LOCKED" } {
      $cell setPlacementStatus PLACED
      lappend relock $cell
    }
  }
}
repair_timing -setup -setup_margin $setup_margin -verbose
# Setup repair may size cells down and remove buffers, which can leave a small driver on a long
# wire; on the routed database of run pcs_026 an AO21x1 drove 37 fF with 594 ps of slew, and no
# slew repair had run after setup repair. A level may repair slew, capacitance and fanout again
# on the repaired netlist, before hold repair (ROUTE_REDESIGN); the violations before and after
# are reported.
if { [info exists ::env(ROUTE_REDESIGN)] && $::env(ROUTE_REDESIGN) } {
  puts "route: after setup repair [sta::max_slew_violation_count] slew,\
[sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations"
  if { [info exists ::env(ROUTE_SLEW_MARGIN)] } {
    repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN) -verbose
  } else {
    repair_design -verbose
  }
  puts "route: after the second design repair [sta::max_slew_violation_count] slew,\
[sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations"
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 10 -verbose
if { $unlocked } {
  foreach cell $relock {
    if { [[$cell getMaster] getName] eq $held_master($cell) } {
      $cell setPlacementStatus LOCKED
    }
  }
}
global_route -start_incremental
free_resized
detailed_placement
global_route -end_incremental {*}$allow_congestion -congestion_report_file $reports/5_1_grt_congestion_timing.rpt
foreach cell $held {
  $cell setPlacementStatus PLACED
}
check_placement -verbose

# report clocks and slack of every path group at each corner
estimate_parasitics -global_routing
set slack_report $reports/5_1_grt_slack.rpt
file delete $slack_report
foreach corner $::env(FLOW_CORNERS) {
  puts "route: clocks and worst paths at $corner after global route"
  report_clock_latency -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1 >> $slack_report
  report_checks -path_delay min_max -group_path_count 1 -format end -scenes $corner -digits 1
  report_checks -path_delay min_max -group_path_count 1 -format end -scenes $corner -digits 1 >> $slack_report
}
report_tns
report_design_area
write_db $level_dir/5_1_grt.odb

# detailed routing, with the repair of the router's last violations
source [file join [file dirname [info script]] detail_route.tcl]
