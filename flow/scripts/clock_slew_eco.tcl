# Clock slew repair inside an ECO round (eco.tcl sources this where ECO_CLOCK_SLEW is set)
#
# Sign-off limits the slew at every clock pin at the typical corner, timed with that corner
# alone, and the round's own repairs leave clock nets alone. The round sizes up the drivers of
# the clock pins over ECO_CLOCK_SLEW (in ps). The sizes come from a session of its own with only
# the typical corner loaded (clock_slew.tcl), on the round's input and its extraction. The
# resized drivers are then legalized, and their nets routed again, with the round's other
# edits. After the route the same session reports the clock slew on the round's extraction.

set ::clock_slew_script [file join [file dirname [info script]] clock_slew.tcl]

# run clock_slew.tcl on a database and its extraction, with more settings as name value pairs
proc clock_slew_session { odb spef args } {
  set saved $::env(FLOW_CORNERS)
  set ::env(FLOW_CORNERS) typical
  set ::env(CLOCK_SLEW_INPUT) $odb
  set ::env(CLOCK_SLEW_SPEF) $spef
  foreach { name value } $args {
    set ::env($name) $value
  }
  set failed [catch { exec [info nameofexecutable] -no_init -exit -threads $::env(NUM_CORES) \
    $::clock_slew_script >@ stdout 2>@ stderr } message]
  set ::env(FLOW_CORNERS) $saved
  foreach { name value } $args {
    unset ::env($name)
  }
  if { $failed } {
    error "eco: clock slew session failed: $message"
  }
}

# Size the drivers as the session found, on the round's input database.
proc clock_slew_repair { } {
  set sizes $::reports/${::eco_name}_clock_slew.txt
  file delete $sizes
  clock_slew_session ${::eco_name}_input.odb ${::eco_name}_before.spef \
    CLOCK_SLEW_TARGET $::env(ECO_CLOCK_SLEW) CLOCK_SLEW_OUTPUT $sizes
  set file [open $sizes]
  set lines [split [string trim [read $file]] \n]
  close $file
  set count 0
  foreach line $lines {
    if { [string trim $line] eq "" } {
      continue
    }
    lassign [split [string trim $line] " "] name old new
    set inst [[ord::get_db_block] findInst $name]
    set master [[ord::get_db] findMaster $new]
    if { $inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $old } {
      error "eco: clock slew size '$line' does not match the database"
    }
    $inst swapMaster $master
    incr count
    puts "eco: clock driver $name $old -> $new"
  }
  puts "eco: $count clock drivers resized for clock slew"
}
