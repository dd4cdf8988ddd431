# Repair of the detailed router's last violations, in a session of its own
#
# Run by flow/scripts/detail_route.tcl on the database that it saved (ROUTE_REPAIR_INPUT) when
# violations are left and the level sets ROUTE_VIOLATION_REPAIRS. It writes 5_route.odb when the
# database is clean and fully routed, 5_route_failed.odb and an error otherwise.

source [file join [file dirname [info script]] stage_common.tcl]

read_db $level_dir/$::env(ROUTE_REPAIR_INPUT)
set reports $level_dir/reports

set end_iteration {}
if { [info exists ::env(ROUTE_END_ITERATION)] } {
  set end_iteration [list -droute_end_iter $::env(ROUTE_END_ITERATION)]
}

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

# The cells on a violation's signal nets within a micron of it, each with the way that leads away
# from it (-1 west, 1 east).
proc violation_cells { report } {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 1.0]
  set cells [dict create]
  set source [open $report]
  set lines [split [read $source] \n]
  close $source
  set names {}
  foreach line $lines {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      set names [regexp -all -inline {net:\S+} $sources]
    } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1] } {
      set x [ord::microns_to_dbu [expr { ($x0 + $x1) / 2.0 }]]
      set y [ord::microns_to_dbu [expr { ($y0 + $y1) / 2.0 }]]
      foreach item $names {
        set name [string range $item 4 end]
        set net [$block findNet $name]
        if { $net eq "NULL" } {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
          continue
        }
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set box [$inst getBBox]
          if { [$box xMin] - $reach <= $x && $x <= [$box xMax] + $reach \
            && [$box yMin] - $reach <= $y && $y <= [$box yMax] + $reach } {
            lassign [$iterm getAvgXY] found px py
            dict set cells [$inst getName] [expr { $px >= $x ? 1 : -1 }]
          }
        }
      }
    }
  }
  return $cells
}

# Move the cells next to the violations by four sites away from them, legalize them with every
# other cell held and take up the wires of all their nets. The router routes them again within
# the global route's guides, which a move of four sites keeps.
proc nudge_cells { cells } {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set step [expr { 4 * [$site getWidth] }]
  remove_fillers
  set moved {}
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $cells [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  dict for { name way } $cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set before($name) $x
    $inst setLocation [expr { $x + $way * $step }] $y
    lappend moved $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $moved {
    set x [lindex [$inst getLocation] 0]
    if { $x == $before([$inst getName]) } {
      error "route: [$inst getName] could not be moved off its violation"
    }
    puts "route: moved [$inst getName] by [ord::dbu_to_microns [expr { $x - $before([$inst getName]) }]] um"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
}

# A first round routes the violations' nets again where they are. A later round moves the
# cells next to them: in the clean make signoff of 56d7f45 the one violation of run pcs_026, a
# register's D pin beside a VDD via stack from M2 to M5, came back in both rounds of the route
# session. The report of the route session is the first round's input.
set rounds $::env(ROUTE_VIOLATION_REPAIRS)
set drc_count -1
for { set round 1 } { $drc_count != 0 && $round <= $rounds } { incr round } {
  set nets [violation_nets $reports/5_route_drc.rpt]
  file copy -force $reports/5_route_drc.rpt $reports/5_route_drc_before_repair_$round.rpt
  if { $round == 1 } {
    puts "route repair: round $round rips up and routes again [llength $nets] nets: $nets"
    foreach name $nets {
      set net [[ord::get_db_block] findNet $name]
      if { $net eq "NULL" } {
        set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
      }
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  } else {
    set cells [violation_cells $reports/5_route_drc.rpt]
    if { [dict size $cells] == 0 } {
      error "route repair: no cell found next to the violations of $reports/5_route_drc.rpt"
    }
    puts "route repair: round $round moves [dict size $cells] cells next to the violations"
    nudge_cells $cells
  }
  detailed_route \
    -output_drc $reports/5_route_drc.rpt \
    -output_maze $reports/5_route_maze.log \
    {*}$end_iteration \
    -verbose 1
  set drc_count [drt::detailed_route_num_drvs]
  puts "route repair: $drc_count router DRC violations after round $round"
}

# Every net must be routed and the router's checker must be clean. Otherwise the database is
# kept apart for a look, and the stage fails.
if { $drc_count != 0 || ![design_is_routed] } {
  write_db $level_dir/5_route_failed.odb
  error "route repair: $drc_count DRC violations or unrouted nets, see $level_dir/5_route_failed.odb"
}
save_stage 5_route.odb
