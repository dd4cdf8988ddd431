# Top level zone usage

# Reads the top's database (ODB) and prints, for the south strip, the pin columns beside the
# SRAMs, the teeth above them and the band, the area of their rows and of the standard cells in
# them, and for each SRAM the buffers and delay cells on the paths into its input pins.
# Tap, fill and decap cells are left out of the cell area.
read_db $::env(ODB)
set block [ord::get_db_block]
if { $block eq "NULL" } {
  error "zone usage: no block in $::env(ODB)"
}

set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq "unimak_lane" } {
    lappend partitions [$inst getBBox]
  } elseif { [string match fakeregfile* [$master getName]] } {
    lappend srams $inst
  }
}
if { [llength $partitions] != 8 || [llength $srams] != 8 } {
  error "zone usage: found [llength $partitions] partitions and [llength $srams] SRAMs"
}
set row_south [[lindex $partitions 0] yMin]
set row_north [[lindex $partitions 0] yMax]

# Each SRAM column is the space between two partitions, or between a partition and the core's
# edge, that holds an SRAM. The part level with the SRAM and its keep-out is its pin column,
# the part above it its tooth.
set core [$block getCoreArea]
set edges [list [$core xMin]]
foreach box [lsort -command { apply { { a b } { expr { [$a xMin] - [$b xMin] } } } } $partitions] {
  lappend edges [$box xMin] [$box xMax]
}
lappend edges [$core xMax]
set columns {}
foreach { x0 x1 } $edges {
  if { $x1 - $x0 < [ord::microns_to_dbu 1] } {
    continue
  }
  set top ""
  foreach sram $srams {
    set box [$sram getBBox]
    if { [$box xMin] >= $x0 && [$box xMax] <= $x1 } {
      set top [expr { [$box yMax] + [[$sram getHalo] yMax] }]
    }
  }
  if { $top eq "" } {
    error "zone usage: the column from [ord::dbu_to_microns $x0] um holds no SRAM"
  }
  lappend columns [list $x0 $x1 $top]
}
proc zone_of { x y } {
  global row_south row_north columns
  if { $y < $row_south } {
    return strip
  }
  if { $y >= $row_north } {
    return band
  }
  foreach column $columns {
    lassign $column x0 x1 top
    if { $x >= $x0 && $x < $x1 } {
      return [expr { $y < $top ? "pin column" : "tooth" }]
    }
  }
  return partition
}

set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr { [ord::dbu_to_microns [expr { [$box xMax] - [$box xMin] }]] * [ord::dbu_to_microns [expr { [$box yMax] - [$box yMin] }]] }]
  set zone [zone_of [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMin]]
  dict set rows $zone [expr { [dict exists $rows $zone] ? [dict get $rows $zone] + $area : $area }]
}
set cells [dict create]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [regexp {TAP|FILL|DECAP} [$master getName]] } {
    continue
  }
  set box [$inst getBBox]
  set zone [zone_of [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMin]]
  set area [expr { [ord::dbu_to_microns [expr { [$box xMax] - [$box xMin] }]] * [ord::dbu_to_microns [expr { [$box yMax] - [$box yMin] }]] }]
  dict set cells $zone [expr { [dict exists $cells $zone] ? [dict get $cells $zone] + $area : $area }]
  dict incr counts $zone
}
puts "zone usage: [file tail $::env(ODB)]"
puts [format "%-12s %10s %10s %8s %8s" zone rows_um2 cells_um2 use cells]
foreach zone { strip "pin column" tooth partition band } {
  if { ![dict exists $rows $zone] } {
    puts [format "%-12s %10s" $zone "no rows"]
    continue
  }
  set used [expr { [dict exists $cells $zone] ? [dict get $cells $zone] : 0 }]
  puts [format "%-12s %10.1f %10.1f %7.1f%% %8d" $zone [dict get $rows $zone] $used \
    [expr { 100.0 * $used / [dict get $rows $zone] }] [expr { [dict exists $counts $zone] ? [dict get $counts $zone] : 0 }]]
}

# Buffers and delay cells in the chain that drives each SRAM input pin: walk back from the pin
# while the driver is a one-input buffer or delay cell.
proc chain_cells { iterm } {
  set found {}
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      break
    }
    lappend found $inst
    set net ""
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] } {
        set net [$input getNet]
      }
    }
    if { $net eq "" } {
      break
    }
  }
  return $found
}
puts [format "%-36s %6s %8s %8s %12s" sram inputs buffers in_column largest_chain]
foreach sram [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $srams] {
  set inputs 0
  set buffers {}
  set longest 0
  foreach iterm [$sram getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    if { [string match {*clk*} [string tolower [[$iterm getMTerm] getName]]] } {
      continue
    }
    incr inputs
    set chain [chain_cells $iterm]
    set longest [expr { max($longest, [llength $chain]) }]
    lappend buffers {*}$chain
  }
  set buffers [lsort -unique $buffers]
  set in_column 0
  foreach inst $buffers {
    set box [$inst getBBox]
    if { [zone_of [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMin]] eq "pin column" } {
      incr in_column
    }
  }
  puts [format "%-36s %6d %8d %8d %12d" [$sram getName] $inputs [llength $buffers] $in_column $longest]
}
