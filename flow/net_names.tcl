# a net named like an instance makes the Verilog netlist unreadable, so such a net is renamed
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
utl::info FLW 975 "Renamed $renamed nets that shared a name with an instance."
