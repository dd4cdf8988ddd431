# Flow stage setup

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set level_dir $::env(LEVEL_DIR)
set design $::env(DESIGN_NAME)

# Read the Liberty of each corner in FLOW_CORNERS, the first one being the slow corner.
proc read_libraries { } {
  set corners $::env(FLOW_CORNERS)
  if { [llength $corners] > 1 } {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      if { [llength $corners] > 1 } {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# Read the functional constraints with scan_en left free. Shift paths are then timed and
# repaired beside the functional ones, and scan_en gets its buffer tree. Sign-off holds it in
# each mode by case analysis.
proc read_constraints { } {
  read_sdc $::env(SDC_FILE)
  foreach port $::env(FLOW_FREE_PORTS) {
    unset_case_analysis [get_ports $port]
  }
}

# Load the previous stage's database with its timing views and constraints.
proc load_stage { odb } {
  read_libraries
  read_db $::level_dir/$odb
  read_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(PLACE_DONT_USE)
}

proc save_stage { odb } {
  write_db $::level_dir/$odb
  puts "saved $::level_dir/$odb"
}

# The SerDes pitch, which both levels' floorplans derive from the same figures. The die holds
# eight partition outlines and the top's region, and each pitch segment holds one partition and
# one SRAM column of at most SRAM_COLUMN_MAX um. The partition takes the rest of the pitch,
# rounded up to the 0.576 um grid (M3, M5 and M7 pitches) so that the column stays within its
# limit, and its height
# follows from its core area in whole 0.54 um rows. The pitch is the smallest on the grid whose
# die is at least as wide as a DIE_ASPECT:1 strip of the area that the pitch itself implies. The
# outline's area falls where the partition widens, since its height is rounded to rows, so a
# plain fixed-point iteration can alternate between two pitches; the search upward does not.
# Returns the pitch, the partition's width and height, and the die area at that pitch.
proc serdes_pitch { lane_core_area top_cell_area sram_area } {
  set grid_x 0.576
  set grid_y 0.54
  set margin $::env(PARTITION_MARGIN)
  set lanes $::env(LANE_COUNT)
  set top_region_area [expr { ($top_cell_area + $sram_area) / $::env(TOP_UTILIZATION) }]
  # no outline is smaller than its core, so this pitch is a lower bound
  set low [expr { sqrt($::env(DIE_ASPECT) * ($lanes * $lane_core_area + $top_region_area)) / $lanes }]
  set pitch [expr { ceil($low / $grid_x - 1e-6) * $grid_x }]
  for { set step 0 } { $step < 100 } { incr step } {
    set width [expr { ceil(($pitch - $::env(SRAM_COLUMN_MAX)) / $grid_x - 1e-6) * $grid_x }]
    set core_width [expr { $width - 2 * $margin }]
    set height [expr { ceil(($lane_core_area / $core_width + 2 * $margin) / $grid_y) * $grid_y }]
    set die_area [expr { $lanes * $width * $height + $top_region_area }]
    if { $lanes * $pitch >= sqrt($::env(DIE_ASPECT) * $die_area) - 1e-6 } {
      return [list $pitch $width $height $die_area]
    }
    set pitch [expr { $pitch + $grid_x }]
  }
  error "serdes_pitch: no pitch found within 100 grid steps of [format %.3f $low] um"
}

# Sum the area of the standard cells, leaving out macros, blocks and physical cells.
proc std_cell_area { } {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isCore] && ![string match "TAPCELL*" [$master getName]] } {
      set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] \
        * [ord::dbu_to_microns [$master getHeight]] }]
    }
  }
  return $area
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Follow a clock pin back through buffers, inverters and clock gates to its clock port.
proc clock_port { cell } {
  set net [[$cell findITerm CLK] getNet]
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$gate findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set net [[$gate findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
