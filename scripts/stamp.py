#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys
import time
from pathlib import Path

DESIGN = "asap7/idu"

# result files of each stage in the order the flow writes them, which is the order their dates
# must keep. The route, ECO and swap variants share stage names, and a file a variant lacks is
# skipped.
RESULTS = {
    "1_synth.odb": ["clock_period.txt", "1_1_yosys_canonicalize.rtlil", "1_2_yosys.v",
                    "1_2_yosys.sdc", "1_synth.odb", "1_synth.sdc"],
    "2_1_floorplan.odb": ["2_1_floorplan.odb", "2_1_floorplan.sdc", "2_2_floorplan_macro.odb"],
    "2_4_floorplan_pdn.odb": ["2_3_floorplan_tapcell.odb", "2_4_floorplan_pdn.odb",
                              "2_floorplan.odb", "2_floorplan.sdc"],
    "3_3_place_gp.odb": ["3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "3_3_place_gp.odb"],
    "3_4_place_resized.odb": ["3_4_place_resized.odb"],
    "3_5_place_dp.odb": ["3_5_place_dp.odb", "3_place.odb", "3_place.sdc"],
    "4_cts.odb": ["3_place.sdc", "3_place.odb", "4_1_cts.odb", "4_cts.odb", "4_cts.sdc"],
    "5_route.odb": ["eco_start.odb", "eco_start.sdc", "vt_start.odb", "vt_start.sdc", "5_1_grt.odb", "5_1_grt.sdc",
                    "5_2_route.odb", "5_3_fillcell.odb", "5_route.sdc", "5_route.odb"],
    "6_final.gds": ["6_1_fill.odb", "6_1_fill.sdc", "6_final.sdc", "6_final.odb", "6_final.v",
                    "6_final.def", "6_1_merged.gds", "6_final.gds"],
}


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# same sections as the comments in config.mk: a comment line after a blank line names the
# section, and the lines before the first one belong to "design"
def settings(sections):
    wanted = set(sections.split())
    section = "design"
    previous = ""
    lines = []
    for line in Path("flow/config.mk").read_text().splitlines():
        if line.startswith("# ") and previous == "":
            section = line[2:]
        previous = line
        if not line.startswith("#") and line.split() and section in wanted:
            lines.append(line)
    return lines


class Stage:
    def __init__(self, work, key):
        self.key = key
        self.variant, self.name = key.split("/")
        if self.name not in RESULTS:
            sys.exit(f"stamp: no stage makes {self.name}")
        self.results = work / "results" / DESIGN / self.variant
        self.stamp = work / "stamps" / key
        self.pending = self.stamp.with_name(self.name + ".new")

    def files(self):
        return [self.results / name for name in RESULTS[self.name]]

    # the stamp of this run if the stage was checked and not yet recorded, else the recorded one
    def manifest(self):
        for path in (self.pending, self.stamp):
            if path.exists():
                return path.read_text().splitlines()
        return None


def manifest(work, after, inputs, sections, values):
    lines = []
    if after:
        before = Stage(work, after).manifest()
        if before is None:
            sys.exit(f"stamp: {after} has no stamp, so it must be checked before this stage")
        lines.append(f"after {after} {before[0]}")
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} does not exist")
        lines.append(f"input {path} {file_digest(path)}")
    if sections:
        text = "\n".join(settings(sections)).encode()
        lines.append(f"settings {','.join(sections.split())} {hashlib.sha256(text).hexdigest()}")
    for value in values:
        name, _, text = value.partition("=")
        lines.append(f"value {name} {hashlib.sha256(text.encode()).hexdigest()}")
    stamp = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    return [stamp] + lines


def changes(recorded, current):
    if recorded is None:
        return ["no stamp recorded"]
    names = set()
    for line in set(recorded[1:]) ^ set(current[1:]):
        kind, name, _ = line.split()
        names.add(f"settings of {name}" if kind == "settings" else name)
    return [f"{name} changed" for name in sorted(names)]


def chain(work, stage):
    stages = [stage]
    while True:
        lines = stages[0].manifest() or []
        after = [line.split()[1] for line in lines if line.startswith("after ")]
        if not after:
            return stages
        stages.insert(0, Stage(work, after[0]))


# a stage built before stamps were kept is taken as built when make's dates and the settings
# copy of the earlier scheme agree with it
def built_by_dates(work, stage, inputs, sections):
    result = stage.results / stage.name
    if any(os.path.getmtime(path) >= result.stat().st_mtime for path in inputs):
        return False
    copy = work / "settings" / stage.name
    return not sections or not copy.exists() or copy.read_text().splitlines() == settings(sections)


def check(work, key, inputs, after, sections, values):
    stage = Stage(work, key)
    current = manifest(work, after, inputs, sections, values)
    recorded = stage.stamp.read_text().splitlines() if stage.stamp.exists() else None
    stage.pending.parent.mkdir(parents=True, exist_ok=True)
    stage.pending.write_text("\n".join(current) + "\n")
    result = stage.results / stage.name

    if result.exists() and recorded == current:
        moment = 0
        for earlier in chain(work, stage):
            for path in earlier.files():
                if path.exists():
                    moment = max(time.time_ns(), moment + 1000)
                    os.utime(path, ns=(moment, moment))
        print(f"{key} is current")
        return

    if result.exists() and recorded is None and built_by_dates(work, stage, inputs, sections):
        print(f"{key} is taken as built, its dates being newer than its inputs")
        return

    if result.exists():
        print(f"{key} is redone: {', '.join(changes(recorded, current))}")
    for path in stage.files():
        path.unlink(missing_ok=True)
    stage.stamp.unlink(missing_ok=True)


def record(work, keys):
    for key in keys:
        stage = Stage(work, key)
        if not stage.pending.exists():
            sys.exit(f"stamp: {key} was not checked before it ran")
        stage.pending.replace(stage.stamp)


parser = argparse.ArgumentParser(description="stamps of the flow stages' inputs")
parser.add_argument("work", type=Path)
parser.add_argument("command", choices=["check", "record"])
parser.add_argument("names", nargs="+", help="the stage and its inputs, or the stages to record")
parser.add_argument("--after", default="", help="the stage before")
parser.add_argument("--sections", default="", help="sections of flow/config.mk")
parser.add_argument("--value", action="append", default=[], help="a setting as NAME=VALUE")
arguments = parser.parse_intermixed_args()

if arguments.command == "check":
    check(arguments.work, arguments.names[0], arguments.names[1:], arguments.after,
          arguments.sections, arguments.value)
else:
    record(arguments.work, arguments.names)
