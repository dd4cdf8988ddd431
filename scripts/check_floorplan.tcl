# Floorplan and scan check

set failures {}
set notes {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "  FAIL $message"
}

proc pass {message} {
  puts "  ok   $message"
}

proc note {message} {
  global notes
  lappend notes $message
  puts "  note $message"
}

proc finish {} {
  global failures
  if {[llength $failures] == 0} {
    puts "check_floorplan: PASS"
    exit 0
  }
  puts "check_floorplan: FAIL ([llength $failures] failed)"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

# Targets from the specification, per level
set targets {
  lane {utilization 58.0 max_layer M5 partition_master {}}
  pcs  {utilization 52.0 max_layer M7 partition_master unimak_lane}
}
set utilization_tolerance 2.0
set aspect_target 6.0
set aspect_tolerance_pct 2.0
set channel_max_um 12.0
# The spacing that a 120 nm M5 strap needs beside another shape (the router's rule on ASAP7)
set strap_clearance_um 0.072
set chain_max_flops 300
set lane_count 8
# The router reaches every SRAM pin only in the unturned orientations. In R90 and its mirrors
# it found no access to 52 of them.
set macro_orients {R0 MX MY R180}
# Only vertical straps join the SRAM's horizontal M4 supply pins to the grid above.
set sram_supply_layer M4
set strap_min_layer M5
set straps_per_supply_pin 2

proc sequential_master {master} {
  return [expr {[$master isSequential] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

proc scan_master {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm QN] ne "NULL"}]
}

proc clock_gate_master {master} {
  return [regexp {^ICG} [$master getName]]
}

# single-input buffers and inverters, which scan and clock paths may pass through
proc repeater_kind {master} {
  set name [$master getName]
  if {[regexp {^(BUF|HB|CKBUF)} $name]} { return buffer }
  if {[regexp {^(INV|CKINV)} $name]} { return inverter }
  return {}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return {}
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend outputs $iterm }
  }
  return $outputs
}

# Follow a register clock pin back through the tree to its clock port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "unconnected" }
    set driver [net_driver $net]
    if {$driver eq ""} { return "undriven:[$net getName]" }
    if {[string match "*dbBTerm*" $driver]} { return [$driver getName] }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} { return "[$inst getName]/[[$driver getMTerm] getName]" }
    if {[clock_gate_master $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[repeater_kind $master] ne ""} {
      set inputs {}
      foreach it [$inst getITerms] {
        if {[$it isInputSignal]} { lappend inputs $it }
      }
      set net [[lindex $inputs 0] getNet]
    } else {
      return "logic:[$inst getName]"
    }
  }
  return "too deep"
}

# Scan path sinks of a net, looking through buffers and inverters
proc scan_sinks {net inversions} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend sinks [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master getType] eq "BLOCK"} {
      if {[string match scan_in* $pin]} { lappend sinks [list block $iterm $inversions] }
      continue
    }
    if {[scan_master $master]} {
      if {$pin eq "SI"} { lappend sinks [list flop $inst $inversions] }
      continue
    }
    set kind [repeater_kind $master]
    if {$kind eq ""} { continue }
    set next [expr {$kind eq "inverter" ? $inversions + 1 : $inversions}]
    foreach output [output_iterms $inst] {
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[scan_sinks [$output getNet] $next]
      }
    }
  }
  return $sinks
}

# Pin side from its boxes against the die
proc pin_side {bterm die} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
    }
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] == 0} { return none }
  if {[llength $sides] > 1} { return [join $sides +] }
  return $sides
}

proc pin_center_x {bterm} {
  set sum 0.0
  set count 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : -1}]
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [$box getTechLayer]
    }
  }
  return $layers
}

# A supply via of the net with its bottom on the level, touching the box
proc has_via {net level x0 y0 x1 y1} {
  global supply_vias via_bin
  for {set bin [expr {$x0 / $via_bin}]} {$bin <= $x1 / $via_bin} {incr bin} {
    if {![dict exists $supply_vias "$net $level $bin"]} { continue }
    foreach box [dict get $supply_vias "$net $level $bin"] {
      lassign $box vx0 vy0 vx1 vy1
      if {$vx0 < $x1 && $vx1 > $x0 && $vy0 < $y1 && $vy1 > $y0} { return 1 }
    }
  }
  return 0
}

# Straps stacked over one another reach the pin through the same vias, so they count once
proc separate_spans {spans} {
  set count 0
  set reach {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$reach eq "" || $low >= $reach} {
      incr count
      set reach $high
    } else {
      set reach [expr {max($reach, $high)}]
    }
  }
  return $count
}

# Edge of a macro that its signal pins face
proc macro_pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    foreach geometry [$iterm getGeometries] {
      set rect [lindex $geometry 1]
      set sum_x [expr {$sum_x + ([$rect xMin] + [$rect xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$rect yMin] + [$rect yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} { return none }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distances [list \
    [list west [expr {$x - [$box xMin]}]] [list east [expr {[$box xMax] - $x}]] \
    [list south [expr {$y - [$box yMin]}]] [list north [expr {[$box yMax] - $y}]]]
  return [lindex [lsort -real -index 1 $distances] 0 0]
}

# Vertical straps of each supply whose centre line lies in the region
proc strap_presence {label x0 y0 x1 y1} {
  global supply_straps
  set counts {}
  set missing {}
  dict for {net straps} $supply_straps {
    set count 0
    foreach strap $straps {
      lassign $strap - sx0 sy0 sx1 sy1
      set middle [expr {($sx0 + $sx1) / 2.0}]
      if {$middle > $x0 && $middle < $x1 && $sy0 < $y1 && $sy1 > $y0} { incr count }
    }
    lappend counts "$net $count"
    if {$count == 0} { lappend missing $net }
  }
  set message [format "%s x %.3f to %.3f um, y %.3f to %.3f um: vertical straps %s" \
    $label [um $x0] [um $x1] [um $y0] [um $y1] [join $counts {, }]]
  if {[llength $missing] > 0} { fail "$message, none of [join $missing { and }]" } else { pass $message }
}

# Flow settings: make-style assignments, following includes
proc read_settings {path settings_var} {
  upvar $settings_var settings
  if {![file readable $path]} {
    fail "flow settings $path cannot be read"
    return
  }
  set dir [file dirname [file normalize $path]]
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} { continue }
    set line [string map [list {$(dir $(lastword $(MAKEFILE_LIST)))} "$dir/"] $line]
    if {[regexp {^-?include\s+(.+)$} $line -> included]} {
      set included [string trim $included]
      if {[file pathtype $included] ne "absolute"} { set included [file join $dir $included] }
      read_settings $included settings
      continue
    }
    if {[regexp {^(?:export\s+|override\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?|:|\+)?=\s*(.*)$} $line -> name kind value]} {
      foreach {match ref} [regexp -all -inline {\$\(([A-Za-z_][A-Za-z0-9_]*)\)} $value] {
        if {[dict exists $settings $ref]} {
          set value [string map [list $match [dict get $settings $ref]] $value]
        }
      }
      if {$kind eq "?" && [dict exists $settings $name]} { continue }
      if {$kind eq "+" && [dict exists $settings $name]} {
        set value "[dict get $settings $name] $value"
      }
      dict set settings $name [string trim $value]
      continue
    }
    if {[regexp {set_routing_layers.*-signal\s+\S+-(\S+)} $line -> top]} {
      dict set settings MAX_ROUTING_LAYER $top
    }
  }
}

# Synthesized cell area of a module, hierarchical netlists included
proc netlist_area {modules module db partition_master depth} {
  if {$depth > 32} { error "netlist hierarchy deeper than 32 at $module" }
  set area 0.0
  foreach {cell count} [dict get $modules $module] {
    if {$cell eq $partition_master} { continue }
    set master [$db findMaster $cell]
    if {$master ne "NULL"} {
      set area [expr {$area + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
    } elseif {[dict exists $modules $cell]} {
      set area [expr {$area + $count * [netlist_area $modules $cell $db $partition_master [expr {$depth + 1}]]}]
    } else {
      error "netlist cell $cell is neither a library cell nor a module of the netlist"
    }
  }
  return $area
}

proc read_netlist_cells {path} {
  set modules [dict create]
  set module {}
  set handle [open $path]
  set statement {}
  while {[gets $handle line] >= 0} {
    set line [regsub {//.*$} $line {}]
    if {[regexp {^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $line -> name]} {
      set module $name
      dict set modules $module {}
      continue
    }
    if {[regexp {^\s*endmodule} $line]} {
      set module {}
      continue
    }
    if {$module eq ""} { continue }
    if {[regexp {^\s*(input|output|inout|wire|reg|assign|supply0|supply1|tri|parameter|localparam|\.|\)|\(|`|$)} $line]} { continue }
    if {[regexp {^\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $line -> cell params inst]} {
      set cells [dict get $modules $module]
      dict incr cells $cell
      dict set modules $module $cells
    }
  }
  close $handle
  return $modules
}

if {[catch {

  # Read the arguments
  foreach name {LEVEL ODB SETTINGS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set (LEVEL=lane|pcs ODB=placed.odb SETTINGS=flow settings file, optional NETLIST=synthesized netlist)"
      finish
    }
  }
  set level $::env(LEVEL)
  if {![dict exists $targets $level]} {
    fail "unknown level $level"
    finish
  }
  set target [dict get $targets $level]
  set partition_master [dict get $target partition_master]
  if {![file readable $::env(ODB)]} {
    fail "database $::env(ODB) cannot be read"
    finish
  }

  puts "check_floorplan: level $level, database $::env(ODB)"
  read_db $::env(ODB)
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  set settings [dict create]
  read_settings $::env(SETTINGS) settings
  puts [format "  die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height [um [$core dx]] [um [$core dy]]]

  # Sort the instances
  set partitions {}
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      if {[$master getName] eq $partition_master} {
        lappend partitions $inst
      } else {
        lappend macros $inst
      }
    } elseif {![$inst isPhysicalOnly] && [$master getType] eq "CORE"} {
      lappend cells $inst
    }
  }
  puts "  [llength $cells] standard cells, [llength $macros] macros, [llength $partitions] partitions"

  # Utilization as the specification defines it
  puts "utilization"
  set region_area [expr {[um [$core dx]] * [um [$core dy]]}]
  foreach inst $partitions {
    set box [$inst getBBox]
    set region_area [expr {$region_area - [um [$box getDX]] * [um [$box getDY]]}]
  }
  set macro_area 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set placed_area $macro_area
  foreach inst $cells {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set netlist {}
  if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
    set netlist $::env(NETLIST)
  } else {
    foreach candidate {1_synth.v 1_2_yosys.v 1_synth.v.gz} {
      set path [file join [file dirname $::env(ODB)] $candidate]
      if {[file readable $path]} {
        set netlist $path
        break
      }
    }
  }
  if {$netlist eq "" || ![file readable $netlist]} {
    fail "no synthesized netlist beside the database and NETLIST not set"
  } else {
    set modules [read_netlist_cells $netlist]
    set top [$block getName]
    if {![dict exists $modules $top]} {
      fail "module $top is not in $netlist"
    } else {
      set synth_area [expr {[netlist_area $modules $top $db $partition_master 0] + 0.0}]
      set starting [expr {100.0 * $synth_area / $region_area}]
      set target_pct [dict get $target utilization]
      set message [format "starting utilization %.1f%% (synthesized cells and macros %.1f um2 over %.1f um2 of %s), target %.0f%% +/- %.0f" \
        $starting $synth_area $region_area [expr {$level eq "pcs" ? "core less the partition outlines" : "core"}] $target_pct $utilization_tolerance]
      if {abs($starting - $target_pct) <= $utilization_tolerance} { pass $message } else { fail $message }
    }
  }
  puts [format "  placed utilization %.1f%% (cells as placed and macros, %.1f um2)" [expr {100.0 * $placed_area / $region_area}] $placed_area]
  foreach name {CORE_UTILIZATION LANE_UTILIZATION TOP_UTILIZATION} {
    if {[dict exists $settings $name]} { puts "  flow setting $name = [dict get $settings $name]" }
  }

  # Outline, channels and SRAM columns of the top
  if {$level eq "pcs"} {
    puts "outline"
    set aspect [expr {$die_width / $die_height}]
    set message [format "die aspect ratio %.3f:1 (%.3f x %.3f um), target %.0f:1 +/- %.0f%%" $aspect $die_width $die_height $aspect_target $aspect_tolerance_pct]
    if {abs($aspect / $aspect_target - 1.0) * 100.0 <= $aspect_tolerance_pct} { pass $message } else { fail $message }

    if {[llength $partitions] != $lane_count} {
      fail "[llength $partitions] partitions of $partition_master, $lane_count expected"
    }
    set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
    set order {}
    foreach inst $by_x {
      lappend order [$inst getName]
      if {[$inst getOrient] ne "R0"} { fail "partition [$inst getName] is in [$inst getOrient], R0 expected" }
    }
    set expected {}
    foreach inst $partitions {
      if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
        fail "partition [$inst getName] has no lane number in its name"
        continue
      }
      lappend expected [list $index [$inst getName]]
    }
    set expected_order {}
    foreach pair [lsort -integer -index 0 $expected] { lappend expected_order [lindex $pair 1] }
    if {$order eq $expected_order} {
      pass "partitions run west to east in lane order"
    } else {
      fail "partitions west to east are $order, lane order expected"
    }

    # Measure the channels between neighbouring partitions
    puts "channels"
    set channels {}
    for {set k 0} {$k < [llength $by_x] - 1} {incr k} {
      set west_inst [lindex $by_x $k]
      set east_inst [lindex $by_x [expr {$k + 1}]]
      set west [$west_inst getBBox]
      set east [$east_inst getBBox]
      set gap [um [expr {[$east xMin] - [$west xMax]}]]
      set message [format "channel between %s and %s %.3f um, at most %.1f allowed" [$west_inst getName] [$east_inst getName] $gap $channel_max_um]
      if {$gap < 0 || $gap > $channel_max_um} { fail $message } else { pass $message }
      if {[$east xMin] > [$west xMax]} {
        lappend channels [list "channel between [$west_inst getName] and [$east_inst getName]" \
          [$west xMax] [expr {max([$west yMin], [$east yMin])}] [$east xMin] [expr {min([$west yMax], [$east yMax])}]]
      }
    }

    # Find the column that holds each SRAM
    puts "SRAM columns"
    set row_bottom [$die yMax]
    set row_top [$die yMin]
    foreach inst $partitions {
      set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
      set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
    }
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
      set name [$inst getName]
      set box [$inst getBBox]
      set west_edge [$die xMin]
      set east_edge [$die xMax]
      set bottom [$die yMin]
      set top [$die yMax]
      set beside 0
      set overlap {}
      foreach partition $partitions {
        set pbox [$partition getBBox]
        if {[$pbox yMax] <= [$box yMin] || [$pbox yMin] >= [$box yMax]} { continue }
        incr beside
        if {[$pbox xMax] <= [$box xMin]} {
          set west_edge [expr {max($west_edge, [$pbox xMax])}]
        } elseif {[$pbox xMin] >= [$box xMax]} {
          set east_edge [expr {min($east_edge, [$pbox xMin])}]
        } else {
          lappend overlap [$partition getName]
          continue
        }
        set bottom [expr {max($bottom, [$pbox yMin])}]
        set top [expr {min($top, [$pbox yMax])}]
      }
      if {$beside == 0} {
        fail [format "%s at y %.3f to %.3f um stands outside the partition row (y %.3f to %.3f um), so in no column" \
          $name [um [$box yMin]] [um [$box yMax]] [um $row_bottom] [um $row_top]]
        continue
      }
      if {[llength $overlap] > 0} {
        fail "$name overlaps [join $overlap {, }]"
        continue
      }
      set width [um [expr {$east_edge - $west_edge}]]
      set message [format "%s column x %.3f to %.3f um, %.3f um wide, at most %.1f allowed" $name [um $west_edge] [um $east_edge] $width $channel_max_um]
      if {$width > $channel_max_um} { fail $message } else { pass $message }
      if {$west_edge == [$die xMin] || $east_edge == [$die xMax]} {
        lappend channels [list "column of $name at the die edge" $west_edge $bottom $east_edge $top]
      }
    }

    # Hold each partition to its pitch segment
    puts "pitch segments"
    set pitch [expr {double([$die dx]) / $lane_count}]
    puts [format "  SerDes pitch %.3f um, one eighth of the die width" [um $pitch]]
    foreach inst $by_x {
      if {![regexp {(\d+)\D*$} [$inst getName] -> lane]} { continue }
      set low [expr {[$die xMin] + $lane * $pitch}]
      set high [expr {$low + $pitch}]
      set box [$inst getBBox]
      set message [format "%s at x %.3f to %.3f um against segment %d, x %.3f to %.3f um" [$inst getName] [um [$box xMin]] [um [$box xMax]] $lane [um $low] [um $high]]
      if {[$box xMin] >= $low && [$box xMax] <= $high} { pass $message } else { fail $message }
    }
  }

  # Keep-outs around macros and partitions
  puts "keep-outs"
  set blocks [concat $macros $partitions]
  if {[llength $blocks] == 0} {
    pass "no macro or partition in this level, so no keep-out applies"
  } else {
    set setting_halo {}
    foreach name {MACRO_BLOCKAGE_HALO MACRO_PLACE_HALO} {
      if {[dict exists $settings $name]} {
        set setting_halo [lindex [dict get $settings $name] 0]
        break
      }
    }
    set blockages 0
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} { incr blockages }
    }
    set intruded 0
    foreach inst $blocks {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        set margin [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
        set source "instance halo"
      } elseif {$setting_halo ne ""} {
        set distance [expr {round($setting_halo * [$block getDefUnits])}]
        set margin [list $distance $distance $distance $distance]
        set source "flow setting"
      } else {
        fail "[$inst getName] has no halo and the flow settings give none"
        continue
      }
      if {[lindex $margin 0] + [lindex $margin 1] + [lindex $margin 2] + [lindex $margin 3] <= 0} {
        fail "[$inst getName] keep-out is zero"
        continue
      }
      set x0 [expr {[$box xMin] - [lindex $margin 0]}]
      set y0 [expr {[$box yMin] - [lindex $margin 1]}]
      set x1 [expr {[$box xMax] + [lindex $margin 2]}]
      set y1 [expr {[$box yMax] + [lindex $margin 3]}]
      set intruders {}
      foreach cell $cells {
        set cbox [$cell getBBox]
        if {[$cbox xMax] > $x0 && [$cbox xMin] < $x1 && [$cbox yMax] > $y0 && [$cbox yMin] < $y1} {
          lappend intruders [$cell getName]
        }
      }
      if {[llength $intruders] > 0} {
        fail "[llength $intruders] [expr {[llength $intruders] == 1 ? "cell" : "cells"}] inside the keep-out of [$inst getName] ($source), first [lindex $intruders 0]"
        incr intruded
      }
    }
    if {$intruded == 0} { pass "no standard cell inside a keep-out" }
    set source [expr {$setting_halo eq "" ? "instance halos" : "instance halos, else the flow settings' $setting_halo um"}]
    puts "  [llength $blocks] macros and partitions checked against their keep-outs ($source), $blockages hard placement blockages"
  }

  # Pin sides
  puts "pins"
  set pitch [expr {double([$die dx]) / $lane_count}]
  set pin_failures 0
  set pin_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    incr pin_count
    set name [$bterm getName]
    set side [pin_side $bterm $die]
    set x [pin_center_x $bterm]
    set problem {}
    if {$side eq "none"} {
      set problem "not on the die edge or not placed"
    } elseif {$level eq "lane"} {
      set wanted [expr {[regexp {^lane_(clk|rst_n|rxd)(\[\d+\])?$} $name] ? "south" : "north"}]
      if {$side ne $wanted} { set problem "on $side, $wanted expected" }
    } else {
      set fraction [expr {($x - [$die xMin]) / double([$die dx])}]
      if {[regexp {^lane_(clk|rst_n)\[(\d+)\]$} $name -> kind lane] || [regexp {^lane_rxd\[(\d+)\]$} $name -> bit]} {
        if {[info exists bit]} {
          set lane [expr {$bit / 32}]
          unset bit
        }
        set low [expr {[$die xMin] + $lane * $pitch}]
        set high [expr {$low + $pitch}]
        if {$side ne "south"} {
          set problem "on $side, south expected"
        } elseif {$x < $low || $x > $high} {
          set problem [format "at x %.3f um, outside lane %d's pitch segment %.3f to %.3f um" [um $x] $lane [um $low] [um $high]]
        }
      } elseif {[regexp {^(pkt_|csym_|core_clk|core_rst_n)} $name]} {
        if {$side ne "north" || $fraction < 1.0 / 3 || $fraction > 2.0 / 3} {
          set problem [format "on %s at %.0f%% of the width, north centre third expected" $side [expr {100 * $fraction}]]
        }
      } elseif {[string match ahb_* $name]} {
        if {$side ne "north" || $fraction < 0.75} {
          set problem [format "on %s at %.0f%% of the width, north east quarter expected" $side [expr {100 * $fraction}]]
        }
      } elseif {$name in {scan_en test_mode}} {
        if {$side ne "north" || $fraction > 0.25} {
          set problem [format "on %s at %.0f%% of the width, north west quarter expected" $side [expr {100 * $fraction}]]
        }
      } elseif {$side ne "north"} {
        set problem "on $side, north expected"
      }
    }
    if {$problem eq "" && $level eq "pcs" && [regexp {^scan_(in|out)\[} $name] && [$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$inst getMaster] ne "NULL" && [[$inst getMaster] getName] eq $partition_master} {
          set box [$inst getBBox]
          set slack [expr {$channel_max_um * [$block getDefUnits]}]
          if {$x < [$box xMin] - $slack || $x > [$box xMax] + $slack} {
            set problem "not above [$inst getName], whose chain it serves"
          }
        }
      }
    }
    if {$problem ne ""} {
      incr pin_failures
      fail "pin $name $problem"
    }
  }
  if {$pin_failures == 0} { pass "$pin_count signal pins on their edges and segments" }

  # Signal pins clear of the power straps on their layer: a pin that overlaps a strap shorts to
  # the supply, and one beside it breaks the spacing that the strap's width needs.
  set strap_boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} { continue }
        lappend strap_boxes [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$net getName]]
      }
    }
  }
  set strap_spacing [expr {round($strap_clearance_um * [$block getDefUnits])}]
  set strap_failures 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        foreach strap $strap_boxes {
          lassign $strap layer x0 y0 x1 y1 supply
          if {$layer ne [$box getTechLayer]} { continue }
          set dx [expr {max($x0 - [$box xMax], [$box xMin] - $x1, 0)}]
          set dy [expr {max($y0 - [$box yMax], [$box yMin] - $y1, 0)}]
          if {$dx < $strap_spacing && $dy < $strap_spacing} {
            incr strap_failures
            if {$strap_failures <= 10} {
              fail [format "pin %s on %s lies %.3f um from a %s strap, at least %.3f um needed" [$bterm getName] [$layer getName] [um [expr {max($dx, $dy)}]] $supply $strap_clearance_um]
            }
          }
        }
      }
    }
  }
  if {$strap_failures > 10} { fail "[expr {$strap_failures - 10}] more pins too close to a strap" }
  if {$strap_failures == 0} { pass "$pin_count signal pins clear of [llength $strap_boxes] supply shapes by $strap_clearance_um um" }

  # Macro orientation and data halves
  if {$level eq "pcs"} {
    puts "macros"
    if {[llength $macros] != 8} { fail "[llength $macros] macros, 8 expected" }
    set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]

    # Place each bank's halves in mirrored segments
    set rows [$block getRows]
    if {[llength $rows] == 0} {
      fail "the block has no rows, so no placement site"
      set site_width 0
    } else {
      set site_width [[[lindex $rows 0] getSite] getWidth]
    }
    set distances [dict create]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
      set name [$inst getName]
      if {![regexp {u_bank_(\d+)_(west|east)\.} $name -> bank half]} {
        fail "macro $name is named as no bank half"
        continue
      }
      set segment [expr {$half eq "west" ? $lane_count / 2 - 1 - $bank : $lane_count / 2 + $bank}]
      set low [expr {[$die xMin] + $segment * $pitch}]
      set high [expr {$low + $pitch}]
      set box [$inst getBBox]
      set message [format "%s at x %.3f to %.3f um against segment %d, x %.3f to %.3f um" $name [um [$box xMin]] [um [$box xMax]] $segment [um $low] [um $high]]
      if {[$box xMin] >= $low && [$box xMax] <= $high} { pass $message } else { fail $message }
      dict set distances $bank $half [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre)}]
    }
    foreach bank [lsort -integer [dict keys $distances]] {
      set halves [dict get $distances $bank]
      if {![dict exists $halves west] || ![dict exists $halves east]} {
        fail "bank $bank has only its [dict keys $halves] half"
        continue
      }
      set west_distance [dict get $halves west]
      set east_distance [dict get $halves east]
      set difference [expr {abs($west_distance - $east_distance)}]
      set message [format "bank %d halves %.3f and %.3f um from the centre, %.3f um apart, at most one site (%.3f um)" \
        $bank [um $west_distance] [um $east_distance] [um $difference] [um $site_width]]
      if {$difference <= $site_width} { pass $message } else { fail $message }
    }

    # Check each macro's orientation and data half
    foreach inst $macros {
      set orient [$inst getOrient]
      if {$orient ni $macro_orients} {
        fail "macro [$inst getName] is in $orient, only [join $macro_orients {, }] allowed"
      }
      set box [$inst getBBox]
      set west [expr {([$box xMin] + [$box xMax]) / 2.0 < $centre}]
      set reached {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
        set frontier [list [list [$iterm getNet] 0]]
        set seen [dict create]
        set visits 0
        while {[llength $frontier] > 0 && $visits < 4000} {
          set next {}
          foreach item $frontier {
            lassign $item net flops
            foreach bterm [$net getBTerms] {
              if {[regexp {^pkt_data\[(\d+)\]$} [$bterm getName] -> bit]} { dict set reached $bit 1 }
            }
            foreach sink [$net getITerms] {
              if {![$sink isInputSignal]} { continue }
              set sink_inst [$sink getInst]
              set sink_master [$sink_inst getMaster]
              if {[$sink_master getType] eq "BLOCK" || [dict exists $seen [$sink_inst getName]]} { continue }
              set crossing $flops
              if {[sequential_master $sink_master]} {
                if {[[$sink getMTerm] getName] ne "D"} { continue }
                incr crossing
                if {$crossing > 3} { continue }
              }
              dict set seen [$sink_inst getName] 1
              incr visits
              foreach output [output_iterms $sink_inst] {
                if {[$output getNet] ne "NULL"} { lappend next [list [$output getNet] $crossing] }
              }
            }
          }
          set frontier $next
        }
      }
      set bits [lsort -integer [dict keys $reached]]
      if {[llength $bits] == 0} {
        fail "macro [$inst getName] read data reaches no pkt_data bit within three registers"
        continue
      }
      set low [lindex $bits 0]
      set high [lindex $bits end]
      set side [expr {$west ? "west" : "east"}]
      if {($west && $high > 63) || (!$west && $low < 64)} {
        fail "macro [$inst getName] ($side, $orient) feeds pkt_data bits $low to $high, [expr {$west ? "63:0" : "127:64"}] expected"
      } else {
        pass "macro [$inst getName] $side, $orient, feeds pkt_data bits $low to $high"
      }
    }
  }

  # Vertical straps over the SRAMs' supply pins, the pin columns and the channels
  if {$level eq "pcs"} {
    puts "power straps"
    set strap_level [[$tech findLayer $strap_min_layer] getRoutingLevel]
    set supply_level [[$tech findLayer $sram_supply_layer] getRoutingLevel]
    set supplies [dict create]
    set supply_straps [dict create]
    set supply_vias [dict create]
    set via_bin [$block getDefUnits]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} { continue }
      set name [$net getName]
      dict lappend supplies [$net getSigType] $name
      dict set supply_straps $name {}
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            set bottom [[$via getBottomLayer] getRoutingLevel]
            if {$bottom < $supply_level} { continue }
            for {set bin [expr {[$sbox xMin] / $via_bin}]} {$bin <= [$sbox xMax] / $via_bin} {incr bin} {
              dict lappend supply_vias "$name $bottom $bin" [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
            continue
          }
          set layer [$sbox getTechLayer]
          if {[$layer getRoutingLevel] < $strap_level || [$layer getDirection] ne "VERTICAL" || [$sbox getDY] <= [$sbox getDX]} { continue }
          dict lappend supply_straps $name [list [$layer getRoutingLevel] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$layer getName]]
        }
      }
    }
    set strap_count 0
    dict for {name straps} $supply_straps { incr strap_count [llength $straps] }
    puts "  $strap_count vertical supply straps on $strap_min_layer and above, nets [join [dict keys $supply_straps] {, }]"

    # Count the joined straps across each SRAM supply pin
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
      set box [$inst getBBox]
      set pins 0
      set short 0
      set first_short {}
      set least {}
      set most 0
      set unjoined 0
      set layers [dict create]
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} { continue }
        if {[$iterm getNet] ne "NULL"} {
          set names [list [[$iterm getNet] getName]]
        } elseif {[dict exists $supplies $type]} {
          set names [dict get $supplies $type]
        } else {
          fail "[$inst getName]/[[$iterm getMTerm] getName] has no $type net"
          continue
        }
        foreach geometry [$iterm getGeometries] {
          lassign $geometry layer rect
          if {[$layer getName] ne $sram_supply_layer} { continue }
          incr pins
          set px0 [$rect xMin]
          set py0 [$rect yMin]
          set px1 [$rect xMax]
          set py1 [$rect yMax]
          set joined_spans {}
          foreach name $names {
            foreach strap [dict get $supply_straps $name] {
              lassign $strap top_level sx0 sy0 sx1 sy1 layer_name
              if {$sx0 >= $px1 || $sx1 <= $px0 || $sy0 >= $py1 || $sy1 <= $py0} { continue }
              set rx0 [expr {max($sx0, $px0)}]
              set ry0 [expr {max($sy0, $py0)}]
              set rx1 [expr {min($sx1, $px1)}]
              set ry1 [expr {min($sy1, $py1)}]
              set joined 1
              for {set cut $supply_level} {$cut < $top_level} {incr cut} {
                if {![has_via $name $cut $rx0 $ry0 $rx1 $ry1]} {
                  set joined 0
                  break
                }
              }
              if {$joined} {
                lappend joined_spans [list $sx0 $sx1]
                dict incr layers $layer_name
              } else {
                incr unjoined
              }
            }
          }
          set count [separate_spans $joined_spans]
          set least [expr {$least eq "" ? $count : min($least, $count)}]
          set most [expr {max($most, $count)}]
          if {$count < $straps_per_supply_pin} {
            incr short
            if {$first_short eq ""} {
              set first_short [format "%s at y %.3f um with %d" [[$iterm getMTerm] getName] [um [expr {($py0 + $py1) / 2}]] $count]
            }
          }
        }
      }
      if {$pins == 0} {
        fail "[$inst getName] has no $sram_supply_layer supply pin"
        continue
      }
      set by_layer [join [lmap {layer_name count} $layers {format "%s %d" $layer_name $count}] {, }]
      set message [format "%s: %d %s supply pins, each joined to %s to %d straps in separate columns (joined crossings %s)" \
        [$inst getName] $pins $sram_supply_layer $least $most [expr {$by_layer eq "" ? "none" : $by_layer}]]
      if {$unjoined > 0} { append message ", $unjoined crossings without a via stack" }
      if {$short > 0} {
        fail "$message, $short pins under $straps_per_supply_pin, first $first_short"
      } else {
        pass "$message, at least $straps_per_supply_pin needed"
      }
    }

    # Find a strap of every supply in each pin column
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
      set box [$inst getBBox]
      set side [macro_pin_side $inst]
      set obstacles [concat $partitions $macros]
      if {$side eq "west"} {
        set x0 [$core xMin]
        foreach other $obstacles {
          set obox [$other getBBox]
          if {$other ne $inst && [$obox xMax] <= [$box xMin] && [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
            set x0 [expr {max($x0, [$obox xMax])}]
          }
        }
        set region [list $x0 [$box yMin] [$box xMin] [$box yMax]]
      } elseif {$side eq "east"} {
        set x1 [$core xMax]
        foreach other $obstacles {
          set obox [$other getBBox]
          if {$other ne $inst && [$obox xMin] >= [$box xMax] && [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
            set x1 [expr {min($x1, [$obox xMin])}]
          }
        }
        set region [list [$box xMax] [$box yMin] $x1 [$box yMax]]
      } else {
        fail "[$inst getName] has its pins on its $side side, so no pin column beside it"
        continue
      }
      strap_presence "pin column of [$inst getName] ($side)" {*}$region
    }

    # Find a strap of every supply in each channel, beside any SRAM in it
    foreach channel $channels {
      lassign $channel label x0 y0 x1 y1
      set covered {}
      foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} { continue }
        lappend covered [list [expr {max([$box yMin], $y0)}] [expr {min([$box yMax], $y1)}]]
      }
      set free_bottom $y0
      set free_top $y0
      set from $y0
      foreach span [lsort -integer -index 0 $covered] {
        lassign $span low high
        if {$low - $from > $free_top - $free_bottom} {
          set free_bottom $from
          set free_top $low
        }
        set from [expr {max($from, $high)}]
      }
      if {$y1 - $from > $free_top - $free_bottom} {
        set free_bottom $from
        set free_top $y1
      }
      if {$free_top <= $free_bottom} {
        note "$label is filled by SRAMs, so no strap is needed there"
        continue
      }
      strap_presence $label $x0 $free_bottom $x1 $free_top
    }
  }

  # Routing layers
  puts "routing layers"
  set max_layer [dict get $target max_layer]
  set max_level [[$tech findLayer $max_layer] getRoutingLevel]
  foreach name {MAX_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
    if {![dict exists $settings $name]} {
      if {$name eq "MAX_ROUTING_LAYER"} { fail "flow settings do not state MAX_ROUTING_LAYER" }
      continue
    }
    set value [dict get $settings $name]
    set layer [$tech findLayer $value]
    if {$layer eq "NULL"} {
      fail "flow setting $name = $value is not a layer"
    } elseif {[$layer getRoutingLevel] > $max_level} {
      fail "flow setting $name = $value is above $max_layer"
    } else {
      pass "flow setting $name = $value"
    }
  }
  set high_pins 0
  foreach bterm [$block getBTerms] {
    foreach layer [pin_layers $bterm] {
      if {[$layer getRoutingLevel] > $max_level} {
        incr high_pins
        if {$high_pins <= 5} { fail "pin [$bterm getName] on [$layer getName], above $max_layer" }
        break
      }
    }
  }
  if {$high_pins > 5} { fail "[expr {$high_pins - 5}] more pins above $max_layer" }
  set wired 0
  set high_wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr wired
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_level} {
          lappend high_wires "[$net getName] on [$layer getName]"
          break
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [$sbox getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_level} {
          lappend high_wires "[$net getName] (supply) on [$layer getName]"
          break
        }
      }
      if {[llength $high_wires] > 0 && [string match "[$net getName] *" [lindex $high_wires end]]} { break }
    }
  }
  foreach item [lrange $high_wires 0 4] { fail "wire of $item, above $max_layer" }
  if {[llength $high_wires] > 5} { fail "[expr {[llength $high_wires] - 5}] more nets with wires above $max_layer" }
  puts "  supply wires and $wired routed signal nets checked against $max_layer"

  # Scan chains
  puts "scan chains"
  set chained [dict create]
  set passing [dict create]
  set chains 0
  set longest 0
  set scan_inputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in(\[(\d+)\])?$} [$bterm getName] -> - index]} {
      lappend scan_inputs [list [expr {$index eq "" ? 0 : $index}] $bterm]
    }
  }
  foreach pair [lsort -integer -index 0 $scan_inputs] {
    set bterm [lindex $pair 1]
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      fail "$name is not connected"
      continue
    }
    set flops 0
    set domains {}
    set path $name
    set ending {}
    for {set step 0} {$step < 100000} {incr step} {
      set sinks [scan_sinks $net 0]
      if {[llength $sinks] == 0} {
        set ending "broken after $flops flops at net [$net getName]"
        break
      }
      if {[llength $sinks] > 1} {
        set ending "branches after $flops flops at net [$net getName]"
        break
      }
      lassign [lindex $sinks 0] kind object
      if {$kind eq "port"} {
        set ending "ends at [$object getName]"
        break
      }
      if {$kind eq "block"} {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        set out_pin [string map {scan_in scan_out} $pin]
        set out_iterm [$inst findITerm $out_pin]
        dict set chained "[$inst getName]/$pin" 1
        lappend domains "partition [$inst getName]"
        if {$out_iterm eq "NULL" || [$out_iterm getNet] eq "NULL"} {
          set ending "enters [$inst getName]/$pin and its $out_pin is not connected"
          break
        }
        set net [$out_iterm getNet]
        continue
      }
      set inst $object
      if {[dict exists $chained [$inst getName]]} {
        set ending "loops back to [$inst getName]"
        break
      }
      dict set chained [$inst getName] 1
      incr flops
      lappend domains [clock_source [$inst findITerm CLK]]
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set ending "broken at unconnected QN of [$inst getName]"
        break
      }
    }
    incr chains
    set longest [expr {max($longest, $flops)}]
    set domains [lsort -unique $domains]
    set message "$name: $flops flops, [join $domains {, }], $ending"
    if {![string match "ends at scan_out*" $ending]} {
      fail $message
    } elseif {$flops > $chain_max_flops} {
      fail "$message, more than $chain_max_flops"
    } elseif {[llength $domains] != 1} {
      fail "$message, more than one clock domain"
    } elseif {$flops == 0 && [string match "partition *" [lindex $domains 0]]} {
      dict incr passing [lindex $domains 0]
    } else {
      puts "  $message"
    }
  }
  dict for {partition count} $passing {
    puts "  $count chains pass through $partition, whose flops are judged at its own level"
  }
  if {$chains == 0} { fail "no scan_in port" }
  set loose 0
  set plain 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[scan_master $master]} {
      if {![dict exists $chained [$inst getName]]} {
        incr loose
        if {$loose <= 5} { fail "scan flop [$inst getName] is on no chain" }
      }
    } elseif {[sequential_master $master] && ![clock_gate_master $master] && [$master getType] ne "BLOCK"} {
      incr plain
    }
  }
  if {$loose > 5} { fail "[expr {$loose - 5}] more scan flops on no chain" }
  foreach inst $partitions {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match scan_in* $pin] && ![dict exists $chained "[$inst getName]/$pin"]} {
        fail "[$inst getName]/$pin is on no chain from a scan_in port"
      }
    }
  }
  puts "  $chains chains, longest $longest flops, [dict size $chained] scan elements chained"
  if {$plain > 0} { note "$plain registers without scan (no SI pin)" }

} error]} {
  fail "script error: $error"
  puts $::errorInfo
}

finish
