# Router pin access of the SRAM macro in one orientation
#
#   ORIENT=R0 openroad -no_init -exit scripts/sram_pin_access.tcl
#
# Places one fakeregfile_128x64 with every signal pin on a port of its own and runs the
# detailed router's pin access. Prints "sram pin access: ORIENT PASS" when every pin has an
# access point, and "FAIL" with the first pin that has none.

set orient $::env(ORIENT)
set platform $::env(FLOW_HOME)/platforms/asap7
set work [file normalize build/checks/sram_pin_access]
file mkdir $work

# a wrapper with every signal pin of the macro on a port
set lef [open $platform/lef/fakeregfile_128x64.lef]
set text [read $lef]
close $lef
set buses [dict create]
foreach {match name direction} [regexp -all -inline {PIN (\S+)\s+DIRECTION (\w+)} $text] {
  if { $name in { VDD VSS } } {
    continue
  }
  regsub {\[\d+\]$} $name {} base
  dict lappend buses $base $direction
}
set ports {}
set connections {}
dict for { base directions } $buses {
  set width [llength $directions]
  set kind [expr { [lindex $directions 0] eq "OUTPUT" ? "output" : "input" }]
  lappend ports [expr { $width > 1 ? "$kind \[[expr { $width - 1 }]:0\] p_$base" : "$kind p_$base" }]
  lappend connections ".$base\(p_$base\)"
}
set netlist [open $work/wrapper.v w]
puts $netlist "module sram_wrapper ([join $ports {, }]);"
puts $netlist "  fakeregfile_128x64 u_sram ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $work/wrapper.v
link_design sram_wrapper
initialize_floorplan -die_area { 0 0 80 80 } -core_area { 2 2 78 78 } -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set sram [[ord::get_db_block] findInst u_sram]
$sram setOrient $orient
$sram setLocation [ord::microns_to_dbu 20.016] [ord::microns_to_dbu 20.016]
$sram setPlacementStatus FIRM
place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal M2-M7
if { [catch { pin_access } message] } {
  puts "sram pin access: $orient FAIL ($message; the router names the pin above)"
  exit 1
}
puts "sram pin access: $orient PASS"
