# Engineering change on the routed database

source [file join [file dirname [info script]] stage_common.tcl]

set start [clock seconds]
set ::clock_tree_built 1

# A round reads ECO_INPUT and writes ECO_OUTPUT (the first round 5_route.odb and 5_eco.odb). Its
# own files take the output's name.
set eco_input [expr { [info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route.odb" }]
set eco_output [expr { [info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_eco.odb" }]
set eco_name [file rootname $eco_output]
read_libraries
read_db $level_dir/$eco_input

set block [ord::get_db_block]
set reports $level_dir/reports
file mkdir $reports

# Extraction orders every net's wires in the database and drops the router's patches, and the
# router then takes up every net again (the ECO tried on run pcs_008 stopped at 584,170
# markers). The routed database is therefore extracted in a session of its own.
set extract_script [file join [file dirname [info script]] extract.tcl]
proc read_extraction { odb spef } {
  set ::env(EXTRACT_INPUT) $odb
  set ::env(EXTRACT_SPEF) $spef
  exec [info nameofexecutable] -no_init -exit -threads $::env(NUM_CORES) $::extract_script \
    >@ stdout 2>@ stderr
  # With one read for all corners, hold at the fast corner came out 6 ps off sign-off.
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $::level_dir/$spef
  }
}

proc report_state { when } {
  foreach corner $::env(FLOW_CORNERS) {
    puts "eco: worst paths at $corner $when"
    report_checks -path_delay min_max -group_path_count 1 -format end -scenes $corner -digits 1
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
  puts "eco: $when [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count]\
capacitance and [sta::max_fanout_violation_count] fanout violations"
}

# Each net's wiring as a sorted list of the router's path points, to see which nets it routed.
proc wire_signatures { } {
  set decoder [odb::dbWireDecoder]
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      dict set signatures [$net getName] {}
      continue
    }
    $decoder begin $wire
    set items {}
    while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      lappend items "$opcode [$decoder getPoint]"
    }
    dict set signatures [$net getName] [lsort $items]
  }
  return $signatures
}

proc net_pins { } {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set names [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# A threshold voltage swap keeps the outline and every pin shape, and so the wires.
proc same_footprint { old new } {
  if { [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] } {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set twin [$new findMTerm [$mterm getName]]
    if { $twin eq "NULL" } {
      return 0
    }
    set shapes {}
    foreach pin [list $mterm $twin] {
      set boxes {}
      foreach mpin [$pin getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
      lappend shapes [lsort $boxes]
    }
    if { [lindex $shapes 0] ne [lindex $shapes 1] } {
      return 0
    }
  }
  return 1
}

# Rename every net that has the name of a cell. In a SPEF of such a net the reader takes the
# cell's pins for nodes of the net, so the net's loads stay unannotated and its wires count
# nothing (the scripted clock trunk of run pcs_017 names each buffer and its output net alike).
set renamed 0
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from their cells"
write_db $level_dir/${eco_name}_input.odb

# Time the routed database on its extracted wires. The constraints are read after the
# parasitics, because a port budget counts from the register clock pin nearest the mean clock
# arrival, which the constraints pick when they are read: read first, they picked it on the
# clock tree without wires, and the ECO of run pcs_018 read hold on pkt_ready at -0.6 ps at FF
# where sign-off, which reads the parasitics first, read -20.0 ps. The parasitics are read
# again after the constraints, which set the port loads.
read_extraction ${eco_name}_input.odb ${eco_name}_before.spef
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PLACE_DONT_USE)
set_propagated_clock [all_clocks]
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $level_dir/${eco_name}_before.spef
}

# A level may time some ports tighter in its ECO than its constraints do.
set eco_constraints [file join [file dirname [info script]] .. $design eco_constraints.tcl]
if { [file exists $eco_constraints] } {
  source $eco_constraints
}
report_state before

# record cells, connections and wires as routed
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
set pins_before [net_pins]
set wires_before [wire_signatures]

# Let the global router follow the edits, on the layers and adjustments of the route stage.
source $::env(PLATFORM_DIR)/fastroute.tcl
set route_layers [file join [file dirname [info script]] .. $design route_layers.tcl]
if { [file exists $route_layers] } {
  source $route_layers
}
global_route -start_incremental

# A level with a scripted clock trunk balances its taps on the extraction first, in the first
# round only (a later round sets ECO_TRUNK_BALANCE to 0).
set trunk_balance [file join [file dirname [info script]] .. $design trunk_balance.tcl]
if { [info exists ::env(CLOCK_TRUNK)] && [file exists $trunk_balance]
     && !([info exists ::env(ECO_TRUNK_BALANCE)] && !$::env(ECO_TRUNK_BALANCE)) } {
  source $trunk_balance
}

# Repair slew, capacitance and fanout at the slow corner and hold at the fast one, each with
# the level's margin, and setup where the level sets a margin for it (ECO_SETUP_MARGIN). The
# resizer times each net that it edits as bare pins (EST-0027), so the margins must cover the
# new wires. A parasitic estimate does not work on the routed database: from global routes it
# stops on routed guides that miss pins (RSZ-0074), and with a placement estimate the
# incremental global router stops in setup repair (GRT-0703).
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose

# The resizer's slew repair sees a routed wire's far loads only through its driver, and it put
# its buffers beside the driver (run pcs_019: wire15574 left nine loads 100 um away at 330 ps).
# Each net whose loads miss the slew limit on the extraction gets a repeater midway between its
# driver and those loads, which drives every load beyond that point.
proc slew_report { } {
  report_check_types -max_slew -violators -digits 1
}
proc insert_repeaters { } {
  tee -quiet -variable report slew_report
  set nets [dict create]
  foreach line [split $report \n] {
    if { [regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name] } {
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if { $net eq "" || ![$pin is_load] } {
        continue
      }
      # The database's names escape the brackets that the report prints bare (run pcs_028's first
      # round stopped on such a load), so pins and nets are taken from the timer's objects. A load
      # that is a port of the top has no cell pin and stays with the driver.
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" } {
        if { [sta::sta_to_db_port $pin] eq "NULL" } {
          error "eco: no database pin for the slew violation at $name"
        }
        continue
      }
      dict lappend nets [[sta::sta_to_db_net $net] getName] $iterm
    }
  }
  set block [ord::get_db_block]
  set count 0
  dict for {name pins} $nets {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "eco: net $name of a slew violation is not in the database"
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set middle_x [expr { ($driver_x + $sum_x / [llength $pins]) / 2 }]
    set middle_y [expr { ($driver_y + $sum_y / [llength $pins]) / 2 }]
    set reach [expr { abs($middle_x - $driver_x) + abs($middle_y - $driver_y) }]
    set loads {}
    foreach iterm [$net getITerms] {
      if { $iterm eq $driver || ![$iterm isInputSignal] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if { abs($x - $driver_x) + abs($y - $driver_y) > $reach } {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if { [llength $loads] == 0 } {
      continue
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr { $middle_x / $dbu }] [expr { $middle_y / $dbu }]]
    set repeater [regsub {^\d+_} $::eco_name {}]_repeater_$count
    insert_buffer -buffer_cell $::env(ECO_REPEATER) -load_pins $loads -location $location \
      -buffer_name $repeater -net_name ${repeater}_net
    incr count
    puts [format "eco: repeater on %s at (%.1f, %.1f) um for %d of its loads, %.1f um from the driver" \
      $name {*}$location [llength $loads] [expr { $reach / $dbu }]]
  }
  puts "eco: $count repeaters inserted"
}
insert_repeaters

# A round with a clock slew target (ECO_CLOCK_SLEW) sizes up clock drivers (clock_slew_eco.tcl).
if { [info exists ::env(ECO_CLOCK_SLEW)] } {
  source [file join [file dirname [info script]] clock_slew_eco.tcl]
  clock_slew_repair
}

# The route stage repairs setup on global-route parasitics. Paths whose margin came from the
# trunk's skew there lose it once the taps are balanced. The buffers that the setup repair
# inserts are timed as bare pins, so a later round may repair by sizing only (ECO_SETUP_MOVES).
# Sizing only also keeps every buffer, because a removed one's net is rebuilt from global routes
# that the routed nets do not have (RSZ-0074 in run pcs_019).
if { [info exists ::env(ECO_SETUP_MARGIN)] } {
  set moves {}
  if { [info exists ::env(ECO_SETUP_MOVES)] && $::env(ECO_SETUP_MOVES) eq "sizing" } {
    set moves {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$moves -verbose
}

# A partition's timing view reads hold on its outputs better than flat timing does (run pcs_009:
# -2.3 ps against -11.7 ps), so a level may give paths launched by a partition a wider margin
# (ECO_PARTITION_HOLD_MARGIN). Their capture registers get that much more hold uncertainty
# while hold is repaired.
set widened {}
if { [info exists ::env(ECO_PARTITION_HOLD_MARGIN)] } {
  set partition_margin $::env(ECO_PARTITION_HOLD_MARGIN)
  set masters [lmap lef $::env(BLOCK_LEFS) { file rootname [file tail $lef] }]
  set partitions {}
  foreach inst [$block getInsts] {
    if { [lsearch -exact $masters [[$inst getMaster] getName]] >= 0 } {
      lappend partitions [$inst getName]
    }
  }
  # Path ends go stale once the constraints change, so their pins and slack are copied first.
  set close {}
  foreach path_end [find_timing_paths -from [get_cells $partitions] -path_delay min \
    -slack_max $partition_margin -group_path_count 10000 -endpoint_path_count 1] {
    lappend close [list [$path_end pin] [[$path_end target_clk_path] pin] [$path_end slack]]
  }
  foreach path $close {
    lassign $path endpoint clock_pin slack
    if { [lsearch -exact $widened $clock_pin] >= 0 } {
      continue
    }
    # the clock's own uncertainty, read from the slack without it
    set_clock_uncertainty -hold 0 $clock_pin
    set bare [[lindex [find_timing_paths -to $endpoint -path_delay min] 0] slack]
    set uncertainty [sta::time_sta_ui [expr { $bare - $slack }]]
    set_clock_uncertainty -hold [expr { $uncertainty + $partition_margin - $::env(ECO_HOLD_MARGIN) }] \
      $clock_pin
    lappend widened $clock_pin
    puts "eco: [get_full_name $endpoint] at [format %.1f [sta::time_sta_ui $slack]] ps is launched by a\
partition and gets $partition_margin ps of hold margin"
  }
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
if { !([info exists ::env(ECO_HOLD)] && !$::env(ECO_HOLD)) } {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
foreach clock_pin $widened {
  unset_clock_uncertainty -hold $clock_pin
}

# Legalize new and regrown cells only. Every other cell is locked where it was routed.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name] } {
    continue
  }
  set master [lindex [dict get $cells_before $name] 0]
  if { $master eq [$inst getMaster] || [same_footprint $master [$inst getMaster]] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# list the cells that the edits added, resized, moved or removed
set added {}
set resized {}
set moved {}
set rewired_cells {}
set swapped_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if { ![dict exists $cells_before $name] } {
    lappend added "$name [$master getName]"
    lappend rewired_cells $inst
    continue
  }
  lassign [dict get $cells_before $name] old_master location
  if { $old_master ne $master } {
    lappend resized "$name [$old_master getName] -> [$master getName]"
    if { [same_footprint $old_master $master] } {
      lappend swapped_cells $inst
    } else {
      lappend rewired_cells $inst
    }
  }
  if { $location ne [$inst getLocation] } {
    lappend moved "$name by [lmap now [$inst getLocation] was $location { ord::dbu_to_microns [expr { $now - $was }] }] um"
    lappend rewired_cells $inst
  }
}
set removed [lmap name [dict keys $cells_before] {
  if { [$block findInst $name] ne "NULL" } { continue }
  set name
}]
foreach group { added resized moved removed } {
  puts "eco: [llength [set $group]] cells $group"
  foreach line [set $group] {
    puts "eco:   $line"
  }
}

# Take up the wires of every net whose pins changed or moved, so that the router routes them
# again. The wires of all other nets stay.
set pins_after [net_pins]
set touched [dict create]
dict for {name pins} $pins_after {
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins } {
    dict set touched $name 1
  }
}
foreach inst $rewired_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: wires of [dict size $touched] nets taken up"

# Detach the wires of the nets on swapped cells over the incremental global route, and attach
# them again after it. The global route takes up the wire of every net on a cell whose master
# changed, though a threshold voltage swap leaves every pin in place. The router then routed
# those nets again and moved many of their neighbours as well (the second round of run pcs_020
# rerouted 1,037 nets, and 352 with these wires kept).
set detached {}
foreach inst $swapped_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      $wire detach
      lappend detached $net $wire
    }
  }
}
global_route -end_incremental -congestion_report_file $reports/${eco_name}_congestion.rpt
foreach { net wire } $detached {
  $wire attach $net
}
puts "eco: wires of [expr { [llength $detached] / 2 }] nets on swapped cells kept"

# Any signal net that has pins to join and no wire now goes to the router too. The incremental
# global route can take up a net's wire that no edit touched (run pcs_029's sizing-only third
# round: five nets on swapped cells left unrouted, and with no touched net the router never ran).
set unwired 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] ne "NULL" } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  dict set touched [$net getName] 1
  incr unwired
}
puts "eco: $unwired nets without wires after the global route added to the router's nets"

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

proc route_touched { } {
  detailed_route \
    -output_drc $::reports/${::eco_name}_drc.rpt \
    -output_maze $::reports/${::eco_name}_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1
}

# The router can stop with DRT-1231 on a pin of an untouched net beside a moved cell, whose
# old wire leaves the pin no access point. Take up the wires of every net on that cell too, and
# route again.
if { [dict size $touched] > 0 } {
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { tee -variable route_log route_touched } message] } {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if { $attempt >= 3 || ![string match *DRT-1231* $message] || [llength $pins] == 0 } {
      error "eco: detailed route failed: $message"
    }
    foreach { line pin } $pins {
      set inst [$block findInst [file dirname $pin]]
      if { $inst eq "NULL" } {
        error "eco: no cell for the pin $pin in DRT-1231"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
          dict set touched [$net getName] 1
        }
      }
      puts "eco: wires of the nets on [$inst getName] taken up for DRT-1231 on $pin"
    }
  }
  set drc_count [drt::detailed_route_num_drvs]
} else {
  puts "eco: no net to route"
  set drc_count 0
}

# Count the nets whose wires differ from the routed database, the router's neighbours included.
set wires_after [wire_signatures]
set rerouted {}
dict for {name signature} $wires_after {
  if { ![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature } {
    lappend rerouted $name
  }
}
set neighbours [llength [lmap name $rerouted { if { [dict exists $touched $name] } { continue }; set name }]]
puts "eco: [llength $rerouted] nets rerouted, [dict size $touched] of them touched by the edits and\
$neighbours moved by the router"
puts "eco: $drc_count router DRC violations"

# The router must leave no violation, and the change must stay small. Otherwise the database
# is kept apart for a look, and the stage fails.
set limit $::env(ECO_REROUTE_LIMIT)
if { $drc_count > 0 || ![design_is_routed] || [llength $rerouted] > $limit } {
  write_db $level_dir/${eco_name}_failed.odb
  error "eco: $drc_count DRC violations and [llength $rerouted] nets rerouted (at most $limit),\
or nets left unrouted, see $level_dir/${eco_name}_failed.odb"
}

save_stage $eco_output

# time the result on its own extraction
read_extraction $eco_output ${eco_name}_after.spef
report_state after
if { [info exists ::env(ECO_CLOCK_SLEW)] } {
  clock_slew_session $eco_output ${eco_name}_after.spef
}
report_design_area
puts "eco: done in [expr { [clock seconds] - $start }] s"
