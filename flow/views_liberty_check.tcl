set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
source $views/work/ports.tcl
source $views/work/timing_$corner.tcl
source [file join [file dirname [info script]] views_ports.tcl]

read_liberty $views/idu_$corner.lib
set cell [sta::find_liberty_cell idu]
if {$cell eq "NULL" || [[$cell liberty_library] name] ne "idu_$corner"} {
  error "idu_$corner.lib holds no cell idu in library idu_$corner"
}

# every signal port of the block, with its direction
set misses 0
foreach port $ports {
  lassign $port name direction
  set pin [$cell find_liberty_port $name]
  if {$pin eq "NULL"} {
    puts "miss: the model has no pin $name"
    incr misses
  } elseif {[sta::liberty_port_direction $pin] ne $direction} {
    puts "miss: $name is [sta::liberty_port_direction $pin] in the model, $direction in the block"
    incr misses
  }
}
if {$misses} {
  error "idu_$corner.lib: $misses of [llength $ports] ports missing or turned"
}

# the model alone under the functional constraints, with the budgets counted from the clock edge
# at its pin; the clock is propagated, since with an ideal clock OpenSTA takes the model's clock
# tree out of its arcs
read_verilog $views/work/idu_top.v
link_design idu_top
source $views/work/func_views.sdc
source $views/work/func_loads.sdc
if {$outside ne "-clock clk"} {
  error "the port budgets count from $outside, expected the clock edge at clk"
}
set_propagated_clock [all_clocks]
set model [port_timing]
unset_timing_derate
set bare [port_timing]

# comparison with the routed block, in ps after the clock edge at clk; model: as a top times it
# with the same derates, bare: without derates, block and sign-off: the routed block without and
# with the input drivers of the constraints
set lines [list [format "%-38s %9s %9s %9s %9s %9s" $corner model bare block sign-off model-so]]
foreach {key label} {
  {fetch_ready max} "fetch_ready, latest arrival"
  {fetch_ready min} "fetch_ready, earliest arrival"
  {hop_op[0] max} "hop_op[0], latest arrival"
  {hop_op[0] min} "hop_op[0], earliest arrival"
  {fetch_data latest} "fetch_data, latest arrival allowed"
  {fetch_data earliest} "fetch_data, earliest arrival allowed"
} {
  set values [list [dict get $model {*}$key] [dict get $bare {*}$key] \
    [dict get $timing block {*}$key] [dict get $timing signoff {*}$key]]
  lappend lines [format "%-38s %9.1f %9.1f %9.1f %9.1f %9.1f" $label {*}$values \
    [expr {[lindex $values 0] - [lindex $values 3]}]]
}
foreach {column values} [list model $model block [dict get $timing block] sign-off [dict get $timing signoff]] {
  lappend lines "worst fetch_data bits, $column: [dict get $values fetch_data latest_bit] for setup,\
    [dict get $values fetch_data earliest_bit] for hold"
}

# clock tree of the model against the block's latency without derate
set file [open $views/idu_$corner.lib]
set text [read $file]
close $file
set pattern {_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
foreach side {min max} {
  if {![regexp $side$pattern $text -> tree($side)]} {
    error "idu_$corner.lib gives clk no ${side}_clock_tree_path"
  }
}
lappend lines [format "clock tree in the model: %.1f to %.1f ps" $tree(min) $tree(max)]
dict for {kind values} [dict get $timing latency] {
  lassign $values count least mean most
  lappend lines [format "clock latency of %d %s in the block: min %.1f, mean %.1f, max %.1f ps" \
    $count $kind $least $mean $most]
}

set report [open $views/reports/ports_$corner.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
