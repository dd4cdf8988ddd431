# Scan port budgets

# Return the names of the clocks at the registers that a scan port reaches. A port that no chain reaches yet
# (before stitching) gives an empty list.
proc scan_port_clocks {port} {
  set clocks {}
  if {[get_property $port direction] eq "input"} {
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
      foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          if {[$edge role] eq "setup"} {
            lappend clocks {*}[get_property [$edge from_pin] clocks]
          }
        }
        $edges finish
      }
    }
  } else {
    foreach pin [get_fanin -to $port -flat -startpoints_only] {
      lappend clocks {*}[get_property $pin clocks]
    }
  }
  return [lsort -unique [lmap clock $clocks { get_name $clock }]]
}

# Return 1 for an input port that reaches a pin with no timing arcs, such as a hardened block whose
# timing view is not built yet.
proc scan_port_blind {port} {
  if {[get_property $port direction] ne "input"} {
    return 0
  }
  return [expr {[llength [get_fanout -from $port -flat]] > 1}]
}

# Time every stitched scan port against the clock of its own chain, with a share of that clock's period
# outside the block. A chain that reaches two clocks is an error, because chains stay within one domain.
proc constrain_scan_ports {share {blind_clock ""}} {
  set arrivals {}
  foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set clocks [scan_port_clocks $port]
    if {[llength $clocks] == 0 && $blind_clock ne "" && [scan_port_blind $port]} {
      set clocks [list $blind_clock]
    }
    if {[llength $clocks] == 0} {
      continue
    }
    if {[llength $clocks] > 1} {
      error "scan port [get_full_name $port] reaches the clocks $clocks"
    }
    set clock [lindex $clocks 0]
    if {![dict exists $arrivals $clock]} {
      dict set arrivals $clock [at_mean_arrival $clock]
    }
    set outside [expr {$share * [get_property [get_clocks $clock] period]}]
    if {[get_property $port direction] eq "input"} {
      set_input_delay {*}[dict get $arrivals $clock] -max $outside $port
      set_input_delay {*}[dict get $arrivals $clock] -min 0 $port
    } else {
      set_output_delay {*}[dict get $arrivals $clock] -max $outside $port
      set_output_delay {*}[dict get $arrivals $clock] -min 0 $port
    }
  }
}
