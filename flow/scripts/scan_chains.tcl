# Scan chains by location, on the placed design

set block [ord::get_db_block]
set chain_limit $::env(SCAN_CHAIN_LIMIT)

# Return the flop that drives a D pin through buffers and inverters only, or "".
proc launching_flop { cell } {
  set net [[$cell findITerm D] getNet]
  while { $net ne "NULL" } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if { [regexp {^(SDFH|DFF)} $master] } {
      return $gate
    }
    if { ![regexp {^(BUF|INV|HB)} $master] } {
      return ""
    }
    set net [[$gate findITerm A] getNet]
  }
  return ""
}

# sort the scan flops by clock domain
set domain_of [dict create]
foreach cell [$block getInsts] {
  if { [string match SDFH* [[$cell getMaster] getName]] } {
    set port [clock_port $cell]
    if { $port eq "" } {
      error "scan stitch: no clock port reaches [$cell getName]"
    }
    dict set domain_of $cell $port
  }
}

# A synchronizer's first stage is launched by a flop of another domain. It is chained straight
# into its second stage, so that no chain ends on it and its output reaches nothing else.
set first_stages {}
set launcher_of [dict create]
dict for { cell port } $domain_of {
  set source [launching_flop $cell]
  if { $source eq "" } {
    continue
  }
  dict set launcher_of $cell $source
  if { [clock_port $source] ne $port } {
    lappend first_stages $cell
  }
}
set second_stage [dict create]
dict for { cell source } $launcher_of {
  if { [lsearch -exact $first_stages $source] >= 0 \
    && [dict get $domain_of $source] eq [dict get $domain_of $cell] } {
    dict set second_stage $source $cell
  }
}
foreach cell $first_stages {
  if { ![dict exists $second_stage $cell] } {
    error "scan stitch: synchronizer first stage [$cell getName] has no second stage"
  }
}
puts "scan stitch: [llength $first_stages] synchronizer first stages, each chained into its second"

# Units of one flop, or of a first stage and its second, placed at the first one.
set units [dict create]
set seconds [dict values $second_stage]
dict for { cell port } $domain_of {
  if { [lsearch -exact $seconds $cell] >= 0 } {
    continue
  }
  if { [dict exists $second_stage $cell] } {
    dict lappend units $port [list $cell [dict get $second_stage $cell]]
  } else {
    dict lappend units $port [list $cell]
  }
}

# chains per domain: its flops over the limit, then the spare ports to the longest chains
# The level's own chains take the scan inputs that reach no cell yet. At the top the others
# feed the partitions.
set scan_in_ports {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] } {
    set net [$bterm getNet]
    if { $net eq "NULL" || [llength [$net getITerms]] == 0 } {
      lappend scan_in_ports $index
    }
  }
}
set port_count [llength $scan_in_ports]
set chains_of [dict create]
set flops_of [dict create]
dict for { port port_units } $units {
  set flops 0
  foreach unit $port_units {
    incr flops [llength $unit]
  }
  dict set flops_of $port $flops
  dict set chains_of $port [expr { ($flops + $chain_limit - 1) / $chain_limit }]
}
dict for { port flops } $flops_of {
  puts "scan stitch: domain $port, $flops scan flops, at least [dict get $chains_of $port] chains"
}
set needed [tcl::mathop::+ {*}[dict values $chains_of]]
if { $needed > $port_count } {
  error "scan stitch: $needed chains of at most $chain_limit flops needed, $port_count scan ports"
}
for { set spare [expr { $port_count - $needed }] } { $spare > 0 } { incr spare -1 } {
  set longest ""
  dict for { port chains } $chains_of {
    if { $longest eq "" || [dict get $flops_of $port] / double($chains) \
      > [dict get $flops_of $longest] / double([dict get $chains_of $longest]) } {
      set longest $port
    }
  }
  dict incr chains_of $longest
}

# Cut each domain into slices across the partition with equal flop counts. A chain runs south
# down the west half of its slice and north up the east half, so it starts and ends at the
# north edge where its ports are.
proc x_of { unit } {
  return [lindex [[lindex $unit 0] getLocation] 0]
}
proc y_of { unit } {
  return [lindex [[lindex $unit 0] getLocation] 1]
}
proc by_x { a b } {
  return [expr { [x_of $a] - [x_of $b] }]
}
proc by_y { a b } {
  return [expr { [y_of $a] - [y_of $b] }]
}

set chains {}
dict for { port port_units } $units {
  set count [dict get $chains_of $port]
  set flops [dict get $flops_of $port]
  set sorted [lsort -command by_x $port_units]
  set taken 0
  set index 0
  for { set chain 0 } { $chain < $count } { incr chain } {
    set target [expr { ($chain + 1) * $flops / $count }]
    set slice {}
    while { $index < [llength $sorted] && $taken < $target } {
      set unit [lindex $sorted $index]
      lappend slice $unit
      incr taken [llength $unit]
      incr index
    }
    set half [expr { [llength $slice] / 2 }]
    set west [lsort -decreasing -command by_y [lrange $slice 0 [expr { $half - 1 }]]]
    set east [lsort -increasing -command by_y [lrange $slice $half end]]
    set order {}
    foreach unit [concat $west $east] {
      lappend order {*}$unit
    }
    set x_sum 0
    foreach cell $order {
      incr x_sum [lindex [$cell getLocation] 0]
    }
    lappend chains [list [expr { $x_sum / [llength $order] }] $port $order]
  }
}

# pair the chains with the port pairs from west to east
proc port_x { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [[[lindex [$bterm getBPins] 0] getBBox] xMin]
}
set port_pairs {}
foreach index $scan_in_ports {
  lappend port_pairs [list [port_x "scan_in\[$index\]"] $index]
}
set port_pairs [lsort -integer -index 0 $port_pairs]
set chains [lsort -integer -index 0 $chains]

# connect the chains
set scan_report [open $level_dir/reports/scan_chains.txt w]
puts $scan_report "# Scan chains of $design, written by flow/scripts/scan_chains.tcl"
puts $scan_report "# chain domain length first_flop ... last_flop (SI to QN order)"
foreach chain $chains pair $port_pairs {
  lassign $chain x domain order
  set index [lindex $pair 1]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  # scan_in feeds the first flop
  set net [$scan_in getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set previous $net
  foreach cell $order {
    [$cell findITerm SI] connect $previous
    set previous [[$cell findITerm QN] getNet]
  }

  # scan_out leaves the last flop's output and its tie cell goes
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if { $old_net ne "NULL" } {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }

  if { [lsearch -exact $first_stages [lindex $order end]] >= 0 } {
    error "scan stitch: chain $index ends on a synchronizer first stage"
  }
  set names {}
  foreach cell $order {
    lappend names [string map {\\ {}} [$cell getName]]
  }
  puts $scan_report "$index $domain [llength $order] $names"
  puts "scan stitch: chain $index, $domain, [llength $order] flops"
}
close $scan_report

dict for { port flops } $flops_of {
  puts "scan stitch: domain $port, $flops scan flops in [dict get $chains_of $port] chains"
}
