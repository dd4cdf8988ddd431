# Top level routing reserve

# The band's layers keep 12% of their tracks as the router's reserve. At the platform's 25% the
# global route of run pcs_015 ended with 440 overflowed edges after 30 iterations, and the
# router itself proposed 12%. At 15% the global routes of run pcs_018 ended with 2 to 4 edges
# over by one track, all in one column of the band above partition 2, where the control-symbol
# queue's sixteen entry trees start, and the router proposed 8%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.12

# M6 over the partition row carries only straight east-west runs: no pin of the top lies there
# and M5 below is the partitions', so no via lands on it. It keeps a reserve of
# PARTITION_M6_ADJUSTMENT of its tracks, less than the band's layers, which meet the pins and
# vias of the band's cells.
set row ""
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "unimak_lane" } {
    continue
  }
  set box [$inst getBBox]
  if { $row eq "" } {
    set row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $row x0 y0 x1 y1
    set row [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
      [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
  }
}
if { $row eq "" } {
  error "route layers: no partition found"
}
set row [lmap value $row { ord::dbu_to_microns $value }]
set_global_routing_region_adjustment $row -layer M6 -adjustment $::env(PARTITION_M6_ADJUSTMENT)
puts "route layers: M6 over the partitions \[$row\] keeps $::env(PARTITION_M6_ADJUSTMENT) of its tracks"

# The router may take 80 extra iterations, and the incremental routes after repair may leave
# their few overflowed edges to the detailed router (flow/scripts/route.tcl). After the tree, 30
# iterations left 8 edges over on the 6:1 outline (run pcs_021), and on the released outline 3
# edges over by one track in the column above partition 2 at x 122.6 um (run pcs_029).
set ::env(ROUTE_CONGESTION_ITERATIONS) 80
set ::env(ROUTE_ALLOW_CONGESTION) 1

# Timing repair may move the held registers: it relocated one and stopped the stage (ODB-0359)
# on the 6:1 outline (run pcs_021) and on the released outline (run pcs_029).
set ::env(ROUTE_REPAIR_UNLOCKED) 1

# One M3 spacing violation stood from the detailed router's 21st iteration to its 60th, at up
# to an hour an iteration (run pcs_026), and in run pcs_033 one stood from the 15th to the 30th:
# end at 20 and repair what is left (flow/scripts/detail_route.tcl). A repair round that
# reroutes a few nets ends at 10: in run pcs_033 each of two rounds ran all 30 iterations at 1 to
# 2.5 minutes each on the same violation.
set ::env(ROUTE_END_ITERATION) 20
set ::env(ROUTE_REPAIR_END_ITERATION) 10
set ::env(ROUTE_VIOLATION_REPAIRS) 2

# Slew repair again after setup repair (flow/scripts/route.tcl): the routed database of run
# pcs_026 had 165 slew violations on its extraction and a 594 ps slew on its worst path, and
# in run pcs_028 setup repair left 88, which the second repair brought to 1.
set ::env(ROUTE_REDESIGN) 1
