# Placement gate

source [file join [file dirname [info script]] stage_common.tcl]

set odb $::env(CHECK_ODB)
set failures 0

proc fail { message } {
  puts "place check: FAIL $message"
  incr ::failures
}

read_libraries
read_db $odb

# read the constraints and keep every warning they raise
set sdc_log_file [file rootname $odb].place_checks_sdc.log
sta::redirect_file_begin $sdc_log_file
set status [catch { read_sdc $::env(SDC_FILE) } message]
sta::redirect_file_end
set channel [open $sdc_log_file]
set sdc_log [read $channel]
close $channel
puts -nonewline $sdc_log
if { $status } {
  puts "place check: FAIL read_sdc: $message"
  exit 1
}
source $::env(PLATFORM_DIR)/setRC.tcl
set unmatched 0
foreach line [split $sdc_log "\n"] {
  if { [regexp {STA-0(3[3-9][0-9]|4[0-9][0-9])} $line] || [regexp -nocase {not found|matched nothing} $line] } {
    puts "place check: $line"
    incr unmatched
  }
}
if { $unmatched > 0 } {
  fail "$unmatched constraint warnings, a constraint that matches nothing among them"
}
puts "place check: constraints read, $unmatched warnings"

# find endpoints that no constraint reaches
estimate_parasitics -placement
set setup_log_file [file rootname $odb].place_checks_setup.log
sta::redirect_file_begin $setup_log_file
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
sta::redirect_file_end
set channel [open $setup_log_file]
set setup_log [read $channel]
close $channel
puts -nonewline $setup_log
set unconstrained 0
set section ""
foreach line [split $setup_log "\n"] {
  if { [regexp {unconstrained endpoint|no clock|combinational loop|not clocked} $line] } {
    set section $line
    puts "place check: $line"
    if { [regexp {(\d+)} $line count] } {
      incr unconstrained $count
    }
  }
}
if { $unconstrained > 0 } {
  fail "check_setup: $unconstrained unconstrained endpoints, unclocked registers or loops"
}
puts "place check: check_setup done, $unconstrained findings"

# hold every macro and block inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { ![$inst isFixed] } {
    fail "$name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "$name lies outside the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    fail "$name is off the manufacturing grid"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "place check: [llength $macros] macros and blocks checked"

# connect every supply pin
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type eq "POWER" || $type eq "GROUND" } {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne $type } {
        if { $loose < 10 } {
          puts "place check: [$inst getName]/[[$iterm getMTerm] getName] has no $type net"
        }
        incr loose
      }
    }
  }
}
if { $loose > 0 } {
  fail "$loose supply pins unconnected"
}
puts "place check: supply pins checked, $loose unconnected"

if { $failures > 0 } {
  puts "place check: FAIL ($failures)"
  exit 1
}
puts "place check: PASS"
