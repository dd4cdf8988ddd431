# Repair after global placement

source [file join [file dirname [info script]] stage_common.tcl]
load_stage 3_2_global_place.odb

estimate_parasitics -placement
repair_design -verbose

# Setup repair here keeps the legalizer's moves small later. Hold waits for the clock tree.
# The iteration cap keeps a design that misses by far from spending an hour here.
if { $::env(PLACE_REPAIR_TIMING) } {
  repair_timing -setup -setup_margin 0 -max_iterations $::env(PLACE_REPAIR_ITERATIONS) -verbose
}

report_wns
report_tns
report_design_area

save_stage 3_3_resize.odb
