# port timing for the comparison of the Liberty models with the routed block
# outputs: arrival after the clock edge at clk; inputs: the latest and earliest arrival at the pin
# that the worst bit allows, from its arrival and the slack of its worst path
proc port_timing {} {
  set found {}
  foreach port {fetch_ready hop_op[0]} {
    foreach side {max min} {
      set end [lindex [find_timing_paths -to [get_ports $port] -path_delay $side] 0]
      if {$end eq ""} {
        error "no $side path ends at $port"
      }
      dict set found $port $side [sta::time_sta_ui [$end data_arrival_time]]
    }
  }
  foreach {side key} {max latest min earliest} {
    set end [lindex [find_timing_paths -from [get_ports {fetch_data[*]}] -path_delay $side] 0]
    if {$end eq ""} {
      error "no $side path starts at fetch_data"
    }
    set start [lindex [get_property $end points] 0]
    set slack [sta::time_sta_ui [$end slack]]
    set arrival [get_property $start arrival]
    dict set found fetch_data $key [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    dict set found fetch_data ${key}_bit [get_full_name [get_property $start pin]]
  }
  return $found
}
