# Partition abstract for the top

source [file join [file dirname [info script]] stage_common.tcl]

# One corner a session, because with several loaded every view gets the slow clock-to-output.
set corner $::env(FLOW_CORNERS)
if { [llength $corner] != 1 } {
  error "abstract: one corner a session, got '$corner'"
}
set abstract_dir $level_dir/abstract
file mkdir $abstract_dir

# Copy the constraints without set_driving_cell, which the timing model would otherwise count
# into every arc from an input.
set sdc_dir $abstract_dir/sdc_$corner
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

read_libraries
read_db $level_dir/3_place.odb
read_sdc $sdc_dir/[file tail $::env(SDC_FILE)]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The clocks are ideal until the tree is built, and the model leaves out source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $abstract_dir/${design}_$corner.lib
puts "abstract: wrote $abstract_dir/${design}_$corner.lib"

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
  puts "abstract: wrote $abstract_dir/$design.lef"
}
