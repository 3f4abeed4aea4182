set views $::env(VIEWS_DIR)
source $views/work/ports.tcl

read_lef $::env(TECH_LEF)
read_lef $views/idu.lef

set master [[ord::get_db] findMaster idu]
if {$master eq "NULL"} {
  utl::error FLW 1105 "idu.lef defines no macro idu."
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set misses 0
if {abs(double($width) / $dbu - [lindex $outline 0]) > 1e-6 || abs(double($height) / $dbu - [lindex $outline 1]) > 1e-6} {
  puts "miss: idu.lef is [expr {double($width) / $dbu}] x [expr {double($height) / $dbu}] um, the die $outline"
  incr misses
}

# every signal port once, with one shape on a signal layer at the outline
foreach port $ports {
  lassign $port name direction
  set term [$master findMTerm $name]
  if {$term eq "NULL"} {
    puts "miss: $name has no pin"
    incr misses
    continue
  }
  set boxes [join [lmap pin [$term getMPins] { $pin getGeometry }]]
  set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
  set box [$term getBBox]
  if {[string tolower [$term getIoType]] ne $direction || [llength $layers] != 1
      || [lindex $layers 0] ni {M2 M3 M4 M5 M6 M7}
      || !([$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height)} {
    puts "miss: $name is [string tolower [$term getIoType]] on $layers at [$box xMin] [$box yMin], expected $direction on one signal layer at the outline"
    incr misses
  }
}

# supply pins on M9
foreach {name type} {VDD POWER VSS GROUND} {
  set term [$master findMTerm $name]
  if {$term eq "NULL" || [$term getSigType] ne $type} {
    puts "miss: no $type pin $name"
    incr misses
    continue
  }
  set boxes [join [lmap pin [$term getMPins] { $pin getGeometry }]]
  set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
  if {$layers ne "M9"} {
    puts "miss: $name has shapes on $layers, expected M9 alone"
    incr misses
  }
  utl::info FLW 1106 "$name: [llength $boxes] shapes on $layers."
}

set signals [llength [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]]
if {$signals != [llength $ports]} {
  puts "miss: idu.lef has $signals signal pins, the database [llength $ports]"
  incr misses
}
set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
utl::info FLW 1107 [format "idu.lef: %.3f x %.3f um, %d signal pins, obstructions on %s." \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $signals [join $blocked]]
if {$misses} {
  utl::error FLW 1108 "idu.lef: $misses findings."
}
