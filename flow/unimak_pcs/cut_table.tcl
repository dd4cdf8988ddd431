# Top level cut table

# East-west demand and supply across north-south cuts, read from the global route's guides.
# Zones: the south strip, the partition row (teeth and pin columns where a cut falls in an SRAM
# column, only M6 where it crosses a partition) and the band. A track counts as supply when no
# obstruction of its layer covers it at the cut and no power strap lies on it. Needs $guides and
# $reports from the caller; writes 5_1_cuts.txt, 5_1_cut_modules.txt and 5_1_spread.txt.
set block [ord::get_db_block]
set die [$block getDieArea]
set centre [expr { ([$die xMin] + [$die xMax]) / 2 }]
set cut_step [ord::microns_to_dbu 10]
set cuts {}
for { set x [ord::microns_to_dbu 50] } { $x <= [ord::microns_to_dbu 380] } { incr x $cut_step } {
  lappend cuts $x
}
set port_half [ord::microns_to_dbu $::env(CENTRE_PORT_HALF_WIDTH)]
lappend cuts [expr { $centre - $port_half }] $centre [expr { $centre + $port_half }]
set cuts [lsort -integer -unique $cuts]

# partitions and SRAMs
set partition_boxes {}
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  lappend macro_boxes [$inst getBBox]
  if { [$master getName] eq "unimak_lane" } {
    lappend partition_boxes [$inst getBBox]
  }
}
if { [llength $partition_boxes] != $::env(LANE_COUNT) } {
  error "cut table: found [llength $partition_boxes] partitions"
}
set ::partition_south [[lindex $partition_boxes 0] yMin]
set ::partition_north [[lindex $partition_boxes 0] yMax]
proc zone_of { y } {
  if { $y < $::partition_south } {
    return strip
  } elseif { $y < $::partition_north } {
    return row
  }
  return band
}

# blocked spans of each layer at a cut: obstructions, macros below their top layer, power straps
set layers { M2 M4 M6 }
set blocked [dict create]
foreach cut $cuts {
  foreach layer $layers {
    dict set blocked $cut,$layer,obstruction {}
    dict set blocked $cut,$layer,power {}
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if { [lsearch -exact $layers $layer] < 0 } {
    continue
  }
  foreach cut $cuts {
    if { [$box xMin] < $cut && [$box xMax] > $cut } {
      dict lappend blocked $cut,$layer,obstruction [list [$box yMin] [$box yMax]]
    }
  }
}
# A macro or partition takes its whole outline on each layer that its abstract obstructs.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set obstructed {}
  foreach obstruction [$master getObstructions] {
    lappend obstructed [[$obstruction getTechLayer] getName]
  }
  foreach layer [lsort -unique $obstructed] {
    if { [lsearch -exact $layers $layer] < 0 } {
      continue
    }
    foreach cut $cuts {
      if { [$box xMin] < $cut && [$box xMax] > $cut } {
        dict lappend blocked $cut,$layer,obstruction [list [$box yMin] [$box yMax]]
      }
    }
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if { [lsearch -exact $layers $layer] < 0 } {
        continue
      }
      foreach cut $cuts {
        if { [$wire xMin] < $cut && [$wire xMax] > $cut } {
          dict lappend blocked $cut,$layer,power [list [$wire yMin] [$wire yMax]]
        }
      }
    }
  }
}

# Supply: tracks of each layer in each zone that no obstruction or strap covers. A track whose
# centre line comes within half a pitch of a shape is taken.
proc covered { y spans reach } {
  foreach span $spans {
    if { $y > [lindex $span 0] - $reach && $y < [lindex $span 1] + $reach } {
      return 1
    }
  }
  return 0
}
set supply [dict create]
set track_y [dict create]
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  if { [lsearch -exact $layers $layer] >= 0 } {
    set ys [$grid getGridY]
    dict set track_y $layer $ys
    dict set pitch $layer [expr { [lindex $ys 1] - [lindex $ys 0] }]
  }
}
foreach cut $cuts {
  foreach layer $layers {
    set reach [expr { [dict get $pitch $layer] / 2 }]
    foreach y [dict get $track_y $layer] {
      set zone [zone_of $y]
      dict incr supply $cut,$layer,$zone,all
      if { [covered $y [dict get $blocked $cut,$layer,obstruction] $reach] } {
        continue
      }
      if { [covered $y [dict get $blocked $cut,$layer,power] $reach] } {
        dict incr supply $cut,$layer,$zone,power
        continue
      }
      dict incr supply $cut,$layer,$zone,free
    }
  }
}

# demand: nets whose guides cross each cut, by layer and zone
set crossing [dict create]
set in [open $guides]
set net ""
while { [gets $in line] >= 0 } {
  set fields [split [string trim $line]]
  if { [llength $fields] == 1 && $line ne "(" && $line ne ")" } {
    set net [lindex $fields 0]
    continue
  }
  if { [llength $fields] != 5 } {
    continue
  }
  lassign $fields x0 y0 x1 y1 layer
  if { [lsearch -exact $layers $layer] < 0 } {
    continue
  }
  set zone [zone_of [expr { ($y0 + $y1) / 2 }]]
  foreach cut $cuts {
    if { $x0 < $cut && $x1 > $cut } {
      dict set crossing $cut,$layer,$zone,$net 1
      dict set crossing_nets $cut,$net 1
    }
  }
}
close $in
set count [dict create]
foreach key [dict keys $crossing] {
  lassign [split $key ,] cut layer zone
  dict incr count $cut,$layer,$zone
}
set net_count [dict create]
foreach key [dict keys $crossing_nets] {
  dict incr net_count [lindex [split $key ,] 0]
}

proc entry { key } {
  return [expr { [dict exists $::count $key] ? [dict get $::count $key] : 0 }]
}
proc tracks { key } {
  return [expr { [dict exists $::supply $key] ? [dict get $::supply $key] : 0 }]
}
set table [open $reports/5_1_cuts.txt w]
puts $table "# East-west nets across each cut after global routing (flow/unimak_pcs/cut_table.tcl)"
puts $table "# each column: nets / free tracks (use %); M6 power: tracks under M6 straps in the partition row and band"
set zones { {M6 row} {M2 band} {M4 band} {M6 band} {M2 row} {M4 row} {M4 strip} }
puts $table [format "%-8s %6s %-16s %-16s %-16s %-16s %-14s %-14s %-12s %-10s" cut_um nets \
  {*}[lmap zone $zones { join $zone _ }] M6_power]
foreach cut $cuts {
  set nets_across [expr { [dict exists $net_count $cut] ? [dict get $net_count $cut] : 0 }]
  set row [format "%-8.1f %6d" [ord::dbu_to_microns $cut] $nets_across]
  foreach zone $zones {
    lassign $zone layer place
    set nets [entry $cut,$layer,$place]
    set free [tracks $cut,$layer,$place,free]
    if { $free > 0 } {
      set cell "$nets/$free ([format %.0f [expr { 100.0 * $nets / $free }]]%)"
    } else {
      set cell "$nets/0"
    }
    append row [format " %-16s" $cell]
  }
  set power [expr { [tracks $cut,M6,row,power] + [tracks $cut,M6,band,power] }]
  set all [expr { [tracks $cut,M6,row,all] + [tracks $cut,M6,band,all] }]
  append row [format " %d/%d (%.1f%%)" $power $all [expr { 100.0 * $power / $all }]]
  puts $table $row
}
close $table
puts [exec cat $reports/5_1_cuts.txt]

# Which modules make up the nets across the centre cuts. The top is synthesized flat, so only
# its registers keep their module's name: a net counts for the registers nearest to it upstream
# (its source) and downstream (its sink), found through at most six levels of logic.
proc register_module { inst } {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return "[$inst getName] ([$master getName])"
  }
  if { ![regexp {^(DFF|SDF|ICG|fakeregfile)} [$master getName]] } {
    return ""
  }
  set parts [split $name .]
  if { [llength $parts] == 1 } {
    return "top level"
  }
  set module [lindex $parts 0]
  if { $module eq "u_slots" && [regexp {g_lane\[([0-9])\]} [lindex $parts 1] -> lane] } {
    return "u_slots lane $lane"
  }
  if { $module eq "u_pkt_buffer" } {
    if { [regexp {^u_bank_([0-9])_(west|east)} [lindex $parts 1] -> bank side] } {
      return "u_pkt_buffer $side bank"
    }
    if { [regexp {^desc_} [lindex $parts 1]] } {
      return "u_pkt_buffer descriptors"
    }
  }
  if { $module eq "u_csym_queue" && [regexp {^g_entry\[([0-9]+)\]} [lindex $parts 1] -> index] } {
    return "u_csym_queue [expr { $index % 2 ? "odd" : "even" }] entries"
  }
  return $module
}
proc nearest_modules { net direction } {
  set found {}
  set frontier [list $net]
  set seen [dict create]
  for { set level 0 } { $level < 6 && [llength $frontier] && ![llength $found] } { incr level } {
    set next {}
    foreach current $frontier {
      if { [dict exists $seen [$current getName]] } {
        continue
      }
      dict set seen [$current getName] 1
      if { $direction eq "source" } {
        foreach bterm [$current getBTerms] {
          if { [$bterm getIoType] eq "INPUT" } {
            lappend found "port"
          }
        }
      } else {
        foreach bterm [$current getBTerms] {
          if { [$bterm getIoType] eq "OUTPUT" } {
            lappend found "port"
          }
        }
      }
      foreach iterm [$current getITerms] {
        set is_output [$iterm isOutputSignal]
        if { ($direction eq "source") != $is_output } {
          continue
        }
        set inst [$iterm getInst]
        set module [register_module $inst]
        if { $module ne "" } {
          lappend found $module
          continue
        }
        foreach pin [$inst getITerms] {
          set pin_net [$pin getNet]
          if { $pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL" } {
            continue
          }
          if { ($direction eq "source" && [$pin isInputSignal]) || ($direction ne "source" && [$pin isOutputSignal]) } {
            lappend next $pin_net
          }
        }
      }
    }
    set frontier $next
  }
  if { ![llength $found] } {
    return "(logic)"
  }
  set tally [dict create]
  foreach module $found {
    dict incr tally $module
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $tally] 0]
}
set modules [open $reports/5_1_cut_modules.txt w]
puts $modules "# Nets across the centre cuts by the registers nearest upstream and downstream (flow/unimak_pcs/cut_table.tcl)"
foreach cut [list [expr { $centre - $port_half }] $centre [expr { $centre + $port_half }]] {
  set by_module [dict create]
  set total 0
  foreach key [dict keys $crossing_nets $cut,*] {
    set net [$block findNet [join [lrange [split $key ,] 1 end] ,]]
    if { $net eq "NULL" } {
      error "cut table: net of guide key $key not found"
    }
    if { [$net getSigType] eq "CLOCK" } {
      dict incr by_module "clock"
    } else {
      dict incr by_module "[nearest_modules $net source] -> [nearest_modules $net sink]"
    }
    incr total
  }
  puts $modules "cut [format %.1f [ord::dbu_to_microns $cut]] um: $total nets"
  foreach { pair nets } [lsort -integer -decreasing -stride 2 -index 1 $by_module] {
    if { $nets >= 4 } {
      puts $modules [format "  %6d  %s" $nets $pair]
    }
  }
}
close $modules
puts [exec cat $reports/5_1_cut_modules.txt]

# where each module's cells lie: area, and the x span that holds the middle 90% of its area
set cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [string match {*TAP*} [$master getName]] } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set module [register_module $inst]
  if { $module eq "" } {
    set module "(logic)"
  }
  set box [$inst getBBox]
  set area [expr { [ord::dbu_to_microns [expr { [$box xMax] - [$box xMin] }]] * [ord::dbu_to_microns [expr { [$box yMax] - [$box yMin] }]] }]
  dict lappend cells $module [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] $area]
}
set spread [open $reports/5_1_spread.txt w]
puts $spread "# Cell area of each module and the x span of the middle 90% of it (flow/unimak_pcs/cut_table.tcl)"
puts $spread [format "%-32s %7s %9s %9s %9s %9s" module cells area_um2 x5_um x50_um x95_um]
foreach module [lsort [dict keys $cells]] {
  set list [lsort -real -index 0 [dict get $cells $module]]
  set total 0
  foreach item $list {
    set total [expr { $total + [lindex $item 1] }]
  }
  set sum 0
  set marks {}
  foreach item $list {
    set sum [expr { $sum + [lindex $item 1] }]
    foreach { fraction } { 0.05 0.5 0.95 } {
      if { ![dict exists $marks $fraction] && $sum >= $fraction * $total } {
        dict set marks $fraction [lindex $item 0]
      }
    }
  }
  puts $spread [format "%-32s %7d %9.1f %9.1f %9.1f %9.1f" $module [llength $list] $total \
    [dict get $marks 0.05] [dict get $marks 0.5] [dict get $marks 0.95]]
}
close $spread
puts [exec cat $reports/5_1_spread.txt]

# overflowed edges of the congestion report in 10 um columns, by direction
set overflow [open $reports/5_1_overflow.txt w]
puts $overflow "# Overflowed global-route edges in 10 um columns (flow/unimak_pcs/cut_table.tcl)"
if { ![file exists $congestion_report] } {
  puts $overflow "no congestion report: no edge overflowed"
} else {
  set in [open $congestion_report]
  set columns [dict create]
  set direction ""
  set excess 0
  set edges 0
  while { [gets $in line] >= 0 } {
    if { [regexp {violation type: (\S+)} $line -> direction] } {
      continue
    }
    if { [regexp {overflow:([0-9]+)} $line -> excess] } {
      continue
    }
    if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\)} $line -> x y] } {
      set column [expr { int($x / 10) * 10 }]
      dict incr columns $column,$direction
      dict incr columns $column,$direction,excess $excess
      incr edges
    }
  }
  close $in
  if { $edges == 0 && [file size $congestion_report] > 0 } {
    error "cut table: no edge read from $congestion_report"
  }
  puts $overflow [format "%-10s %12s %12s %12s" x_um horizontal vertical excess]
  foreach column [lsort -integer -unique [lmap key [dict keys $columns] { lindex [split $key ,] 0 }]] {
    set horizontal [expr { [dict exists $columns $column,Horizontal] ? [dict get $columns $column,Horizontal] : 0 }]
    set vertical [expr { [dict exists $columns $column,Vertical] ? [dict get $columns $column,Vertical] : 0 }]
    set total 0
    foreach direction { Horizontal Vertical } {
      if { [dict exists $columns $column,$direction,excess] } {
        incr total [dict get $columns $column,$direction,excess]
      }
    }
    puts $overflow [format "%-10s %12d %12d %12d" "$column-[expr { $column + 10 }]" $horizontal $vertical $total]
  }
  puts $overflow "total $edges overflowed edges"
}
close $overflow
puts [exec cat $reports/5_1_overflow.txt]

# Shapes for the congestion picture (scripts/congestion_picture.py): the outlines, every
# register by module and the overflowed edges that the router keeps as markers.
set shapes [open $reports/5_1_picture.txt w]
puts $shapes "# congestion picture shapes in um (flow/unimak_pcs/cut_table.tcl)"
proc shape { kind box } {
  puts $::shapes "$kind [join [lmap value $box { format %.3f [ord::dbu_to_microns $value] }]]"
}
shape die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [$master isBlock] } {
    shape [expr { [$master getName] eq "unimak_lane" ? "partition" : "sram" }] $corners
    continue
  }
  set module [register_module $inst]
  if { $module ne "" } {
    shape "register:[lindex $module 0]" $corners
  }
}
set markers [$block findMarkerCategory "Global route"]
set marked 0
if { $markers ne "NULL" } {
  foreach category [$markers getMarkerCategories] {
    foreach marker [$category getMarkers] {
      set box [$marker getBBox]
      shape overflow [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr marked
    }
  }
}
close $shapes
puts "cut table: $marked overflow markers written for the congestion picture"
