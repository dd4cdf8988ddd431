# Detailed placement

source [file join [file dirname [info script]] stage_common.tcl]
load_stage 3_3_resize.odb

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# every cell on the rows reaches the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_wns
report_tns

save_stage 3_place.odb
