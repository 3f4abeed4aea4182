add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]

# strap pitch from the macro channels
# the rows in each channel are only 2 um wide, so a VSS and a VDD strap must both stand over
# every channel; the pitch is fitted so that one pair lands on each channel and the middle gap
set north_row {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
    lappend north_row [list [$box xMin] [$box xMax]]
  }
}
set north_row [lsort -integer -index 0 $north_row]
set channels {}
foreach left [lrange $north_row 0 end-1] right [lrange $north_row 1 end] {
  set gap [expr {([lindex $right 0] - [lindex $left 1]) / double($dbu)}]
  if {$gap > 1.0 && $gap < 7.0} {
    lappend channels [expr {([lindex $right 0] + [lindex $left 1]) / 2.0 / $dbu}]
  }
}
set nominal_pitch 8.0
set first [lindex $channels 0]
set numerator 0.0
set denominator 0.0
foreach center $channels {
  set steps [expr {round(($center - $first) / $nominal_pitch)}]
  set numerator [expr {$numerator + $steps * ($center - $first)}]
  set denominator [expr {$denominator + $steps * $steps}]
}
set pitch [expr {round(1000.0 * $numerator / $denominator) / 1000.0}]
foreach center $channels {
  set miss [expr {abs(fmod($center - $first + $pitch / 2.0, $pitch) - $pitch / 2.0)}]
  if {$miss > 0.25} {
    utl::error FLW 920 [format "Channel at %.2f um misses the strap pitch %.3f um by %.2f um." \
      $center $pitch $miss]
  }
}
set strap_width 1.9
set strap_spacing 0.5
set strap_offset [expr {fmod($first - ($strap_width + $strap_spacing) / 2.0 - $core_x, $pitch)}]
utl::info FLW 921 [format "M9 straps every %.3f um from %.3f um." $pitch $strap_offset]

define_pdn_grid -name core -voltage_domains CORE -pins {M9} -starts_with GROUND

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# M8 over the rails is drawn after the generator, by flow/pdn_m8.tcl: a strap that the generator
# lays over a rail takes the rail's via stacks away

# M9 joins every rail by a via stack where it crosses one of its net; it runs to the die edge so
# that the rail on the core's top edge gets its stack, which a strap ending at the core cannot
# hold
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $pitch -extend_to_boundary \
  -offset $strap_offset
# the stacks' cuts from V6 up stand 0.114 um apart: arrays at the default pitch break the V6
# spacing of 45 nm
set cut_pitch 0.114
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch $cut_pitch

# a second pair of M9 straps, 1 um wide, in each gap between the pairs above: most current of a
# macro climbs the M9 straps over it from the middle band, unless a feed point lies on one of
# them, and these straps share it. flow/pdn_m8.tcl draws them, with a cut to every M8 strip of
# their net that they cross and no via stack below M8, so that they take no track on the signal
# layers; the generator can't lay a strap without a stack. Here go their centres.
set ::spreading_strap_width 1.0
set spreading_half [expr {$::spreading_strap_width / 2.0}]
set spreading_gap [expr {($pitch - 2 * $strap_width - 2 * $::spreading_strap_width \
  - 2 * $strap_spacing) / 2.0}]
if {$spreading_gap < $strap_spacing} {
  utl::error FLW 922 [format "The spreading straps leave only %.3f um to the supply straps." \
    $spreading_gap]
}
set spreading_first [expr {$core_x + $strap_offset + 1.5 * $strap_width + $strap_spacing \
  + $spreading_gap + $spreading_half - $pitch}]
set core_right [expr {[$core xMax] / double($dbu)}]
set ::spreading_straps {}
for {set x $spreading_first} {$x < $core_right} {set x [expr {$x + $pitch}]} {
  set vdd_x [expr {$x + $::spreading_strap_width + $strap_spacing}]
  foreach net_name {VSS VDD} center [list $x $vdd_x] {
    if {$center - $spreading_half > $core_x && $center + $spreading_half < $core_right} {
      lappend ::spreading_straps [list $net_name $center]
    }
  }
}

# macros through their M4 supply stripes, where an M9 strap of the stripe's net crosses it; the
# M8 over them is drawn after the generator too
foreach {row orientations} {north {R0 MY} south {MX R180}} {
  define_pdn_grid -name macros_$row -voltage_domains CORE -macro -cells fakeram_256x128 \
    -orient $orientations -halo {0 0 0 0} -starts_with GROUND
  add_pdn_connect -grid macros_$row -layers {M4 M9} -max_columns 2 -cut_pitch $cut_pitch
}
