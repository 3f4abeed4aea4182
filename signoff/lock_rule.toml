include = ["signoff/idu.limits.toml", "signoff/idu.sources.toml"]
name = "idu-lock-rule"

# written by eco/lock_rule_copy.sh, which must run first
design = "build/lock_rule/src/design.json"

[vars]
variant = "lock_rule"

[files]
synth = "build/flow/results/asap7/idu/lock_rule_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/idu/$variant/6_final.odb"
gds = "build/flow/results/asap7/idu/$variant/6_final.gds"

# release 1.3's database after the threshold-voltage swap, as make rebuilds it
[frozen]
start = "build/flow/results/asap7/idu/vt/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/lock_rule/src/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement, so the RTL has scan_out tied low and scan_in unread"

# faults of release 1.3, planted in the checkout and carried into the copy by its script
[[fault]]
patch = "tests/faults/macro_stuck_bit.patch"
build = "eco/lock_rule_copy.sh"
fails = "bench"

[[fault]]
patch = "tests/faults/lane_2_bank_1_stuck_bit.patch"
build = "eco/lock_rule_copy.sh"
fails = "bench"

[[fault]]
name = "reset_lost_valid"
patch = "tests/faults/reset_lost_valid.patch"
build = "eco/lock_rule_copy.sh"
command = "build/lock_rule/src/scripts/reset_sim.sh"
says = "RESET FAIL"

# the old lock rule in the last lane, which only windows of four starts reach. The copy's cases are
# not tracked, and a fault's copy leaves out such files over 1 MB unless they are named here.
[[fault]]
patch = "tests/faults/lock_rule_lane_3_old.patch"
needs = ["build/lock_rule/src/tests/cases/*.hex"]
fails = "bench"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock-gate branch to another; they are open only while the clock is low and hold the shifted bit across the branch skew"

[[allow]]
what = "constant_output"
names = ["hop_flags[6]", "hop_flags[10]", "hop_flags[14]"]
reason = "flag 2 marks the first instruction of a stream, which always opens a group in lane 0, so lanes 1 to 3 present it as 0"

# the ECO's own targets: release 1.3 measured setup +11.1 ps at SS and hold +9.7 ps at FF
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 100

[[goal]]
figure = "setup_slack_ns"
min = 0.0091
max = 0.0131

[[goal]]
figure = "hold_slack_ns"
min = 0.0077
max = 0.0117
