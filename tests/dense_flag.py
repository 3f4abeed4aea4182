#!/usr/bin/env python3
"""Dense-window flag against the model: no window that can hold 13 starts may lose the flag.

Windows are drawn with many one-byte and short instructions, the model gives the most starts over the
carry-in offsets 0 to 3, and the fetch buffer's flag logic is simulated on each window in Icarus Verilog.
--bad runs a copy whose run bound refutes at four instead of five and requires the check to fail.
"""
import argparse
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from decode import Incomplete, decode  # noqa: E402

ONE_32 = [0x90, 0x40, 0x41, 0x48, 0x50, 0x58, 0x5D, 0xC3, 0xCC, 0x9C, 0x99, 0xA4, 0xAF, 0xFC, 0xF4, 0x1F, 0x06,
          0x27, 0x60]
ONE_64 = [0x90, 0x50, 0x58, 0x5D, 0xC3, 0xCC, 0x9C, 0x99, 0xA4, 0xAF, 0xFC, 0xF4, 0x06, 0x27, 0x60, 0x82]
SHORT = [[0x01, 0xC8], [0x31, 0xC0], [0x74, 0x05], [0x6A, 0x01], [0xB0, 0x12], [0x66, 0x90], [0x83, 0xC0, 0x01],
         [0x8B, 0x45, 0xF8], [0x0F, 0x05], [0x0F, 0xA2], [0xF3, 0x90], [0x88, 0x04, 0x24], [0x8D, 0x04, 0x40],
         [0xC0, 0xE0, 0x02], [0x04, 0x07], [0x66, 0xB8, 0x12, 0x34], [0x0F, 0x22, 0x99], [0x0F, 0x20, 0x84]]


def most_starts(data, m64, d32):
    most = 0
    for carry in range(4):
        position = carry
        starts = 0
        while position < 16:
            starts += 1
            try:
                decoded = decode(data[position:], m64, d32)
            except Incomplete:
                break
            if decoded.stop or decoded.length == 0:
                break
            position += decoded.length
        most = max(most, starts)
    return most


def windows(count, seed):
    rng = random.Random(seed)
    for _ in range(count):
        m64 = rng.randrange(2)
        d32 = 1 if m64 else rng.randrange(2)
        kind = rng.randrange(4)
        data = []
        if kind == 0:
            data = [rng.randrange(256) for _ in range(32)]
        else:
            while len(data) < 32:
                draw = rng.random()
                if draw < 0.6:
                    data.append(rng.choice(ONE_64 if m64 else ONE_32))
                elif draw < 0.9:
                    data += rng.choice(SHORT)
                else:
                    data.append(rng.randrange(256))
            data = data[:32]
            if kind == 3:
                for _ in range(rng.randrange(1, 4)):
                    data[rng.randrange(16)] = rng.randrange(256)
        data = bytes(data)
        yield m64, d32, data[:16], most_starts(data, m64, d32)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--windows", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--bad", action="store_true")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    listing = os.path.join(arguments.out, "windows.txt")
    many = 0
    with open(listing, "w") as handle:
        for m64, d32, data, most in windows(arguments.windows, arguments.seed):
            many += most >= 13
            handle.write("%d %d %s %d\n" % (m64, d32, data[::-1].hex(), most))
    print("%d windows, %d with 13 or more starts" % (arguments.windows, many))

    buffer = os.path.join(ROOT, "rtl", "idu_fetch_buffer.v")
    if arguments.bad:
        text = open(buffer).read()
        # the run bound refutes at five bytes that may start nothing counted in the pair sums; the
        # copy refutes at four
        changed, found = re.subn(
            r"assign refuted_runs = [^;]*;",
            "assign refuted_runs = pair_low_taken[3] | (pair_low_taken[2] & pair_high_taken[0]) | "
            "(pair_low_taken[1] & pair_high_taken[1]) | (pair_low_taken[0] & pair_high_taken[2]) | "
            "pair_high_taken[3];", text)
        if found != 1:
            sys.exit("dense-flag: the run bound's threshold was not found in the fetch buffer")
        buffer = os.path.join(arguments.out, "idu_fetch_buffer_bad.v")
        with open(buffer, "w") as handle:
            handle.write(changed)

    binary = os.path.join(arguments.out, "dense_flag.vvp")
    sources = [os.path.join(ROOT, "tests", "dense_flag_tb.sv"), buffer,
               os.path.join(ROOT, "rtl", "idu_predecode.v"), os.path.join(ROOT, "rtl", "idu_clock_gate.v"),
               os.path.join(ROOT, "tb", "models", "icg_cell.v")]
    if shutil.which("iverilog") is None:
        sys.exit("dense-flag: iverilog not found")
    subprocess.run(["iverilog", "-g2012", "-o", binary] + sources, check=True)
    run = subprocess.run(["vvp", "-n", binary, "+windows=" + listing], capture_output=True, text=True)
    print(run.stdout, end="")
    found = re.search(r"^DENSE windows (\d+) nine (\d+) refuted (\d+) wrong (\d+)$", run.stdout, re.M)
    if run.returncode != 0 or not found or int(found.group(1)) != arguments.windows:
        sys.exit("dense-flag: the simulation did not report every window")
    wrong = int(found.group(4))
    if arguments.bad:
        if wrong == 0:
            sys.exit("DENSE FLAG CHECK FAILED TO FAIL on the copy with the lower run threshold")
        print("DENSE FLAG CHECK FAILS on the bad copy, as it must")
        return 0
    if wrong:
        sys.exit("DENSE FLAG FAIL: %d windows that can hold 13 starts lost the flag" % wrong)
    print("DENSE FLAG PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
