# Hold delay cells that no hold check needs any more (sourced by route.tcl)
#
# On the global-route database of run pcs_028 two hold delay cells (HB4xp67, 108.6 and 169.8 ps
# at SS) stood on the output stage's worst setup path to a pkt_data register, with 131.5 ps of
# hold slack at FF through them, and two more on the worst path to an SRAM read address with
# 100.6 ps. On that database with a placement estimate, this procedure took out 99 of its 682
# hold cells: setup went from -120.7 to -74.8 ps (TNS -826.7 to -179.0 ps) and hold stayed at
# -1.9 ps.

# Take out each hold delay cell whose hold slack through it is at least `slack` ps at every
# corner, one at a time, with the slack read again after each removal, so that a chain of such
# cells keeps the ones its hold check needs. Each cell's loads go to its input net. Returns the
# number of cells taken out.
proc remove_spare_hold_cells { slack } {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    if { [string match HB* [[$inst getMaster] getName]] } {
      lappend candidates [$inst getName]
    }
  }
  set removed 0
  foreach name $candidates {
    set inst [$block findInst $name]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if { $in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0 } {
      continue
    }
    set spare 1
    foreach corner $::env(FLOW_CORNERS) {
      set ends [find_timing_paths -path_delay min -through [get_pins $name/Y] -scenes $corner]
      if { [llength $ends] == 0 || [sta::time_sta_ui [[lindex $ends 0] slack]] < $slack } {
        set spare 0
        break
      }
    }
    if { !$spare } {
      continue
    }
    foreach iterm [$out_net getITerms] {
      if { [$iterm getInst] ne $inst } {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
  }
  puts "route: $removed of [llength $candidates] hold delay cells taken out, each with at least $slack ps of hold slack at every corner"
  return $removed
}
