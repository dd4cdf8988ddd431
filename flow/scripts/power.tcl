# Taps and power grid

source [file join [file dirname [info script]] stage_common.tcl]
load_stage 2_2_scan_swap.odb

# Taps every 25 um keep each cell within the kit's 30 um of a tap, and close every row beside
# a macro or block.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 1.0 \
  -halo_width_y 1.0

# supply nets and the level's grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
source [file join [file dirname [info script]] .. $design pdn.tcl]
pdngen
global_connect

save_stage 2_floorplan.odb
