include = ["signoff/idu.limits.toml", "signoff/idu.sources.toml"]
name = "idu-held-group"

# written by eco/held_group_copy.sh, which must run first
design = "build/held_group/src/design.json"

[vars]
variant = "held_group"

[files]
synth = "build/flow/results/asap7/idu/held_group_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/idu/$variant/6_final.odb"
gds = "build/flow/results/asap7/idu/$variant/6_final.gds"

# release 1.7's database after the threshold-voltage swap, as make rebuilds it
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
model = ["build/held_group/src/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement, so the RTL has scan_out tied low and scan_in unread"

# faults of release 1.7, planted in the checkout and carried into the copy by its script
[[fault]]
patch = "tests/faults/macro_stuck_bit.patch"
build = "eco/held_group_copy.sh"
fails = "bench"

[[fault]]
patch = "tests/faults/lane_2_bank_1_stuck_bit.patch"
build = "eco/held_group_copy.sh"
fails = "bench"

[[fault]]
patch = "tests/faults/lock_rule_lane_3_old.patch"
build = "eco/held_group_copy.sh"
fails = "bench"

[[fault]]
name = "reset_lost_valid"
patch = "tests/faults/reset_lost_valid.patch"
build = "eco/held_group_copy.sh"
command = "build/held_group/src/scripts/reset_sim.sh"
says = "RESET FAIL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock-gate branch to another; they are open only while the clock is low and hold the shifted bit across the branch skew"

[[allow]]
what = "constant_output"
names = ["hop_flags[6]", "hop_flags[10]", "hop_flags[14]"]
reason = "flag 2 marks the first instruction of a stream, which always opens a group in lane 0, so lanes 1 to 3 present it as 0"

# the ECO's own targets: release 1.7 measured setup +10.3 ps at SS and hold +4.1 ps at FF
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
min = 0.0083
max = 0.0123

[[goal]]
figure = "hold_slack_ns"
min = 0.0021
max = 0.0061
