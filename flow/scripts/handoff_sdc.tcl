# Constraints of one mode for the hand-off

source [file join [file dirname [info script]] stage_common.tcl]

set mode $::env(SDC_MODE)
set output $::env(SDC_OUTPUT)

# routed level with its extracted wires, at the slow corner
read_libraries
read_db $level_dir/6_final.odb
read_spef $level_dir/6_final.spef

# The budgets count from a register near the mean clock arrival, which the project's SDC picks on
# the built tree through a procedure of the sign-off command. Writing the constraints back from
# the timer names that register and leaves the procedure out.
set ::clock_tree_built 1
read_sdc [file dirname $::env(SDC_FILE)]/${design}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $output
puts "handoff: wrote $output"
