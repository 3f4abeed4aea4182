#!/usr/bin/env python3
import os
import sys
from pathlib import Path

# files that the flow's make rules look for after a step, where they are more than its database
OUTPUTS = {
    "1_synth": ["1_synth.odb", "1_synth.sdc"],
    "2_1_floorplan": ["2_1_floorplan.odb", "2_1_floorplan.sdc"],
    "4_1_cts": ["4_1_cts.odb", "4_cts.sdc", "scan_chains.txt"],
    "5_1_grt": ["5_1_grt.odb", "5_1_grt.sdc"],
    "6_report": ["6_final.odb", "6_final.def", "6_final.v"],
}

arguments = sys.argv[1:]
if arguments in (["-V"], ["-v"]):
    print("stand-in 1.0")
    sys.exit(0)

results = Path(os.environ.get("RESULTS_DIR", "."))
step = None
written = []

if "-c" in arguments:
    script = Path(arguments[arguments.index("-c") + 1]).name
    step = "1_1_yosys_canonicalize" if script == "synth_canonicalize.tcl" else "1_2_yosys"
    written = [results / ("1_1_yosys_canonicalize.rtlil" if step.startswith("1_1") else "1_2_yosys.v")]
elif "-metrics" in arguments:
    step = Path(arguments[arguments.index("-metrics") + 1]).stem
    written = [results / name for name in OUTPUTS.get(step, [step + ".odb"])]
elif any(argument.startswith("out_file=") for argument in arguments):
    output = next(argument for argument in arguments if argument.startswith("out_file="))
    written = [Path(output.split("=", 1)[1])]
    step = written[0].stem
elif any(Path(argument).name == "eco.tcl" for argument in arguments):
    step = "eco"
    written = [results / "5_1_grt.odb", results / "5_1_grt.sdc"]

for path in written:
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(f"{step}\n")

if step and "STAND_IN_LOG" in os.environ:
    with open(os.environ["STAND_IN_LOG"], "a") as log:
        log.write(f"{results.name}/{step}\n")
