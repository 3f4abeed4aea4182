include = ["signoff/idu.limits.toml", "signoff/idu.sources.toml"]
design = "design.json"

# the back-end variant whose database is judged (make's ROUTE_VARIANT)
[vars]
variant = "route"

[files]
synth = "build/flow/results/asap7/idu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/idu/$variant/6_final.odb"
gds = "build/flow/results/asap7/idu/$variant/6_final.gds"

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
model = ["models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement, so the RTL has scan_out tied low and scan_in unread"

[[fault]]
patch = "tests/faults/macro_stuck_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lane_2_bank_1_stuck_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lock_rule_lane_3_old.patch"
fails = "bench"

[[fault]]
name = "reset_lost_valid"
patch = "tests/faults/reset_lost_valid.patch"
command = "scripts/reset_sim.sh"
says = "RESET FAIL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock-gate branch to another; they are open only while the clock is low and hold the shifted bit across the branch skew"

[[allow]]
what = "constant_output"
names = ["hop_flags[6]", "hop_flags[10]", "hop_flags[14]"]
reason = "flag 2 marks the first instruction of a stream, which always opens a group in lane 0, so lanes 1 to 3 present it as 0"
