# Liberty models written from the routed block's own derated timing; the early model holds the
# earliest output arrivals and the late one the latest, and both hold the same checks and clock
# tree, so that a top reads them with read_liberty -min and -max

proc liberty_row {values} {
  return "\"[join [lmap value $values { format %.4f $value }] {, }]\""
}

proc liberty_table {indent name template axes rows} {
  set lines [list "$indent$name\($template\) \{"]
  set index 1
  foreach axis $axes {
    lappend lines "$indent  index_$index\([liberty_row $axis]\);"
    incr index
  }
  lappend lines "$indent  values\([join [lmap row $rows { liberty_row $row }] ", \\\n$indent    "]\);"
  lappend lines "$indent\}"
  return [join $lines \n]
}

proc bus_of {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name ""]
}

# grid: the block's figures by port, clock transition and load or data transition
# setup and hold: the check arcs hold the block's requirement less the constraints' uncertainty,
# which the top applies again
proc write_model {file library side grid latency clock_load nominal period setup_margin hold_margin} {
  global clock_slews data_slews output_loads

  if {[regexp {timing_type\s*:\s*combinational} $nominal]} {
    error "the block has a path from an input to an output, which the models do not hold"
  }
  if {![regexp {^(.*?)\n\s*lu_table_template} $nominal -> header]} {
    error "write_timing_model gave no library header"
  }
  if {![regexp {\n\s*cell\s*\(\s*"?idu"?\s*\)\s*\{\s*\n\s*area\s*:\s*([0-9.]+)} $nominal -> area]} {
    error "write_timing_model gave no cell idu with an area"
  }
  regsub {library\s*\([^)]*\)} $header "library ($library)" header
  set lines [list $header ""]

  lappend lines "  lu_table_template(clock_template) \{" "    variable_1 : input_net_transition;" \
    "    index_1([liberty_row $clock_slews]);" "  \}"
  lappend lines "  lu_table_template(output_template) \{" "    variable_1 : input_net_transition;" \
    "    variable_2 : total_output_net_capacitance;" "    index_1([liberty_row $clock_slews]);" \
    "    index_2([liberty_row $output_loads]);" "  \}"
  lappend lines "  lu_table_template(check_template) \{" "    variable_1 : constrained_pin_transition;" \
    "    variable_2 : related_pin_transition;" "    index_1([liberty_row $data_slews]);" \
    "    index_2([liberty_row $clock_slews]);" "  \}"

  # buses with their widths
  set buses {}
  dict for {name figures} $grid {
    lassign [bus_of $name] base index
    if {$index ne ""} {
      dict lappend buses $base $index
    }
  }
  dict for {base indices} $buses {
    set from [tcl::mathfunc::max {*}$indices]
    set to [tcl::mathfunc::min {*}$indices]
    lappend lines "  type (\"$base\") \{" "    base_type : array;" "    data_type : bit;" \
      "    bit_width : [expr {$from - $to + 1}];" "    bit_from : $from;" "    bit_to : $to;" "  \}"
  }

  lappend lines "" "  cell (\"idu\") \{" "    area : $area;" "    is_macro_cell : true;"

  # clock pin, with the earliest and latest register clock arrival for the tree of a top
  set load_index [expr {$side eq "min" ? 0 : 1}]
  set clock_cap [format %.4f [lindex $clock_load $load_index]]
  lappend lines "    pin(\"clk\") \{" "      direction : input;" "      clock : true;" "      capacitance : $clock_cap;"
  foreach {type index} {min_clock_tree_path 0 max_clock_tree_path 1} {
    set row [lmap slew $clock_slews { lindex [dict get $latency $slew] $index }]
    lappend lines "      timing() \{" "        timing_sense : positive_unate;" "        timing_type : $type;"
    foreach table {cell_rise cell_fall} {
      lappend lines [liberty_table "        " $table clock_template {} [list $row]]
    }
    lappend lines "      \}"
  }
  lappend lines "    \}"

  set open_bus ""
  dict for {name figures} $grid {
    lassign [bus_of $name] base index
    if {$open_bus ne "" && $open_bus ne $base} {
      lappend lines "    \}"
      set open_bus ""
    }
    set direction [dict get $figures direction]
    if {$index ne "" && $open_bus eq ""} {
      lappend lines "    bus(\"$base\") \{" "      bus_type : $base;" "      direction : $direction;"
      set open_bus $base
    }
    set indent [expr {$index eq "" ? "    " : "      "}]
    lappend lines "${indent}pin(\"$name\") \{" "$indent  direction : $direction;" \
      "$indent  capacitance : [format %.4f [lindex [dict get $figures capacitance] $load_index]];"

    if {$direction eq "output" && [dict exists $figures arcs]} {
      lappend lines "$indent  timing() \{" "$indent    related_pin : \"clk\";" "$indent    timing_type : rising_edge;"
      foreach edge {rise fall} {
        set delays {}
        set slews {}
        foreach clock_slew $clock_slews {
          lappend delays [lmap load $output_loads { lindex [dict get $figures arcs $clock_slew $load $side $edge] 0 }]
          lappend slews [lmap load $output_loads { lindex [dict get $figures arcs $clock_slew $load $side $edge] 1 }]
        }
        lappend lines [liberty_table "$indent    " cell_$edge output_template {} $delays]
        lappend lines [liberty_table "$indent    " ${edge}_transition output_template {} $slews]
      }
      lappend lines "$indent  \}"
    }

    if {$direction eq "input" && [dict exists $figures arcs]} {
      foreach {type key} {setup_rising latest hold_rising earliest} {
        if {![dict exists $figures arcs [lindex $clock_slews 0] [lindex $data_slews 0] $key]} {
          continue
        }
        lappend lines "$indent  timing() \{" "$indent    related_pin : \"clk\";" "$indent    timing_type : $type;"
        foreach edge {rise fall} {
          set rows {}
          foreach data_slew $data_slews {
            lappend rows [lmap clock_slew $clock_slews {
              set allowed [dict get $figures arcs $clock_slew $data_slew $key $edge]
              expr {$key eq "latest" ? $period - $setup_margin - $allowed : $allowed - $hold_margin}
            }]
          }
          lappend lines [liberty_table "$indent    " ${edge}_constraint check_template {} $rows]
        }
        lappend lines "$indent  \}"
      }
    }
    lappend lines "$indent\}"
  }
  if {$open_bus ne ""} {
    lappend lines "    \}"
  }
  lappend lines "  \}" "\}"

  set output [open $file w]
  puts $output [join $lines \n]
  close $output
}
