# Lane pin order against the SerDes pitch

set odb $::env(ODB)
set output $::env(OUTPUT)
read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set pitch [expr { $width / 8.0 }]
puts "lane pins: die width [format %.3f $width] um, SerDes pitch [format %.3f $pitch] um"

# collect the south-edge lane pins with their lane and pitch segment
set rows {}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^lane_(rxd|clk|rst_n)\[(\d+)\]$} $name -> kind bit] } {
    continue
  }
  set lane [expr { $kind eq "rxd" ? $bit / 32 : $bit }]
  set box [$bterm getBBox]
  set x [expr { [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] }]
  set y [ord::dbu_to_microns [$box yMin]]
  set segment [expr { int($x / $pitch) }]
  set offset [expr { $x - $segment * $pitch }]
  if { $segment != $lane || $y > 0.5 } {
    incr misplaced
    puts "lane pins: $name at x [format %.3f $x] y [format %.3f $y] is outside lane $lane's segment on the south edge"
  }
  lappend rows [list $lane $kind $bit $name $x $offset]
}
if { [llength $rows] == 0 } {
  puts "lane pins: FAIL no lane pins found in $odb"
  exit 1
}

# write the table, lane by lane, west to east
set channel [open $output w]
puts $channel "# Lane pins of unimak_pcs against the SerDes pitch ([format %.3f $pitch] um), written by scripts/lane_pin_table.tcl from $odb"
puts $channel "lane,pin,x_um,offset_in_pitch_um"
foreach row [lsort -real -index 4 $rows] {
  lassign $row lane kind bit name x offset
  puts $channel "$lane,$name,[format %.3f $x],[format %.3f $offset]"
}
close $channel
puts "lane pins: [llength $rows] pins written to $output"
if { $misplaced > 0 } {
  puts "lane pins: FAIL $misplaced pins outside their lane's pitch segment"
  exit 1
}
puts "lane pins: PASS"
