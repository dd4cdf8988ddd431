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

# The die holds eight partition outlines and the top's region at DIE_ASPECT:1, and each
# partition takes one eighth of the width less a channel. Its outline area depends on its
# width through the margins, so the width is found by iteration.
set margin $::env(PARTITION_MARGIN)
set channel $::env(PARTITION_CHANNEL)
set lanes $::env(LANE_COUNT)
set outline_area $lane_core_area
for { set i 0 } { $i < 20 } { incr i } {
  set die_area [expr { $lanes * $outline_area + $top_region_area }]
  set die_width [expr { sqrt($::env(DIE_ASPECT) * $die_area) }]
  set pitch [expr { $die_width / $lanes }]
  set outline_width [expr { $pitch - $channel }]
  set core_width [expr { $outline_width - 2 * $margin }]
  set outline_area [expr { $outline_width * ($lane_core_area / $core_width + 2 * $margin) }]
}

# Snap the outline to 0.576 um across (M3, M5 and M7 pitches) and two rows up, so that the
# partition sits on the top's tracks when its origin is on a 0.576 by 2.16 um grid.
set grid_x 0.576
set grid_y 0.54
set width [expr { floor($outline_width / $grid_x) * $grid_x }]
set core_height [expr { $lane_core_area / ($width - 2 * $margin) }]
set height [expr { ceil(($core_height + 2 * $margin) / $grid_y) * $grid_y }]
set core_box [list $margin $margin [format %.3f [expr { $width - $margin }]] \
  [format %.3f [expr { $height - $margin }]]]

puts "floorplan: synthesized cell area [format %.1f $cell_area] um2"
puts "floorplan: partition core at $::env(LANE_UTILIZATION) [format %.1f $lane_core_area] um2"
puts "floorplan: SRAMs $::env(SRAM_COUNT) x [format %.2f $sram_width] x [format %.2f $sram_height] um = [format %.1f $sram_area] um2"
puts "floorplan: top region ($::env(TOP_CELL_AREA_BUDGET) + [format %.1f $sram_area]) / $::env(TOP_UTILIZATION) = [format %.1f $top_region_area] um2"
puts "floorplan: die [format %.1f $die_area] um2, [format %.2f $die_width] x [format %.2f [expr { $die_width / $::env(DIE_ASPECT) }]] um"
puts "floorplan: SerDes pitch [format %.3f $pitch] um, channel $channel um"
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

# the SerDes word in bit order, west to east
set_io_pin_constraint -pin_names [port_names lane_rxd*] -region bottom:* -group -order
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

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage 2_1_floorplan.odb
