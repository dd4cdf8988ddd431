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
