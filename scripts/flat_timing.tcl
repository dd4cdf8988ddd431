# Flat timing across the hierarchy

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

# Limits from the specification, in ps
set core_skew_flat 100.0
set core_skew_partition 80.0
set core_insertion 600.0
set lane_skew 80.0
set lane_insertion 350.0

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

# Latest arrival at a pin, in ps
proc arrival {pin} {
  set latest {}
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path $vertex max]
    if {$path ne "NULL" && $path ne ""} {
      set value [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $value > $latest} { set latest $value }
    }
  }
  return $latest
}

# Clock arrival at every flop of a clock, by the instance's hierarchy
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![regexp {^(DFF|SDF|DHL|DLL)} [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
    set value [arrival $pin]
    if {$value eq ""} { continue }
    lappend arrivals [list [get_full_name $pin] $value]
  }
  return $arrivals
}

# Pin of a clock port, as the clocks give it
proc source_pin {port} {
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      if {[get_full_name $pin] eq $port} { return $pin }
    }
  }
  return {}
}

proc within {arrivals pattern} {
  set inside {}
  foreach item $arrivals {
    if {[string match $pattern [lindex $item 0]]} { lappend inside $item }
  }
  return $inside
}

proc spread {arrivals} {
  set values [lmap item $arrivals {lindex $item 1}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Run every mode and corner in a session of its own, because with several
# corners loaded a clock's latency can mix them.
if {[setting CORNER] eq ""} {
  set top [setting TOP unimak_pcs]
  set status 0
  puts "flat_timing: $top, every mode at SS and FF"
  foreach mode {func shift} {
    foreach corner {ss ff} {
      set ::env(MODE) $mode
      set ::env(CORNER) $corner
      set command [list [info nameofexecutable] -no_init -exit [info script]]
      if {[string match *openroad* [info nameofexecutable]]} { set command [linsert $command 1 -threads 4] }
      set child [open "|$command 2>@1" r]
      set child_failures 0
      while {[gets $child line] >= 0} {
        if {[regexp {^  FAIL (.*)$} $line -> message]} {
          lappend failures $message
          incr child_failures
        }
        if {[regexp {^(  (ok|FAIL|note|paths) |flat_timing |mode )} $line]} { puts $line }
      }
      if {[catch {close $child} error] && $child_failures == 0} {
        fail "$mode $corner: the session ended with an error: [lindex [split $error \n] end]"
      }
    }
  }
  finish flat_timing
}

if {[catch {

  # Read the arguments
  set mode [setting MODE func]
  set corner [setting CORNER]
  set top [setting TOP unimak_pcs]
  set netlists [setting NETLISTS]
  set spef [setting SPEF_[string toupper $corner] [setting SPEF]]
  set partition_spef [setting PARTITION_SPEF_[string toupper $corner] [setting PARTITION_SPEF]]
  set sdc [setting SDC_[string toupper $mode] $project_root/constraints/${top}_$mode.sdc]
  set report_dir [setting REPORT_DIR $project_root/build/reports]
  puts "mode $mode corner $corner: $top"
  if {$corner ni {ss ff}} {
    fail "CORNER must be ss or ff"
    finish "flat_timing $mode $corner"
  }
  if {$netlists eq "" || $spef eq ""} {
    fail "give NETLISTS (top final netlist, then the partition's) and SPEF (and PARTITION_SPEF at the top)"
    finish "flat_timing $mode $corner"
  }
  foreach path [concat $netlists $spef $partition_spef $sdc] {
    if {![file readable $path]} {
      fail "$path cannot be read"
      finish "flat_timing $mode $corner"
    }
  }

  # Link the levels
  foreach file [corner_libraries [string toupper $corner]] {
    if {![file readable $file]} {
      fail "library $file is missing"
      finish "flat_timing $mode $corner"
    }
    read_liberty $file
  }
  foreach file $netlists {
    read_verilog $file
  }
  link_design $top
  read_spef $spef
  set partitions [get_cells -quiet -filter "ref_name == unimak_lane" *]
  if {$top eq "unimak_pcs"} {
    if {[llength $partitions] != 8} {
      fail "[llength $partitions] unimak_lane instances linked at the top, 8 expected"
    }
    if {$partition_spef eq ""} {
      fail "PARTITION_SPEF is not set"
      finish "flat_timing $mode $corner"
    }
    foreach inst $partitions {
      read_spef -path [get_full_name $inst] $partition_spef
    }
  }

  file mkdir $report_dir
  check_annotation $report_dir/flat_timing_${top}_${mode}_${corner}_annotation.rpt

  # Constrain as sign-off does
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  source $sdc
  set_propagated_clock [all_clocks]

  # The top's constraints see each partition as a block, so the crossings inside it carry no
  # exception here. The partition's own (its set_max_delay and set_false_path lines on its
  # cells and pins) are applied to each instance with the instance's path.
  if {$top eq "unimak_pcs"} {
    set partition_sdc [setting PARTITION_SDC $project_root/constraints/unimak_lane_common.sdc]
    if {![file readable $partition_sdc]} {
      fail "$partition_sdc cannot be read"
      finish "flat_timing $mode $corner"
    }
    set handle [open $partition_sdc]
    set exceptions {}
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^set_(max_delay|false_path)\s} $line] && [regexp {get_(pins|cells) \{\*u_} $line]} {
        lappend exceptions $line
      }
    }
    close $handle
    if {[llength $exceptions] == 0} {
      fail "no crossing exception found in $partition_sdc"
    }
    set core_clock core_clk
    set applied 0
    foreach inst $partitions {
      set path [get_full_name $inst]
      foreach line $exceptions {
        regsub -all {([\{ ])\*u_} $line "\\1$path/*u_" line
        eval $line
        incr applied
      }
    }
    puts "  note [llength $exceptions] crossing exceptions of the partition applied to each instance ($applied in all)"
  }

  # Setup and hold
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set setup_tns [total_negative_slack -max]
  set hold_tns [total_negative_slack -min]
  set paths $report_dir/flat_timing_${top}_${mode}_$corner.rpt
  report_checks -path_delay max -group_path_count 5 -digits 1 > $paths
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths
  set message [format "%s %s setup worst %.1f ps, total %.1f ps" $mode $corner $setup $setup_tns]
  if {$setup < 0} { fail $message } else { puts "  ok   $message" }
  set message [format "%s %s hold worst %.1f ps, total %.1f ps" $mode $corner $hold $hold_tns]
  if {$hold < 0} { fail $message } else { puts "  ok   $message" }
  puts "  paths $paths"

  # Clock trees, in the functional mode
  if {$mode eq "func"} {
    set clock_ports [dict create]
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        dict lappend clock_ports [get_full_name $source] $clock
      }
    }
    if {![dict exists $clock_ports core_clk]} {
      fail "no clock on core_clk"
    } else {
      set core_clock [lindex [dict get $clock_ports core_clk] 0]
      set source [arrival [get_property $core_clock sources]]
      if {$source eq ""} { set source 0.0 }
      set arrivals [register_arrivals [get_name $core_clock]]
      set skew_limit [expr {$top eq "unimak_pcs" ? $core_skew_flat : $core_skew_partition}]
      if {[llength $arrivals] == 0} {
        fail "no register clocked by [get_name $core_clock]"
      } else {
        lassign [spread $arrivals] earliest latest
        set message [format "%s core skew %.1f ps over %d registers, limit %.0f" $corner [expr {$latest - $earliest}] [llength $arrivals] $skew_limit]
        if {$latest - $earliest > $skew_limit} { fail $message } else { puts "  ok   $message" }
        set message [format "%s core insertion %.1f ps from the core_clk pin, limit %.0f" $corner [expr {$latest - $source}] $core_insertion]
        if {$latest - $source > $core_insertion} { fail $message } else { puts "  ok   $message" }
        foreach inst $partitions {
          set inside [within $arrivals "[get_full_name $inst]/*"]
          if {[llength $inside] == 0} {
            fail "no core register inside [get_full_name $inst]"
            continue
          }
          lassign [spread $inside] earliest latest
          set message [format "%s core skew %.1f ps inside %s, limit %.0f" $corner [expr {$latest - $earliest}] [get_full_name $inst] $core_skew_partition]
          if {$latest - $earliest > $core_skew_partition} { fail $message } else { puts "  ok   $message" }
        }
      }
    }

    # Lane trees from the partition's lane_clk pin
    set lane_arrivals {}
    dict for {port clocks} $clock_ports {
      if {[string match lane_clk* $port]} {
        foreach clock $clocks {
          lappend lane_arrivals {*}[register_arrivals [get_name $clock]]
        }
      }
    }
    set lanes {}
    if {$top eq "unimak_pcs"} {
      foreach inst $partitions {
        set name [get_full_name $inst]
        set net [get_nets -of_objects [get_pins $name/lane_clk]]
        set driver {}
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
          if {![string match "$name/*" [get_full_name $pin]]} { set driver $pin }
        }
        if {$driver eq ""} {
          foreach port [get_ports -quiet -of_objects $net] {
            set driver [source_pin [get_full_name $port]]
          }
        }
        if {$driver eq ""} {
          fail "no driver found for $name/lane_clk"
          continue
        }
        lappend lanes [list $name [arrival $driver] "$name/*"]
      }
    } elseif {[dict exists $clock_ports lane_clk]} {
      lappend lanes [list unimak_lane [arrival [get_property [lindex [dict get $clock_ports lane_clk] 0] sources]] "*"]
    } else {
      fail "no clock on lane_clk"
    }
    foreach lane $lanes {
      lassign $lane name reference pattern
      if {$reference eq ""} { set reference 0.0 }
      set arrivals [within $lane_arrivals $pattern]
      if {[llength $arrivals] == 0} {
        fail "no lane register in $name"
        continue
      }
      lassign [spread $arrivals] earliest latest
      set message [format "%s %s lane skew %.1f ps over %d registers, limit %.0f" $corner $name [expr {$latest - $earliest}] [llength $arrivals] $lane_skew]
      if {$latest - $earliest > $lane_skew} { fail $message } else { puts "  ok   $message" }
      set message [format "%s %s lane insertion %.1f ps from the partition's lane_clk pin, limit %.0f" $corner $name [expr {$latest - $reference}] $lane_insertion]
      if {$latest - $reference > $lane_insertion} { fail $message } else { puts "  ok   $message" }
    }
  }

} error]} {
  fail "script error: $error"
  puts $::errorInfo
}

finish "flat_timing [setting MODE func] [setting CORNER]"
