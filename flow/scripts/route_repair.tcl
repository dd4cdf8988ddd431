# Repair of the detailed router's last violations, in a session of its own
#
# Run by flow/scripts/detail_route.tcl on the database that it saved (ROUTE_REPAIR_INPUT) when
# violations are left and the level sets ROUTE_VIOLATION_REPAIRS. It writes 5_route.odb when the
# database is clean and fully routed, 5_route_failed.odb and an error otherwise.

source [file join [file dirname [info script]] stage_common.tcl]

read_db $level_dir/$::env(ROUTE_REPAIR_INPUT)
set reports $level_dir/reports
set script_dir [file dirname [info script]]

# A repair round routes a few nets around their violations, so a level may end its rounds sooner
# than the full route (ROUTE_REPAIR_END_ITERATION).
set end_iteration {}
if { [info exists ::env(ROUTE_REPAIR_END_ITERATION)] } {
  set end_iteration [list -droute_end_iter $::env(ROUTE_REPAIR_END_ITERATION)]
} elseif { [info exists ::env(ROUTE_END_ITERATION)] } {
  set end_iteration [list -droute_end_iter $::env(ROUTE_END_ITERATION)]
}

# The signal nets named in a router DRC report. A report line that names no net, or a
# violation with no signal net, stops the stage, since ripping nothing repairs nothing.
proc violation_nets { report { power_too 1 } } {
  set nets {}
  set source [open $report]
  set violations 0
  foreach line [split [read $source] \n] {
    if { [regexp {^violation type:} $line] } {
      incr violations
    } elseif { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      set found 0
      set signal_nets {}
      set with_power 0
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
          set with_power 1
          continue
        }
        set found 1
        lappend signal_nets $name
      }
      if { !$found } {
        close $source
        error "route: a violation in $report has no signal net: $line"
      }
      if { $power_too || !$with_power } {
        foreach name $signal_nets {
          if { $name ni $nets } {
            lappend nets $name
          }
        }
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

# The x of the nearest free sites for an instance in its own row, east of edge (side 1) or
# west of it (side -1), within 10 um. Every other instance counts as taken, fillers excluded.
proc free_row_x { inst side edge } {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set width [$box getDX]
  set spans {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] == [$box yMin] } {
      lappend spans [list [$row_box xMin] [$row_box xMax] [lindex [$row getOrigin] 0] \
        [[$row getSite] getWidth]]
    }
  }
  set taken {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if { $other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax] } {
      continue
    }
    lappend taken [list [$other_box xMin] [$other_box xMax]]
  }
  set best {}
  foreach span $spans {
    lassign $span span_low span_high origin site
    if { $side > 0 } {
      set start [expr { $origin + int(ceil(double($edge - $origin) / $site)) * $site }]
    } else {
      set start [expr { $origin + int(floor(double($edge - $width - $origin) / $site)) * $site }]
    }
    for { set k 0 } { $k * $site <= [ord::microns_to_dbu 10.0] } { incr k } {
      set x [expr { $start + $side * $k * $site }]
      if { $x < $span_low || $x + $width > $span_high } {
        continue
      }
      set free 1
      foreach interval $taken {
        if { [lindex $interval 0] < $x + $width && $x < [lindex $interval 1] } {
          set free 0
          break
        }
      }
      if { $free } {
        if { $best eq {} || abs($x - $edge) < abs($best - $edge) } {
          set best $x
        }
        break
      }
    }
  }
  if { $best eq {} } {
    error "route repair: no free sites for [$inst getName] within 10 um of its violation"
  }
  return $best
}

# A signal wire beside a supply via stack, where a strap meets a rail, between two cells that
# stand on both sides of the strap: rip-up and a four-site nudge away from the violation left it
# in place, since the net still had to cross the strap beside the via stack between the two rows
# (run pcs_033, net15048 against VDD on M3 at x 189.42 um). The cells of the violation's signal
# nets within a micron of it all move to one side of it, the side that needs the smaller total
# move, until each clears its x range by 0.3 um. The moves can leave the global route's guides,
# so they run inside an incremental global route, as the ECO's edits do. Macros and partitions
# stay where they are.
proc clear_power_violations { report } {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 1.0]
  set clear [ord::microns_to_dbu 0.3]
  set source [open $report]
  set lines [split [read $source] \n]
  close $source
  set moves [dict create]
  set signal {}
  set with_power 0
  foreach line $lines {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      set signal {}
      set with_power 0
      foreach item [regexp -all -inline {net:\S+} $sources] {
        set name [string range $item 4 end]
        set net [$block findNet $name]
        if { $net eq "NULL" } {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if { $net eq "NULL" } {
          continue
        }
        if { [$net getSigType] in {POWER GROUND} } {
          set with_power 1
        } else {
          lappend signal $net
        }
      }
    } elseif { $with_power && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1] } {
      set low [ord::microns_to_dbu $x0]
      set high [ord::microns_to_dbu $x1]
      set y [ord::microns_to_dbu [expr { ($y0 + $y1) / 2.0 }]]
      set insts {}
      foreach net $signal {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set box [$inst getBBox]
          if { ![[$inst getMaster] isCore] || [$inst getPlacementStatus] ne "PLACED" } {
            continue
          }
          if { [$box xMin] - $reach <= $high && $low <= [$box xMax] + $reach \
            && [$box yMin] - $reach <= $y && $y <= [$box yMax] + $reach && $inst ni $insts } {
            lappend insts $inst
          }
        }
      }
      set east 0
      set west 0
      foreach inst $insts {
        set box [$inst getBBox]
        set east [expr { $east + max(0, $high + $clear - [$box xMin]) }]
        set west [expr { $west + max(0, [$box xMax] - ($low - $clear)) }]
      }
      foreach inst $insts {
        if { $east <= $west } {
          dict set moves [$inst getName] [list 1 [expr { $high + $clear }]]
        } else {
          dict set moves [$inst getName] [list -1 [expr { $low - $clear }]]
        }
      }
    }
  }
  if { [dict size $moves] == 0 } {
    return 0
  }
  source $::env(PLATFORM_DIR)/fastroute.tcl
  set route_layers [file join $::script_dir .. $::design route_layers.tcl]
  if { [file exists $route_layers] } {
    source $route_layers
  }
  remove_fillers
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moves [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  # The legalizer puts a cell that lands on others back on its own free sites, so each cell goes
  # to the nearest free sites in its own row beyond the clearance, found here.
  dict for { name move } $moves {
    lassign $move side edge
    set inst [$block findInst $name]
    set before($name) [lindex [$inst getLocation] 0]
    set x [free_row_x $inst $side $edge]
    $inst setLocation $x [lindex [$inst getLocation] 1]
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  dict for { name move } $moves {
    lassign $move side edge
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts "route repair: moved $name by [ord::dbu_to_microns [expr { [$box xMin] - $before($name) }]] um,\
to x [ord::dbu_to_microns [$box xMin]] to [ord::dbu_to_microns [$box xMax]] um"
    if { ($side > 0 && [$box xMin] < $edge) || ($side < 0 && [$box xMax] > $edge) } {
      error "route repair: $name could not be moved off its violation"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  return [dict size $moves]
}

# A first round routes the nets of the violations between signal nets again where they are, and
# moves the cells off the violations beside a supply net. A later round moves the cells next to
# every violation left: in the clean make signoff of 56d7f45 the one violation of run pcs_026, a
# register's D pin beside a VDD via stack from M2 to M5, came back in both rounds of the route
# session. The report of the route session is the first round's input.
set rounds $::env(ROUTE_VIOLATION_REPAIRS)
set drc_count -1
for { set round 1 } { $drc_count != 0 && $round <= $rounds } { incr round } {
  file copy -force $reports/5_route_drc.rpt $reports/5_route_drc_before_repair_$round.rpt
  if { $round == 1 } {
    set nets [violation_nets $reports/5_route_drc.rpt 0]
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
    set moved [clear_power_violations $reports/5_route_drc.rpt]
    puts "route repair: round $round moved $moved cells off the violations beside a supply net"
    if { [llength $nets] == 0 && $moved == 0 } {
      error "route repair: round $round found nothing to repair in $reports/5_route_drc.rpt"
    }
  } else {
    violation_nets $reports/5_route_drc.rpt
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
