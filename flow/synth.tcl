# the RTL gates each pipeline register group through idu_clock_gate, with the test enable on
# scan_en, so no clock gates are inferred here

# ABC maps to LVT only, since it picks SLVT twins at will; SLVT is left to timing repair,
# which uses it on critical paths only
set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) *_ASAP7_75t_SL"

# fetch link accept
# The dense-window count and the bounds that refute it take a window that arrives 560 ps into the
# cycle into the registers of its counts, which form the dense flag in the next cycle. ABC sees every
# input at time zero, so the count and the bounds are mapped first, each alone and for delay, and then
# the cone of the credit and ready registers. The selections follow whole wires.
proc abc {args} {
  set delay_args [lreplace $args [lsearch -exact $args -script] [expr {[lsearch -exact $args -script] + 1}] \
    -script $::env(PROJECT_HOME)/flow/abc_delay.script]
  set registers DFFHQNx1_ASAP7_75t_L,DFFHQNx2_ASAP7_75t_L,DFFHQNx3_ASAP7_75t_L,ICGx1_ASAP7_75t_L

  select -set fetch_count w:u_fetch.nine %ci*:-$registers t:\$_*_ %i
  select -assert-min 200 @fetch_count
  yosys abc {*}$delay_args @fetch_count

  select -set fetch_bounds c:u_fetch.cost_taken* c:u_fetch.tail_taken* c:u_fetch.pair_low_taken* \
    c:u_fetch.pair_high_taken* c:u_fetch.dense_candidate* \
    %ci1:-DFFHQNx1_ASAP7_75t_L\[CLK\] %ci*:-$registers t:\$_*_ %i
  select -assert-min 200 @fetch_bounds
  yosys abc {*}$delay_args @fetch_bounds

  select -set fetch_accept c:u_fetch.credit*\$_SDFF_* c:u_fetch.ready_*_taken\$_SDFF_* \
    %ci1:-DFFHQNx1_ASAP7_75t_L\[CLK\] %ci*:-$registers t:\$_*_ %i
  select -assert-min 100 @fetch_accept
  select -assert-max 3000 @fetch_accept
  yosys abc {*}$delay_args @fetch_accept

  select -clear
  yosys abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
