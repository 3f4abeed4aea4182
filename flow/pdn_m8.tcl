set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m8 [$tech findLayer M8]
set rail_half_width [expr {round(0.075 * $dbu)}]
set stripe_half_width [expr {round(0.1 * $dbu)}]
set shortest [expr {round(1.2 * $dbu)}]
set strip_boxes [dict create]

# M8 strips over the rails and the macros' supply stripes
# the grid generator can't lay M8 over a rail or stripe: over one of its own net it takes the via
# stacks to M9 away and joins the two by one via array at an end, and over one of the other net it
# blocks them. These strips are drawn once the stacks stand, each over the M8 landings of its own
# rail's or stripe's stacks, so they join M9 through them. Rail strips stand 0.12 um apart and
# stripe strips 0.184 um, at least the spacing of an edge under 0.5 um long.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set strips [odb::dbSWire_create $net ROUTED]

  set rails 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} {
        continue
      }
      if {[$box getWireShapeType] ne "FOLLOWPIN" || [$box xMax] - [$box xMin] < $shortest} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      odb::dbSBox_create $strips $m8 [$box xMin] [expr {$y - $rail_half_width}] [$box xMax] \
        [expr {$y + $rail_half_width}] STRIPE
      dict lappend strip_boxes $net_name [list [$box xMin] $y [$box xMax] $rail_half_width]
      incr rails
    }
  }

  set stripes 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set outline [$inst getBBox]
    set orientation [$inst getOrient]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry isVia] || [[$geometry getTechLayer] getName] ne "M4"} {
          continue
        }
        # the outline's corner and a mirror image in each axis cover the four orientations
        if {$orientation in {R0 MX}} {
          set x_min [expr {[$outline xMin] + [$geometry xMin]}]
          set x_max [expr {[$outline xMin] + [$geometry xMax]}]
        } elseif {$orientation in {MY R180}} {
          set x_min [expr {[$outline xMin] + $width - [$geometry xMax]}]
          set x_max [expr {[$outline xMin] + $width - [$geometry xMin]}]
        } else {
          utl::error FLW 925 \
            "[$inst getName] stands in $orientation, which the M8 strips don't handle."
        }
        if {$orientation in {R0 MY}} {
          set y [expr {[$outline yMin] + ([$geometry yMin] + [$geometry yMax]) / 2}]
        } else {
          set y [expr {[$outline yMin] + $height - ([$geometry yMin] + [$geometry yMax]) / 2}]
        }
        set bottom [expr {max($y - $stripe_half_width, [$outline yMin])}]
        set top [expr {min($y + $stripe_half_width, [$outline yMax])}]
        odb::dbSBox_create $strips $m8 $x_min $bottom $x_max $top STRIPE
        if {$top - $bottom == 2 * $stripe_half_width} {
          dict lappend strip_boxes $net_name [list $x_min $y $x_max $stripe_half_width]
        }
        incr stripes
      }
    }
  }

  if {!$rails || !$stripes} {
    utl::error FLW 923 "$net_name has $rails rails and $stripes macro stripes for the M8 strips."
  }
  utl::info FLW 924 "$rails M8 strips over the $net_name rails and $stripes over macro stripes."
}

# spreading straps
# die edge to die edge like the supply straps, with a row of cuts to each M8 strip of their net
# that they cross whole, and no stack below M8
if {![info exists ::spreading_straps] || ![llength $::spreading_straps]} {
  utl::error FLW 926 "flow/pdn.tcl has placed no spreading strap."
}
set m9 [$tech findLayer M9]
set v8 [$tech findLayer V8]
set die [$block getDieArea]
set half_strap [expr {round($::spreading_strap_width * $dbu / 2.0)}]
# cuts of 40 nm, 114 nm apart, at least 20 nm inside the strap
set cut [expr {round(0.04 * $dbu)}]
set cut_pitch [expr {round(0.114 * $dbu)}]
set cuts [expr {(2 * $half_strap - 2 * round(0.02 * $dbu) - $cut) / $cut_pitch + 1}]
set cut_span [expr {($cuts - 1) * $cut_pitch + $cut}]
foreach half_height [list $rail_half_width $stripe_half_width] {
  set via [odb::dbVia_create $block "idu_spreading_cut_[expr {2 * $half_height}]"]
  odb::dbBox_create $via $m8 [expr {-$half_strap}] [expr {-$half_height}] $half_strap $half_height
  odb::dbBox_create $via $m9 [expr {-$half_strap}] [expr {-$half_height}] $half_strap $half_height
  for {set column 0} {$column < $cuts} {incr column} {
    set left [expr {-$cut_span / 2 + $column * $cut_pitch}]
    odb::dbBox_create $via $v8 $left [expr {-$cut / 2}] [expr {$left + $cut}] [expr {$cut / 2}]
  }
  dict set cut_vias $half_height $via
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps [odb::dbSWire_create $net ROUTED]
  set joined 0
  set count 0
  foreach strap $::spreading_straps {
    lassign $strap strap_net center
    if {$strap_net ne $net_name} {
      continue
    }
    set x [expr {round($center * $dbu)}]
    odb::dbSBox_create $straps $m9 [expr {$x - $half_strap}] [$die yMin] [expr {$x + $half_strap}] \
      [$die yMax] STRIPE
    incr count
    foreach strip [dict get $strip_boxes $net_name] {
      lassign $strip x_min y x_max half_height
      if {$x_min <= $x - $half_strap && $x_max >= $x + $half_strap} {
        odb::dbSBox_create $straps [dict get $cut_vias $half_height] $x $y STRIPE
        incr joined
      }
    }
  }
  utl::info FLW 927 \
    "$count spreading straps of $net_name, joined to its M8 strips by $joined rows of cuts."
}
