# Top level: the partition's own abstract back in the routed database
#
# The floorplan read the partition's abstract without its M5 obstruction, since the global
# router halves the capacity of the layer above a block's top obstructed layer, and blocked M5
# over each partition with obstructions of the top's own instead (flow/unimak_pcs/floorplan.tcl).
# Routing is done, so the partition master gets its M5 obstruction back from the abstract,
# and the final database carries the abstract as the partition's views give it.

source [file join [file dirname [info script]] .. scripts stage_common.tcl]

set ::clock_tree_built 1
load_stage $::env(RESTORE_INPUT)

set top_layer [[ord::get_db_tech] findLayer $::env(PARTITION_TOP_LAYER)]
set restored 0
foreach lef $::env(BLOCK_LEFS) {
  set source [open $lef]
  set text [read $source]
  close $source
  if { ![regexp {MACRO\s+(\S+)} $text -> name] } {
    error "restore abstract: no MACRO in $lef"
  }
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    error "restore abstract: $name is not in the database"
  }
  foreach obstruction [$master getObstructions] {
    if { [$obstruction getTechLayer] eq $top_layer } {
      error "restore abstract: $name already has an obstruction on [$top_layer getName]"
    }
  }
  set in_obstruction 0
  set layer ""
  foreach line [split $text \n] {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set in_obstruction 1
    } elseif { $in_obstruction && [regexp {^\s*END\s*$} $line] } {
      set in_obstruction 0
    } elseif { $in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
    } elseif { $in_obstruction && $layer eq [$top_layer getName] \
      && [regexp {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1] } {
      odb::dbBox_create $master $top_layer {*}[lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
      incr restored
    }
  }
}
if { $restored == 0 } {
  error "restore abstract: no [$top_layer getName] obstruction found in $::env(BLOCK_LEFS)"
}
puts "restore abstract: $restored [$top_layer getName] obstructions back on the partition master"

save_stage 5_restored.odb
