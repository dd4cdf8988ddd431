# Clock slew repair inside an ECO round (eco.tcl sources this where ECO_CLOCK_SLEW is set)
#
# Sign-off limits the slew at every clock pin at the typical corner, timed with that corner
# alone, and the round's own repairs leave clock nets alone. The round sizes up, or splits, the
# drivers of the clock pins over ECO_CLOCK_SLEW (in ps). The edits come from a session of its
# own with only the typical corner loaded (clock_slew.tcl), on the round's input and its
# extraction. The new and resized cells are then legalized, and their nets routed again, with
# the round's other edits. After the route the same session reports the clock slew on the
# round's extraction.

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

# a cell pin by its database name, INSTANCE/PIN
proc clock_slew_iterm { name } {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr { $slash - 1 }]]]
  if { $slash < 0 || $inst eq "NULL" } {
    error "eco: clock slew names no cell pin: $name"
  }
  set iterm [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
  if { $iterm eq "NULL" } {
    error "eco: clock slew names no cell pin: $name"
  }
  return $iterm
}

# Apply the session's edits to the round's input database: "size INSTANCE OLD NEW" and
# "split INSTANCE X Y PIN...", which gives the pins a second cell of the driver's master, fed
# from the driver's input net and placed at X Y (database units) for legalization.
proc clock_slew_repair { } {
  set block [ord::get_db_block]
  set edits $::reports/${::eco_name}_clock_slew.txt
  file delete $edits
  clock_slew_session ${::eco_name}_input.odb ${::eco_name}_before.spef \
    CLOCK_SLEW_TARGET $::env(ECO_CLOCK_SLEW) CLOCK_SLEW_OUTPUT $edits
  set file [open $edits]
  set lines [split [string trim [read $file]] \n]
  close $file
  set sized 0
  set splits 0
  foreach line $lines {
    set fields [split [string trim $line] " "]
    if { [llength $fields] == 0 || [lindex $fields 0] eq "" } {
      continue
    }
    lassign $fields kind name
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      error "eco: clock slew edit '$line' names no cell of the database"
    }
    if { $kind eq "size" && [llength $fields] == 4 } {
      lassign $fields kind name old new
      set master [[ord::get_db] findMaster $new]
      if { $master eq "NULL" || [[$inst getMaster] getName] ne $old } {
        error "eco: clock slew edit '$line' does not match the database"
      }
      $inst swapMaster $master
      incr sized
      puts "eco: clock driver $name $old -> $new"
    } elseif { $kind eq "split" && [llength $fields] >= 5 } {
      lassign $fields kind name x y
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
      if { $input eq "NULL" || $output eq "NULL" } {
        error "eco: clock slew edit '$line' names a cell without the pins A and Y"
      }
      set clone_name "[regsub {^\d+_} $::eco_name {}]_clock_split_$splits"
      set clone [odb::dbInst_create $block [$inst getMaster] $clone_name]
      set net [odb::dbNet_create $block ${clone_name}_net]
      $net setSigType CLOCK
      [$clone findITerm A] connect [$input getNet]
      [$clone findITerm Y] connect $net
      foreach pin [lrange $fields 4 end] {
        set iterm [clock_slew_iterm $pin]
        if { [$iterm getNet] ne [$output getNet] } {
          error "eco: clock slew edit '$line': $pin is not on the net of $name"
        }
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr splits
      puts "eco: clock driver $name split: $clone_name ([[$inst getMaster] getName]) takes\
[expr { [llength $fields] - 4 }] of its loads"
    } else {
      error "eco: clock slew edit '$line' is not understood"
    }
  }
  puts "eco: $sized clock drivers resized and $splits split for clock slew"
}
