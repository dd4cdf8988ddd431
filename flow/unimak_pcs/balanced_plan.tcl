# Top level plan with both halves loaded alike

# On the 6:1 outline the timing-driven placer took the control-symbol queue's 1,040 entry
# registers to the die's west end (x 3 to 110 um) and the reader and decoder 100 um east of the
# centre, away from the module plan's hints (run pcs_021). The queue's write buses and read data
# then ran 150 um west along the band, where every overflowed edge of the earlier placements lay.
# These registers are therefore placed here, legally and fixed, before the timing-driven
# placement, which then places the logic around them; place_after.tcl releases them for the
# detailed placement.
#   control-symbol queue  even entries in tooth 3, odd entries in tooth 4, so that each tooth
#                         takes one of the two write buses (DR-24)
#   descriptor queue      tooth 5: 12 bits in and out, so it can stand further out
#   reader and decoder    under the core clock pin, between the partitions' rd_en pins
# The teeth come from module_plan.tcl and reach up through the band.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Fill the rows inside a box with cells in the given order, from the box's north edge down,
# each followed by a gap that keeps the fill at the given share of the sites.
proc pack_cells { cells box fill } {
  global block site_width
  lassign $box x0 y0 x1 y1
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] >= $y0 && [$row_box yMax] <= $y1 && [$row_box xMax] > $x0 && [$row_box xMin] < $x1 } {
      lappend rows $row
    }
  }
  set rows [lsort -command { apply { { a b } { expr { [[$b getBBox] yMin] - [[$a getBBox] yMin] } } } } $rows]
  set index 0
  set count [llength $cells]
  set capacity 0
  foreach row $rows {
    set row_box [$row getBBox]
    lassign [$row getOrigin] origin_x origin_y
    set start [expr { max([$row_box xMin], $origin_x + int(ceil(double($x0 - $origin_x) / $site_width)) * $site_width) }]
    set stop [expr { min([$row_box xMax], $x1) }]
    incr capacity [expr { $stop - $start }]
    set x $start
    while { $index < $count } {
      set cell [lindex $cells $index]
      set width [[$cell getMaster] getWidth]
      if { $x + $width > $stop } {
        break
      }
      $cell setOrient [$row getOrient]
      $cell setLocation $x $origin_y
      $cell setPlacementStatus FIRM
      lappend ::planned_cells $cell
      set gap [expr { int(ceil(double($width) * (1.0 / $fill - 1.0) / $site_width)) * $site_width }]
      set x [expr { $x + $width + $gap }]
      incr index
    }
  }
  if { $index < $count } {
    error "balanced plan: [expr { $count - $index }] of $count cells do not fit in\
[lmap value $box { ord::dbu_to_microns $value }] at a fill of $fill"
  }
  return $capacity
}

# cells whose name, without escapes, starts with the given text
proc cells_matching { prefix } {
  set found {}
  set length [string length $prefix]
  foreach cell [[ord::get_db_block] getInsts] {
    if { [string equal -length $length $prefix [string map {\\ {}} [$cell getName]]] } {
      lappend found $cell
    }
  }
  return $found
}

set ::planned_cells {}

# The tooth of a segment spans its whole SRAM column, from the SRAM's keep-out to the band's top.
proc tooth_box { segment } {
  global partitions teeth
  lassign [dict get $teeth $segment] x0 y0 x1 y1
  set west [expr { $segment - 1 }]
  set east [expr { $segment + 1 }]
  if { $segment < 4 && [dict exists $partitions $west] } {
    set x0 [[dict get $partitions $west] xMax]
  }
  if { $segment < 4 } {
    set x1 [[dict get $partitions $segment] xMin]
  } else {
    set x0 [[dict get $partitions $segment] xMax]
    if { [dict exists $partitions $east] } {
      set x1 [[dict get $partitions $east] xMin]
    }
  }
  return [list $x0 $y0 $x1 $y1]
}

# control-symbol queue, bit by bit so that each bit's read multiplexer stays local
set queue [dict create]
foreach cell [cells_matching "u_csym_queue.g_entry"] {
  set name [string map {\\ {}} [$cell getName]]
  if { [regexp {^u_csym_queue\.g_entry\[([0-9]+)\]\.symbol\[([0-9]+)\]} $name -> entry bit] } {
    dict lappend queue $entry,$bit $cell
  } elseif { [regexp {^u_csym_queue\.g_entry\[([0-9]+)\]\.u_gate} $name -> entry] } {
    dict lappend queue gate,$entry $cell
  }
}
foreach { parity tooth } { 0 3 1 4 } {
  set ordered {}
  set gates {}
  for { set bit 63 } { $bit >= 0 } { incr bit -1 } {
    for { set entry $parity } { $entry < 16 } { incr entry 2 } {
      if { ![dict exists $queue $entry,$bit] || [llength [dict get $queue $entry,$bit]] != 1 } {
        error "balanced plan: no single register for queue entry $entry bit $bit"
      }
      lappend ordered {*}[dict get $queue $entry,$bit]
    }
  }
  for { set entry $parity } { $entry < 16 } { incr entry 2 } {
    if { ![dict exists $queue gate,$entry] } {
      error "balanced plan: no clock gate for queue entry $entry"
    }
    lappend gates {*}[dict get $queue gate,$entry]
  }
  pack_cells [concat $gates $ordered] [tooth_box $tooth] 0.62
  puts "balanced plan: [llength $ordered] registers and [llength $gates] clock gates of the\
[expr { $parity ? "odd" : "even" }] queue entries in tooth $tooth"
}

# descriptor queue
set descriptors [cells_matching "u_pkt_buffer.desc_"]
set flops {}
foreach cell $descriptors {
  if { [regexp {^(DFF|SDF)} [[$cell getMaster] getName]] } {
    lappend flops [list [string map {\\ {}} [$cell getName]] $cell]
  }
}
set flops [lmap pair [lsort -dictionary -index 0 $flops] { lindex $pair 1 }]
pack_cells $flops [tooth_box 5] 0.5
puts "balanced plan: [llength $flops] descriptor registers in tooth 5"

# reader and decoder under the core clock pin
set control {}
foreach pattern { u_reader. u_decoder. } {
  foreach cell [cells_matching $pattern] {
    if { [regexp {^(DFF|SDF)} [[$cell getMaster] getName]] } {
      lappend control [list [string map {\\ {}} [$cell getName]] $cell]
    }
  }
}
set control [lmap pair [lsort -dictionary -index 0 $control] { lindex $pair 1 }]
set half_width [ord::microns_to_dbu 15]
pack_cells $control [list [expr { $centre - $half_width }] $band_bottom [expr { $centre + $half_width }] $band_top] 0.5
puts "balanced plan: [llength $control] reader and decoder registers under the core clock pin"
puts "balanced plan: [llength $::planned_cells] registers fixed until the global placement is done"
