# Top level region hints, ahead of global placement

# The south strip under the partitions holds only the buffers of the lane ports. Left open, it
# took 224 flops and 400 other cells of the band (run pcs_006), whose wires then crossed the
# partitions and whose clock branches spread the core clock tree. A placement blockage keeps
# the placer out of it, and each port buffer is fixed right above its pin until the placer is
# done (flow/unimak_pcs/place_after.tcl lifts both). An exclusive region made the placer
# diverge at its first step (GPL-0304).
set block [ord::get_db_block]
set core [$block getCoreArea]
set strip_top [ord::microns_to_dbu $::env(SOUTH_STRIP)]
set ::strip_blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $strip_top]

set ::strip_buffers {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^lane_(rxd|rst_n)\[} [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  set pin_x [lindex [$bterm getFirstPinLocation] 1]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^BUF} [[$cell getMaster] getName]] } {
      $cell setLocation $pin_x [$core yMin]
      $cell setPlacementStatus FIRM
      lappend ::strip_buffers $cell
    }
  }
}
if { [llength $::strip_buffers] == 0 } {
  error "place hints: no port buffer of the lane ports found"
}
puts "place hints: [llength $::strip_buffers] lane port buffers fixed in the south strip, the strip blocked"

# Cells that the stitching placement left in the strip start at the band's south edge, above
# the partitions' keep-out.
set band_bottom 0
foreach cell [$block getInsts] {
  if { [[$cell getMaster] isBlock] } {
    set band_bottom [expr { max($band_bottom, [[$cell getBBox] yMax] + [ord::microns_to_dbu $::env(PARTITION_HALO_NORTH)]) }]
  }
}
set moved 0
foreach cell [$block getInsts] {
  if { [$cell getGroup] ne "NULL" || ![[$cell getMaster] isCore] } {
    continue
  }
  if { [$cell getPlacementStatus] ne "PLACED" } {
    continue
  }
  lassign [$cell getLocation] x y
  if { $y < $strip_top } {
    $cell setLocation $x $band_bottom
    incr moved
  }
}
puts "place hints: $moved other cells moved from the strip to the band's south edge"

# the band's module plan, which the scan stitching followed too
source [file join [file dirname [info script]] module_plan.tcl]

# In the balanced arrangement the queues and the reader and decoder are placed by script.
if { $::env(TOP_PLAN) eq "balanced" } {
  source [file join [file dirname [info script]] balanced_plan.tcl]
}
