#!/usr/bin/env python3
"""How many starts each window of a case could hold from any entry, against the starts it holds.

The latency credit charges a window before its first start is known, from its bytes alone. This
report counts, for every window of a case, the starts that fall in the window from each of the 16
entry bytes (an instruction that runs past the window counts as the window's last start) and sets
the largest of them beside the starts that the model finds in the stream. It prints the two
distributions and the share of windows of at most four starts that could hold 5, 9 or 13 or more
from some entry.
"""
import argparse
import collections
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
from decode import Incomplete, decode  # noqa: E402
from idu import FETCH, FLAG_PACKET, MODE_WRITE  # noqa: E402


def windows(case):
    # the windows of the case in order, with the mode that each was taken in
    m64, d32 = 1, 1
    for record in case.records:
        if record.kind != FETCH:
            continue
        if record.flags & FLAG_PACKET:
            if (record.address & 15) == MODE_WRITE:
                m64, d32 = record.data & 1, (record.data >> 1) & 1
            continue
        yield m64, d32, record.data.to_bytes(16, "little")


def most_starts(data, following, m64, d32):
    span = data + following
    best = 0
    for entry in range(16):
        position = entry
        count = 0
        while position < 16:
            count += 1
            try:
                length = decode(span[position:position + 15], m64, d32).length
            except Incomplete:
                break
            if length <= 0:
                break
            position += length
        best = max(best, count)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", default="random")
    parser.add_argument("--lanes", type=int, default=4)
    arguments = parser.parse_args()

    case = gen_cases.BUILDERS[arguments.case](arguments.lanes)
    taken = list(windows(case))
    starts = gen_cases.starts_by_window(case)
    indices = [index for index, record in enumerate(case.records)
               if record.kind == FETCH and not record.flags & FLAG_PACKET]
    if len(indices) != len(taken):
        sys.exit("entry-counts: the windows of the case could not be matched to their records")

    most = collections.Counter()
    held = collections.Counter()
    light = 0
    light_at_least = {5: 0, 9: 0, 13: 0}
    for number, (m64, d32, data) in enumerate(taken):
        following = taken[number + 1][2] if number + 1 < len(taken) else bytes(16)
        could = most_starts(data, following, m64, d32)
        real = starts.get(indices[number], 0)
        most[could] += 1
        held[real] += 1
        if real <= 4:
            light += 1
            for bound in light_at_least:
                light_at_least[bound] += could >= bound
    print("case %s, %d windows" % (arguments.case, len(taken)))
    print("most starts from any entry: " + ", ".join("%d: %d" % item for item in sorted(most.items())))
    print("starts held in the stream:  " + ", ".join("%d: %d" % item for item in sorted(held.items())))
    for bound, count in sorted(light_at_least.items()):
        print("windows of at most four starts that could hold %d or more: %d of %d (%.2f%%)"
              % (bound, count, light, 100.0 * count / max(light, 1)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
