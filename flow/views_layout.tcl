set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)

set block [ord::get_db_block]
if {[$block getName] ne "idu"} {
  utl::error FLW 1101 "The database holds [$block getName], not idu."
}

# every M9 strap of a rail becomes a pin shape, the spreading straps too, since the IR check feeds
# each strap that runs under a pad; the shapes are added in this session only, the database on
# disk keeps its pins
set straps {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    utl::error FLW 1109 "$name has [llength $bterms] pins, expected one."
  }
  set bpin [lindex [[lindex $bterms 0] getBPins] 0]
  set pins {}
  foreach box [$bpin getBoxes] {
    lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set added 0
  set layer [[ord::get_db_tech] findLayer M9]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      set shape [list M9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend straps [list $name {*}[lrange $shape 1 end]]
      if {$shape ni $pins} {
        odb::dbBox_create $bpin $layer {*}[lrange $shape 1 end]
        lappend pins $shape
        incr added
      }
    }
  }
  utl::info FLW 1110 "$name: $added M9 straps added to the pin shapes."
}

# abstract, with each used layer blocked over the whole outline, since the top routes nothing
# across the block
write_abstract_lef -bloat_occupied_layers $views/idu.lef

# netlist with supply pins
# physical-only cells stay out, as in the final netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical $views/idu.pg.v

# signal ports and outline for the read-back checks
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [list [$bterm getName] [string tolower [$bterm getIoType]]]
  }
}
set ports [lsort -dictionary -index 0 $ports]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set output [open $views/work/ports.tcl w]
puts $output [list set ports $ports]
puts $output [list set outline [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]]
puts $output [list set straps [lmap strap $straps { list [lindex $strap 0] {*}[lmap value [lrange $strap 1 end] { expr {$value / double($dbu)} }] }]]
close $output

# top that holds the block alone, for timing the Liberty models
set buses {}
foreach port $ports {
  lassign $port name direction
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    set base $name
    set index -1
  }
  if {![dict exists $buses $base] || [lindex [dict get $buses $base] 1] < $index} {
    dict set buses $base [list $direction $index]
  }
}
set output [open $views/work/idu_top.v w]
puts $output "module idu_top ([join [dict keys $buses] {, }]);"
dict for {base port} $buses {
  lassign $port direction msb
  puts $output "  $direction [expr {$msb < 0 ? "" : "\[$msb:0\] "}]$base;"
}
puts $output "  idu u_idu ([join [lmap base [dict keys $buses] { string cat .$base ($base) }] {, }]);"
puts $output "endmodule"
close $output

# corner libraries for the OpenSTA sessions
set output [open $views/work/libraries.tcl w]
foreach {corner variable} {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} {
  puts $output [list set libraries($corner) [concat $::env($variable) $::env(ADDITIONAL_LIBS)]]
}
close $output

utl::info FLW 1102 "[llength $ports] signal ports, [llength $physical] physical-only masters left out."
