# Clock gate cloning ahead of the clock tree
#
# A clock gate whose registers spread along the band makes the tree builder run its gated
# subtree from one point across the whole spread, and no later balancing recovers that. Each
# gate here gets one copy for every CLOCK_GATE_MAX_SPAN um of its registers' spread from west to
# east, with the same clock, enable and test enable, and each copy drives the registers of its
# stretch and sits at their centre. The gated clock of each copy is the same function, so the
# logic is unchanged. A gate whose registers lie within the span only moves to their centre.

proc iterm_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc place_at_centre { cell iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  set master [$cell getMaster]
  set x [expr { $sum_x / $count - [$master getWidth] / 2 }]
  set y [expr { $sum_y / $count - [$master getHeight] / 2 }]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

proc stretch_index { x origin_um span } {
  return [expr { int(floor(($x - [ord::microns_to_dbu $origin_um]) / double($span))) }]
}

# Given an origin, the stretches are cut at every span from it instead, so that no copy's
# registers cross a boundary of that grid.
proc clone_clock_gates { span_um { origin_um "" } } {
  set block [ord::get_db_block]
  set span [ord::microns_to_dbu $span_um]
  set gates {}
  foreach cell [$block getInsts] {
    if { [string match ICG* [[$cell getMaster] getName]] } {
      lappend gates $cell
    }
  }
  set clones 0
  set moved 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if { $gated eq "NULL" } {
      continue
    }
    # the gate's loads from west to east, cut wherever a stretch would pass the span
    set loads {}
    foreach iterm [$gated getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [list [lindex [iterm_centre $iterm] 0] $iterm]
      }
    }
    if { [llength $loads] == 0 } {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set stretches {}
    set stretch {}
    set start [lindex $loads 0 0]
    foreach load $loads {
      lassign $load x iterm
      if { $origin_um eq "" } {
        set cut [expr { $x - $start > $span }]
      } else {
        set cut [expr { [stretch_index $x $origin_um $span] != [stretch_index $start $origin_um $span] }]
      }
      if { $cut } {
        lappend stretches $stretch
        set stretch {}
        set start $x
      }
      lappend stretch $iterm
    }
    lappend stretches $stretch

    # the first stretch keeps the gate, each other one gets a copy
    place_at_centre $gate [lindex $stretches 0]
    incr moved
    set index 0
    foreach stretch [lrange $stretches 1 end] {
      incr index
      set name "[$gate getName]_clone$index"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin { CLK ENA SE } {
        set net [[$gate findITerm $pin] getNet]
        if { $net ne "NULL" } {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $stretch {
        $iterm disconnect
        $iterm connect $net
      }
      place_at_centre $copy $stretch
      incr clones
    }
  }
  puts "clone clock gates: [llength $gates] gates, $clones copies added, span $span_um um"
  return $clones
}
