set views $::env(VIEWS_DIR)
source $views/work/ports.tcl

# feed points of the IR check
set file [open $views/work/idu.sources.toml]
set sources {}
set rail ""
foreach line [split [read $file] \n] {
  if {[regexp {^sources\.(\w+) = \[$} $line -> rail]} {
    dict set sources $rail {}
  } elseif {[regexp {^\s*\["(\w+)", ([-0-9.]+), ([-0-9.]+)\],?$} $line -> layer x y] && $rail ne ""} {
    dict lappend sources $rail [list $layer $x $y]
  } elseif {[regexp {^\]$} $line]} {
    set rail ""
  } elseif {![regexp {^(#.*|\[power\]|)$} $line]} {
    close $file
    error "idu.sources.toml: unread line: $line"
  }
}
close $file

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

  # every M9 strap of the rail is a pin shape, and every feed point of the IR check lies on one
  set shapes [lmap box $boxes { lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} } }]
  set strap_count 0
  foreach strap $straps {
    if {[lindex $strap 0] ne $name} {
      continue
    }
    incr strap_count
    set found 0
    foreach shape $shapes {
      set equal 1
      foreach value [lrange $strap 1 end] edge $shape {
        set equal [expr {$equal && abs($value - $edge) < 1e-6}]
      }
      set found [expr {$found || $equal}]
    }
    if {!$found} {
      puts "miss: the M9 strap of $name at [lrange $strap 1 end] um is no pin shape"
      incr misses
    }
  }
  if {!$strap_count} {
    puts "miss: the database gave $name no M9 strap"
    incr misses
  }
  if {![dict exists $sources $name] || ![llength [dict get $sources $name]]} {
    puts "miss: the IR check has no feed point of $name"
    incr misses
    continue
  }
  set fed 0
  foreach point [dict get $sources $name] {
    lassign $point layer x y
    set inside 0
    foreach shape $shapes {
      lassign $shape left bottom right top
      set inside [expr {$inside || ($layer eq "M9" && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top)}]
    }
    if {$inside} {
      incr fed
    } else {
      puts "miss: the feed point of $name at $x, $y um on $layer lies on no pin shape"
      incr misses
    }
  }
  utl::info FLW 1111 "$name: $strap_count M9 straps, $fed of [llength [dict get $sources $name]] feed points on a pin shape."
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
