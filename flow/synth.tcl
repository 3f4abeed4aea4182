# the RTL gates each pipeline register group through idu_clock_gate, with the test enable on
# scan_en, so no clock gates are inferred here

# ABC maps to LVT only, since it picks SLVT twins at will; SLVT is left to timing repair,
# which uses it on critical paths only
set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) *_ASAP7_75t_SL"

source $::env(SCRIPTS_DIR)/synth.tcl
