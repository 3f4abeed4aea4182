# latest arrival at a pin in one corner, in ps, or empty where the pin has none
proc clock_arrival {pin_name corner} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner " [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  return $arrival
}

# latest clock arrival of every flip-flop in one corner, by instance
proc register_arrivals {corner} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set arrival [clock_arrival "[$inst getName]/CLK" $corner]
    if {$arrival ne ""} {
      dict set arrivals $inst $arrival
    }
  }
  return $arrivals
}

# setup at the slow corner and hold at the fast corner, with the worst paths of each
proc timing_report {report} {
  report_worst_slack -max -digits 3 > $report
  report_tns -max -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
}

# a buffer in front of the clock pin of one instance, placed on it, which delays that pin alone
proc clock_buffer_before {inst master name} {
  set block [ord::get_db_block]
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  $clock_pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $clock_pin connect $delayed
  return $buffer
}
