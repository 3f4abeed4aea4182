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
    dict set row_bottom north [expr {[$box yMin] / double($dbu)}]
  } else {
    dict set row_bottom south [expr {[$box yMin] / double($dbu)}]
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
set strap_width 0.96
set strap_spacing 0.5
set strap_offset [expr {fmod($first - ($strap_width + $strap_spacing) / 2.0 - $core_x, $pitch)}]
utl::info FLW 921 [format "M9 straps every %.3f um from %.3f um." $pitch $strap_offset]

define_pdn_grid -name core -voltage_domains CORE -pins {M9} -starts_with GROUND

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# M8 runs parallel to the rails, so each strap stays narrow and centred on a rail of its own net;
# a wider one would cover the other net's rails and cut them off from M9, and the rail beneath
# joins the strap directly; the VDD strap stands 19 rows above the VSS strap, over a VDD rail
set m8_width 0.36
set m8_spacing 4.77
set m8_pitch 10.8
set m8_offset 2.7
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset
add_pdn_connect -grid core -layers {M2 M8} -max_columns 2

# M9 ties the rails and the M8 straps together; it runs to the die edge so that the rail on the
# core's top edge gets its via stack, which a strap ending at the core cannot hold
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $pitch -extend_to_boundary \
  -offset $strap_offset
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros through their M4 supply stripes, with M8 continued over them in step with the core
foreach {row orientations} {north {R0 MY} south {MX R180}} {
  set row_y [dict get $row_bottom $row]
  set offset [expr {fmod([$core yMin] / double($dbu) + $m8_offset - $row_y + 100 * $m8_pitch, $m8_pitch)}]
  define_pdn_grid -name macros_$row -voltage_domains CORE -macro -cells fakeram_256x128 \
    -orient $orientations -halo {0 0 0 0} -starts_with GROUND
  add_pdn_stripe -grid macros_$row -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
    -offset $offset
  add_pdn_connect -grid macros_$row -layers {M4 M9} -max_columns 2
  add_pdn_connect -grid macros_$row -layers {M8 M9} -cut_pitch 0.114
}
