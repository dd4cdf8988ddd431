# Abstract and timing view of the routed partition

source [file join [file dirname [info script]] stage_common.tcl]

# One corner a session, because with several loaded every view gets the slow clock-to-output.
set corner $::env(FLOW_CORNERS)
if { [llength $corner] != 1 } {
  error "views: one corner a session, got '$corner'"
}
set views_dir $level_dir/views
file mkdir $views_dir

# Copy the constraints without set_driving_cell, which the timing model would otherwise count
# into every arc, the clock's included.
set sdc_dir $views_dir/sdc_$corner
file mkdir $sdc_dir
foreach file [glob [file dirname $::env(SDC_FILE)]/*] {
  set source [open $file]
  set copy [open $sdc_dir/[file tail $file] w]
  foreach line [split [read $source] \n] {
    if { ![regexp {^\s*set_driving_cell} $line] } {
      puts $copy $line
    }
  }
  close $source
  close $copy
}

# routed partition with its extracted wires
read_libraries
read_db $level_dir/6_final.odb
read_spef $level_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $sdc_dir/[file tail $::env(SDC_FILE)]
set_propagated_clock [all_clocks]

# Arrival at each clocked output from its clock edge, in ps, by port, clock port and both edges.
# The earliest of several paths for min, the latest for max.
proc output_arrivals { side } {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set arrivals {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach vertex [[sta::get_port_pin $port] vertices] {
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while { [$paths has_next] } {
          set path [$paths next]
          if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark] } {
            continue
          }
          set clock [sta::find_clock $clock]
          if { $clock eq "NULL" } {
            continue
          }
          set clock_edge [expr { $mark eq "^" ? "rise" : "fall" }]
          set time [expr { ([$path arrival] - [$clock time $clock_edge]) * 1e12 }]
          foreach source [get_property $clock sources] {
            set key [list $name [get_full_name $source] $clock_edge $edge]
            if { [dict exists $arrivals $key] } {
              set time [tcl::mathfunc::$side $time [dict get $arrivals $key]]
            }
            dict set arrivals $key $time
          }
        }
        $paths finish
      }
    }
  }
  return $arrivals
}

# Keep the latest output arrivals, derated, which the timing model is written from
set written [output_arrivals max]
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib

# The model has one clock-to-output arc, taken from the late arrival with the late derate in it,
# and the top derates that arc again, early for hold. In the fast view, which the top checks hold
# on, each arc moves to the earliest arrival without derates. The slow and typical views keep the
# late arcs, which read the flat setup slack within a few ps and mostly on the safe side. The
# input checks keep the derates, because the top derates no check.
set library $views_dir/${design}_$corner.lib
if { $corner eq "fast" } {
  unset_timing_derate
  set side min
  set target [output_arrivals $side]

  # Shift the clocked output arcs in the written model
  set handle [open $library]
  set lines [split [read $handle] \n]
  close $handle
  set shifted 0
  set missed {}
  set largest 0.0
  set pin ""
  set related ""
  set clock_edge ""
  set table ""
  set output {}
  foreach line $lines {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      set related ""
    } elseif { [regexp {^\s*related_pin : "([^"]+)"} $line -> related] } {
    } elseif { [regexp {^\s*timing_type : (rising|falling)_edge;} $line -> clock_edge] } {
      set clock_edge [expr { $clock_edge eq "rising" ? "rise" : "fall" }]
    } elseif { [regexp {^\s*timing_type : } $line] } {
      set clock_edge ""
    } elseif { [regexp {^\s*cell_(rise|fall)\(} $line -> table] } {
    } elseif { $table ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail] } {
      set key [list $pin $related $clock_edge $table]
      if { $clock_edge ne "" && [dict exists $written $key] && [dict exists $target $key] } {
        set offset [expr { [dict get $target $key] - [dict get $written $key] }]
        set moved {}
        foreach value [split $values ,] {
          lappend moved [format %.5f [expr { [string trim $value] + $offset }]]
        }
        set line "$head[join $moved {, }]$tail"
        incr shifted
        set largest [expr { max($largest, abs($offset)) }]
      } elseif { $clock_edge ne "" } {
        lappend missed $key
      }
      set table ""
    }
    lappend output $line
  }
  if { [llength $missed] > 0 } {
    error "views: no arrival for [llength $missed] clock-to-output tables, first [lindex $missed 0]"
  }
  set handle [open $library w]
  puts -nonewline $handle [join $output \n]
  close $handle
  puts [format "views: moved %d clock-to-output tables to the %s arrival, by up to %.2f ps" $shifted $side $largest]
}
puts "views: wrote $library"

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "views: wrote $views_dir/$design.lef"
}
