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

# Setup and hold of each clocked input, in ps from its clock port's edge, by port, clock port,
# check, clock edge and data edge. The worst register behind the port sets the value, with its
# capture clock on the check's own side, early for setup and late for hold.
proc input_checks { inputs } {
  set checks {}
  foreach port $inputs {
    set name [get_full_name $port]
    set endpoints [get_fanout -from $port -endpoints_only -flat]
    if { [llength $endpoints] == 0 } {
      continue
    }
    foreach edge {rise fall} {
      set path_ends [find_timing_paths -path_delay min_max -${edge}_from $port -to $endpoints \
        -group_path_count 100000 -endpoint_path_count 1]
      foreach path_end $path_ends {
        set check [$path_end check_role]
        if { $check ni {setup hold} } {
          continue
        }
        set path [$path_end path]
        set inside [expr { [$path_end data_arrival_time] - [[$path start_path] arrival] }]
        set clock_delay [$path_end target_clk_delay]
        if { $check eq "setup" } {
          set time [expr { ($inside + [$path_end margin] - $clock_delay) * 1e12 }]
        } else {
          set time [expr { ($clock_delay + [$path_end margin] - $inside) * 1e12 }]
        }
        set clock_edge [$path_end target_clk_edge]
        set clock_mark [expr { [$clock_edge transition] eq "^" ? "rise" : "fall" }]
        foreach source [get_property [$clock_edge clock] sources] {
          set key [list $name [get_full_name $source] $check $clock_mark $edge]
          if { [dict exists $checks $key] } {
            set time [expr { max($time, [dict get $checks $key]) }]
          }
          dict set checks $key $time
        }
      }
    }
  }
  return $checks
}

# Keep the latest output arrivals, derated, which the timing model is written from
set written [output_arrivals max]
set library $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $library.model

# The model gives each input check one value, at the ideal edge of this session, and takes the
# capture clock from the data's side, late for setup and early for hold, about 10 ps optimistic
# at SS. The top drives rd_en and rd_aligned across 450 um into a hold buffer, whose delay grows
# by about 120 ps at the 370 ps transition that arrives there, so the view read their setup slack
# up to 125 ps above the flat one. Each clocked input's checks are measured here instead, over
# the kit's constraint index of data and clock transitions. The input checks keep the derates,
# because the top derates no check.
set inputs {}
sta::worst_slack_cmd max
foreach port [all_inputs -no_clocks] {
  set clocked 0
  foreach vertex [[sta::get_port_pin $port] vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      while { [$paths has_next] } {
        set path [$paths next]
        if { [regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] -> clock]
             && [sta::find_clock $clock] ne "NULL" } {
          set clocked 1
        }
      }
      $paths finish
    }
  }
  if { $clocked } {
    lappend inputs $port
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_ports [get_full_name $source]]
  }
}

# The model gives each input pin the largest capacitance of its net, which the top would also
# use on early paths, where the flat timing takes the smallest. Keep each input's range, in fF.
set input_caps {}
foreach port [all_inputs] {
  set net [get_nets -quiet [get_full_name $port]]
  if { $net ne "" } {
    dict set input_caps [get_full_name $port] \
      [lmap side {min max} { expr { [$net capacitance [sta::cmd_scene] $side] * 1e15 } }]
  }
}

# Sweep the clock ports in the outer loop, because each clock step retimes the whole tree.
# Every path between asynchronous clocks warns of no common period at each step, so the
# warning is held back during the sweep.
set transitions {5 10 20 40 80 160 320}
set measured {}
suppress_message STA 1010
foreach clock_transition $transitions {
  set_input_transition $clock_transition $clock_ports
  foreach data_transition $transitions {
    set_input_transition $data_transition $inputs
    dict for {key time} [input_checks $inputs] {
      dict lappend measured $key $time
    }
  }
}
set_input_transition 0 [concat $inputs $clock_ports]
unsuppress_message STA 1010
puts [format "views: measured %d checks of %d clocked inputs at %d transition pairs" \
  [dict size $measured] [llength $inputs] [expr { [llength $transitions] ** 2 }]]

# The model has one clock-to-output arc, taken from the late arrival with the late derate in it,
# and the top derates that arc again, early for hold. In the fast view, which the top checks hold
# on, each arc moves to the earliest arrival without derates. The slow and typical views keep the
# late arcs, which read the flat setup slack within a few ps and mostly on the safe side.
set target {}
if { $corner eq "fast" } {
  unset_timing_derate
  set target [output_arrivals min]
}

# Move the input checks, and the fast view's clock-to-output arcs, in the written model. The
# view is written only once every table has moved, so that a failed run leaves none.
file delete $library
set handle [open $library.model]
set lines [split [read $handle] \n]
close $handle
file delete $library.model
set names [lmap port $inputs { get_full_name $port }]
set steps [llength $transitions]
set moved_checks 0
set ranged 0
set moved_arcs 0
set missed_checks {}
set used {}
set missed_arcs {}
set largest 0.0
set pin ""
set related ""
set clock_edge ""
set check ""
set table ""
set output {}
foreach line $lines {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set related ""
  } elseif { [regexp {^\s*bus\(} $line] } {
    set pin ""
  } elseif { [regexp {^(\s*)capacitance : } $line -> indent] && [dict exists $input_caps $pin] } {
    set range [join [lmap cap [dict get $input_caps $pin] { format %.4f $cap }] {, }]
    lappend output $line "${indent}rise_capacitance_range($range);" \
      "${indent}fall_capacitance_range($range);"
    incr ranged
    continue
  } elseif { [regexp {^\s*related_pin : "([^"]+)"} $line -> related] } {
  } elseif { [regexp {^\s*timing_type : (rising|falling)_edge;} $line -> clock_edge] } {
    set clock_edge [expr { $clock_edge eq "rising" ? "rise" : "fall" }]
    set check ""
  } elseif { [regexp {^\s*timing_type : (setup|hold)_(rising|falling);} $line -> check clock_edge] } {
    set clock_edge [expr { $clock_edge eq "rising" ? "rise" : "fall" }]
    if { $pin ni $names } {
      set check ""
      set clock_edge ""
    }
  } elseif { [regexp {^\s*timing_type : } $line] } {
    set clock_edge ""
    set check ""
  } elseif { [regexp {^\s*cell_(rise|fall)\(} $line -> table] } {
  } elseif { $check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(} $line -> indent table] } {
    set line "$indent${table}_constraint(input_check) \{"
  } elseif { $check ne "" && $table ne "" && [regexp {^\s*index_\d\(} $line] } {
    continue
  } elseif { $table ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail] } {
    if { $check ne "" } {
      set key [list $pin $related $check $clock_edge $table]
      if { [dict exists $measured $key] } {
        set times [dict get $measured $key]
        set rows {}
        for { set row 0 } { $row < $steps } { incr row } {
          set row_times {}
          for { set column 0 } { $column < $steps } { incr column } {
            lappend row_times [format %.5f [lindex $times [expr { $column * $steps + $row }]]]
          }
          lappend rows [join $row_times {, }]
        }
        set line "$head[join $rows {", "}]$tail"
        incr moved_checks
        dict set used $key 1
      } else {
        lappend missed_checks $key
      }
    } elseif { $clock_edge ne "" && $corner eq "fast" } {
      set key [list $pin $related $clock_edge $table]
      if { [dict exists $written $key] && [dict exists $target $key] } {
        set offset [expr { [dict get $target $key] - [dict get $written $key] }]
        set moved {}
        foreach value [split $values ,] {
          lappend moved [format %.5f [expr { [string trim $value] + $offset }]]
        }
        set line "$head[join $moved {, }]$tail"
        incr moved_arcs
        set largest [expr { max($largest, abs($offset)) }]
      } else {
        lappend missed_arcs $key
      }
    }
    set table ""
  }
  lappend output $line

  # Add the constraint index after the library's own header line
  if { [regexp {^library\s*\(} $line] } {
    lappend output "  lu_table_template(input_check) \{" \
      "    variable_1 : constrained_pin_transition;" \
      "    variable_2 : related_pin_transition;" \
      "    index_1(\"[join $transitions {, }]\");" \
      "    index_2(\"[join $transitions {, }]\");" \
      "  \}"
  }
}
if { [llength $missed_checks] > 0 } {
  error "views: no measured check for [llength $missed_checks] input check tables, first [lindex $missed_checks 0]"
}
set unused {}
foreach key [dict keys $measured] {
  if { ![dict exists $used $key] } {
    lappend unused $key
  }
}
if { [llength $unused] > 0 } {
  error "views: no table in the model for [llength $unused] measured input checks, first [lindex $unused 0]"
}
if { [llength $missed_arcs] > 0 } {
  error "views: no arrival for [llength $missed_arcs] clock-to-output tables, first [lindex $missed_arcs 0]"
}
set handle [open $library w]
puts -nonewline $handle [join $output \n]
close $handle
puts [format "views: moved %d input check tables to the measured checks, %d input capacitance ranges" \
  $moved_checks $ranged]
if { $corner eq "fast" } {
  puts [format "views: moved %d clock-to-output tables to the min arrival, by up to %.2f ps" \
    $moved_arcs $largest]
}
puts "views: wrote $library"

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "views: wrote $views_dir/$design.lef"
}
