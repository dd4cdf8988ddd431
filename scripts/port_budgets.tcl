# North-edge port budgets, flat

set failures {}
set project_root [pwd]

proc fail {message} {
  global failures
  lappend failures $message
  puts "  FAIL $message"
}

proc finish {name} {
  global failures
  if {[llength $failures] == 0} {
    puts "$name: PASS"
    exit 0
  }
  puts "$name: FAIL ([llength $failures] failed)"
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  exit 1
}

proc setting {name {default {}}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# Budgets from the specification, in ps outside the block: group, direction, clock, expected
# port count, budget, ports
set groups {
  packet  output core_clk 137  470 {pkt_valid pkt_sop pkt_eop pkt_bytes[*] pkt_crc_err pkt_data[*]}
  ready   input  core_clk 1    520 {pkt_ready}
  symbol  output core_clk 65   420 {csym_valid csym_data[*]}
  ahb_in  input  ahb_clk  53  1600 {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}
  ahb_out output ahb_clk  34  1600 {ahb_hrdata[*] ahb_hreadyout ahb_hresp}
}
set group_names {}
set budgets {}
foreach {name direction clock count budget ports} $groups {
  lappend group_names $name
  dict set budgets $name $budget
}

# A budget can be changed for one run, e.g. BUDGETS="symbol 900".
foreach {name budget} [setting BUDGETS] {
  if {$name ni $group_names || ![string is double -strict $budget]} {
    fail "BUDGETS names no group or gives no number: $name $budget"
    finish port_budgets
  }
  dict set budgets $name $budget
}

proc corner_libraries {corner} {
  set dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt {R L SL} {
    lappend files $dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend files $dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  lappend files $dir/fakeregfile_128x64.lib
  return $files
}

# Nets left without parasitics after reading the SPEF files
source [file join [file dirname [info script]] annotation.tcl]

# Run each corner in a session of its own, then write the table.
if {[setting BUDGET_CORNER] eq ""} {
  set run [setting RUN "an unnamed run"]
  set output [setting OUTPUT]
  puts "port_budgets: north-edge ports of unimak_pcs, func mode, flat at SS and FF"
  set rows [dict create]
  set arrivals [dict create]
  foreach corner {ss ff} {
    set ::env(BUDGET_CORNER) $corner
    set command [list [info nameofexecutable] -no_init -threads 1 -exit [info script]]
    set child [open "|$command 2>@1" r]
    set child_failures 0
    while {[gets $child line] >= 0} {
      if {[regexp {^  FAIL (.*)$} $line -> message]} {
        lappend failures $message
        incr child_failures
      }
      if {[regexp {^  row (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name side slack port other]} {
        dict set rows $name $corner $side [list $slack $port $other]
      }
      if {[regexp {^  arrival (\S+) (\S+)$} $line -> name value]} {
        dict set arrivals $name $corner $value
      }
      if {[regexp {^(  (ok|FAIL|note|read) |port_budgets |corner )} $line]} { puts $line }
    }
    if {[catch {close $child} error] && $child_failures == 0} {
      fail "$corner: the session ended with an error: [lindex [split $error \n] end]"
    }
  }

  # Every group needs both sides at both corners before a table is written.
  set missing {}
  foreach name $group_names {
    foreach corner {ss ff} {
      foreach side {setup hold} {
        if {![dict exists $rows $name $corner $side]} {
          lappend missing "$name: no $side figure at $corner"
        }
      }
    }
  }
  if {[llength $missing] > 0} {
    if {[llength $failures] == 0} {
      foreach message $missing { fail $message }
    }
    finish port_budgets
  }

  # Print the table
  set header [format "%-8s %-6s %-8s %7s %9s %9s %9s %9s" group dir clock budget "SS setup" "SS hold" "FF setup" "FF hold"]
  puts "port_budgets: worst slack in ps"
  puts "  $header"
  set table {}
  foreach {name direction clock count budget ports} $groups {
    set figures {}
    foreach corner {ss ff} {
      foreach side {setup hold} {
        lappend figures [lindex [dict get $rows $name $corner $side] 0]
      }
    }
    set budget [dict get $budgets $name]
    puts "  [format "%-8s %-6s %-8s %7s %9s %9s %9s %9s" $name $direction $clock $budget {*}$figures]"
    lappend table [list $name $direction $clock $budget $ports $figures]
  }

  # Write the table for the documents
  proc port_list {ports} {
    return [join [lmap port $ports { string cat "``" [string map {{[*]} {}} $port] "``" }] ", "]
  }
  if {$output ne ""} {
    set handle [open $output w]
    puts $handle "======================="
    puts $handle "North-edge port budgets"
    puts $handle "=======================\n"
    puts $handle "Generated by \`\`make port-budgets\`\` (\`\`scripts/port_budgets.tcl\`\`) from $run. Do not edit.\n"
    puts $handle "Each figure is the worst slack in ps of a port group in the \`\`func\`\` mode, timed flat on the final"
    puts $handle "netlists and SPEF of both levels. The budget is the time used outside the block, counted from the mean"
    puts $handle "clock arrival at the group's own port registers (midway between early and late arrival, with the 5%"
    puts $handle "derates). Hold counts from the same mean with no time outside.\n"
    puts $handle ".. list-table::"
    puts $handle "   :header-rows: 1\n"
    foreach title {Ports Direction Clock "Budget (ps)" "SS setup" "SS hold" "FF setup" "FF hold"} {
      puts $handle "   [expr {$title eq "Ports" ? "* -" : "  -"}] $title"
    }
    foreach row $table {
      lassign $row name direction clock budget ports figures
      puts $handle "   * - [port_list $ports]"
      foreach value [list $direction "``$clock``" $budget {*}$figures] {
        puts $handle "     - $value"
      }
    }
    puts $handle "\nMean clock arrival at the port registers, in ps:\n"
    puts $handle ".. list-table::"
    puts $handle "   :header-rows: 1\n"
    puts $handle "   * - Ports\n     - SS\n     - FF"
    foreach row $table {
      set name [lindex $row 0]
      puts $handle "   * - [port_list [lindex $row 4]]"
      foreach corner {ss ff} {
        puts $handle "     - [dict get $arrivals $name $corner]"
      }
    }
    close $handle
    puts "port_budgets: wrote $output"
  }
  finish port_budgets
}

if {[catch {

  # Read the arguments
  set corner [setting BUDGET_CORNER]
  set netlists [setting NETLISTS]
  set spef [setting SPEF]
  set partition_spef [setting PARTITION_SPEF]
  set sdc [setting SDC $project_root/constraints/unimak_pcs_func.sdc]
  set report_dir [setting REPORT_DIR $project_root/build/reports]
  puts "corner $corner: unimak_pcs, func mode"
  if {$corner ni {ss ff}} {
    fail "BUDGET_CORNER must be ss or ff"
    finish "port_budgets $corner"
  }
  if {[llength $netlists] != 2 || $spef eq "" || $partition_spef eq ""} {
    fail "give NETLISTS (the top's final netlist, then the partition's), SPEF and PARTITION_SPEF"
    finish "port_budgets $corner"
  }
  foreach path [concat $netlists $spef $partition_spef $sdc] {
    if {![file readable $path]} {
      fail "$path cannot be read"
      finish "port_budgets $corner"
    }
  }

  # Link the levels
  set libraries [corner_libraries [string toupper $corner]]
  foreach file $libraries {
    if {![file readable $file]} {
      fail "library $file is missing"
      finish "port_budgets $corner"
    }
    read_liberty $file
  }
  puts "  read [llength $libraries] Liberty files of the [string toupper $corner] corner (the SRAM's is typical only)"
  foreach file $netlists {
    read_verilog $file
  }
  link_design unimak_pcs
  read_spef $spef
  set partitions [get_cells -quiet -filter "ref_name == unimak_lane" *]
  if {[llength $partitions] != 8} {
    fail "[llength $partitions] unimak_lane instances linked, 8 expected"
    finish "port_budgets $corner"
  }
  foreach inst $partitions {
    read_spef -path [get_full_name $inst] $partition_spef
  }
  puts "  read $spef, and $partition_spef for each of the 8 partitions"
  file mkdir $report_dir
  check_annotation $report_dir/port_budgets_$corner\_annotation.rpt

  # Constrain with the functional SDC on the built trees
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max

  foreach {name direction clock count budget ports} $groups {
    set budget [dict get $budgets $name]
    set group_ports [get_ports -quiet $ports]
    if {[llength $group_ports] != $count} {
      fail "$name: [llength $group_ports] ports match $ports, $count expected"
      continue
    }
    if {[llength [get_clocks -quiet $clock]] != 1} {
      fail "$name: no clock $clock"
      continue
    }

    # Find the group's port registers, the clock gates left out
    set clock_pins [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {![string match ICG* [get_property $cell ref_name]]} {
        dict set clock_pins [get_full_name $cell] $pin
      }
    }
    set registers [dict create]
    if {$direction eq "output"} {
      set cells [get_fanin -to $group_ports -flat -only_cells]
    } else {
      set cells [get_cells -quiet -of_objects [get_fanout -from $group_ports -flat -endpoints_only]]
    }
    foreach cell $cells {
      set cell_name [get_full_name $cell]
      if {[dict exists $clock_pins $cell_name]} {
        dict set registers $cell_name [dict get $clock_pins $cell_name]
      }
    }
    if {[dict size $registers] == 0} {
      fail "$name: no register of $clock on the ports' paths"
      continue
    }

    # Take the mean of the rising clock arrival at them, midway between early and late
    set total 0.0
    foreach pin [dict values $registers] {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail "$name: no clock arrival at [get_full_name $pin]"
        continue
      }
      set total [expr {$total + ($late + $early) / 2.0}]
    }
    set mean [expr {$total / [dict size $registers]}]
    puts "  arrival $name [format %.1f $mean]"
    puts "  note $name: mean $clock arrival [format %.1f $mean] ps over [dict size $registers] port registers"

    # The SDC counts every budget from one register near the mean of all the clock's registers.
    # Replace the group's delays so that its budget counts from its own port registers' mean.
    if {$direction eq "output"} {
      set_output_delay -clock $clock -max [expr {$budget - $mean}] $group_ports
      set_output_delay -clock $clock -min [expr {-$mean}] $group_ports
    } else {
      set_input_delay -clock $clock -max [expr {$budget + $mean}] $group_ports
      set_input_delay -clock $clock -min $mean $group_ports
    }

    # Worst slack of each port, both sides
    set untimed {}
    foreach side {max min} check {setup hold} {
      set worst {}
      foreach port $group_ports {
        set port_name [get_full_name $port]
        if {$direction eq "output"} {
          set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
        } else {
          set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
        }
        if {[llength $ends] == 0} {
          if {$side eq "max"} { lappend untimed $port }
          continue
        }
        foreach end $ends {
          set slack [get_property $end slack]
          if {$direction eq "output"} {
            set other [get_full_name [get_property $end startpoint]]
          } else {
            set other [get_full_name [get_property $end endpoint]]
          }
          if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $port_name $other]
          }
        }
      }
      if {$worst eq ""} {
        fail "$name: no timed $check path"
        continue
      }
      lassign $worst slack port_name other
      set figure [format %+.1f $slack]
      puts "  row $name $check $figure $port_name $other"
      set message "$corner $name $check $figure ps, $port_name ([expr {$direction eq "output" ? "from" : "to"}] $other), budget $budget ps"
      if {$slack < 0} { fail $message } else { puts "  ok   $message" }
    }

    # A port without a timed path must be tied or unread.
    foreach port $untimed {
      set port_name [get_full_name $port]
      set net [get_nets -quiet $port_name]
      if {$direction eq "output"} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        set tied [expr {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]}]
        if {!$tied} { fail "$name: $port_name has no timed path and no tie cell" }
      } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        fail "$name: $port_name has loads but no timed path"
      }
    }
    set timed [expr {[llength $group_ports] - [llength $untimed]}]
    puts "  note $name: $timed of [llength $group_ports] ports timed[expr {$timed < [llength $group_ports] ? ", the others tied or unread" : ""}]"
  }

} error]} {
  fail "script error: $error"
  puts $::errorInfo
}

finish "port_budgets [setting BUDGET_CORNER]"
