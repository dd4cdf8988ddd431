# Gray bus and AHB crossing report

set failures {}
set project_root [pwd]

proc fail {message} {
  global failures
  lappend failures $message
  puts "  FAIL $message"
}

proc finish {} {
  global failures
  if {[llength $failures] == 0} {
    puts "gray_report: PASS"
    exit 0
  }
  puts "gray_report: FAIL ([llength $failures] failed)"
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
set arrival_limit 900.0
set spread_limit 150.0
set insertion_estimate {lane 350.0 core 600.0 ahb 300.0}
set derate 0.05

# Clock periods in ps
set periods {core_clk 941.17 lane_clk 3102.7 ahb_clk 4000.0}

# Library files of every threshold flavour at one corner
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

proc clock_kind {name} {
  if {[string match lane_clk* $name]} { return lane }
  if {[string match ahb_clk* $name]} { return ahb }
  return core
}

# Bus of a crossing endpoint, from the synchronizer or register that it enters
proc classify {endpoint launch capture} {
  set lane partition
  if {[regexp {(^|/)u_lane_(\d+)/} $endpoint -> - index]} { set lane "lane $index" }
  if {[regexp {u_wr_ptr_sync[/.]stage1} $endpoint]} { return [list "$lane write pointer" gray] }
  if {[regexp {u_rd_ptr_sync[/.]stage1} $endpoint]} { return [list "$lane read pointer" gray] }
  if {[regexp {u_request_sync[/.]stage1} $endpoint]} { return [list "AHB request" ahb] }
  if {[regexp {u_ack_sync[/.]stage1} $endpoint]} { return [list "AHB acknowledge" ahb] }
  if {[clock_kind $launch] eq "ahb" && [clock_kind $capture] eq "core"} { return [list "AHB held address and write" ahb] }
  if {[clock_kind $launch] eq "core" && [clock_kind $capture] eq "ahb"} { return [list "AHB held read data" ahb] }
  return {}
}

if {[catch {

  # Read the arguments
  set level [setting LEVEL]
  if {$level ni {lane pcs}} {
    fail "LEVEL must be lane or pcs (with ODB=placed.odb, or NETLISTS=files SPEF=file and for pcs PARTITION_SPEF=file)"
    finish
  }
  set top [expr {$level eq "lane" ? "unimak_lane" : "unimak_pcs"}]
  set odb [setting ODB]
  set netlists [setting NETLISTS]
  set spef [setting SPEF]
  set partition_spef [setting PARTITION_SPEF]
  set report_dir [setting REPORT_DIR $project_root/build/reports]
  if {$odb eq "" && ($netlists eq "" || $spef eq "")} {
    fail "give ODB, or NETLISTS and SPEF"
    finish
  }
  foreach path [concat $odb $netlists $spef $partition_spef] {
    if {![file readable $path]} {
      fail "$path cannot be read"
      finish
    }
  }
  set pointer_bits {}
  set package [open $project_root/rtl/common/unimak_pkg.sv]
  regexp {EB_PTR_BITS\s*=\s*(\d+)} [read $package] -> pointer_bits
  close $package
  if {$pointer_bits eq ""} {
    fail "EB_PTR_BITS not found in unimak_pkg"
    finish
  }

  # Load both corners
  define_corners ss ff
  foreach corner {ss ff} {
    foreach file [corner_libraries [string toupper $corner]] {
      if {![file readable $file]} {
        fail "library $file is missing"
        finish
      }
      read_liberty -corner $corner $file
    }
  }
  if {$odb ne ""} {
    if {[info commands read_db] eq ""} {
      fail "ODB needs openroad, not sta"
      finish
    }
    set source "placement estimate"
    puts "gray_report: $top from $odb, parasitics estimated from placement"
    read_db $odb
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  } else {
    set source "extracted"
    puts "gray_report: $top from $netlists with $spef"
    foreach file $netlists {
      read_verilog $file
    }
    link_design $top
  }

  # Clocks on the level's ports
  set clocks {}
  foreach port [get_ports *clk*] {
    set name [get_full_name $port]
    if {[regexp {^(core_clk|ahb_clk|lane_clk)$} $name]} {
      create_clock -name $name -period [dict get $periods $name] $port
      lappend clocks $name
    } elseif {[regexp {^lane_clk\[(\d+)\]$} $name -> index]} {
      create_clock -name lane_clk$index -period [dict get $periods lane_clk] $port
      lappend clocks lane_clk$index
    }
  }
  if {[llength $clocks] < 2} {
    fail "fewer than two clocks found on the ports of $top"
    finish
  }
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports [lmap clock $clocks {get_full_name [get_property [get_clocks $clock] sources]}]]

  # Parasitics
  if {$odb ne ""} {
    estimate_parasitics -placement
  } else {
    foreach corner {ss ff} {
      read_spef -name $corner -corner $corner [setting SPEF_[string toupper $corner] $spef]
    }
    if {$level eq "pcs"} {
      set partitions [get_cells -quiet -filter "ref_name == unimak_lane" *]
      if {[llength $partitions] != 8} {
        fail "[llength $partitions] unimak_lane instances at the top, 8 expected"
      } elseif {![get_property [lindex $partitions 0] is_hierarchical]} {
        fail "unimak_lane is a black box, so its netlist is not among NETLISTS"
      } elseif {$partition_spef eq ""} {
        fail "PARTITION_SPEF is not set"
      } else {
        foreach inst $partitions {
          foreach corner {ss ff} {
            read_spef -name $corner -corner $corner -path [get_full_name $inst] [setting PARTITION_SPEF_[string toupper $corner] $partition_spef]
          }
        }
      }
    }
  }

  if {$odb eq ""} {
    file mkdir $report_dir
    foreach corner {ss ff} {
      check_annotation $report_dir/gray_${level}_${corner}_annotation.rpt -name $corner
    }
  }

  # Propagate built trees, or stand in the specification's insertion limit
  set latency_notes {}
  foreach clock $clocks {
    set port_net [get_nets -quiet [get_full_name [get_property [get_clocks $clock] sources]]]
    if {$port_net eq ""} {
      fail "no net named after the port of $clock"
      continue
    }
    set loads [llength [get_pins -quiet -of_objects $port_net -filter "direction == input"]]
    if {$loads > 64} {
      set latency [dict get $insertion_estimate [clock_kind $clock]]
      set_clock_latency $latency [get_clocks $clock]
      lappend latency_notes "$clock has no tree ($loads loads on its port net), launch latency taken as the specification's $latency ps insertion limit"
    } else {
      set_propagated_clock [get_clocks $clock]
    }
  }
  set_timing_derate -late [expr {1.0 + $derate}] -cell_delay
  set_timing_derate -late [expr {1.0 + $derate}] -net_delay

  # Time every crossing from its launch edge, clock latency included
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch ne $capture} {
        set_max_delay 100000 -from [get_clocks $launch] -to [get_clocks $capture]
      }
    }
  }

  # Collect the bits of each bus
  set bits [dict create]
  foreach corner {ss ff} {
    puts "corner $corner"
    foreach launch $clocks {
      foreach capture $clocks {
        if {$launch eq $capture} { continue }
        if {[clock_kind $launch] ne "core" && [clock_kind $capture] ne "core"} { continue }
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
          -group_path_count 1000000 -endpoint_path_count 2 -scenes $corner]
        set counted 0
        foreach end $ends {
          set endpoint [get_full_name [$end pin]]
          set bus [classify $endpoint $launch $capture]
          if {$bus eq ""} { continue }
          set arrival [expr {[$end data_arrival_time] * 1e12}]
          set key [list $corner [lindex $bus 0]]
          set start [get_full_name [get_property $end startpoint]]
          if {[dict exists $bits $key $endpoint] && [lindex [dict get $bits $key $endpoint] 0] >= $arrival} { continue }
          dict set bits $key $endpoint [list $arrival $start $launch $capture [lindex $bus 1]]
          incr counted
        }
        if {$counted > 0} { puts "  $launch to $capture: $counted endpoint paths" }
      }
    }
  }

  # Expected buses of the level
  set expected {}
  if {$level eq "lane"} {
    lappend expected "partition write pointer" "partition read pointer"
  } else {
    for {set index 0} {$index < 8} {incr index} {
      lappend expected "lane $index write pointer" "lane $index read pointer"
    }
    lappend expected "AHB request" "AHB acknowledge" "AHB held address and write" "AHB held read data"
  }

  # Judge and tabulate
  file mkdir $report_dir
  set tag [string map {" " _} [lindex [split $source] 0]]
  set text_path $report_dir/gray_${level}_$tag.txt
  set csv_path $report_dir/gray_${level}_$tag.csv
  set text [open $text_path w]
  set csv [open $csv_path w]
  puts $csv "corner,bus,launch_clock,capture_clock,bits,largest_ps,spread_ps,largest_limit_ps,spread_limit_ps,result,latest_bit"
  set header [format "%-6s %-30s %-10s %-10s %4s %11s %10s  %s" corner bus launch capture bits "largest ps" "spread ps" result]
  puts $text "Gray bus and AHB crossing report of $top ($source)"
  puts $text "Arrival at the first synchronizer flop's D pin from the launch clock's source edge, clock latency included, with [expr {round($derate * 100)}]% late derating."
  puts $text "Spread is the latest bit's arrival less the earliest bit's. Limits: $arrival_limit ps arrival, $spread_limit ps spread."
  foreach note $latency_notes {
    puts $text "Note: $note."
    puts "  note $note"
  }
  puts $text ""
  puts $text $header
  puts $header
  set detail {}
  foreach corner {ss ff} {
    foreach bus $expected {
      set key [list $corner $bus]
      if {![dict exists $bits $key]} {
        fail "$corner: $bus not found"
        set line [format "%-6s %-30s %-10s %-10s %4s %11s %10s  %s" $corner $bus - - 0 - - missing]
        puts $text $line
        puts $csv "$corner,$bus,,,0,,,$arrival_limit,$spread_limit,missing,"
        continue
      }
      set endpoints [dict get $bits $key]
      set arrivals {}
      set latest {}
      set largest -1.0
      dict for {endpoint info} $endpoints {
        lassign $info arrival start launch capture kind
        lappend arrivals $arrival
        if {$arrival > $largest} {
          set largest $arrival
          set latest $endpoint
        }
        lappend detail [format "%-6s %-30s %9.1f ps  %s <- %s" $corner $bus $arrival $endpoint $start]
      }
      set spread [expr {$largest - [tcl::mathfunc::min {*}$arrivals]}]
      set count [dict size $endpoints]
      set problems {}
      if {$largest > $arrival_limit} { lappend problems "arrival" }
      if {$spread > $spread_limit} { lappend problems "spread" }
      if {$kind eq "gray" && $count != $pointer_bits} { lappend problems "bits" }
      set result [expr {[llength $problems] ? "FAIL [join $problems ,]" : "ok"}]
      set line [format "%-6s %-30s %-10s %-10s %4d %11.1f %10.1f  %s" $corner $bus $launch $capture $count $largest $spread $result]
      puts $text $line
      puts $line
      puts $csv [format "%s,%s,%s,%s,%d,%.1f,%.1f,%.0f,%.0f,%s,%s" $corner $bus $launch $capture $count $largest $spread $arrival_limit $spread_limit [lindex $result 0] $latest]
      if {[llength $problems]} {
        fail [format "%s: %s %s (largest %.1f ps, spread %.1f ps, %d bits)" $corner $bus [join $problems {, }] $largest $spread $count]
      }
    }
  }
  puts $text ""
  puts $text "Bits"
  foreach line $detail {
    puts $text $line
  }
  close $text
  close $csv
  puts "  report $text_path"
  puts "  table $csv_path"

} error]} {
  fail "script error: $error"
  puts $::errorInfo
}

finish
