# Clock pin slew at one corner, and the clock driver sizes that keep it within a target
#
# Sign-off holds the slew at every clock pin to its limit at the typical corner, timed with that
# corner alone. This runs in a session of its own with the corners of FLOW_CORNERS (one, the
# typical) on a database (CLOCK_SLEW_INPUT, in LEVEL_DIR) and its extraction (CLOCK_SLEW_SPEF).
# It reports the clock pins with the most slew. With a target in ps (CLOCK_SLEW_TARGET) it then
# gives the driver of each clock pin over the target the next stronger cell of the same function
# and threshold voltage, times the result on the same wires, and repeats until no pin is over
# or no driver of one can grow. It writes one line for each resized driver, "instance old new",
# to CLOCK_SLEW_OUTPUT (database names), for the ECO round that applies the sizes and routes
# their nets.

source [file join [file dirname [info script]] stage_common.tcl]

if { [llength $::env(FLOW_CORNERS)] != 1 } {
  error "clock slew: one corner, not '$::env(FLOW_CORNERS)'"
}
read_libraries
read_db $level_dir/$::env(CLOCK_SLEW_INPUT)
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $level_dir/$::env(CLOCK_SLEW_SPEF)

set block [ord::get_db_block]

# The clock pins that sign-off counts: those of the registers, latches and macros that the
# timer finds. The tree's own buffer inputs are not among them.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
if { [dict size $clock_pins] == 0 } {
  error "clock slew: no clock pin found"
}

# the larger of the rise and fall slew at a pin, in the constraints' unit (ps)
proc pin_slew { pin } {
  return [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}

proc clock_slews { } {
  set slews {}
  dict for {name pin} $::clock_pins {
    lappend slews [list $name [pin_slew $pin]]
  }
  return [lsort -real -decreasing -index 1 $slews]
}

proc report_worst { when } {
  set slews [clock_slews]
  puts [format "clock slew: %s, %d clock pins at %s, worst %.3f ps" $when [llength $slews] \
    $::env(FLOW_CORNERS) [lindex $slews 0 1]]
  foreach item [lrange $slews 0 9] {
    puts [format "clock slew:   %8.3f ps  %s" [lindex $item 1] [lindex $item 0]]
  }
  return $slews
}

# The cell that a driver may become: the smallest of larger area in its family (the name up to
# the drive strength, such as BUF, INV or ICG) and threshold voltage, with the same pins, and not
# barred from placement unless barred by a pattern that matches the driver's own cell (a clock
# gate may grow into a stronger clock gate).
proc pin_names { master } {
  return [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
}
proc stronger_cell { lib_cell } {
  set name [get_name $lib_cell]
  if { ![regexp {^([A-Z]+)x[0-9a-z]+_ASAP7_75t_([A-Z]+)$} $name -> family vt] } {
    return ""
  }
  set db [ord::get_db]
  set pins [pin_names [$db findMaster $name]]
  set area [get_property $lib_cell area]
  set best ""
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
    set other [get_name $cell]
    if { ![regexp "^${family}x\\d" $other] } {
      continue
    }
    set master [$db findMaster $other]
    if { $master eq "NULL" || [pin_names $master] ne $pins } {
      continue
    }
    set barred 0
    foreach pattern $::env(PLACE_DONT_USE) {
      if { [string match $pattern $other] && ![string match $pattern $name] } {
        set barred 1
      }
    }
    set other_area [get_property $cell area]
    if { $barred || $other_area <= $area } {
      continue
    }
    if { $best eq "" || $other_area < [get_property $best area] } {
      set best $cell
    }
  }
  return $best
}

# Resize, one step at a time, the driver of every pin over the target, and write the sizes.
proc resize_drivers { target } {
  set slews [clock_slews]
  set resized [dict create]
  set stuck [dict create]
  for { set round 1 } { $round <= 12 } { incr round } {
    set drivers [dict create]
    foreach item $slews {
      lassign $item name slew
      if { $slew <= $target } {
        break
      }
      set pin [dict get $::clock_pins $name]
      set driver ""
      foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
        -filter "direction == output"] {
        set driver $other
      }
      if { $driver eq "" } {
        dict set stuck $name "no driving cell pin"
        continue
      }
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] [list $cell $name]
    }
    set changed {}
    dict for {instance item} $drivers {
      lassign $item cell name
      set lib_cell [get_lib_cells -of_objects $cell]
      set stronger [stronger_cell $lib_cell]
      if { $stronger eq "" } {
        dict set stuck $name "driver $instance ([get_name $lib_cell]) has no stronger cell"
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if { ![dict exists $resized [$inst getName]] } {
        dict set resized [$inst getName] [get_name $lib_cell]
      }
      replace_cell $cell $stronger
      lappend changed $cell $lib_cell
      puts "clock slew: round $round, $instance [get_name $lib_cell] -> [get_name $stronger] for $name"
    }
    if { [llength $changed] == 0 } {
      break
    }
    # A larger driver loads the tree above it more, which slows the edge at its own input. A
    # round that does not lower the worst slew is taken back, and the sizing ends.
    set worst [lindex $slews 0 1]
    set slews [clock_slews]
    if { [lindex $slews 0 1] >= $worst } {
      puts [format "clock slew: round %d raised the worst slew from %.3f to %.3f ps and is taken back" \
        $round $worst [lindex $slews 0 1]]
      foreach { cell lib_cell } $changed {
        replace_cell $cell $lib_cell
      }
      set slews [clock_slews]
      break
    }
  }
  set slews [report_worst "after resizing"]
  dict for {name reason} $stuck {
    puts "clock slew: $name: $reason"
  }

  # A pin that sizing leaves over the target sits at the end of a long wire. Its driver, if a
  # buffer or an inverter, is split: a second cell of the driver's own size, fed from the
  # driver's input net and placed amid its loads that lie nearer to those pins than to the
  # driver, takes those loads over, so that the tree keeps its depth. The driver goes back to
  # its own size. The new wires are not timed here: the round's extraction times them.
  set block [ord::get_db_block]
  set splits [dict create]
  foreach item $slews {
    lassign $item name slew
    if { $slew <= $target } {
      break
    }
    set iterm [sta::sta_to_db_pin [dict get $::clock_pins $name]]
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"
         || ![regexp {^(BUF|INV)x} [[[$driver getInst] getMaster] getName]] } {
      puts [format "clock slew: %s stays over %s ps at %.3f ps: its driver is no buffer or inverter" \
        $name $target $slew]
      continue
    }
    dict lappend splits [[$driver getInst] getName] $iterm
  }
  set plans {}
  dict for {instance far} $splits {
    set inst [$block findInst $instance]
    if { [dict exists $resized $instance] } {
      $inst swapMaster [[ord::get_db] findMaster [dict get $resized $instance]]
    }
    set output [$inst findITerm Y]
    lassign [$output getAvgXY] found driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $far {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set far_x [expr { $sum_x / [llength $far] }]
    set far_y [expr { $sum_y / [llength $far] }]
    set moved {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [[$output getNet] getITerms] {
      if { $iterm eq $output || ![$iterm isInputSignal] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if { abs($x - $far_x) + abs($y - $far_y) < abs($x - $driver_x) + abs($y - $driver_y) } {
        lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
      }
    }
    if { [llength $moved] == 0 } {
      puts "clock slew: $instance is not split: no load lies nearer to its far pins than to it"
      continue
    }
    set x [expr { round($sum_x / [llength $moved]) }]
    set y [expr { round($sum_y / [llength $moved]) }]
    lappend plans "split $instance $x $y [join $moved { }]"
    puts [format "clock slew: split %s (%s): %d of its loads go to a second cell at (%.3f, %.3f) um" \
      $instance [[$inst getMaster] getName] [llength $moved] [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
  }

  set output [open $::env(CLOCK_SLEW_OUTPUT) w]
  set count 0
  dict for {instance old} $resized {
    set new [[[$block findInst $instance] getMaster] getName]
    if { $new ne $old } {
      puts $output "size $instance $old $new"
      incr count
    }
  }
  foreach plan $plans {
    puts $output $plan
  }
  close $output
  puts "clock slew: $count drivers resized and [llength $plans] split for a target of $target ps"
}

report_worst "as routed"
if { [info exists ::env(CLOCK_SLEW_TARGET)] } {
  resize_drivers $::env(CLOCK_SLEW_TARGET)
}
