# port timing of the routed block and of its Liberty models, in ps after the clock edge at clk
# outputs: earliest and latest arrival with the slew at the pin; inputs: the latest arrival that
# setup allows and the earliest that hold allows, from the pin's arrival and slack

# axes of the models' tables; the first clock and data transitions and the second load are the
# conditions of the comparison (no input drivers, the constraints' output load of 5 fF)
set clock_slews {0 10 20 40 80}
set data_slews {0 10 20 40 80 160}
set output_loads {0 5 10 20 40 80}

proc signal_pins {direction} {
  set pins {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[sta::port_direction $port] eq $direction && $name ne "clk"} {
      dict set pins $name [sta::get_port_pin $port]
    }
  }
  return [dict create {*}[lsort -dictionary -stride 2 -index 0 $pins]]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# in a top that holds the model alone, its ports give the model's figures; ports held constant
# by the constraints are left out, since OpenSTA gives them a slack of minus their arrival
proc port_figures {outputs inputs} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set figures {}
  dict for {name pin} $outputs {
    if {[sta::pin_sim_logic_value $pin] ne "X"} {
      continue
    }
    foreach side {max min} {
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${side}_$edge]
        set slew [get_property $pin slew_${side}_$edge]
        if {[finite $arrival]} {
          dict set figures $name $side $edge [list $arrival $slew]
        }
      }
    }
  }
  dict for {name pin} $inputs {
    if {[sta::pin_sim_logic_value $pin] ne "X"} {
      continue
    }
    foreach edge {rise fall} {
      set slack [get_property $pin slack_max_$edge]
      if {[finite $slack]} {
        dict set figures $name latest $edge [expr {[get_property $pin arrival_max_$edge] + $slack}]
      }
      set slack [get_property $pin slack_min_$edge]
      if {[finite $slack]} {
        dict set figures $name earliest $edge [expr {[get_property $pin arrival_min_$edge] - $slack}]
      }
    }
  }
  return $figures
}

proc port_group {name} {
  regsub {\[[0-9]+\]$} $name {} base
  return $base
}
