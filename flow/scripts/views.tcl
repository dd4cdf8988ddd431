# Abstract and timing view of the routed partition

source [file join [file dirname [info script]] stage_common.tcl]

# One corner a session, because with several loaded every view gets the slow clock-to-output.
set corner $::env(FLOW_CORNERS)
if { [llength $corner] != 1 } {
  error "views: one corner a session, got '$corner'"
}
set views_dir $level_dir/views
file mkdir $views_dir

# Copy the constraints without set_driving_cell, which the timing model would otherwise count
# into every arc, the clock's included.
set sdc_dir $views_dir/sdc_$corner
file mkdir $sdc_dir
foreach file [glob [file dirname $::env(SDC_FILE)]/*] {
  set source [open $file]
  set copy [open $sdc_dir/[file tail $file] w]
  foreach line [split [read $source] \n] {
    if { ![regexp {^\s*set_driving_cell} $line] } {
      puts $copy $line
    }
  }
  close $source
  close $copy
}

# routed partition with its extracted wires
read_libraries
read_db $level_dir/6_final.odb
read_spef $level_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $sdc_dir/[file tail $::env(SDC_FILE)]
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
puts "views: wrote $views_dir/${design}_$corner.lib"

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "views: wrote $views_dir/$design.lef"
}
