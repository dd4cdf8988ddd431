# Core trunk balance on the extraction

# The trunk is balanced on placement parasitics in the clock tree stage. Where the band is full
# the routed trunk and tap nets come out longer than that estimate, so the segments' registers
# drift apart (run pcs_017). Pad the early taps with delay buffers ahead of their inputs until
# every tap's mean register arrival at SS meets the latest one, on the extracted wires.
set balance_clock $::env(CLOCK_TRUNK)
set balance_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set balance_corner [lindex $::env(FLOW_CORNERS) 0]

# map each register's clock pin to the tap above it
proc balance_tap_of { iterm } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set cell [$driver getInst]
    if { [string match "${::balance_clock}_tap_*" [$cell getName]] } {
      return [$cell getName]
    }
    set iterm [$cell findITerm [expr { [string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A" }]]
    if { $iterm eq "NULL" } {
      return ""
    }
  }
  return ""
}

set balance_sinks [dict create]
foreach cell [$block getInsts] {
  if { [[$cell getMaster] isBlock] } {
    continue
  }
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins "[$cell getName]/[[$iterm getMTerm] getName]"]
    if { ![get_property $pin is_register_clock] } {
      continue
    }
    set tap [balance_tap_of $iterm]
    if { $tap ne "" } {
      dict lappend balance_sinks $tap $pin
    }
  }
}
if { [dict size $balance_sinks] == 0 } {
  error "trunk balance: no register found below the taps of $balance_clock"
}

set balance_means [dict create]
dict for {tap pins} $balance_sinks {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  dict set balance_means $tap [expr { $sum / [llength $pins] }]
}

# Read the delay per buffer from the trunk's own delay buffers, each of which drives one input.
set units {}
foreach cell [$block getInsts] {
  if { [string match "${balance_clock}_delay_*" [$cell getName]] } {
    set output [$cell findITerm Y]
    if { [llength [[$output getNet] getITerms]] == 2 } {
      set name [$cell getName]
      lappend units [expr { [get_property [get_pins $name/Y] arrival_max_rise] \
        - [get_property [get_pins $name/A] arrival_max_rise] }]
    }
  }
}
if { [llength $units] == 0 } {
  error "trunk balance: no delay buffer of $balance_clock to read a unit from"
}
set unit [lindex [lsort -real $units] [expr { [llength $units] / 2 }]]

# pad each tap ahead of its input
set target [tcl::mathfunc::max {*}[dict values $balance_means]]
set balance_count 0
dict for {tap mean} $balance_means {
  set count [expr { int(round(($target - $mean) / $unit)) }]
  set cell [$block findInst $tap]
  set input [$cell findITerm A]
  lassign [$cell getLocation] x y
  for { set i 0 } { $i < $count } { incr i } {
    set name "${balance_clock}_balance_$balance_count"
    incr balance_count
    set buffer [odb::dbInst_create $block $balance_master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $output
    $input disconnect
    $input connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts [format "trunk balance: %-16s %5d registers at %6.1f ps, %d delay buffers of %.1f ps" $tap \
    [llength [dict get $balance_sinks $tap]] $mean $count $unit]
}
puts [format "trunk balance: taps %.1f to %.1f ps at %s, %d delay buffers added" \
  [tcl::mathfunc::min {*}[dict values $balance_means]] $target $balance_corner $balance_count]
