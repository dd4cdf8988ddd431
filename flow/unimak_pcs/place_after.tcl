# Top level, after global placement: the south strip opens again for the lane port buffers,
# which detailed placement then legalizes in it, and for the lane clock buffers of the tree.
odb::dbBlockage_destroy $::strip_blockage
foreach cell $::strip_buffers {
  $cell setPlacementStatus PLACED
}
puts "place hints: the south strip is open again for its [llength $::strip_buffers] port buffers"
if { [info exists ::planned_cells] } {
  foreach cell $::planned_cells {
    $cell setPlacementStatus PLACED
  }
  puts "place hints: [llength $::planned_cells] planned registers released for the detailed placement"
}

# Every clock gate of the top drives with ICGx4. Each SRAM's gates drive one macro clock pin, a
# net that the tree builder skips (one sink) and repair leaves to the tree, and the other gates
# drive the roots of subtrees that reach across up to 40 um of the band: with ICGx1 both
# reached 380 to 1,930 ps of slew after routing, against 320 ps (run pcs_008).
set stronger [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set resized 0
set sram_gates 0
foreach cell [[ord::get_db_block] getInsts] {
  if { ![string match ICG* [[$cell getMaster] getName]] } {
    continue
  }
  set net [[$cell findITerm GCLK] getNet]
  if { $net ne "NULL" } {
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] getName] eq $::env(SRAM_MASTER) } {
        incr sram_gates
        break
      }
    }
  }
  $cell swapMaster $stronger
  incr resized
}
if { $sram_gates != 2 * $::env(SRAM_COUNT) } {
  error "place hints: $sram_gates SRAM clock gates found, [expr { 2 * $::env(SRAM_COUNT) }] expected"
}
puts "place hints: $resized clock gates drive with ICGx4, $sram_gates of them an SRAM clock pin"

# test_mode is held at 0 by case analysis, so repair takes its net for a constant and left it
# unbuffered from the north-west pin to every reset bypass and partition pin (1,188 ps of slew
# after routing, run pcs_008). It is repaired here as a signal, and its case analysis returns.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -verbose
set_case_analysis 0 [get_ports test_mode]
