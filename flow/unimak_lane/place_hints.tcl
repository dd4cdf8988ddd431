# Lane partition region hints

# The SerDes logic sits south by its pins and the read side north by the core pins. Before
# the timing-driven placement, the flops that the wirelength placement left outside their band
# are moved to its edge: the buffer storage into the middle, the read side and event flops of
# the core clock to the north, and the Gray pointer registers with every synchronizer onto the
# line between the storage and the read side.
set block [ord::get_db_block]
set core [$block getCoreArea]
set bottom [$core yMin]
set span [expr { [$core yMax] - $bottom }]

set lane_band { 0.00 0.40 }
set storage_band { 0.30 0.76 }
set crossing_band { 0.74 0.82 }
set core_band { 0.80 1.00 }

set moved [dict create]
foreach cell [$block getInsts] {
  set master [[$cell getMaster] getName]
  if { ![regexp {^(SDFH|DFF)} $master] } {
    continue
  }
  set name [$cell getName]
  if { [string match *_sync.* $name] || [string match *ptr_gray* $name] } {
    set group crossing
  } elseif { [string match u_eb_storage.* $name] } {
    set group storage
  } elseif { [clock_port $cell] eq "core_clk" } {
    set group core
  } else {
    set group lane
  }
  lassign [set ${group}_band] low high
  lassign [$cell getLocation] x y
  set low [expr { round($bottom + $low * $span) }]
  set high [expr { round($bottom + $high * $span) }]
  if { $y < $low || $y > $high } {
    $cell setLocation $x [expr { min(max($y, $low), $high) }]
    dict incr moved $group
  }
}
dict for { group count } $moved {
  puts "place hints: $count $group flops moved into their band"
}
