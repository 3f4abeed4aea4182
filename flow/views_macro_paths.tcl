set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
source $views/work/libraries.tcl

foreach library $libraries($corner) {
  read_liberty $library
}
read_verilog $views/idu.v
link_design idu
read_spef $views/idu_$corner.spef
set ::clock_tree_built 1
source $views/work/func_views.sdc
source $views/work/func_loads.sdc
set_propagated_clock [all_clocks]

# worst paths into the macros' inputs and out of their read data, with sign-off's parasitics
set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
if {[llength $macros] != 16} {
  error "idu.v holds [llength $macros] macros fakeram_256x128, expected 16"
}
set macro_inputs {}
set macro_outputs {}
foreach pin [get_pins -of_objects $macros] {
  if {[get_property $pin lib_pin_name] eq "clk"} {
    continue
  }
  if {[sta::pin_direction $pin] eq "input"} {
    lappend macro_inputs $pin
  } else {
    lappend macro_outputs $pin
  }
}

set lines {}
foreach {label option pins} [list "register to macro input" -to $macro_inputs \
  "macro read data onward" -through $macro_outputs] {
  foreach side {max min} {
    set path [lindex [find_timing_paths $option $pins -path_delay $side] 0]
    if {$path eq ""} {
      error "no $side path for $label"
    }
    set points [get_property $path points]
    lappend lines [format "%s, %s: slack %.1f ps, %s to %s" $label [expr {$side eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [$path slack]] [get_full_name [get_property [lindex $points 0] pin]] \
      [get_full_name [get_property [lindex $points end] pin]]]
  }
}

set report [open $views/reports/macro_paths_$corner.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
