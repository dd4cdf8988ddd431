# Detailed routing of a globally routed, repaired database (sourced by route.tcl)
#
# A level may end the router's iterations early (ROUTE_END_ITERATION) and rip up and route again
# the signal nets of the violations left (ROUTE_VIOLATION_REPAIRS rounds). On the top's 6:1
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

# The signal nets named in a router DRC report. A report line that names no net, or a
# violation with no signal net, stops the stage, since ripping nothing repairs nothing.
proc violation_nets { report } {
  set nets {}
  set source [open $report]
  set violations 0
  foreach line [split [read $source] \n] {
    if { [regexp {^violation type:} $line] } {
      incr violations
    } elseif { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      set found 0
      foreach item [regexp -all -inline {\S+} $sources] {
        if { ![regexp {^net:(.+)$} $item -> name] } {
          continue
        }
        # the report writes the database's name, escapes included
        set net [[ord::get_db_block] findNet $name]
        if { $net eq "NULL" } {
          set name [string map {\\ {}} $name]
          set net [[ord::get_db_block] findNet $name]
        }
        if { $net eq "NULL" } {
          close $source
          error "route: net $name of $report is not in the database"
        }
        if { [$net getSigType] in {POWER GROUND} } {
          continue
        }
        set found 1
        if { $name ni $nets } {
          lappend nets $name
        }
      }
      if { !$found } {
        close $source
        error "route: a violation in $report has no signal net: $line"
      }
    }
  }
  close $source
  if { $violations == 0 } {
    error "route: no violation read from $report"
  }
  return $nets
}

set drc_count [drt::detailed_route_num_drvs]
set rounds [expr { [info exists ::env(ROUTE_VIOLATION_REPAIRS)] ? $::env(ROUTE_VIOLATION_REPAIRS) : 0 }]
for { set round 1 } { $drc_count > 0 && $round <= $rounds } { incr round } {
  set nets [violation_nets $reports/5_route_drc.rpt]
  file copy -force $reports/5_route_drc.rpt $reports/5_route_drc_before_repair_$round.rpt
  puts "route: repair round $round rips up and routes again [llength $nets] nets of $drc_count violations: $nets"
  foreach name $nets {
    odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
  }
  detailed_route \
    -output_drc $reports/5_route_drc.rpt \
    -output_maze $reports/5_route_maze.log \
    {*}$end_iteration \
    -verbose 1
  set drc_count [drt::detailed_route_num_drvs]
}

# Every net must be routed and the router's checker must be clean. Otherwise the database is
# kept apart for a look, and the stage fails.
puts "route: $drc_count router DRC violations"
if { $drc_count > 0 || ![design_is_routed] } {
  write_db $level_dir/5_route_failed.odb
  error "route: $drc_count DRC violations or unrouted nets, see $level_dir/5_route_failed.odb"
}

save_stage 5_route.odb
