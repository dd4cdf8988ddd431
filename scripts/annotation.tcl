# Parasitic annotation check shared by the flat timing and Gray-bus scripts
#
# Every driver whose net reaches a load must have extracted parasitics. Drivers with no load,
# such as the tree builder's dummy loads and unused tie outputs, have no wire to extract and are
# counted apart. The caller's fail and puts report the result.

proc driver_has_load {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] > 0} {
    # Drop the NULL that get_nets gives for an unconnected pin (a dummy load's output),
    # because the load lookups below would warn about an object named NULL.
    set net [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $pin] NULL]
  } elseif {[llength [get_ports -quiet $name]] > 0} {
    # a port's net has the port's name at the top level
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {[llength $net] == 0} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] > 0}]
}

proc check_annotation {path args} {
  report_parasitic_annotation -report_unannotated {*}$args > $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    fail "the annotation report $path has no driver count"
    return
  }
  set missing {}
  set dangling 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match Found* $line]} {
      continue
    }
    if {[driver_has_load $line]} {
      lappend missing $line
    } else {
      incr dangling
    }
  }
  if {[llength $missing] + $dangling != $listed} {
    fail "the annotation report $path lists $listed drivers, [expr {[llength $missing] + $dangling}] read"
  } elseif {[llength $missing] > 0} {
    fail "[llength $missing] loaded nets without parasitics, first [lindex $missing 0] ($path)"
  } else {
    puts "  note every loaded net has parasitics; $dangling drivers without a load have none ($path)"
  }
}
