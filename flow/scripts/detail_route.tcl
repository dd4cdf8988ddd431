# Detailed routing of a globally routed, repaired database (sourced by route.tcl)
#
# A level may end the router's iterations early (ROUTE_END_ITERATION) and repair the violations
# left in ROUTE_VIOLATION_REPAIRS rounds (flow/scripts/route_repair.tcl). On the top's 6:1
# outline one M3 spacing violation between a signal wire and a VDD via stack stood from the
# router's 21st iteration to its 60th, and its stubborn-tile passes took up to an hour each
# (run pcs_026).

# Fill the rows ahead of detailed routing, so that the router sees the decap cells. Decaps
# added after routing can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

set end_iteration {}
if { [info exists ::env(ROUTE_END_ITERATION)] } {
  set end_iteration [list -droute_end_iter $::env(ROUTE_END_ITERATION)]
}
detailed_route \
  -output_drc $reports/5_route_drc.rpt \
  -output_maze $reports/5_route_maze.log \
  -drc_report_iter_step 5 \
  {*}$end_iteration \
  -verbose 1

# The repair rounds run in a session of their own, on the database saved here: in the clean make
# signoff of 56d7f45 (run pcs_027) a rip-up in the route session left the same violation twice,
# and the same rip-up in a fresh session from the saved database cleared it in a minute.
set drc_count [drt::detailed_route_num_drvs]
set rounds [expr { [info exists ::env(ROUTE_VIOLATION_REPAIRS)] ? $::env(ROUTE_VIOLATION_REPAIRS) : 0 }]
puts "route: $drc_count router DRC violations after detailed routing"
if { $drc_count > 0 && $rounds > 0 } {
  write_db $level_dir/5_route_unrepaired.odb
  file delete $level_dir/5_route.odb
  set ::env(ROUTE_REPAIR_INPUT) 5_route_unrepaired.odb
  exec [info nameofexecutable] -no_init -exit -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] route_repair.tcl] >@ stdout 2>@ stderr
  if { ![file exists $level_dir/5_route.odb] } {
    error "route: the repair session wrote no 5_route.odb"
  }
  return
}

# Every net must be routed and the router's checker must be clean. Otherwise the database is
# kept apart for a look, and the stage fails.
if { $drc_count > 0 || ![design_is_routed] } {
  write_db $level_dir/5_route_failed.odb
  error "route: $drc_count DRC violations or unrouted nets, see $level_dir/5_route_failed.odb"
}

save_stage 5_route.odb
