set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
source $views/work/ports.tcl
source $views/work/timing_$corner.tcl
source [file join [file dirname [info script]] views_ports.tcl]

# the cells for the input drivers of the constraints; the early model for the earliest arrivals
# and hold, the late one for the latest and setup
source $views/work/libraries.tcl
foreach library $libraries($corner) {
  read_liberty $library
}
read_liberty -max $views/idu_${corner}_late.lib
read_liberty -min $views/idu_${corner}_early.lib
foreach model {early late} {
  set library [sta::find_liberty idu_${corner}_$model]
  if {$library eq "NULL"} {
    error "idu_${corner}_$model.lib holds no library idu_${corner}_$model"
  }
  set cell [$library find_liberty_cell idu]
  if {$cell eq "NULL"} {
    error "idu_${corner}_$model.lib holds no cell idu"
  }

  # every signal port of the block, with its direction
  set misses 0
  foreach port $ports {
    lassign $port name direction
    set pin [$cell find_liberty_port $name]
    if {$pin eq "NULL"} {
      puts "miss: the $model model has no pin $name"
      incr misses
    } elseif {[sta::liberty_port_direction $pin] ne $direction} {
      puts "miss: $name is [sta::liberty_port_direction $pin] in the $model model, $direction in the block"
      incr misses
    }
  }
  if {$misses} {
    error "idu_${corner}_$model.lib: $misses of [llength $ports] ports missing or turned"
  }
}

# the models alone under the functional constraints, as a top reads them: the models hold the
# block's derates, so the top's own derates stop at the instance; the clock is propagated, since
# with an ideal clock OpenSTA takes the model's clock tree out of its arcs
read_verilog $views/work/idu_top.v
link_design idu_top
source $views/work/func_views.sdc
source $views/work/func_loads.sdc
if {$outside ne "-clock clk"} {
  error "the port budgets count from $outside, expected the clock edge at clk"
}
set_propagated_clock [all_clocks]
foreach side {early late} {
  set_timing_derate -$side -cell_delay 1.0 [get_cells u_idu]
  set_timing_derate -$side -cell_check 1.0 [get_cells u_idu]
}
set outputs [signal_pins output]
set inputs [signal_pins input]
set model [port_figures $outputs $inputs]
source $views/work/func_drivers.sdc
set model_drivers [port_figures $outputs $inputs]

# every figure of every port against the routed block: a later latest arrival, an earlier
# earliest arrival, an earlier latest allowed arrival and a later earliest allowed arrival are
# pessimistic; the model may be pessimistic by 10 ps and optimistic by 1 ps. With the input
# drivers the figures are reported only, since a driver in the top sees the model's input as one
# capacitance where the block has the net's resistance too.
set optimism 1.0
set pessimism 10.0
set misses {}
set outside {}
set worst {}
foreach {conditions block_figures model_figures} [list without [dict get $timing block] $model \
  with [dict get $timing signoff] $model_drivers] {
  foreach name [lsort -unique -dictionary [concat [dict keys $block_figures] [dict keys $model_figures]]] {
    set group [port_group $name]
    foreach {key sign} {max 1 min -1 latest -1 earliest 1} {
      foreach edge {rise fall} {
        set in_block [dict exists $block_figures $name $key $edge]
        set in_model [dict exists $model_figures $name $key $edge]
        if {!$in_block && !$in_model} {
          continue
        }
        if {$in_block != $in_model} {
          lappend misses "$name $key $edge: [expr {$in_block ? "only in the block" : "only in the model"}]"
          continue
        }
        set block_value [lindex [dict get $block_figures $name $key $edge] 0]
        set model_value [lindex [dict get $model_figures $name $key $edge] 0]
        set pessimistic [expr {$sign * ($model_value - $block_value)}]
        set line [format "%s %s %s, %s the input drivers: model %.1f, block %.1f ps" \
          $name $key $edge $conditions $model_value $block_value]
        if {$pessimistic < -$optimism || $pessimistic > $pessimism} {
          if {$conditions eq "without"} {
            lappend misses $line
          } else {
            lappend outside "note: $line"
          }
        }
        set entry "$conditions $group $key"
        if {![dict exists $worst $entry] || $pessimistic < [lindex [dict get $worst $entry] 0]} {
          dict set worst $entry [list $pessimistic $name $edge $model_value $block_value]
        }
        if {![dict exists $worst "$entry most"] || $pessimistic > [lindex [dict get $worst "$entry most"] 0]} {
          dict set worst "$entry most" [list $pessimistic $name $edge]
        }
      }
    }
  }
}

# clock tree of the models against the block's earliest and latest register arrival
set latency [dict get $timing latency]
set tree {}
foreach model {early late} {
  set file [open $views/idu_${corner}_$model.lib]
  set text [read $file]
  close $file
  foreach side {min max} {
    set pattern [string cat "timing_type : ${side}_clock_tree_path;" {\s*cell_rise\(clock_template\) \{\s*values\("([-0-9.]+)}]
    if {![regexp $pattern $text -> value]} {
      error "idu_${corner}_$model.lib gives clk no ${side}_clock_tree_path"
    }
    dict set tree $model $side $value
  }
}
set earliest [tcl::mathfunc::min {*}[lmap values [dict values $latency] { lindex $values 4 }]]
set latest [tcl::mathfunc::max {*}[lmap values [dict values $latency] { lindex $values 5 }]]
foreach model {early late} {
  foreach {side block_value} [list min $earliest max $latest] {
    set model_value [dict get $tree $model $side]
    if {abs($model_value - $block_value) > $optimism} {
      lappend misses [format "clk %s_clock_tree_path in the %s model: %.1f, block %.1f ps" $side $model $model_value $block_value]
    }
  }
}

set lines [list [format "%s: the models against the routed block, model - block in ps, positive is pessimistic" $corner]]
lappend lines [format "%-8s %-16s %-9s %10s %10s   %s" drivers ports figure worst most "worst port"]
foreach entry [lsort [dict keys $worst]] {
  if {[lindex $entry end] eq "most"} {
    continue
  }
  lassign $entry conditions group key
  lassign [dict get $worst $entry] pessimistic name edge model_value block_value
  lappend lines [format "%-8s %-16s %-9s %+10.1f %+10.1f   %s %s (model %.1f, block %.1f)" $conditions $group $key \
    $pessimistic [lindex [dict get $worst "$entry most"] 0] $name $edge $model_value $block_value]
}
lappend lines [format "clock tree in the models: min %.1f, max %.1f ps; block: earliest %.1f, latest %.1f ps" \
  [dict get $tree late min] [dict get $tree late max] $earliest $latest]
lappend lines "[llength $misses] figures outside -$optimism to +$pessimism ps without the input drivers,\
  [llength $outside] with them"
set report [open $views/reports/ports_$corner.txt w]
puts $report [join $lines \n]
puts $report [join [concat $misses $outside] \n]
close $report
puts [join $lines \n]
if {[llength $outside]} {
  puts [join [lrange $outside 0 19] \n]
}
if {[llength $misses]} {
  puts [join [lrange $misses 0 19] \n]
  error "idu_${corner}: [llength $misses] figures of the models outside the target"
}
