# Timing-driven global placement

source [file join [file dirname [info script]] stage_common.tcl]
load_stage 3_1_scan_stitch.odb

# Synthesis buffers go, so that the placer and the resizer buffer by distance. Ports get a
# buffer each, as the partition's own pins do not see the top's wires.
remove_buffers
buffer_ports

# Start from the stitching placement. A level may move groups of flops toward their region
# first, and the placer then keeps the arrangement.
set hints [file join [file dirname [info script]] .. $design place_hints.tcl]
if { [file exists $hints] } {
  source $hints
}

global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)

# and may undo its hints afterwards
set after [file join [file dirname [info script]] .. $design place_after.tcl]
if { [file exists $after] } {
  source $after
}

# chains stitched on the placed flops, where the level asks for it
if { [info exists ::env(STITCH_AFTER_PLACEMENT)] } {
  source [file join [file dirname [info script]] scan_chains.tcl]

  # Buffer the new chains' ports, which buffer_ports saw tied off. Each buffer starts at its
  # pin, and the detailed placement moves it into the rows.
  set dbu [$block getDbUnitsPerMicron]
  foreach index $scan_in_ports {
    foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
      set bterm [$block findBTerm $name]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set location [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
      if { [string match scan_in* $name] } {
        set first [lindex [[$bterm getNet] getITerms] 0]
        set pin [get_pins "[[$first getInst] getName]/[[$first getMTerm] getName]"]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] \
          -location $location -buffer_name scan_port_buffer
      } else {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports $name] \
          -location $location -buffer_name scan_port_buffer
      }
    }
  }
}

# connect the supplies of the buffers that the port and timing repair added
global_connect

estimate_parasitics -placement
report_wns
report_tns

save_stage 3_2_global_place.odb
