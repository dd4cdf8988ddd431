# North-edge output budgets from their own registers

# The output budgets count from the mean clock arrival at each group's own port registers,
# midway between early and late. The constraints count them from the register nearest the mean of
# all core_clk registers, whose late arrival the timer takes for the capture edge, about 20 ps
# later at SS than the mean (run pcs_019: pkt_data[25] at +18.3 ps against the constraints and
# -11.0 ps against its registers' mean). The ECO therefore times each output group from its
# registers' mean, the late delay at the slow corner, where setup is repaired, and the early delay
# at the fast corner, where hold is repaired.
set eco_output_groups {
  packet 470 {pkt_valid pkt_sop pkt_eop pkt_bytes[*] pkt_crc_err pkt_data[*]}
  symbol 420 {csym_valid csym_data[*]}
}
lassign $::env(FLOW_CORNERS) eco_slow eco_fast
set eco_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set eco_clock_pins [get_full_name [$pin instance]] $pin
}

# mean rising arrival of the group's registers at each corner, in ps
proc eco_group_mean { ports corner } {
  set total 0.0
  set count 0
  foreach cell [get_fanin -to $ports -flat -only_cells] {
    set name [get_full_name $cell]
    if { ![dict exists $::eco_clock_pins $name] } {
      continue
    }
    set pin [dict get $::eco_clock_pins $name]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { ![dict exists $arrivals core_clk $corner] } {
      error "eco constraints: no core_clk arrival at [get_full_name $pin] at $corner"
    }
    set total [expr { $total + [sta::time_sta_ui [dict get $arrivals core_clk $corner]] }]
    incr count
  }
  if { $count == 0 } {
    error "eco constraints: no core_clk register behind [get_full_name [lindex $ports 0]]"
  }
  return [list [expr { $total / $count }] $count]
}

set eco_clock_mean [mean_clock_arrival core_clk $eco_slow]
foreach { group budget names } $eco_output_groups {
  set ports [get_ports $names]
  lassign [eco_group_mean $ports $eco_slow] slow_mean count
  lassign [eco_group_mean $ports $eco_fast] fast_mean count
  puts [format "eco constraints: %s outputs, %d registers at %.1f ps (%s) and %.1f ps (%s),\
all core_clk registers at %.1f ps (%s)" $group $count $slow_mean $eco_slow $fast_mean $eco_fast \
    $eco_clock_mean $eco_slow]
  set_output_delay -clock core_clk -max [expr { $budget - $slow_mean }] $ports
  set_output_delay -clock core_clk -min [expr { -$fast_mean }] $ports
}
