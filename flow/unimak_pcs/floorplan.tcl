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

# Derive the die at DIE_ASPECT:1 and snap the SerDes pitch to the partition's 0.576 um grid.
set grid_x 0.576
set grid_y 2.16
set die_width [expr { sqrt($::env(DIE_ASPECT) * $die_area) }]
set pitch [expr { ceil($die_width / $lanes / $grid_x) * $grid_x }]
set width [expr { $lanes * $pitch }]
set height [expr { ceil($width / $::env(DIE_ASPECT) / 0.54) * 0.54 }]
set channel [expr { $pitch - $lane_width }]
set strip $::env(SOUTH_STRIP)

# The band must hold the standing SRAMs with their south keep-out above the partitions' own
# and the core margin above them. Where the derived height falls short, the die grows north
# and its aspect ratio falls below the target.
set band_needed [expr { $::env(PARTITION_HALO_NORTH) + $::env(SRAM_HALO_SOUTH) + $sram_up \
  + $::env(PARTITION_MARGIN) }]
set height_needed [expr { ceil(($strip + $lane_height + $band_needed) / 0.54) * 0.54 }]
if { $height < $height_needed } {
  puts "floorplan: CONFLICT the band of [format %.2f [expr { $height - $strip - $lane_height }]] um\
at $::env(DIE_ASPECT):1 does not hold the standing SRAMs; the die grows to [format %.2f $height_needed] um,\
[format %.2f [expr { $width / $height_needed }]]:1"
  set height $height_needed
}
set band [expr { $height - $strip - $lane_height }]

puts "floorplan: top cell area [format %.1f $cell_area] um2 (partition budget $::env(TOP_CELL_AREA_BUDGET) um2)"
puts "floorplan: SRAMs [llength $srams] x [format %.2f $sram_width] x [format %.2f $sram_height] um = [format %.1f $sram_area] um2"
puts "floorplan: top region ([format %.1f $cell_area] + [format %.1f $sram_area]) / $::env(TOP_UTILIZATION) = [format %.1f $top_region_area] um2"
puts "floorplan: partitions $lanes x [format %.3f $lane_width] x [format %.3f $lane_height] um"
puts "floorplan: die [format %.1f $die_area] um2 at $::env(DIE_ASPECT):1, [format %.3f $width] x [format %.3f $height] um"
puts "floorplan: SerDes pitch [format %.3f $pitch] um, channel [format %.3f $channel] um"
puts "floorplan: south strip $strip um, top band [format %.3f $band] um"
if { $channel < 0 || $channel > 12 } {
  puts "floorplan: CONFLICT the channel of [format %.2f $channel] um is outside 0 to 12 um"
}

set margin $::env(PARTITION_MARGIN)
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr { $width - $margin }] [expr { $height - $margin }]] \
  -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Partitions u_lane_0 to u_lane_7 west to east, one in each pitch segment above the south strip.
foreach partition $partitions {
  regexp {([0-9]+)$} [$partition getName] -> lane
  set x [expr { round(($lane * $pitch + $channel / 2) / $grid_x) * $grid_x }]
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

# SRAMs stand at the band's two ends, four at each, the west ones holding bits 63:0 and the
# east ones bits 127:64, so that the centre keeps the band's full height for the compactor and
# the queues. Each end holds two pairs: in a pair two SRAMs face each other across a column of
# SRAM_COLUMN um that holds their write-data buffers and read multiplexers, and the pairs stand
# back to back. R0 puts the pins on the west edge and MY on the east edge.
set centre [expr { $width / 2 }]
set port_half $::env(CENTRE_PORT_HALF_WIDTH)
set sram_gap $::env(SRAM_GAP)
set column $::env(SRAM_COLUMN)
set sram_y [expr { floor(($height - $margin - $sram_up) / 0.048) * 0.048 }]
set west {}
set east {}
foreach sram [by_name $srams] {
  if { [string match *west* [$sram getName]] } {
    lappend west $sram
  } elseif { [string match *east* [$sram getName]] } {
    lappend east $sram
  }
}
if { [llength $west] != 4 || [llength $east] != 4 } {
  error "floorplan: SRAM names do not split into four west and four east"
}

# place_macro checks the core against the unrotated outline, so the SRAMs go in by odb
proc place_sram { sram x y orientation } {
  $sram setOrient $orientation
  $sram setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $sram setPlacementStatus FIRM
  set box [$sram getBBox]
  puts "floorplan: [$sram getName] $orientation at ([ord::dbu_to_microns [$box xMin]],\
[ord::dbu_to_microns [$box yMin]]) to ([ord::dbu_to_microns [$box xMax]], [ord::dbu_to_microns [$box yMax]])"
}

# West end, from the die edge inward: bank 3 (pins east), column, bank 2 (pins west), bank 1
# (pins east), column, bank 0 (pins west). The east end mirrors it.
set offsets [list 0 [expr { $sram_across + $column }] [expr { 2 * $sram_across + $column + $sram_gap }] \
  [expr { 3 * $sram_across + 2 * $column + $sram_gap }]]
set start [expr { $margin + $sram_gap / 2 }]
foreach sram [lreverse $west] offset $offsets orientation { MY R0 MY R0 } {
  set x [expr { round(($start + $offset) / 0.048) * 0.048 }]
  place_sram $sram $x $sram_y $orientation
}
set start [expr { $width - $margin - $sram_gap / 2 - $sram_across }]
foreach sram [lreverse $east] offset $offsets orientation { R0 MY R0 MY } {
  set x [expr { round(($start - $offset) / 0.048) * 0.048 }]
  place_sram $sram $x $sram_y $orientation
}
set sram_row [lindex $offsets end]

# Keep-outs. Each partition and SRAM gets a halo, and a hard placement blockage covers it,
# because the placers keep out of blockages. The partitions' east and west halos meet in the
# channels, which stay empty. North of the partitions the halo leaves room for their pin
# escapes, and south of the SRAMs for the 150 pins that face the band.
proc keep_out { inst left bottom right top } {
  set box [$inst getBBox]
  set margins [lmap value [list $left $bottom $right $top] { ord::microns_to_dbu $value }]
  odb::dbBox_create $inst {*}$margins
  odb::dbBlockage_create [ord::get_db_block] [expr { [$box xMin] - [lindex $margins 0] }] \
    [expr { [$box yMin] - [lindex $margins 1] }] [expr { [$box xMax] + [lindex $margins 2] }] \
    [expr { [$box yMax] + [lindex $margins 3] }]
}

set side [expr { $channel / 2 }]
foreach partition $partitions {
  keep_out $partition $side $::env(PARTITION_HALO_SOUTH) $side $::env(PARTITION_HALO_NORTH)
}
set core_top [expr { $height - $margin }]
foreach sram $srams {
  set north [expr { $core_top - [ord::dbu_to_microns [[$sram getBBox] yMax]] }]
  # the pin side keeps room for the pins' escapes on M4, the back side meets its neighbour's
  set pin_side $::env(SRAM_HALO_PINS)
  set back [expr { $sram_gap / 2 }]
  if { [$sram getOrient] eq "R0" } {
    keep_out $sram $pin_side $::env(SRAM_HALO_SOUTH) $back $north
  } else {
    keep_out $sram $back $::env(SRAM_HALO_SOUTH) $pin_side $north
  }
}

# Under each end's SRAMs, the rows left between their keep-outs and the partitions' had their
# rails fed only from their ends, and cells there dropped 7% on VSS (run pcs_008). One
# keep-out spans each end's SRAMs and columns down to the partitions' keep-out, so that no row
# is left there.
set partition_keep_out_top [ord::microns_to_dbu [expr { $strip + $lane_height + $::env(PARTITION_HALO_NORTH) }]]
foreach side [list $west $east] {
  set x0 ""
  set x1 ""
  set y1 ""
  foreach sram $side {
    set box [$sram getBBox]
    set x0 [expr { $x0 eq "" ? [$box xMin] : min($x0, [$box xMin]) }]
    set x1 [expr { $x1 eq "" ? [$box xMax] : max($x1, [$box xMax]) }]
    set y1 [expr { $y1 eq "" ? [$box yMin] : min($y1, [$box yMin]) }]
  }
  set halo [ord::microns_to_dbu $::env(SRAM_HALO_PINS)]
  odb::dbBlockage_create $block [expr { $x0 - $halo }] $partition_keep_out_top [expr { $x1 + $halo }] $y1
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

# rows left to the band's own cells
set sram_keep_out [expr { 2 * [llength $west] * ($sram_across + ($sram_gap / 2 + $::env(SRAM_HALO_PINS))) \
  * ($core_top - $strip - $lane_height - $::env(PARTITION_HALO_NORTH)) }]
set band_rows [expr { $width - 2 * $margin }]
set band_rows [expr { $band_rows * ($band - $margin - $::env(PARTITION_HALO_NORTH)) - $sram_keep_out }]
puts "floorplan: band rows outside the keep-outs [format %.1f $band_rows] um2,\
[format %.1f [expr { 100.0 * $cell_area / $band_rows }]]% filled by the synthesized cells"

# Give each tie cell its own load, once the SRAMs that take most of them are in place.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set tie_cell [get_lib_cells */[lindex $tie 0]]
  repair_tie_fanout [get_name [get_property $tie_cell library]]/[lindex $tie 0]/[lindex $tie 1]
}

# Pins. A port wired to one partition pin sits straight across from it on the same edge, so
# that lane k's SerDes ports fall in its pitch segment and each partition's scan ports above
# it. M5 tracks line up because the partitions sit on the 0.576 um grid.
set pin_size { 0.024 0.084 }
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
