# Core clock trunk

set trunk_clock $::env(CLOCK_TRUNK)
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc centre_x { iterm } {
  set box [$iterm getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

# find the clock port and the partitions on its net
set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $trunk_clock] sources] 0]]]
set root_net [$port getNet]
set partitions {}
foreach iterm [$root_net getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend partitions [$iterm getInst]
  }
}
set segments [llength $partitions]
if { $segments < 2 || ($segments & ($segments - 1)) != 0 } {
  error "clock trunk: $segments partitions on $trunk_clock, a binary trunk needs a power of two"
}
set pitch [expr { double([$die dx]) / $segments }]
puts [format "clock trunk: %s, %d segments of %.3f um" $trunk_clock $segments [expr { $pitch / $dbu }]]

proc segment_of { x } {
  set index [expr { int(floor(($x - [$::die xMin]) / $::pitch)) }]
  return [expr { min(max($index, 0), $::segments - 1) }]
}

# Run the trunk along the middle of the band above the partitions.
set band_south 0
foreach partition $partitions {
  set band_south [expr { max($band_south, [[$partition getBBox] yMax]) }]
}
set trunk_y [expr { ($band_south + [[$block getCoreArea] yMax]) / 2 }]

# Split each clock gate at the segment boundaries, so that every tap drives only the gates of
# its own segment and each copy stands beside its registers.
clone_clock_gates [expr { $pitch / $dbu }] [expr { double([$die xMin]) / $dbu }]

# sort the port's loads by segment
set tap_loads [lrepeat $segments {}]
set leaf_loads [lrepeat $segments {}]
foreach iterm [$root_net getITerms] {
  set k [segment_of [centre_x $iterm]]
  set master [[$iterm getInst] getMaster]
  if { [$master isBlock] || [string match ICG* [$master getName]] } {
    lset tap_loads $k [concat [lindex $tap_loads $k] [list $iterm]]
  } else {
    lset leaf_loads $k [concat [lindex $leaf_loads $k] [list $iterm]]
  }
}

proc add_buffer { name master input x y } {
  set cell [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block "${name}_net"]
  $net setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $net
  $cell setLocation [expr { round($x) - [$master getWidth] / 2 }] [expr { round($y) - [$master getHeight] / 2 }]
  $cell setPlacementStatus PLACED
  return $net
}

proc move_loads { iterms net } {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Build the trunk from the port down to one tap per segment. Each node sits at the centre of
# the segments below it and drives the two nodes of the next level, so every tap is reached
# through the same number of buffers and the same length of wire. A tap drives its partition's
# pin, the clock gates of its segment and one leaf buffer for the other registers.
set tap_nets {}
set leaf_nets {}
proc trunk_node { input from lo hi } {
  global trunk_clock trunk_master leaf_master trunk_y die pitch segments
  set width [expr { $hi - $lo }]
  set x [expr { [$die xMin] + ($lo + $hi) * $pitch / 2 }]
  set name [expr { $width > 1 ? "trunk_[expr { int(round(log(double($segments) / $width) / log(2))) }]_[expr { $lo / $width }]" : "tap_$lo" }]

  # Repeat the wire from the node above every half pitch, so that no trunk net is longer than
  # a tap's. A single net across a quarter of the die took up to 118 ps more on the congested
  # side at global route than on the other, where the router had detoured it (run pcs_016).
  set hops [expr { int(ceil(abs($x - $from) / ($pitch / 2) - 0.01)) }]
  for { set hop 1 } { $hop < $hops } { incr hop } {
    set input [add_buffer "${trunk_clock}_${name}_repeat_$hop" $trunk_master $input \
      [expr { $from + ($x - $from) * $hop / $hops }] $trunk_y]
  }

  if { $width > 1 } {
    set net [add_buffer "${trunk_clock}_$name" $trunk_master $input $x $trunk_y]
    set middle [expr { ($lo + $hi) / 2 }]
    trunk_node $net $x $lo $middle
    trunk_node $net $x $middle $hi
    return
  }
  set tap [add_buffer "${trunk_clock}_$name" $trunk_master $input $x $trunk_y]
  move_loads [lindex $::tap_loads $lo] $tap
  lappend ::tap_nets $tap
  if { [llength [lindex $::leaf_loads $lo]] > 0 } {
    set leaf [add_buffer "${trunk_clock}_leaf_$lo" $leaf_master $tap $x $trunk_y]
    move_loads [lindex $::leaf_loads $lo] $leaf
    lappend ::leaf_nets $leaf
  }
}
trunk_node $root_net [expr { [$die xMin] + [$die dx] / 2.0 }] 0 $segments
for { set k 0 } { $k < $segments } { incr k } {
  puts "clock trunk: tap $k drives [llength [lindex $tap_loads $k]] pins and a leaf of [llength [lindex $leaf_loads $k]] registers"
}

# legalize the gate copies and the trunk
global_connect
detailed_placement

# Build the leaf trees, the gated trees behind every clock gate, and the trees of the other
# clocks. The trunk and tap nets are left out, so that the tree builder keeps them.
set built [lmap net $leaf_nets { $net getName }]
foreach cell [$block getInsts] {
  if { [string match ICG* [[$cell getMaster] getName]] } {
    set net [[$cell findITerm GCLK] getNet]
    if { $net ne "NULL" } {
      lappend built [$net getName]
    }
  }
}
foreach clock [all_clocks] {
  if { [get_name $clock] ne $trunk_clock } {
    foreach source [get_property $clock sources] {
      set net [[$block findBTerm [get_full_name $source]] getNet]
      if { $net ne "NULL" } {
        lappend built [$net getName]
      }
    }
  }
}
puts "clock trunk: tree builder on [llength $built] nets"

# The tree builder reads net names from one string and splits it at spaces, so the list is
# joined: a Tcl list would brace the names with escaped brackets.
clock_tree_synthesis -clk_nets [join $built] \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list { BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL } \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none
set_propagated_clock [all_clocks]

# Spread the tree builder's buffers. The sixteen control-symbol entry trees of one segment start
# at the same spot, and their pile of root buffers and dummy loads left 4 overflowed edges in
# one column of the global route (run pcs_018).
set tree_cells [get_cells -quiet {clkbuf_* clkload*}]
puts "clock trunk: [llength $tree_cells] tree cells padded"
set_placement_padding -instances $tree_cells -left 4 -right 4
detailed_placement

# Read a block's own clock insertion from its timing view at the first (slow) corner: the
# mean of its minimum and maximum clock tree paths, rising.
proc view_insertion { master pin } {
  set corner [string toupper [lindex $::env(FLOW_CORNERS) 0]]
  foreach file $::env(${corner}_LIB_FILES) {
    if { [file extension $file] ne ".lib" } {
      continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if { ![regexp "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text] } {
      continue
    }
    if { ![regexp -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text found] } {
      continue
    }
    set text [string range $text [lindex $found 1] end]
    set values {}
    foreach bound { min max } {
      if { [regexp "${bound}_clock_tree_path;\[^\}\]*cell_rise\[^\}\]*values\\(\\s*\"(\[0-9.eE+-\]+)\"" $text -> value] } {
        lappend values $value
      }
    }
    if { [llength $values] == 2 } {
      puts "clock trunk: $master/$pin inserts [join $values { to }] ps at $corner ($file)"
      return [expr { ([lindex $values 0] + [lindex $values 1]) / 2.0 }]
    }
  }
  error "clock trunk: no clock tree path for $master/$pin in the $corner timing views"
}

proc arrival { iterm } {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Find the clock pins below a net through the buffers and inverters of its tree. The tree
# builder's dummy loads clock nothing and are left out.
proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set cell [$iterm getInst]
    if { [[$cell getMaster] isBlock] || [get_property [sta_pin $iterm] is_register_clock] } {
      lappend sinks $iterm
      continue
    }
    set library_cell [get_lib_cells -of_objects [get_cells [$cell getName]]]
    if { [get_property $library_cell is_buffer] || [get_property $library_cell is_inverter] } {
      foreach pin [$cell getITerms] {
        if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" } {
          set sinks [concat $sinks [clock_sinks [$pin getNet]]]
        }
      }
    }
  }
  return $sinks
}

# A group is one branch below a tap: its entry pin (a partition pin, a clock gate or the leaf
# buffer), the clock pins that it reaches, and the insertion that these add themselves.
set groups {}
for { set k 0 } { $k < $segments } { incr k } {
  foreach iterm [[lindex $tap_nets $k] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set cell [$iterm getInst]
    set master [$cell getMaster]
    if { [$master isBlock] } {
      set key "[$master getName]/[[$iterm getMTerm] getName]"
      if { ![info exists insertion($key)] } {
        set insertion($key) [view_insertion [$master getName] [[$iterm getMTerm] getName]]
      }
      lappend groups [list $k $iterm [list $iterm] $insertion($key)]
    } else {
      set out [$cell findITerm [expr { [string match ICG* [$master getName]] ? "GCLK" : "Y" }]]
      lappend groups [list $k $iterm [clock_sinks [$out getNet]] 0.0]
    }
  }
}

proc group_arrival { group } {
  lassign $group k entry sinks offset
  set sum 0.0
  foreach sink $sinks {
    set sum [expr { $sum + [arrival $sink] }]
  }
  return [expr { $sum / [llength $sinks] + $offset }]
}

proc measure { } {
  estimate_parasitics -placement
  return [lmap group $::groups { group_arrival $group }]
}

# insert one delay buffer ahead of a pin, or take out the one that drives it
set delays 0
proc delay_ahead { iterm } {
  set net [$iterm getNet]
  set box [$iterm getBBox]
  $iterm disconnect
  set name "${::trunk_clock}_delay_$::delays"
  incr ::delays
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $iterm connect [add_buffer $name $::delay_master $net $x $y]
}

proc delay_remove { iterm } {
  set net [$iterm getNet]
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      set cell [$pin getInst]
    }
  }
  set input [[$cell findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  $iterm connect $input
}

# Balance the groups with chains of delay buffers ahead of their entry pins. Every group first
# gets one buffer, so that each tap keeps the same load while the chains change, and the
# latest group then sets the target. Each round adds or takes out the whole number of buffers
# that a group's gap asks for, at the delay per buffer that the group showed in the round
# before. The first buffer's own delay is no guide, since it also unloads the tap.
set initial [measure]
foreach group $groups {
  delay_ahead [lindex $group 1]
}
detailed_placement
set arrivals [measure]
set target [tcl::mathfunc::max {*}$arrivals]
set chains [lrepeat [llength $groups] 1]
set units [lrepeat [llength $groups] 12.0]
puts [format "clock trunk: %d groups from %.1f to %.1f ps, with one delay buffer each from %.1f to %.1f ps" \
  [llength $groups] [tcl::mathfunc::min {*}$initial] [tcl::mathfunc::max {*}$initial] \
  [tcl::mathfunc::min {*}$arrivals] $target]
for { set round 1 } { $round <= 6 } { incr round } {
  set previous $arrivals
  set counts $chains
  set changes 0
  for { set index 0 } { $index < [llength $groups] } { incr index } {
    set entry [lindex $groups $index 1]
    set change [expr { int(round(($target - [lindex $arrivals $index]) / [lindex $units $index])) }]
    set change [expr { max($change, 1 - [lindex $chains $index]) }]
    for { set i 0 } { $i < $change } { incr i } {
      delay_ahead $entry
    }
    for { set i 0 } { $i < -$change } { incr i } {
      delay_remove $entry
    }
    lset chains $index [expr { [lindex $chains $index] + $change }]
    incr changes [expr { abs($change) }]
  }
  if { $changes == 0 } {
    break
  }
  detailed_placement
  set arrivals [measure]
  for { set index 0 } { $index < [llength $groups] } { incr index } {
    set added [expr { [lindex $chains $index] - [lindex $counts $index] }]
    if { $added != 0 } {
      set unit [expr { ([lindex $arrivals $index] - [lindex $previous $index]) / $added }]
      lset units $index [expr { min(max($unit, 4.0), 30.0) }]
    }
  }
  puts [format "clock trunk: round %d, %d delay buffers changed, groups %.1f to %.1f ps against %.1f ps" \
    $round $changes [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
}
puts "clock trunk: [tcl::mathop::+ {*}$chains] delay buffers ahead of [llength $groups] groups"

# The tree builder hangs an outlying register on a higher level of its tree now and then. Pad
# each register that comes more than one and a half buffers before the target on its own.
set outliers 0
foreach group $groups unit $units {
  lassign $group segment entry sinks offset
  foreach sink $sinks {
    set count [expr { int(round(($target - [arrival $sink] - $offset) / $unit)) }]
    if { $count >= 2 } {
      for { set i 0 } { $i < $count } { incr i } {
        delay_ahead $sink
      }
      incr outliers
    }
  }
}
if { $outliers > 0 } {
  detailed_placement
  set arrivals [measure]
}
puts "clock trunk: $outliers early registers padded on their own"

# report the latency of every tap and group
set report [open $reports/4_cts_trunk.rpt w]
puts $report "Clock arrival in ps, the latest of the corners [join $::env(FLOW_CORNERS) { and }], on placement parasitics"
puts $report "A partition's arrival is at its pin plus the insertion of its timing view.\n"
puts $report [format "%-4s %-56s %7s %7s %7s %7s %7s" tap group sinks delays minimum mean maximum]
for { set k 0 } { $k < $segments } { incr k } {
  set tap [lindex $tap_nets $k]
  foreach pin [$tap getITerms] {
    if { [$pin isOutputSignal] } {
      puts $report [format "%-4d %-56s %7s %7s %7s %7.1f" $k [$tap getName] "" "" "" [arrival $pin]]
    }
  }
  foreach group $groups arrival $arrivals chain $chains {
    lassign $group segment entry sinks offset
    if { $segment != $k } {
      continue
    }
    set values [lmap sink $sinks { expr { [arrival $sink] + $offset } }]
    puts $report [format "%-4s %-56s %7d %7d %7.1f %7.1f %7.1f" "" [[$entry getInst] getName] [llength $sinks] \
      $chain [tcl::mathfunc::min {*}$values] $arrival [tcl::mathfunc::max {*}$values]]
  }
}
close $report
