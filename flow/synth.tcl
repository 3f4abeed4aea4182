# the RTL gates each pipeline register group through idu_clock_gate, with the test enable on
# scan_en, so no clock gates are inferred here

# ABC maps to LVT only, since it picks SLVT twins at will; SLVT is left to timing repair,
# which uses it on critical paths only
set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) *_ASAP7_75t_SL"

# fetch link accept
# The dense-window count of a window that arrives 560 ps into the cycle goes into the dense register
# and the queue entries alone, but ABC sees every input at time zero and buried the count under the
# credit selection (22 cells, route-6). The count, the bounds that refute it, the logic after the count
# and the rest of the dense, credit and ready registers' cone are mapped first, each alone and for
# delay, so the count stays the last input of the dense register. The selections follow whole wires,
# so the queue entries' muxes of the link word come with the logic after the count.
proc abc {args} {
  set delay_args [lreplace $args [lsearch -exact $args -script] [expr {[lsearch -exact $args -script] + 1}] \
    -script $::env(PROJECT_HOME)/flow/abc_delay.script]
  set registers DFFHQNx1_ASAP7_75t_L,DFFHQNx2_ASAP7_75t_L,DFFHQNx3_ASAP7_75t_L,ICGx1_ASAP7_75t_L

  select -set fetch_count w:u_fetch.nine %ci*:-$registers t:\$_*_ %i
  select -assert-min 200 @fetch_count
  yosys abc {*}$delay_args @fetch_count

  select -set fetch_refuted w:u_fetch.refuted %ci*:-$registers t:\$_*_ %i
  select -assert-min 200 @fetch_refuted
  yosys abc {*}$delay_args @fetch_refuted

  select -set fetch_late w:u_fetch.nine %co*:-$registers t:\$_*_ %i
  select -assert-min 5 @fetch_late
  select -assert-max 600 @fetch_late
  yosys abc {*}$delay_args @fetch_late

  select -set fetch_accept c:u_fetch.credit*\$_SDFF_* c:u_fetch.ready_*_taken\$_SDFF_* \
    c:u_fetch.dense_taken\$_SDFF_* \
    %ci1:-DFFHQNx1_ASAP7_75t_L\[CLK\] %ci*:-$registers t:\$_*_ %i
  select -assert-min 100 @fetch_accept
  select -assert-max 3000 @fetch_accept
  yosys abc {*}$delay_args @fetch_accept

  select -clear
  yosys abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
