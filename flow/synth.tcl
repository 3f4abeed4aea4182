# the RTL gates each pipeline register group through idu_clock_gate, with the test enable on
# scan_en, so no clock gates are inferred here

# ABC maps to LVT only, since it picks SLVT twins at will; SLVT is left to timing repair,
# which uses it on critical paths only
set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) *_ASAP7_75t_SL"

# fetch_ready
# fetch_ready is formed in its own cycle from the predecode, marker and credit registers and has to
# leave 560 ps before the edge, which ABC cannot see: it takes every output as due at the clock period
# and maps this cone for area. The cone is mapped first, alone and for delay.
proc abc {args} {
  set delay_args [lreplace $args [lsearch -exact $args -script] [expr {[lsearch -exact $args -script] + 1}] \
    -script $::env(PROJECT_HOME)/flow/abc_delay.script]
  set registers DFFHQNx1_ASAP7_75t_L,DFFHQNx2_ASAP7_75t_L,DFFHQNx3_ASAP7_75t_L,ICGx1_ASAP7_75t_L

  select -set fetch_ready_cone w:fetch_ready %ci*:-$registers t:\$_*_ %i
  select -assert-min 1000 @fetch_ready_cone
  yosys abc {*}$delay_args @fetch_ready_cone

  select -clear
  yosys abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
