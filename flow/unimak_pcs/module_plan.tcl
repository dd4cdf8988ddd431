# Top level module plan of the band

# Each group of flops moves into its planned area (the specification's floorplan section): the slot
# registers of lane k above partition k, the reader, decoder, compactor, CRC, output queue and
# the buffer's write and fetch registers at the centre under the core clock pin, the
# control-symbol and descriptor queues in the teeth nearest the centre, the counters and the
# AHB bridge at the east end, and each SRAM wrapper's cells in its pin column. The centre's
# width is the area of its flops at PLAN_DENSITY over the band's height. The scan stitching runs
# this after its wirelength placement, so that each chain takes the flops of its own area, and
# the placement hints run it again before the timing-driven placement, which then keeps the
# arrangement.
set block [ord::get_db_block]
set core [$block getCoreArea]
set partitions {}
set srams {}
foreach cell [$block getInsts] {
  set master [$cell getMaster]
  if { [$master getName] eq "unimak_lane" } {
    regexp {([0-9]+)$} [$cell getName] -> lane
    dict set partitions $lane [$cell getBBox]
  } elseif { [$master getName] eq $::env(SRAM_MASTER) } {
    lappend srams $cell
  }
}
set band_bottom 0
dict for { lane box } $partitions {
  set band_bottom [expr { max($band_bottom, [$box yMax] + [ord::microns_to_dbu $::env(PARTITION_HALO_NORTH)]) }]
}
set band_top [$core yMax]
set band_height [expr { $band_top - $band_bottom }]
set die [$block getDieArea]
set centre [expr { ([$die xMin] + [$die xMax]) / 2 }]

# the tooth above each SRAM, from its keep-out to the band's top, by its pin column's side
set teeth [dict create]
foreach sram $srams {
  set box [$sram getBBox]
  set halo [$sram getHalo]
  set x0 [expr { [$box xMin] - [$halo xMin] }]
  set x1 [expr { [$box xMax] + [$halo xMax] }]
  set y0 [expr { [$box yMax] + [$halo yMax] }]
  set middle [expr { ($x0 + $x1) / 2 }]
  set segment [expr { int(double($middle - [$die xMin]) / ([$die dx] / 8)) }]
  dict set teeth $segment [list $x0 $y0 $x1 $band_top]
  dict set pin_columns [$sram getName] [list $x0 [$box yMin] $x1 [$box yMax]]
}

proc flop_area { pattern } {
  set area 0
  foreach cell [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$cell getName]] && [regexp {^(SDFH|DFF)} [[$cell getMaster] getName]] } {
      set master [$cell getMaster]
      set area [expr { $area + [$master getWidth] * double([$master getHeight]) }]
    }
  }
  return $area
}
set centre_patterns { u_reader.* u_decoder.* u_compactor.* u_crc32.* u_output.* u_pkt_buffer.* u_slots.group_* u_slots.slot_* }
set centre_area 0
foreach pattern $centre_patterns {
  set centre_area [expr { $centre_area + [flop_area $pattern] }]
}
# In the balanced arrangement the centre is sized from all its cells (DR-25). The top is
# synthesized flat, so its logic is counted at the ratio of all the top's cells to its flops.
if { $::env(TOP_PLAN) eq "balanced" } {
  set all_area 0
  foreach cell [$block getInsts] {
    set master [$cell getMaster]
    if { [$master isCore] } {
      set all_area [expr { $all_area + [$master getWidth] * double([$master getHeight]) }]
    }
  }
  set logic_ratio [expr { $all_area / [flop_area *] }]
  puts "place hints: the top's cells are [format %.2f $logic_ratio] times its flops in area"
  set centre_area [expr { $centre_area * $logic_ratio }]
}
set centre_half [expr { round($centre_area / $::env(PLAN_DENSITY) / $band_height / 2) }]
set centre_box [list [expr { $centre - $centre_half }] $band_bottom [expr { $centre + $centre_half }] $band_top]
puts "place hints: centre [format %.1f [expr { $centre_area / 1e6 }]] um2 in\
[format %.1f [ord::dbu_to_microns [expr { 2 * $centre_half }]]] um of band at $::env(PLAN_DENSITY)"

set east_box [list [[dict get $partitions 6] xMin] $band_bottom [$core xMax] $band_top]

proc planned_area { name x } {
  global partitions teeth centre_box east_box pin_columns centre band_bottom band_top
  if { [regexp {^u_slots\.g_lane\\?\[([0-9])\\?\]} $name -> lane] } {
    set box [dict get $partitions $lane]
    return [list [$box xMin] $band_bottom [$box xMax] $band_top]
  }
  if { [regexp {^u_pkt_buffer\.(u_bank_[0-9]_(west|east))} $name -> wrapper] } {
    return [dict get $pin_columns u_pkt_buffer.$wrapper.u_macro]
  }
  # queue entries split between the two teeth, the lower half of the indices west
  if { [regexp {^u_csym_queue\.g_entry\\?\[([0-9]+)} $name -> entry] } {
    return [dict get $teeth [expr { $entry < 8 ? 3 : 4 }]]
  }
  if { [regexp {^u_pkt_buffer\.desc_[a-z_]+\\?\[([0-9]+)} $name -> entry] } {
    return [dict get $teeth [expr { $entry < 16 ? 3 : 4 }]]
  }
  if { [string match u_csym_queue.* $name] } {
    return [dict get $teeth [expr { $x < $centre ? 3 : 4 }]]
  }
  foreach pattern $::centre_patterns {
    if { [string match $pattern $name] } {
      return $centre_box
    }
  }
  if { [string match u_regs.* $name] } {
    return $east_box
  }
  return {}
}

# Cells outside their area are spread over it in rows, in the order of their position, so
# that the placer does not start from a pile on the area's edge.
set outside [dict create]
foreach cell [$block getInsts] {
  if { ![[$cell getMaster] isCore] || [$cell getPlacementStatus] ne "PLACED" } {
    continue
  }
  lassign [$cell getLocation] x y
  set area [planned_area [$cell getName] $x]
  if { $area eq "" } {
    continue
  }
  lassign $area x0 y0 x1 y1
  if { $x < $x0 || $x > $x1 - [[$cell getMaster] getWidth] || $y < $y0 || $y > $y1 - [[$cell getMaster] getHeight] } {
    dict lappend outside $area [list $x $y $cell]
  }
}
set moved [dict create]
dict for { area cells } $outside {
  lassign $area x0 y0 x1 y1
  set count [llength $cells]
  set rows [expr { max(1, int(sqrt($count * double($y1 - $y0) / ($x1 - $x0)))) }]
  set columns [expr { int(ceil(double($count) / $rows)) }]
  set step_x [expr { ($x1 - $x0) / $columns }]
  set step_y [expr { ($y1 - $y0) / $rows }]
  set index 0
  foreach entry [lsort -integer -index 0 $cells] {
    set cell [lindex $entry 2]
    set column [expr { $index / $rows }]
    set row [expr { $index % $rows }]
    set new_x [expr { min($x0 + $column * $step_x, $x1 - [[$cell getMaster] getWidth]) }]
    set new_y [expr { min($y0 + $row * $step_y, $y1 - [[$cell getMaster] getHeight]) }]
    $cell setLocation $new_x $new_y
    dict incr moved [lindex [split [$cell getName] .] 0]
    incr index
  }
}
dict for { group count } $moved {
  puts "place hints: $count cells of $group moved into their planned area"
}
