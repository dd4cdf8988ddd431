# Top level floorplan

source [file join [file dirname [info script]] .. scripts stage_common.tcl]

# read the synthesized netlist with the partition abstract and the SRAMs
read_libraries
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# The global router halves the capacity of the layer above a block's top obstructed layer, so
# the abstract's M5 obstruction would leave only half of M6 over the partitions for the
# east-west buses. Read the abstract without it, and block M5 over each partition with an
# obstruction of the top's own below, which the router honours without that reduction.
set top_layer $::env(PARTITION_TOP_LAYER)
set partition_obstructions {}
foreach lef $::env(BLOCK_LEFS) {
  set source [open $lef]
  set lines [split [read $source] \n]
  close $source
  set kept {}
  set in_obstruction 0
  set dropping 0
  foreach line $lines {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set in_obstruction 1
    } elseif { $in_obstruction && [regexp {^\s*END\s*$} $line] } {
      set in_obstruction 0
      set dropping 0
    } elseif { $in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
      set dropping [expr { $layer eq $top_layer }]
    }
    if { $dropping } {
      if { [regexp {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1] } {
        lappend partition_obstructions [list $x0 $y0 $x1 $y1]
      }
      continue
    }
    lappend kept $line
  }
  set copy $level_dir/[file rootname [file tail $lef]]_top.lef
  set target [open $copy w]
  puts $target [join $kept \n]
  close $target
  read_lef $copy
}
if { [llength $partition_obstructions] == 0 } {
  error "floorplan: no $top_layer obstruction in the partition abstract"
}
read_verilog $level_dir/1_synth.v
link_design $design
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set lanes $::env(LANE_COUNT)
if { [lsearch -exact { released 6to1 balanced tracks } $::env(TOP_PLAN)] < 0 } {
  error "floorplan: unknown TOP_PLAN $::env(TOP_PLAN)"
}

# find the partitions and the SRAMs
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq "unimak_lane" } {
    lappend partitions $inst
  } elseif { [$master getName] eq $::env(SRAM_MASTER) } {
    lappend srams $inst
  }
}
proc by_name { insts } {
  set named {}
  foreach inst $insts {
    lappend named [list [$inst getName] $inst]
  }
  return [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }]
}
set partitions [by_name $partitions]
if { [llength $partitions] != $lanes || [llength $srams] != $::env(SRAM_COUNT) } {
  error "floorplan: found [llength $partitions] partitions and [llength $srams] SRAMs"
}

# measure the top's own cells, the partition outline and the SRAMs
set lane_master [[lindex $partitions 0] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# Placed in R0 or MY, an SRAM stands with its LEF width across and its LEF height up. In R90
# and its mirrors the router finds no access to 52 of its pins (run pcs_007): each of them
# lies 24 nm from a wide M4 supply rail and can only leave on M4 away from the rail, which
# turned by 90 degrees is M4's non-preferred direction.
set sram_across $sram_width
set sram_up $sram_height
set cell_area [std_cell_area]
set sram_area [expr { $::env(SRAM_COUNT) * $sram_width * $sram_height }]
set top_region_area [expr { ($cell_area + $sram_area) / $::env(TOP_UTILIZATION) }]
set die_area [expr { $lanes * $lane_width * $lane_height + $top_region_area }]

# The pitch is the partition's. Its floorplan derived the pitch and its own outline from the
# top's cell area budget (serdes_pitch in stage_common.tcl), taking the rest of the pitch
# rounded up to the 0.576 um grid, so the pitch is the partition's width plus the widest column
# on the grid within SRAM_COLUMN_MAX. The levels agree only if the budget covers the top's
# synthesized area; then the pitch also holds a DIE_ASPECT:1 strip of the top's own areas.
# Where either fails the stage stops: the budget is raised and the partition laid out again,
# since a pitch narrower than the areas give would lower the aspect ratio.
set grid_x 0.576
set margin $::env(PARTITION_MARGIN)
set pitch [expr { $lane_width + floor($::env(SRAM_COLUMN_MAX) / $grid_x + 1e-6) * $grid_x }]
set strip_width [expr { sqrt($::env(DIE_ASPECT) * $die_area) }]
puts "floorplan: top cell area [format %.1f $cell_area] um2 against the partition's budget of\
$::env(TOP_CELL_AREA_BUDGET) um2"
puts "floorplan: die [format %.1f $die_area] um2 on the top's areas, whose $::env(DIE_ASPECT):1 strip is\
[format %.3f $strip_width] um wide; the partition's pitch [format %.3f $pitch] um gives\
[format %.3f [expr { $lanes * $pitch }]] um"
if { $cell_area > $::env(TOP_CELL_AREA_BUDGET) } {
  error "floorplan: the top's synthesized cell area [format %.1f $cell_area] um2 exceeds\
TOP_CELL_AREA_BUDGET ($::env(TOP_CELL_AREA_BUDGET) um2), from which the partition's outline was derived"
}
if { $lanes * $pitch < $strip_width - 1e-6 } {
  error "floorplan: the partition's pitch [format %.3f $pitch] um is narrower than the\
[format %.3f [expr { $strip_width / $lanes }]] um that the top's areas give"
}
set width [expr { $lanes * $pitch }]
# BAND_UTILIZATION, where set, lowers the top region's starting fill for the height alone, so
# that the band grows north while the pitch and the partitions stay as derived.
set height_region_area $top_region_area
if { [info exists ::env(BAND_UTILIZATION)] } {
  set height_region_area [expr { ($cell_area + $sram_area) / $::env(BAND_UTILIZATION) }]
}
set core_needed [expr { $height_region_area + $lanes * $lane_width * $lane_height }]
set height [expr { floor(($core_needed / ($width - 2 * $margin) + 2 * $margin) / 0.54) * 0.54 }]
set core_area [expr { ($width - 2 * $margin) * ($height - 2 * $margin) }]
set region_area [expr { $core_area - $lanes * $lane_width * $lane_height }]
set column [expr { $pitch - $lane_width }]
set strip $::env(SOUTH_STRIP)
set band [expr { $height - $strip - $lane_height }]

puts "floorplan: SRAMs [llength $srams] x [format %.2f $sram_width] x [format %.2f $sram_height] um = [format %.1f $sram_area] um2"
puts "floorplan: top region ([format %.1f $cell_area] + [format %.1f $sram_area]) / $::env(TOP_UTILIZATION) = [format %.1f $top_region_area] um2"
puts "floorplan: partitions $lanes x [format %.3f $lane_width] x [format %.3f $lane_height] um"
puts "floorplan: die [format %.3f $width] x [format %.3f $height] um ([format %.1f [expr { $width * $height }]] um2),\
[format %.3f [expr { $width / $height }]]:1"
puts "floorplan: top region [format %.1f $region_area] um2, starting [format %.2f [expr { 100.0 * ($cell_area + $sram_area) / $region_area }]]% full"
puts "floorplan: SerDes pitch [format %.3f $pitch] um, SRAM column [format %.3f $column] um"
puts "floorplan: south strip $strip um, top band [format %.3f $band] um"
if { $column < $sram_across || $column > $::env(SRAM_COLUMN_MAX) } {
  error "floorplan: the SRAM column of [format %.3f $column] um is outside\
[format %.2f $sram_across] to $::env(SRAM_COLUMN_MAX) um"
}
if { abs($width / $height / $::env(DIE_ASPECT) - 1.0) > 0.02 } {
  puts "floorplan: CONFLICT the aspect ratio [format %.3f [expr { $width / $height }]]:1 is off $::env(DIE_ASPECT):1"
}

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr { $width - $margin }] [expr { $height - $margin }]] \
  -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Each pitch segment holds a partition and an SRAM column. In the west half the column lies at
# the segment's west side and in the east half at its east side, so that the layout mirrors
# about the centre, u_lane_3 and u_lane_4 abut there, and each column sits between two
# partitions or between a partition and the die's short end.
set half [expr { $lanes / 2 }]
proc column_x { segment } {
  global pitch column half
  if { $segment < $half } {
    return [expr { $segment * $pitch }]
  }
  return [expr { ($segment + 1) * $pitch - $column }]
}
foreach partition $partitions {
  regexp {([0-9]+)$} [$partition getName] -> lane
  if { $lane < $half } {
    set x [expr { $lane * $pitch + $column }]
  } else {
    set x [expr { $lane * $pitch }]
  }
  set x [expr { round($x / $grid_x) * $grid_x }]
  place_macro -macro_name [$partition getName] -location [list $x $strip] -orientation R0 -exact
}

# the partitions' own routing layer, blocked over each of them
set top_routing_layer [[ord::get_db_tech] findLayer $top_layer]
foreach partition $partitions {
  lassign [$partition getLocation] origin_x origin_y
  foreach rect $partition_obstructions {
    lassign [lmap value $rect { ord::microns_to_dbu $value }] x0 y0 x1 y1
    odb::dbObstruction_create $block $top_routing_layer [expr { $origin_x + $x0 }] \
      [expr { $origin_y + $y0 }] [expr { $origin_x + $x1 }] [expr { $origin_y + $y1 }]
  }
}

# An SRAM stands at the south end of each column, just above the strip, with its pins toward
# the column's partition across a pin column for the buffers and multiplexers that serve it.
# Bank k's low half (bits 63:0, the west macros) stands in segment 3-k and its high half in
# segment 4+k, so that both halves of a bank lie at the same distance from the centre. MY puts
# the pins on the east edge, R0 on the west edge.
set centre [expr { $width / 2 }]
set port_half $::env(CENTRE_PORT_HALF_WIDTH)
set back_gap $::env(SRAM_BACK_GAP)
set pin_column [expr { $column - $back_gap - $sram_across }]
set sram_y $strip
puts "floorplan: SRAM column [format %.3f $column] um = back gap $back_gap + SRAM [format %.2f $sram_across]\
+ pin column [format %.3f $pin_column] um"

# place_macro checks the core against the unrotated outline, so the SRAMs go in by odb
proc place_sram { sram x y orientation } {
  $sram setOrient $orientation
  $sram setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $sram setPlacementStatus FIRM
  set box [$sram getBBox]
  puts "floorplan: [$sram getName] $orientation at ([ord::dbu_to_microns [$box xMin]],\
[ord::dbu_to_microns [$box yMin]]) to ([ord::dbu_to_microns [$box xMax]], [ord::dbu_to_microns [$box yMax]])"
}

set placed_srams 0
foreach sram $srams {
  if { ![regexp {u_bank_([0-9]+)_(west|east)} [$sram getName] -> bank side] } {
    error "floorplan: [$sram getName] names no bank and half"
  }
  if { $side eq "west" } {
    set segment [expr { $half - 1 - $bank }]
    set x [expr { [column_x $segment] + $back_gap }]
    set orientation MY
  } else {
    set segment [expr { $half + $bank }]
    set x [expr { [column_x $segment] + $column - $back_gap - $sram_across }]
    set orientation R0
  }
  set x [expr { round($x / 0.048) * 0.048 }]
  place_sram $sram $x $sram_y $orientation
  incr placed_srams
}
if { $placed_srams != $lanes } {
  error "floorplan: $placed_srams SRAMs placed for $lanes columns"
}

# Keep-outs. Each partition and SRAM gets a halo, and a hard placement blockage covers it,
# because the placers keep out of blockages. North of the partitions the halo leaves room for
# their pin escapes. The SRAM's pin side keeps room for its escapes on M4, its back side
# reaches the neighbouring partition or the core's edge, and its north side is the tooth's floor.
proc keep_out { inst left bottom right top { rail_inset 0 } } {
  set box [$inst getBBox]
  set margins [lmap value [list $left $bottom $right $top] { ord::microns_to_dbu $value }]
  set inset [ord::microns_to_dbu $rail_inset]
  odb::dbBox_create $inst [lindex $margins 0] [expr { [lindex $margins 1] - $inset }] \
    [lindex $margins 2] [expr { [lindex $margins 3] - $inset }]
  odb::dbBlockage_create [ord::get_db_block] [expr { [$box xMin] - [lindex $margins 0] }] \
    [expr { [$box yMin] - [lindex $margins 1] }] [expr { [$box xMax] + [lindex $margins 2] }] \
    [expr { [$box yMax] + [lindex $margins 3] }]
}

# The rows start at the partitions' keep-outs, so their edge rails lie on the keep-out edge,
# where the power grid cuts its M5 straps. Over partitions 3 and 4 the band's first VSS rail
# then had no via to M5 for 86 um (4.03% static drop, run pcs_017). The halo that the grid reads
# stops half a row short of the placement keep-out.
set half_row [expr { [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]] / 2 }]
foreach partition $partitions {
  keep_out $partition 0 $::env(PARTITION_HALO_SOUTH) 0 $::env(PARTITION_HALO_NORTH) $half_row
}
set core_top [expr { $height - $margin }]
set pin_side $::env(SRAM_HALO_PINS)
foreach sram $srams {
  if { [$sram getOrient] eq "R0" } {
    keep_out $sram $pin_side $::env(SRAM_HALO_SOUTH) $back_gap $::env(SRAM_HALO_NORTH)
  } else {
    keep_out $sram $back_gap $::env(SRAM_HALO_SOUTH) $pin_side $::env(SRAM_HALO_NORTH)
  }
}

# Cut the rows out of the keep-outs, so that the power stage's taps and end caps land at their
# edges and not inside a blockage. Pieces under 1 um are dropped, because the power grid cannot
# repair their rails (PDN-0179).
set min_row [ord::microns_to_dbu 1.0]
set keep_outs [lmap blockage [$block getBlockages] { $blockage getBBox }]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach keep $keep_outs {
    if { [$keep yMin] >= [$box yMax] || [$keep yMax] <= [$box yMin] } {
      continue
    }
    set remaining {}
    foreach span $spans {
      lassign $span x0 x1
      if { [$keep xMin] > $x0 } {
        lappend remaining [list $x0 [expr { min($x1, [$keep xMin]) }]]
      }
      if { [$keep xMax] < $x1 } {
        lappend remaining [list [expr { max($x0, [$keep xMax]) }] $x1]
      }
    }
    set spans $remaining
  }
  if { [llength $spans] == 1 && $spans eq [list [list [$box xMin] [$box xMax]]] } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set index 0
  foreach span $spans {
    lassign $span x0 x1
    set start [expr { $origin_x + int(ceil(double($x0 - $origin_x) / $site_width)) * $site_width }]
    set sites [expr { ($x1 - $start) / $site_width }]
    if { $sites * $site_width >= $min_row } {
      odb::dbRow_create $block [$row getName]_$index $site $start $origin_y [$row getOrient] \
        [$row getDirection] $sites $site_width
      incr index
    }
  }
  odb::dbRow_destroy $row
  incr cut
}
puts "floorplan: $cut rows cut around [llength $keep_outs] keep-outs"

# rows left to the top's own cells, by zone
set strip_top [ord::microns_to_dbu $strip]
set band_bottom [ord::microns_to_dbu [expr { $strip + $lane_height }]]
set row_area [dict create strip 0 columns 0 band 0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr { [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]] }]
  if { [$box yMax] <= $strip_top } {
    dict set row_area strip [expr { [dict get $row_area strip] + $area }]
  } elseif { [$box yMin] >= $band_bottom } {
    dict set row_area band [expr { [dict get $row_area band] + $area }]
  } else {
    dict set row_area columns [expr { [dict get $row_area columns] + $area }]
  }
}
set rows_total [expr { [dict get $row_area band] + [dict get $row_area columns] }]
puts "floorplan: rows of the band [format %.1f [dict get $row_area band]] um2, of the teeth and pin columns\
[format %.1f [dict get $row_area columns]] um2, of the south strip [format %.1f [dict get $row_area strip]] um2"
puts "floorplan: band and teeth [format %.1f [expr { 100.0 * $cell_area / $rows_total }]]% filled by the synthesized cells"

# Give each tie cell its own load, once the SRAMs that take most of them are in place.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set tie_cell [get_lib_cells */[lindex $tie 0]]
  repair_tie_fanout [get_name [get_property $tie_cell library]]/[lindex $tie 0]/[lindex $tie 1]
}

# Pins. A port wired to one partition pin sits straight across from it on the same edge, so
# that lane k's SerDes ports fall in its pitch segment and each partition's scan ports above
# it. M5 tracks line up because the partitions sit on the 0.576 um grid.
# The SerDes row has its lanes at one pitch, but the mirrored segments put the partitions of
# lanes 0 to 3 one SRAM column further into their segment than those of lanes 4 to 7. Beyond the
# released outline every lane port moves half a column toward the other half's offset, so that
# all lanes stand at one offset, and the strip's wiring takes the jog (DR-26).
set pin_size { 0.024 0.084 }
set lane_port_shift 0
if { $::env(TOP_PLAN) ne "released" } {
  set lane_port_shift [expr { round($column / 2 / $grid_x) * $grid_x }]
}
puts "floorplan: lane ports [format %.3f $lane_port_shift] um toward the centre of their segment"
set aligned {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  set partition_pins {}
  foreach iterm [$net getITerms] {
    if { [lsearch -exact $partitions [$iterm getInst]] >= 0 } {
      lappend partition_pins $iterm
    }
  }
  if { [llength $partition_pins] != 1 } {
    continue
  }
  set box [[lindex $partition_pins 0] getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set inst_box [[[lindex $partition_pins 0] getInst] getBBox]
  if { [$box yMin] == [$inst_box yMin] } {
    set y 0
    regexp {([0-9]+)$} [[[lindex $partition_pins 0] getInst] getName] -> lane
    set x [expr { $lane < $half ? $x - $lane_port_shift : $x + $lane_port_shift }]
  } else {
    set y $height
  }
  place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $y] -pin_size $pin_size \
    -force_to_die_boundary
  lappend aligned [$bterm getName]
}
puts "floorplan: [llength $aligned] ports aligned with partition pins"

# Free scan ports serve the top's own chains, spread over the north edge.
set free_scan {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] \
    && [lsearch -exact $aligned [$bterm getName]] < 0 } {
    lappend free_scan $index
  }
}
set free_scan [lsort -integer $free_scan]
set slice [expr { ($width - 2 * $margin) / [llength $free_scan] }]
set i 0
foreach index $free_scan {
  set x [expr { $margin + ($i + 0.5) * $slice }]
  set_io_pin_constraint -pin_names "scan_in\[$index\] scan_out\[$index\]" -group -order \
    -region top:[expr { $x - 1.5 }]-[expr { $x + 1.5 }]
  incr i
}

# core clock at the north centre, the fabric and link ports around it
# The M7 straps (pdn.tcl) run to the outline: the clock pin takes the M7 track nearest the
# centre that keeps 0.2 um from each strap pair, whose first strap's centre lies at the offset
# from the core's edge.
set strap_width $::env(TOP_M7_STRAP_WIDTH)
set pair [expr { 2 * $strap_width + $::env(TOP_M7_STRAP_SPACING) }]
set m7_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
set clock_x ""
foreach track [$m7_grid getGridX] {
  set x [ord::dbu_to_microns $track]
  set from_pair [expr { fmod($x - ($margin + $::env(TOP_M7_STRAP_OFFSET) - $strap_width / 2), \
    $::env(TOP_M7_STRAP_PITCH)) }]
  if { $from_pair < 0 } {
    set from_pair [expr { $from_pair + $::env(TOP_M7_STRAP_PITCH) }]
  }
  set clear [expr { $from_pair > $pair + 0.2 && $from_pair < $::env(TOP_M7_STRAP_PITCH) - 0.2 }]
  if { $clear && ($clock_x eq "" || abs($x - $centre) < abs($clock_x - $centre)) } {
    set clock_x $x
  }
}
puts "floorplan: core_clk on M7 at x $clock_x um"
place_pin -pin_name core_clk -layer M7 -location [list $clock_x $height] -pin_size { 0.032 0.128 } \
  -force_to_die_boundary
proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_property $port name]
    }
  }
  return [lsort -dictionary $names]
}
set_io_pin_constraint -pin_names [port_names { pkt_* csym_* core_rst_n }] \
  -region top:[expr { $centre - $port_half }]-[expr { $centre + $port_half }]

# AHB at the north-east end, test controls at the north-west end. The AHB pins take every
# second M5 track (0.096 um) with a tenth spare.
set ahb_pins [port_names ahb_*]
set_io_pin_constraint -pin_names $ahb_pins \
  -region top:[expr { $width - $margin - 0.11 * [llength $ahb_pins] }]-[expr { $width - $margin }]
set_io_pin_constraint -pin_names { scan_en test_mode } -region top:$margin-[expr { $margin + 4 }]

# The other pins stay on M5, whose top-level straps end at the core's edge.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage 2_1_floorplan.odb
