#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIED = ["Makefile", "flow", "scripts", "rtl", "constraints", "eco"]

parser = argparse.ArgumentParser(description="make with stand-in tools over a copy of the checkout")
parser.add_argument("--stamp", type=Path, default=ROOT / "scripts/stamp.py",
                    help="the stamp script to test")
parser.add_argument("--work", type=Path, default=ROOT / "build/stamp_test")
arguments = parser.parse_args()
arguments.work = arguments.work.resolve()

project = arguments.work / "project"
log = arguments.work / "steps.log"
shutil.rmtree(arguments.work, ignore_errors=True)
for name in COPIED:
    source = ROOT / name
    if source.is_dir():
        shutil.copytree(source, project / name, ignore=shutil.ignore_patterns("__pycache__"))
    else:
        project.mkdir(parents=True, exist_ok=True)
        shutil.copy(source, project / name)
shutil.copy(arguments.stamp, project / "scripts/stamp.py")
(project / "scripts/stamp.py").chmod(0o755)

tool = ROOT / "tests/stand_in_tool.py"
environment = dict(os.environ, STAND_IN_LOG=str(log))
for name in ["PROJECT_HOME", "MAKEFLAGS", "MFLAGS", "MAKELEVEL", "FLOW_VARIANT", "ROUTE_VARIANT"]:
    environment.pop(name, None)

failures = []


def make(*targets):
    log.unlink(missing_ok=True)
    command = ["make", "--no-print-directory", "-C", str(project), *targets, "NUM_CORES=1",
               f"OPENROAD_EXE={tool}", f"YOSYS_EXE={tool}", f"KLAYOUT_CMD={tool}"]
    run = subprocess.run(command, env=environment, capture_output=True, text=True)
    (arguments.work / "make.log").open("a").write(run.stdout + run.stderr)
    if run.returncode:
        print(run.stdout[-3000:] + run.stderr[-3000:])
        sys.exit(f"FAIL: make {' '.join(targets)} stopped with code {run.returncode}")
    return set(log.read_text().split()) if log.exists() else set()


def expect(case, ran, wanted):
    if ran == wanted:
        print(f"ok: {case}: {len(ran)} steps ran")
        return
    failures.append(case)
    print(f"FAIL: {case}: ran {' '.join(sorted(ran)) or 'nothing'}; "
          f"expected {' '.join(sorted(wanted)) or 'nothing'}")


# a new checkout: every file gets a new date, its content stays
def checkout():
    time.sleep(0.01)
    for path in project.rglob("*"):
        if path.is_file() and "build" not in path.relative_to(project).parts:
            path.touch()


def edit(name, text):
    with open(project / name, "a") as stream:
        stream.write(text)


def replace(name, old, new):
    path = project / name
    text = path.read_text()
    if old not in text:
        sys.exit(f"FAIL: {name} does not contain {old}")
    path.write_text(text.replace(old, new))


SYNTH = {"base/" + step for step in ["1_1_yosys_canonicalize", "1_2_yosys", "1_synth"]}
FLOORPLAN = {"base/" + step for step in ["2_1_floorplan", "2_2_floorplan_macro"]}
GRID = {"base/2_3_floorplan_tapcell", "base/2_4_floorplan_pdn"}
PLACE = {"base/" + step for step in ["3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp",
                                     "3_4_place_resized", "3_5_place_dp"]}
FINISH = ["6_1_fill", "6_report", "6_1_merged"]
ROUTE = {"route/" + step for step in ["4_1_cts", "5_1_grt", "5_2_route", "5_3_fillcell"] + FINISH}
ECO = {"eco/" + step for step in ["eco", "5_2_route", "5_3_fillcell"] + FINISH}
EVERY = SYNTH | FLOORPLAN | GRID | PLACE | ROUTE | ECO

expect("empty build folder", make("gds", "eco"), EVERY)

checkout()
expect("new checkout", make("gds", "eco"), set())

checkout()
edit("rtl/idu_length.v", "// length decode\n")
expect("RTL comment, synthesis", make("synth"), SYNTH)
expect("RTL comment, later stages", make("gds", "eco"), EVERY - SYNTH)

checkout()
expect("grid script touched", make("floorplan"), set())
edit("flow/pdn.tcl", "# power grid\n")
expect("grid script changed", make("floorplan"), GRID)
expect("grid script changed, later stages", make("gds", "eco"), PLACE | ROUTE | ECO)

replace("flow/config.mk", "PLACE_DENSITY = 0.60", "PLACE_DENSITY = 0.62")
expect("placement setting changed", make("place"), PLACE)
expect("placement setting changed, later stages", make("gds", "eco"), ROUTE | ECO)

checkout()
edit("flow/eco.tcl", "# repair\n")
expect("ECO script changed", make("gds", "eco"), ECO)

shutil.rmtree(project / "build/flow/stamps")
(project / "flow/detail_place.tcl").touch()
expect("no stamps, placement hook newer", make("place"), {"base/3_5_place_dp"})
checkout()
expect("no stamps, then a new checkout", make("gds", "eco"), ROUTE | ECO)

shutil.rmtree(project / "build/flow/stamps")
(project / "build/flow/settings").mkdir()
(project / "build/flow/settings/2_1_floorplan.odb").write_text("export CORE_UTILIZATION = 50\n")
expect("no stamps, floorplan settings of the earlier scheme differ", make("place"),
       FLOORPLAN | GRID | PLACE)

if failures:
    print(f"STAMP TEST FAIL: {len(failures)} of the cases")
    sys.exit(1)
print("STAMP TEST PASS")
