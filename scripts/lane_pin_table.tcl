# Lane pin order against the SerDes pitch

set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "lane pins: FAIL $message"
}

foreach name {ODB OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "lane pins: FAIL $name is not set"
    exit 1
  }
}
set odb $::env(ODB)
set output $::env(OUTPUT)
set run [expr {[info exists ::env(RUN)] && $::env(RUN) ne "" ? $::env(RUN) : [file tail $odb]}]
if {![file readable $odb]} {
  puts "lane pins: FAIL $odb cannot be read"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_west [ord::dbu_to_microns [$die xMin]]
set die_south [ord::dbu_to_microns [$die yMin]]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set lane_count 8
set pitch [expr {$width / $lane_count}]
set units [$block getDbUnitsPerMicron]
puts "lane pins: die [format %.3f $width] x [format %.3f $height] um, SerDes pitch [format %.3f $pitch] um"

# Collect the lane pins with their lane and pitch segment
set rows {}
set found [dict create]
set offsets [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match lane_* $name]} {
    continue
  }
  if {![regexp {^lane_(rxd|clk|rst_n)\[(\d+)\]$} $name -> kind bit]} {
    fail "$name is no lane pin that the interface names"
    continue
  }
  set lane [expr {$kind eq "rxd" ? $bit / 32 : $bit}]
  set port [expr {$kind eq "rxd" ? [list rxd [expr {$bit % 32}]] : $kind}]
  if {$lane >= $lane_count} {
    fail "$name belongs to no lane 0 to [expr {$lane_count - 1}]"
    continue
  }
  dict incr found $lane

  # Every pin shape must be placed.
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "$name has [llength $bpins] pin shapes, 1 expected"
    continue
  }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] eq "NONE" || [llength [$bpin getBoxes]] == 0} {
    fail "$name is not placed"
    continue
  }
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  set box [$bterm getBBox]
  set west [expr {[ord::dbu_to_microns [$box xMin]] - $die_west}]
  set east [expr {[ord::dbu_to_microns [$box xMax]] - $die_west}]
  set south [expr {[ord::dbu_to_microns [$box yMin]] - $die_south}]
  set x [expr {($west + $east) / 2.0}]
  set segment_west [expr {$lane * $pitch}]
  set segment_east [expr {($lane + 1) * $pitch}]

  # The whole pin must lie in its lane's segment on the south edge.
  if {$west < $segment_west || $east > $segment_east} {
    fail "$name spans x [format %.3f $west] to [format %.3f $east] um, outside lane $lane's segment [format %.3f $segment_west] to [format %.3f $segment_east] um"
  }
  if {abs($south) > 0.001} {
    fail "$name is at y [format %.3f $south] um, not on the south edge"
  }
  set offset [expr {$x - $segment_west}]
  lappend rows [list $lane $name $layer $x $offset $port]
  dict set offsets $port $lane [list $name $offset]
}
if {[llength $rows] == 0} {
  fail "no placed lane pin in $odb"
}

# Every lane needs its 32 data bits, its clock and its reset.
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set count [expr {[dict exists $found $lane] ? [dict get $found $lane] : 0}]
  if {$count != 34} {
    fail "lane $lane has $count pins, 34 expected"
  }
}

# Offset of a port less that of the same port of lane 0, rounded to the database unit
# The comparison is exact because the pitch is 93 steps of the 0.576 um placement grid, so
# lane k's partition can stand exactly k pitches east of lane 0's. A tolerance of one M5
# track would pass a lane with its clock and reset pins swapped, since lane_rst_n[k] stands
# one track (0.048 um) west of lane_clk[k].
proc offset_difference {port lane} {
  global offsets units
  if {![dict exists $offsets $port $lane] || ![dict exists $offsets $port 0]} {
    return {}
  }
  set difference [expr {[lindex [dict get $offsets $port $lane] 1] - [lindex [dict get $offsets $port 0] 1]}]
  return [expr {round($difference * $units) / double($units)}]
}

# Compare every lane's offsets with lane 0's, port by port
set ports {clk rst_n}
for {set index 0} {$index < 32} {incr index} {
  lappend ports "rxd $index"
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set lane_offsets {}
  set differences {}
  set missing {}
  set first_mismatch {}
  foreach port $ports {
    if {![dict exists $offsets $port $lane]} {
      lassign $port kind index
      lappend missing [expr {$kind eq "rxd" ? "lane_rxd\[[expr {32 * $lane + $index}]\]" : "lane_$kind\[$lane\]"}]
      continue
    }
    lassign [dict get $offsets $port $lane] name offset
    lappend lane_offsets $offset
    set difference [offset_difference $port $lane]
    if {$difference ne "" && $difference != 0} {
      lappend differences $difference
      if {$first_mismatch eq ""} {
        set first_mismatch [format "%s at %.3f um against %.3f um" $name $offset [lindex [dict get $offsets $port 0] 1]]
      }
    }
  }
  set verdict [expr {$lane == 0 ? "reference" : "ok"}]
  if {[llength $missing] > 0} {
    set verdict FAIL
    fail "lane $lane misses [llength $missing] of [llength $ports] ports, first [lindex $missing 0]"
  }
  if {[llength $differences] > 0} {
    set verdict FAIL
    set low [format %.3f [tcl::mathfunc::min {*}$differences]]
    set high [format %.3f [tcl::mathfunc::max {*}$differences]]
    set shift [expr {$low eq $high ? "$low um" : "$low to $high um"}]
    fail "lane $lane has [llength $differences] of [llength $lane_offsets] ports off lane 0's offset by $shift, first $first_mismatch"
  }
  if {[llength $lane_offsets] == 0} {
    puts "lane pins: lane $lane has no pins: $verdict"
    continue
  }
  set summary [format "data, clock and reset at %.3f to %.3f um" \
    [tcl::mathfunc::min {*}$lane_offsets] [tcl::mathfunc::max {*}$lane_offsets]]
  foreach {port label} {clk clock rst_n reset} {
    if {[dict exists $offsets $port $lane]} {
      append summary [format ", %s %.3f" $label [lindex [dict get $offsets $port $lane] 1]]
    }
  }
  puts "lane pins: lane $lane $summary um into its segment: $verdict"
}

# Write the table, west to east
set channel [open $output w]
puts $channel "# Lane pins of unimak_pcs against the SerDes pitch, die width / 8 = [format %.3f $pitch] um; x from the die's west edge"
puts $channel "# generated by scripts/lane_pin_table.tcl (make lane-pins) from [file tail $odb] of $run"
puts $channel "# offset_from_lane_0_um is the pin's offset less that of the same port of lane 0"
puts $channel "lane,pin,layer,x_um,offset_in_pitch_um,offset_from_lane_0_um"
foreach row [lsort -real -index 3 $rows] {
  lassign $row lane name layer x offset port
  set difference [offset_difference $port $lane]
  if {$difference ne ""} {
    set difference [format %.3f $difference]
  }
  puts $channel "$lane,$name,$layer,[format %.3f $x],[format %.3f $offset],$difference"
}
close $channel
puts "lane pins: [llength $rows] pins written to $output"

if {$failures > 0} {
  puts "lane pins: FAIL ($failures failed)"
  exit 1
}
puts "lane pins: PASS"
