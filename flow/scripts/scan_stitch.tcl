# Scan chain stitching by location

source [file join [file dirname [info script]] stage_common.tcl]
load_stage 2_floorplan.odb

set block [ord::get_db_block]
set chain_limit $::env(SCAN_CHAIN_LIMIT)

# place by wirelength to find where the flops go
global_placement -density $::env(PLACE_DENSITY)

# A level may stitch after its timing-driven placement instead (STITCH_AFTER_PLACEMENT), so
# that the chains follow where the flops end up.
if { ![info exists ::env(STITCH_AFTER_PLACEMENT)] } {
  source [file join [file dirname [info script]] scan_chains.tcl]
}

save_stage 3_1_scan_stitch.odb
