# Top level global route

source [file join [file dirname [info script]] .. scripts stage_common.tcl]
load_stage 3_place.odb

set reports $level_dir/reports
file mkdir $reports

# route with the platform's adjustments on every layer the top owns
source $::env(PLATFORM_DIR)/fastroute.tcl
set route_layers [file join [file dirname [info script]] route_layers.tcl]
if { [file exists $route_layers] } {
  source $route_layers
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $reports/5_1_congestion.rpt -allow_congestion -verbose
set guides $level_dir/5_1_grt.guide
write_guides $guides

# East-west use of each cut. A cut is a north-south line through a channel, or beside the
# central port region. Nets are counted on each horizontal layer in three zones: the south
# strip, the partition row (where only M6 is the top's) and the band.
set block [ord::get_db_block]
set partition_south 0
set partition_north 0
set cuts {}
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "unimak_lane" } {
    lappend partitions [$inst getBBox]
  }
}
set partitions [lsort -command { apply { { a b } { expr { [$a xMin] - [$b xMin] } } } } $partitions]
set partition_south [[lindex $partitions 0] yMin]
set partition_north [[lindex $partitions 0] yMax]
for { set i 1 } { $i < [llength $partitions] } { incr i } {
  lappend cuts [expr { ([[lindex $partitions [expr { $i - 1 }]] xMax] + [[lindex $partitions $i] xMin]) / 2 }]
}
set centre [expr { [[$block getDieArea] xMax] / 2 }]
set port_half [ord::microns_to_dbu $::env(CENTRE_PORT_HALF_WIDTH)]
lappend cuts [expr { $centre - $port_half }] [expr { $centre + $port_half }]
set cuts [lsort -integer $cuts]
set die_north [[$block getDieArea] yMax]

proc zone_of { y } {
  if { $y < $::partition_south } {
    return strip
  } elseif { $y < $::partition_north } {
    return partitions
  }
  return band
}

# tracks of each horizontal layer in each zone
set tracks [dict create]
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  if { [lsearch -exact { M2 M4 M6 } $layer] < 0 } {
    continue
  }
  foreach y [$grid getGridY] {
    dict incr tracks $layer,[zone_of $y]
  }
}

# nets whose guides cross each cut, by layer and zone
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
  if { [lsearch -exact { M2 M4 M6 } $layer] < 0 } {
    continue
  }
  set zone [zone_of [expr { ($y0 + $y1) / 2 }]]
  foreach cut $cuts {
    if { $x0 < $cut && $x1 > $cut } {
      dict set crossing $cut,$layer,$zone,$net 1
    }
  }
}
close $in
set count [dict create]
foreach key [dict keys $crossing] {
  lassign [split $key ,] cut layer zone
  dict incr count $cut,$layer,$zone
}

set table [open $reports/5_1_cuts.txt w]
puts $table "# East-west nets across each cut after global routing, written by flow/unimak_pcs/global_route.tcl"
puts $table "# nets / tracks (use %) of each horizontal layer in each zone"
set zones { {M6 partitions} {M2 band} {M4 band} {M6 band} }
puts $table [format "%-9s %-18s %-18s %-18s %-18s %6s" cut_um {*}[lmap zone $zones { join $zone _ }] total]
foreach cut $cuts {
  set row [format %-9.1f [ord::dbu_to_microns $cut]]
  set total 0
  foreach zone $zones {
    lassign $zone layer place
    set nets [expr { [dict exists $count $cut,$layer,$place] ? [dict get $count $cut,$layer,$place] : 0 }]
    set available [dict get $tracks $layer,$place]
    incr total $nets
    append row [format " %-18s" "$nets/$available ([format %.0f [expr { 100.0 * $nets / $available }]]%)"]
  }
  puts $table "$row [format %6d $total]"
}
close $table
puts [exec cat $reports/5_1_cuts.txt]

# timing with the routed wire lengths
estimate_parasitics -global_routing
report_wns
report_tns
set timing $reports/5_1_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields { slew cap fanout } -digits 1 > $timing
set groups [lmap clock [all_clocks] { get_property $clock name }]
foreach group [concat $groups {{path delay}}] {
  set worst [find_timing_paths -path_group [list $group] -path_delay max]
  if { [llength $worst] } {
    puts "global route: $group wns [format %.1f [get_property [lindex $worst 0] slack]] ps"
  }
}

save_stage 5_1_grt.odb
