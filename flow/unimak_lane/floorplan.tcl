# Lane partition floorplan

source [file join [file dirname [info script]] .. scripts stage_common.tcl]

# read the synthesized netlist
read_libraries
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $level_dir/1_synth.v
link_design $design
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# measure the synthesized cell area
set cell_area [std_cell_area]
set lane_core_area [expr { $cell_area / $::env(LANE_UTILIZATION) }]

# take the SRAM size from its LEF
set sram_lef [open $::env(PLATFORM_DIR)/lef/$::env(SRAM_MASTER).lef]
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $sram_lef] -> sram_width sram_height
close $sram_lef
set sram_area [expr { $::env(SRAM_COUNT) * $sram_width * $sram_height }]
set top_region_area [expr { ($::env(TOP_CELL_AREA_BUDGET) + $sram_area) / $::env(TOP_UTILIZATION) }]

# The pitch and the outline come from serdes_pitch (stage_common.tcl), which the top's
# floorplan checks its own areas against. The partition is built before the top, so it takes
# the top's cell area budget, which must cover the top's synthesized area.
set margin $::env(PARTITION_MARGIN)
lassign [serdes_pitch $lane_core_area $::env(TOP_CELL_AREA_BUDGET) $sram_area] pitch width height die_area
set die_width [expr { $::env(LANE_COUNT) * $pitch }]
set column [expr { $pitch - $width }]
set core_box [list $margin $margin [format %.3f [expr { $width - $margin }]] \
  [format %.3f [expr { $height - $margin }]]]

puts "floorplan: synthesized cell area [format %.1f $cell_area] um2"
puts "floorplan: partition core at $::env(LANE_UTILIZATION) [format %.1f $lane_core_area] um2"
puts "floorplan: SRAMs $::env(SRAM_COUNT) x [format %.2f $sram_width] x [format %.2f $sram_height] um = [format %.1f $sram_area] um2"
puts "floorplan: top region ($::env(TOP_CELL_AREA_BUDGET) + [format %.1f $sram_area]) / $::env(TOP_UTILIZATION) = [format %.1f $top_region_area] um2"
puts "floorplan: die [format %.1f $die_area] um2, whose $::env(DIE_ASPECT):1 strip is [format %.3f [expr { sqrt($::env(DIE_ASPECT) * $die_area) }]] um wide; eight pitches [format %.3f $die_width] um"
puts "floorplan: SerDes pitch [format %.3f $pitch] um, SRAM column [format %.3f $column] um"
puts "floorplan: partition outline [format %.3f $width] x [format %.3f $height] um, core $core_box"

initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core_box -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# give each tie cell its own load
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set tie_cell [get_lib_cells */[lindex $tie 0]]
  repair_tie_fanout [get_name [get_property $tie_cell library]]/[lindex $tie 0]/[lindex $tie 1]
}

# Pins. The SerDes side enters from the south and the core side leaves to the north, because
# the partition sits between the SerDes row and the top's band. The east and west edges abut
# the neighbouring partitions' channels and carry no pins.
proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_property $port name]
  }
  return [lsort -dictionary $names]
}

set south_pins [concat lane_clk lane_rst_n [port_names lane_rxd*]]
set north_pins {}
foreach port [get_ports *] {
  set name [get_property $port name]
  if { [lsearch -exact $south_pins $name] < 0 } {
    lappend north_pins $name
  }
}
set middle [expr { $width / 2 }]

# Fix the clocks at the middle of their edge first. As constraints, the pin placer could give
# the middle to the SerDes word's group and leave lane_clk outside its interval (PPL-0107).
place_pin -pin_name lane_clk -layer M5 -location [list $middle 0] -pin_size { 0.024 0.084 } \
  -force_to_die_boundary
place_pin -pin_name core_clk -layer M5 -location [list $middle $height] -pin_size { 0.024 0.084 } \
  -force_to_die_boundary

# the SerDes word in bit order, west to east, placed below
set_io_pin_constraint -pin_names lane_rst_n -region bottom:*
set_io_pin_constraint -pin_names [lsearch -all -inline -not -regexp $north_pins {^(core_clk|scan_in|scan_out)}] \
  -region top:*

# Scan ports spread over the north edge, so that each chain takes the pair above its own slice.
set scan_pairs [llength [port_names scan_in*]]
set slice [expr { ($width - 2 * $margin) / $scan_pairs }]
for { set i 0 } { $i < $scan_pairs } { incr i } {
  set x [expr { $margin + ($i + 0.5) * $slice }]
  set_io_pin_constraint -pin_names "scan_in\[$i\] scan_out\[$i\]" -group -order \
    -region top:[expr { $x - 1.0 }]-[expr { $x + 1.0 }]
}

# The M5 straps of the power grid (pdn.tcl) run to the outline, so the pins keep clear of each
# VSS and VDD pair by the spacing that a strap's width needs, 72 nm, plus half a pin. pdngen's
# offset gives the centre of the first strap, counted from the core's edge.
set strap_width $::env(LANE_STRAP_WIDTH)
set strap_spacing $::env(LANE_STRAP_SPACING)
set strap_pitch $::env(LANE_STRAP_PITCH)
set guard [expr { 0.072 + 0.012 + 0.02 }]
set excluded {}
for { set x [expr { $margin + $::env(LANE_STRAP_OFFSET) - $strap_width / 2 }] } { $x < $width } \
  { set x [expr { $x + $strap_pitch }] } {
  set low [expr { max(0.0, $x - $guard) }]
  set high [expr { min($width, $x + 2 * $strap_width + $strap_spacing + $guard) }]
  foreach edge { top bottom } {
    lappend excluded -exclude [format "%s:%.3f-%.3f" $edge $low $high]
  }
}
puts "floorplan: [expr { [llength $excluded] / 4 }] strap pairs kept clear of pins"

# The SerDes word takes every fourth free M5 track next to lane_clk, in bit order west to east,
# skipping the straps and 0.5 um on each side of the clock pin. The pins go in one by one,
# because a group needs 32 free tracks in a row and the straps leave 25.
set m5_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
set west_slots {}
set east_slots {}
foreach track [$m5_grid getGridX] {
  set x [ord::dbu_to_microns $track]
  set clear [expr { abs($x - $middle) >= 0.5 }]
  foreach { flag interval } $excluded {
    regexp {:([0-9.]+)-([0-9.]+)$} $interval -> low high
    if { $x >= $low && $x <= $high } {
      set clear 0
    }
  }
  if { $clear && $x < $middle } {
    lappend west_slots $x
  } elseif { $clear } {
    lappend east_slots $x
  }
}
set rxd_pins [port_names lane_rxd*]
set rxd_pins [lsort -command { apply { { a b } {
  regexp {([0-9]+)\]$} $a -> i
  regexp {([0-9]+)\]$} $b -> j
  expr { $i - $j } } } } $rxd_pins]
set half [expr { [llength $rxd_pins] / 2 }]
set slots {}
set west_slots [lreverse $west_slots]
for { set i 0 } { $i < $half } { incr i } {
  set slots [linsert $slots 0 [lindex $west_slots [expr { 4 * $i }]]]
  lappend slots [lindex $east_slots [expr { 4 * $i }]]
}
foreach pin $rxd_pins x $slots {
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -pin_size { 0.024 0.084 } \
    -force_to_die_boundary
}
puts "floorplan: lane_rxd from [lindex $slots 0] to [lindex $slots end] um on the south edge"

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$excluded

save_stage 2_1_floorplan.odb
