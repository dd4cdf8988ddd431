# Scan flop swap

source [file join [file dirname [info script]] stage_common.tcl]
load_stage 2_1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each DFFHQN by the SDFH of the same drive and Vt under the same name. SDFH has only
# QN as well, so the function is unchanged and the chains shift inverted data.
set swapped 0
set kept 0
foreach flop [$block getInsts] {
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$flop getMaster] getName] -> drive vt] } {
    continue
  }
  set name [$flop getName]
  if { [string match $::env(SCAN_EXCLUDE) $name] } {
    incr kept
    continue
  }
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
  foreach pin { CLK D QN } {
    set net [[$flop findITerm $pin] getNet]
    [$flop findITerm $pin] disconnect
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $flop
  $scan_flop rename $name
  incr swapped
}

puts "scan swap: $swapped flops swapped, $kept left plain by SCAN_EXCLUDE ($::env(SCAN_EXCLUDE))"
puts "scan swap: standard cell area [format %.1f [std_cell_area]] um2"
if { $swapped == 0 } {
  error "scan swap: no flop swapped"
}

save_stage 2_2_scan_swap.odb
