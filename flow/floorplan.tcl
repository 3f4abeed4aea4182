source [file join [file dirname [info script]] scan_swap.tcl]

# the flow leaves the scan enable free, so that repair buffers its net and times the shift
# paths too; sign-off holds it in each mode by case analysis
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core from the scanned netlist
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_master $master
  } else {
    set cell_area [expr {$cell_area + [$master getArea] / double($dbu * $dbu)}]
  }
}
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set site_width 0.054
set row_height 0.27
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# the die is 1:1.3, so solve (w - 2m)(1.3w - 2m) = core area for its width
set b [expr {2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_width [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set core_width [expr {round(($die_width - 2 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set core_height [expr {round(($aspect * $die_width - 2 * $margin) / $row_height) * $row_height}]

# the outline is fixed at RTL freeze, and later netlists keep it
if {[info exists ::env(FROZEN_CORE)]} {
  lassign $::env(FROZEN_CORE) core_width core_height
  set die_width [expr {$core_width + 2 * $margin}]
}
set die_height [expr {$core_height + 2 * $margin}]
utl::info FLW 910 [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um." \
  $cell_area $macro_area $core_width $core_height]

# the flow sized a first core before the scan swap and without the macros, so the core is
# made again from the scanned cells and the macros
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# macro pairs
# each lane owns two pairs of banks; even lanes stand in the west half and odd lanes in the east
# half, and each half gives the first half of its pairs to the north row, so that four lanes
# take one quadrant each
foreach inst $macros {
  if {![regexp {lane\D*(\d+).*bank\D*(\d+)} [$inst getName] -> lane bank]} {
    utl::error FLW 913 "Cannot tell lane and bank of macro [$inst getName]."
  }
  dict set lane_banks $lane $bank $inst
}
set lanes [dict size $lane_banks]
set halves {west {} east {}}
foreach lane [lsort -integer [dict keys $lane_banks]] {
  if {[lsort -integer [dict keys [dict get $lane_banks $lane]]] ne {0 1 2 3}} {
    utl::error FLW 911 "Lane $lane has banks [dict keys [dict get $lane_banks $lane]], expected 0 to 3."
  }
  foreach pair {0 1} {
    dict lappend halves [expr {$lane % 2 ? "east" : "west"}] \
      [list [dict get $lane_banks $lane [expr {2 * $pair}]] [dict get $lane_banks $lane [expr {2 * $pair + 1}]]]
  }
}
set channel 6.0
set middle_gap 8.0
set east_strip 20.0
set pair_width [expr {2 * $macro_width + $channel}]
foreach half {west east} {
  dict set columns $half [expr {([llength [dict get $halves $half]] + 1) / 2}]
}
set row_width [expr {([dict get $columns west] + [dict get $columns east]) * $pair_width + $middle_gap}]
set west_strip [expr {floor(($core_width - $row_width - $east_strip) / $site_width) * $site_width}]
if {$west_strip < 2.0} {
  utl::error FLW 912 [format "The macro rows need %.1f um, the core is %.1f um wide." \
    [expr {$row_width + $east_strip}] $core_width]
}
set gap_x [expr {$margin + $west_strip + [dict get $columns west] * $pair_width}]

# macro pins sit on the M4 tracks (0.048 um from 0.012 um), and the south row is mirrored in y
set track_pitch 0.048
set north_y [expr {floor(($margin + $core_height - $macro_height) / $track_pitch) * $track_pitch}]
set south_y [expr {ceil(($margin - $track_pitch / 2) / $track_pitch) * $track_pitch + $track_pitch / 2}]

# the pin edges of a pair face each other across its channel, and pairs stand back to back;
# read data sits at the low end of a macro, so the north row stands upright and the south row
# is mirrored, which turns every read port towards the middle band
foreach half {west east} {
  set half_x [expr {$half eq "west" ? $margin + $west_strip : $gap_x + $middle_gap}]
  set north_pairs [dict get $columns $half]
  set index 0
  foreach pair [dict get $halves $half] {
    lassign $pair west_macro east_macro
    if {$index < $north_pairs} {
      set x [expr {$half_x + $index * $pair_width}]
      set placements [list $west_macro $north_y MY $east_macro $north_y R0]
    } else {
      set x [expr {$half_x + ($index - $north_pairs) * $pair_width}]
      set placements [list $west_macro $south_y R180 $east_macro $south_y MX]
    }
    foreach {inst y orientation} $placements {
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
      set x [expr {$x + $macro_width + $channel}]
    }
    incr index
  }
}

# pins
proc place_edge_pins {names edge layer low high} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {($high - $low) / [llength $names]}]
  set position [expr {$low + $pitch / 2.0}]
  foreach name $names {
    switch $edge {
      west { set location [list 0 $position]; set size {0.096 0.024} }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $position]; set size {0.096 0.024} }
      south { set location [list $position 0]; set size {0.024 0.096} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# fetch and redirect in the middle of the west edge
# the dense-window count gathers all 128 data bits into the registers of its counts within the
# 690 ps that the input delay leaves, so the group stands at four M4 tracks a pin to keep that
# gather short
set band_low [expr {$south_y + $macro_height + 2.0}]
set band_high [expr {$north_y - 2.0}]
set west_pins [concat redir_valid [bus_bits redir_addr 48] fetch_ready fetch_valid fetch_type \
  [bus_bits fetch_addr 48] [bus_bits fetch_data 128]]
set west_span [expr {[llength $west_pins] * 4 * $track_pitch}]
set west_low [expr {($band_low + $band_high - $west_span) / 2.0}]
place_edge_pins $west_pins west M4 $west_low [expr {$west_low + $west_span}]

# host operations over the whole east edge, each lane beside its macros and the control bits
# in the middle
set lane_bits 128
set north_lanes [expr {($lanes + 1) / 2}]
set east_pins {}
for {set lane [expr {$lanes - 1}]} {$lane >= 0} {incr lane -1} {
  for {set bit [expr {($lane + 1) * $lane_bits - 1}]} {$bit >= $lane * $lane_bits} {incr bit -1} {
    lappend east_pins "hop_op\[$bit\]"
  }
  if {$lane == $north_lanes} {
    set east_pins [concat $east_pins hop_valid hop_type hop_ready [bus_bits hop_lane_valid $lanes] \
      [bus_bits hop_len [expr {4 * $lanes}]] [bus_bits hop_flags [expr {4 * $lanes}]]]
  }
}
place_edge_pins $east_pins east M4 $margin [expr {$margin + $core_height}]

# clock, reset and test in the middle gap of the south row
set south_pins [concat [bus_bits scan_in 8] scan_en rst_n clk [bus_bits scan_out 8]]
place_edge_pins $south_pins south M5 $gap_x [expr {$gap_x + $middle_gap}]

# fanout
# in route-5 two nets of over 100 loads, each driven by one BUFx10 that placement repair had
# inserted, broke the 0.32 ns slew limit at 131 pins on the routed wires, while the flow's own
# estimate kept them inside its 20% margin. A fanout limit makes repair split such nets whatever
# the estimate says. It is the flow's own design rule: the flow writes it into the SDC that each
# later stage reads, and the constraints that sign-off reads do not set it.
set_max_fanout 32 [current_design]
