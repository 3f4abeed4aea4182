#!/usr/bin/env python3
import argparse
import filecmp
import itertools
import os
import random
import sys
import tempfile

from decode import INVALID_64, LEGACY_PREFIXES, MODRM_ONE, NO_MODRM_0F, decode
from fill import look_up
from idu import (BIST_READ, BIST_START, DONE_BIT, DRAIN, END, FETCH, FIRST, FLAG_FIRST_EDGE, FLAG_PACKET,
                 FLAG_TOGETHER, GAP, GENERATED_LINE, INSTRUCTION, MASK_128, MODE_READ, MODE_WRITE, REDIRECT, RESET,
                 RESPONSE, SOFTWARE, TEMPLATE_READ, TEMPLATE_WRITE, Expected, Stimulus, Unit, packet_address)
from hostops import NONE
from templates import (GROUPS_0F, GROUPS_ONE, RULE_OWN, TABLE_ENTRIES, Operation, build_table, escape_group,
                       one_byte_group, template)
from x86 import Workload

ALL_LANES = 0x1F
SPARE_INDEX = 1000


class Case:
    def __init__(self, name, seed, lanes):
        self.name = name
        self.random = random.Random(seed)
        self.lanes = lanes
        self.records = []
        self.table = build_table()

    def add(self, record):
        self.records.append(record)
        return len(self.records) - 1

    def start(self):
        self.reset(4)
        for index, entry in enumerate(self.table):
            self.template_write(index, entry)

    def reset(self, cycles, redirects=(), first_edge=False):
        flags = (FLAG_TOGETHER if redirects else 0) | (FLAG_FIRST_EDGE if redirects and first_edge else 0)
        self.add(Stimulus(RESET, flags, count=cycles))
        for number, address in enumerate(redirects):
            self.add(Stimulus(REDIRECT, FLAG_TOGETHER if number < len(redirects) - 1 else 0, address))

    def packet(self, command, lane_mask=0, read_lane=0, index=0, data=0, together=False):
        flags = FLAG_PACKET | (FLAG_TOGETHER if together else 0)
        return self.add(Stimulus(FETCH, flags, packet_address(command, lane_mask, read_lane, index), data=data))

    def template_write(self, index, entry, lane_mask=ALL_LANES, together=False):
        return self.packet(TEMPLATE_WRITE, lane_mask, 0, index, entry, together)

    def mode(self, m64, d32, together=False):
        return self.packet(MODE_WRITE, data=m64 | (d32 << 1), together=together)

    def redirect(self, address, together=False):
        return self.add(Stimulus(REDIRECT, FLAG_TOGETHER if together else 0, address))

    def window(self, address, data, together=False):
        value = int.from_bytes(bytes(data), "little")
        return self.add(Stimulus(FETCH, FLAG_TOGETHER if together else 0, address, data=value))

    def code(self, address, code, tail=0x90):
        offset = address & 15
        data = [self.random.randrange(256) for _ in range(offset)] + list(code)
        while len(data) % 16:
            data.append(tail if isinstance(tail, int) else tail[len(data) % len(tail)])
        line = address & ~15
        indices = []
        for start in range(0, len(data), 16):
            indices.append(self.window(line + start, data[start:start + 16]))
        return indices

    def stream(self, address, code, tail=0x90):
        self.redirect(address)
        return self.code(address, code, tail)

    def gap(self, cycles):
        self.add(Stimulus(GAP, count=cycles))

    def drain(self):
        self.add(Stimulus(DRAIN))

    def finish(self):
        if self.records[-1].kind != DRAIN:
            self.drain()
        self.add(Stimulus(END))
        unit = Unit(self.lanes)
        self.expected = unit.run(self.records)
        streams = [item.stream for item in self.expected if item.kind == INSTRUCTION]
        if streams and max(streams) > 255:
            raise ValueError("%s: too many streams" % self.name)
        self.expected.append(Expected(kind=0))
        return self

    def instructions(self):
        return [item for item in self.expected if item.kind == INSTRUCTION]

    def write(self, directory):
        with open(os.path.join(directory, self.name + ".stim.hex"), "w") as handle:
            handle.write(GENERATED_LINE + "\n")
            for record in self.records:
                handle.write(record.encode() + "\n")
        with open(os.path.join(directory, self.name + ".exp.hex"), "w") as handle:
            handle.write(GENERATED_LINE + "\n")
            for item in self.expected:
                handle.write(item.encode() + "\n")


def starts_by_window(case):
    counts = {}
    for item in case.instructions():
        counts[item.first_window] = counts.get(item.first_window, 0) + 1
    return counts


def check_boundaries(case, address, pieces, stream_items):
    expected = []
    position = address
    for piece in pieces:
        expected.append((position, len(piece)))
        position += len(piece)
    found = [(item.address, item.length) for item in stream_items if address <= item.address < position]
    if found != expected:
        raise ValueError("%s: model boundaries differ from the generated ones at %x" % (case.name, address))


# sustained workload

SPARSE_ONES = 8
SPARSE_LAYOUTS = [
    [[0x48, 0xB8] + [None] * 8, [0x81, 0xC0] + [None] * 4],
    [[0xB8] + [None] * 4, [0xB9] + [None] * 4, [0x81, 0xC1] + [None] * 4],
    [[0xC7, 0x80] + [None] * 8, [0x69, 0xC0] + [None] * 4],
    [[0x66, 0xBA] + [None] * 2, [0x48, 0xBB] + [None] * 8, [0x6A, None]],
    [[0x8D, 0x84, 0x24] + [None] * 4, [0x05] + [None] * 4, [0x66, 0xB8] + [None] * 2],
]


def workload_code(workload, lanes, windows, carry):
    code = []
    for _ in range(windows):
        for _attempt in range(1000):
            position = carry
            starts = 0
            pieces = []
            while position < 16:
                piece = workload.pick()
                pieces.append(piece)
                starts += 1
                position += len(piece)
            if starts <= lanes:
                break
        else:
            raise ValueError("workload: no window with at most %d starts" % lanes)
        for piece in pieces:
            code += piece
        carry = position - 16
    return code, carry


def sparse_ones_windows(rng, pool):
    # eight one-byte opcode bytes in immediates and displacements, with the other bytes taking every position
    # in turn
    others = [byte for byte in range(256) if byte not in pool]
    windows = []
    for number in range(16 * len(SPARSE_LAYOUTS)):
        target = number % 16
        layout = SPARSE_LAYOUTS[number % len(SPARSE_LAYOUTS)]
        layout_bytes = [byte for piece in layout for byte in piece]
        free = [position for position, byte in enumerate(layout_bytes) if byte is None and position != target]
        ones = set(rng.sample(free, SPARSE_ONES))
        pieces = []
        position = 0
        for piece in layout:
            filled = []
            for byte in piece:
                if byte is None:
                    byte = rng.choice(pool) if position in ones else rng.choice(others)
                filled.append(byte)
                position += 1
            pieces.append(filled)
        windows.append(pieces)
    return windows


def check_sparse_ones(case, pool, indices, windows):
    starts = starts_by_window(case)
    ends = {}
    for item in case.instructions():
        ends[item.window] = ends.get(item.window, 0) + 1
    windows = [[byte for piece in pieces for byte in piece] for pieces in windows]
    for index, data in zip(indices, windows):
        if sum(1 for byte in data if byte in pool) != SPARSE_ONES:
            raise ValueError("workload: window %d does not hold %d one-byte opcodes" % (index, SPARSE_ONES))
        if starts.get(index, 0) > case.lanes or ends.get(index, 0) > case.lanes:
            raise ValueError("workload: window %d has more than %d starts" % (index, case.lanes))
    for position in range(16):
        if all(data[position] in pool for data in windows):
            raise ValueError("workload: byte %d is a one-byte opcode in every sparse window" % position)


def build_workload(lanes, windows=320):
    case = Case("workload", 101, lanes)
    case.start()
    workload = Workload(7)
    address = 0x401000
    code, carry = workload_code(workload, lanes, windows // 2, 0)
    code += padding(16 - carry, FILLERS_64) if carry else []

    # sparse windows of eight one-byte bytes
    pool = one_byte_opcodes(1)
    if any(byte in pool for layout in SPARSE_LAYOUTS for piece in layout for byte in piece):
        raise ValueError("workload: a sparse layout has a one-byte opcode in a fixed byte")
    first = len(code) // 16
    sparse = sparse_ones_windows(case.random, pool)
    code += [byte for pieces in sparse for piece in pieces for byte in piece]

    rest, _ = workload_code(workload, lanes, windows - windows // 2, 0)
    # the last instruction may run past the final window, where it stays incomplete
    code += rest[:16 * (windows - windows // 2)]
    indices = case.stream(address, code)
    case.finish()
    if max(starts_by_window(case).values()) > lanes:
        raise ValueError("workload: a window has more than %d starts" % lanes)
    check_sparse_ones(case, pool, indices[first:first + len(sparse)], sparse)
    check_boundaries(case, address + 16 * first, [piece for pieces in sparse for piece in pieces],
                     case.instructions())
    return case


# back-to-back windows of one-byte instructions

SPARSE_PIECES = [[0x0F, 0x1F, 0x40, 0x00], [0x8B, 0x44, 0x24, 0x08], [0x89, 0x44, 0x24, 0x10],
                 [0x8D, 0x44, 0x24, 0x04], [0x66, 0x83, 0xC0, 0x01]]
PAIR_PIECES = [[0x01, 0xC8], [0x31, 0xC0], [0x89, 0xC1], [0x29, 0xD0], [0x85, 0xC0]]
EDGE_PIECE = [0x01, 0xC8]
EDGE_ONES = 9


def one_byte_opcodes(m64):
    opcodes = []
    for opcode in range(256):
        if opcode in LEGACY_PREFIXES or opcode == 0x0F:
            continue
        decoded = decode([opcode] + [0x01, 0xC8] * 7, m64, 1)
        if not decoded.stop and decoded.length == 1 and not decoded.has_modrm and not decoded.immediate_size:
            opcodes.append(opcode)
    return opcodes


def sparse_window(rng):
    return [byte for _ in range(4) for byte in rng.choice(SPARSE_PIECES)]


def edge_layouts():
    # nine one-byte and three two-byte instructions over bytes 0 to 14, then one that crosses the boundary;
    # nine is the fewest one-byte bytes that 13 starts allow
    layouts = []
    for pairs in itertools.combinations(range(12), 3):
        positions = []
        position = 0
        for item in range(12):
            if item in pairs:
                position += 2
            else:
                positions.append(position)
                position += 1
        layouts.append((pairs, positions))
    return layouts


def edge_windows(rng, pool):
    missing = {position: list(pool) for position in range(15)}
    layouts = edge_layouts()
    windows = []
    while any(missing.values()):
        pairs, positions = max(layouts, key=lambda layout: sum(1 for position in layout[1] if missing[position]))
        data = []
        for item in range(12):
            if item in pairs:
                data += rng.choice(PAIR_PIECES)
            else:
                position = len(data)
                data.append(missing[position].pop(0) if missing[position] else rng.choice(pool))
        windows.append(data + EDGE_PIECE[:1])
    return windows


def dense_stream(case, m64):
    # window kinds by starts
    rng = case.random
    pool = one_byte_opcodes(m64)
    code = []
    kinds = []

    # every opcode at every byte, between runs of sparse windows
    for window in range(len(pool)):
        code += [pool[(window + position) % len(pool)] for position in range(16)]
        kinds.append(16)
        for _ in range(rng.choice([0, 1, 1, 2])):
            code += sparse_window(rng)
            kinds.append(4)

    # threshold windows, each behind sparse ones and ahead of a window of one-byte instructions
    for window in edge_windows(rng, pool):
        for _ in range(2):
            code += sparse_window(rng)
            kinds.append(4)
        code += window
        kinds.append(13)
        code += EDGE_PIECE[1:] + [rng.choice(pool) for _ in range(15)]
        kinds.append(15)
    code += sparse_window(rng)
    kinds.append(4)
    return pool, code, kinds


def check_dense(case, pool, indices, kinds, code):
    starts = starts_by_window(case)
    for number, (index, kind) in enumerate(zip(indices, kinds)):
        data = code[16 * number:16 * number + 16]
        ones = sum(1 for byte in data if byte in pool)
        if kind == 16 and (starts.get(index) != 16 or ones != 16):
            raise ValueError("dense: window %d is not 16 one-byte instructions" % index)
        if kind == 15 and (starts.get(index) != 15 or ones != 15):
            raise ValueError("dense: window %d is not 15 one-byte instructions" % index)
        if kind == 13 and (starts.get(index) != 13 or ones != EDGE_ONES):
            raise ValueError("dense: window %d is not at the dense threshold" % index)
        if kind == 4 and starts.get(index, 0) > 4:
            raise ValueError("dense: window %d is not sparse" % index)
    for position in range(16):
        found = {code[16 * number + position] for number, kind in enumerate(kinds) if kind == 16}
        if found != set(pool):
            raise ValueError("dense: byte %d misses one-byte opcodes" % position)
        found = {code[16 * number + position] for number, kind in enumerate(kinds) if kind == 13}
        if position < 15 and not set(pool) <= found:
            raise ValueError("dense: byte %d of the threshold windows misses one-byte opcodes" % position)


def build_dense(lanes):
    case = Case("dense", 102, lanes)
    case.start()
    pool_64 = [0x50, 0x51, 0x53, 0x55, 0x57, 0x58, 0x5B, 0x5D, 0x5F, 0x90, 0x98, 0x99, 0x9C, 0x9D, 0xC3, 0xC9,
               0xCC, 0xF5, 0xF8, 0xF9, 0xFC]
    code = []
    for window in range(32):
        if window % 4 == 0:
            code += [0xC3] + [0xCC] * 15
        else:
            code += [case.random.choice(pool_64) for _ in range(16)]
    first = case.stream(0x7000, code)
    case.drain()
    case.mode(0, 1)
    pool_32 = list(range(0x40, 0x60)) + [0x27, 0x2F, 0x37, 0x3F, 0x60, 0x61, 0x90, 0x98, 0x99, 0xC3, 0xCC]
    code = [case.random.choice(pool_32) for _ in range(16 * 16)]
    first += case.stream(0x9000, code)
    case.drain()
    case.mode(1, 1)

    # every one-byte opcode of each mode
    streams = []
    for m64, address in ((1, 0x100000), (0, 0x200000)):
        if not m64:
            case.mode(0, 1)
        pool, code, kinds = dense_stream(case, m64)
        streams.append((pool, case.stream(address, code), kinds, code))
        case.drain()
    case.mode(1, 1)
    case.finish()

    starts = starts_by_window(case)
    if any(starts.get(index) != 16 for index in first):
        raise ValueError("dense: a window has fewer than 16 starts")
    for pool, indices, kinds, code in streams:
        check_dense(case, pool, indices, kinds, code)
    return case


# length-decode sweep

def complete(rng, head, m64, d32):
    for _ in range(200):
        data = list(head) + [rng.randrange(256) for _ in range(15)]
        decoded = decode(data[:15], m64, d32)
        if not decoded.stop:
            return data[:decoded.length]
        if decoded.decided <= len(head):
            return None
    raise ValueError("no complete instruction for head %s" % bytes(head).hex())


def random_modrm(rng, reg, memory):
    mod = rng.randrange(3) if memory else 3
    return (mod << 6) | (reg << 3) | rng.randrange(8)


def sweep_heads(rng, m64, d32):
    heads = []

    # one-byte map
    for opcode in range(256):
        if opcode in LEGACY_PREFIXES or opcode == 0x0F or (m64 and 0x40 <= opcode <= 0x4F):
            continue
        if opcode in (0x62, 0xC4, 0xC5):
            continue
        if m64 and opcode in INVALID_64:
            heads.append([opcode])
        elif opcode in GROUPS_ONE:
            for reg in range(8):
                if opcode == 0x8F and reg:
                    continue
                heads.append([opcode, random_modrm(rng, reg, reg % 2 == 0)])
                heads.append([opcode, random_modrm(rng, reg, reg % 2 == 1)])
        elif opcode in MODRM_ONE:
            heads.append([opcode, random_modrm(rng, rng.randrange(8), False)])
            heads.append([opcode, random_modrm(rng, rng.randrange(8), True)])
        else:
            heads.append([opcode])

    # 0F map
    for opcode in range(256):
        if opcode in (0x38, 0x3A):
            continue
        if opcode in GROUPS_0F:
            for reg in range(8):
                heads.append([0x0F, opcode, random_modrm(rng, reg, reg % 2 == 0)])
        elif opcode in NO_MODRM_0F:
            heads.append([0x0F, opcode])
        else:
            heads.append([0x0F, opcode, random_modrm(rng, rng.randrange(8), False)])
            heads.append([0x0F, opcode, random_modrm(rng, rng.randrange(8), True)])

    # 0F38 and 0F3A maps
    for opcode in (0x00, 0x1C, 0x40, 0xF0, 0xF1):
        heads.append([0x0F, 0x38, opcode, random_modrm(rng, rng.randrange(8), False)])
        heads.append([0x66, 0x0F, 0x38, opcode, random_modrm(rng, rng.randrange(8), True)])
    for opcode in (0x0F, 0x16, 0x20, 0x44, 0xCC):
        heads.append([0x66, 0x0F, 0x3A, opcode, random_modrm(rng, rng.randrange(8), False)])
        heads.append([0x0F, 0x3A, opcode, random_modrm(rng, rng.randrange(8), True)])

    # modrm, sib and displacement forms
    for mod in range(3):
        for rm in range(8):
            if rm == 4 and not address_is_16(m64, d32, False):
                for base in range(8):
                    sib = (rng.randrange(4) << 6) | (rng.randrange(8) << 3) | base
                    heads.append([0x8B, (mod << 6) | (rng.randrange(8) << 3) | 4, sib])
                heads.append([0x8B, (mod << 6) | 4, 0x25])
            else:
                heads.append([0x8B, (mod << 6) | (rng.randrange(8) << 3) | rm])
        for rm in range(8):
            heads.append([0x67, 0x8B, (mod << 6) | (rng.randrange(8) << 3) | rm])

    # vex and evex, and in 32-bit mode the les, lds and bound forms they share
    vex = [
        [0xC5, 0xFE, 0x6F, 0x06], [0xC5, 0xFE, 0x7F, 0x07], [0xC5, 0xF8, 0x77], [0xC5, 0xFC, 0x77],
        [0xC5, 0xF9, 0x70, 0xC1], [0xC5, 0xF8, 0xC2, 0x44, 0x24], [0xC5, 0xF1, 0x58, 0x84, 0x24],
        [0xC4, 0xE2, 0x7D, 0x18, 0x06], [0xC4, 0xE3, 0x7D, 0x18, 0xC1], [0xC4, 0xE1, 0x7C, 0x77],
        [0xC4, 0xE1, 0xF9, 0x73, 0xD0], [0xC4, 0xE0, 0x7C, 0x10, 0x05], [0xC4, 0xE5, 0x7C, 0x77, 0xC0],
        [0xC4, 0xE4, 0x7C, 0xC6, 0xC1], [0xC4, 0xC2, 0x79, 0xF7, 0x4C, 0x24],
        [0x62, 0xF1, 0x7C, 0x48, 0x10, 0x06], [0x62, 0xF2, 0x7D, 0x48, 0x18, 0x46],
        [0x62, 0xF3, 0x7D, 0x48, 0x18, 0xC1], [0x62, 0xF5, 0x7C, 0x48, 0x58, 0xC1],
        [0x62, 0xF1, 0x7C, 0x48, 0x77, 0xC0], [0x62, 0xF1, 0xFD, 0x48, 0x73, 0xD0],
        [0x66, 0xC5, 0xF8, 0x77], [0xF3, 0x2E, 0xC4, 0xE2, 0x7D, 0x18, 0x06],
    ]
    if m64:
        vex += [[0x48, 0xC5, 0xF8, 0x77], [0x41, 0x62, 0xF1, 0x7C, 0x48, 0x10, 0x06], [0x67, 0xC5, 0xFE, 0x6F, 0x04, 0x24]]
    else:
        vex += [[0xC4, 0x06], [0xC4, 0x44, 0x24], [0xC4, 0x84, 0x24], [0xC5, 0x05], [0xC5, 0x46], [0xC5, 0x8C, 0x24],
                [0x62, 0x05], [0x62, 0x44, 0x24], [0x62, 0x80], [0x66, 0x62, 0x3C], [0x67, 0xC4, 0x06],
                [0x67, 0xC5, 0x80], [0x67, 0xC5, 0xFE, 0x6F, 0x06]]
    heads += vex

    # immediates by operand and address size
    heads += [
        [0xE8], [0xE9], [0x66, 0xE8], [0x66, 0xE9], [0x0F, 0x84], [0x66, 0x0F, 0x85],
        [0xA0], [0xA1], [0xA2], [0xA3], [0x67, 0xA0], [0x67, 0xA1], [0x67, 0xA2], [0x67, 0xA3],
        [0xB8], [0x66, 0xB8], [0x66, 0xBF], [0xC2], [0xCA], [0xC8], [0x9A], [0xEA], [0x66, 0x9A], [0x66, 0xEA],
        [0x68], [0x66, 0x68], [0x6A], [0x69, 0xC1], [0x66, 0x69, 0xC1], [0x6B, 0xC1],
        [0x05], [0x66, 0x05], [0x66, 0x81, 0xC0], [0x66, 0xC7, 0x45, 0xF8], [0x66, 0xF7, 0xC1], [0x66, 0xF7, 0xD1],
        [0xF6, 0xC1], [0xF6, 0xC9], [0xF6, 0xD1], [0xF7, 0xC9], [0xF7, 0xF9],
    ]

    # prefix combinations
    for prefix in sorted(LEGACY_PREFIXES):
        heads.append([prefix, 0x81, 0xC0])
        heads.append([prefix, 0xC7, 0x84, 0x24])
    heads += [
        [0xF0, 0x66, 0x81, 0x04, 0x24], [0x66, 0x67, 0xC7, 0x80], [0x67, 0x66, 0xA1], [0x2E, 0x3E, 0x66, 0xB8],
        [0xF2, 0xF3, 0xF0, 0x66, 0x67, 0x26, 0x2E, 0x36, 0x3E, 0x64, 0x65, 0x05],
        [0x66, 0x66, 0x66, 0x66, 0x66, 0x66, 0x66, 0x66, 0x66, 0x66, 0x66, 0x66, 0x66, 0x90],
        [0x26, 0x2E, 0x36, 0x3E, 0x64, 0x65, 0xF0, 0xF2, 0xF3, 0x26, 0x2E, 0x36, 0x3E, 0x64, 0xCC],
        [0xF3, 0x0F, 0xB8, 0xC1], [0xF2, 0x0F, 0x38, 0xF1, 0xC1], [0x66, 0xF2, 0x0F, 0x3A, 0x0F, 0xC1],
    ]
    if m64:
        heads += [
            [0x48, 0x81, 0xC0], [0x48, 0xB8], [0x49, 0xBF], [0x66, 0x48, 0xB8], [0x48, 0x66, 0xB8],
            [0x48, 0x66, 0xC7, 0xC0], [0x66, 0x48, 0xC7, 0xC0], [0x40, 0x48, 0xB8], [0x48, 0x40, 0xB8],
            [0x4F, 0x8B, 0x84, 0xE5], [0x41, 0x8B, 0x45], [0x42, 0x8B, 0x04, 0x25], [0x48, 0xA1], [0x48, 0x67, 0xA1],
            [0x67, 0x48, 0xA1], [0x48, 0xE8], [0x48, 0x0F, 0x84], [0x48, 0x66, 0xF7, 0xC0], [0x66, 0x48, 0xF7, 0xC0],
            [0x4C, 0x0F, 0x38, 0xF0, 0x04, 0x24], [0x48, 0x0F, 0x3A, 0x0F, 0xC1], [0x66, 0x40, 0x40, 0x41, 0x90],
            [0x40, 0x40, 0x40, 0x40, 0x40, 0x40, 0x40, 0x40, 0x40, 0x40, 0x40, 0x40, 0x40, 0x40, 0x90],
        ]
    return heads


def address_is_16(m64, d32, prefix_67):
    return not m64 and bool(d32) == bool(prefix_67)


def stop_heads(m64):
    heads = [[0x8F, (reg << 3) | 0xC0 | reg] for reg in range(1, 8)]
    heads.append([0x8F, 0x4C, 0x24, 0x08])
    heads.append([0x66] * 15 + [0x90])
    heads.append([0x26, 0x2E, 0x36, 0x3E, 0x64, 0x65, 0x66, 0x67, 0xF0, 0xF2, 0xF3, 0x26, 0x2E, 0x36, 0x0F, 0x05])
    heads.append([0x2E] * 8 + [0xC7, 0x84, 0x24] + [0] * 8)
    heads.append([0x66] * 6 + [0xC4, 0xE3, 0x7D, 0x18, 0x84, 0x24, 0, 0, 0, 0, 1])
    if m64:
        heads.append([0x40] * 15 + [0x90])
        heads.append([0x66, 0x67, 0x2E, 0x3E, 0x4C, 0xC7, 0x84, 0x24, 0, 0, 0, 0, 1, 2, 3, 4])
        heads.append([0x66] * 6 + [0x48, 0xB8] + [1] * 8)
    else:
        heads.append([0x66] * 9 + [0x62, 0xF1, 0x7C, 0x48, 0x10, 0x84, 0x24])
    return heads


def sweep_streams(case, base, m64, d32, seed):
    rng = random.Random(seed)
    pieces = [complete(rng, head, m64, d32) for head in sweep_heads(rng, m64, d32)]
    # a head that is too long in this mode (16-bit default with 66) is a stop, covered by the stop streams
    pieces = [piece for piece in pieces if piece is not None]
    code = [byte for piece in pieces for byte in piece]
    case.redirect(base + 3)
    case.code(base + 3, code, tail=[0x90])
    return base + 3, pieces


def stop_streams(case, base, m64, d32, seed):
    rng = random.Random(seed)
    address = base
    for head in stop_heads(m64):
        lead = [complete(rng, [0x01, 0xC8], m64, d32), complete(rng, [0x8B, 0x45], m64, d32)]
        lead_bytes = [byte for piece in lead for byte in piece]
        # stops longer than 15 bytes start a window, so that the bytes that decide them are in that window
        if len(head) > 8:
            lead_bytes += [0x90] * ((16 - (len(lead_bytes) % 16)) % 16)
        code = lead_bytes + head + [0x01, 0xC8] * 4
        case.stream(address, code + [0x90] * 16)
        case.drain()
        address += 0x100


def build_length(lanes):
    case = Case("length", 103, lanes)
    case.start()
    checks = []
    for mode_number, (m64, d32) in enumerate(((1, 1), (0, 1), (0, 0))):
        if (m64, d32) != (1, 1):
            case.mode(m64, d32)
        base = 0x100000 * (mode_number + 1)
        checks.append(sweep_streams(case, base, m64, d32, 200 + mode_number))
        case.drain()
        stop_streams(case, base + 0x80000, m64, d32, 300 + mode_number)
        case.drain()
    case.mode(1, 1)
    case.finish()
    items = case.instructions()
    for address, pieces in checks:
        check_boundaries(case, address, pieces, items)
    return case


# instructions spanning windows

SPANNING_64 = [
    [0x48, 0xB8, 1, 2, 3, 4, 5, 6, 7, 0x88],
    [0x48, 0xC7, 0x84, 0x24, 0x10, 0x20, 0x30, 0x40, 0x78, 0x56, 0x34, 0x12],
    [0x2E, 0x3E, 0x66, 0x48, 0x81, 0x84, 0x88, 0x44, 0x33, 0x22, 0x11, 0xDD, 0xCC, 0xBB, 0xAA],
    [0xF2, 0x0F, 0x10, 0x84, 0xC8, 0x00, 0x01, 0x00, 0x00],
    [0xC4, 0xE3, 0x7D, 0x18, 0x84, 0x24, 0x40, 0x00, 0x00, 0x00, 0x01],
    [0x62, 0xF1, 0x7C, 0x48, 0x10, 0x84, 0x24, 0x00, 0x02, 0x00, 0x00],
    [0x66, 0x0F, 0x3A, 0x0F, 0xC1, 0x08],
    [0x0F, 0x84, 0x10, 0x32, 0x54, 0x76],
    [0x8B, 0x04, 0x25, 0x00, 0x10, 0x00, 0x00],
    [0xC5, 0xFE, 0x6F, 0x06],
    [0x8F, 0x84, 0x24, 0x80, 0x00, 0x00, 0x00],
    [0x48, 0x8D, 0x05, 0xF0, 0xFF, 0xFF, 0xFF],
    [0x66, 0x44, 0x0F, 0x6E, 0xC8],
    [0x41, 0x0F, 0xB6, 0x44, 0x24, 0x07],
    [0x64, 0x48, 0x8B, 0x04, 0x25, 0x28, 0x00, 0x00, 0x00],
    [0x67, 0x48, 0x8D, 0x04, 0x8B],
]

SPANNING_32 = [
    [0xC4, 0x84, 0x24, 0x00, 0x01, 0x00, 0x00],
    [0xC5, 0xF8, 0x77],
    [0xC5, 0x45, 0xF8],
    [0x62, 0xF1, 0x7C, 0x48, 0x10, 0x06],
    [0x62, 0x05, 0x00, 0x20, 0x00, 0x00],
    [0x66, 0xB8, 0x34, 0x12],
    [0x9A, 1, 2, 3, 4, 5, 6],
    [0x67, 0x8B, 0x86, 0x00, 0x10],
    [0xC7, 0x84, 0x24, 0x00, 0x01, 0x00, 0x00, 0x78, 0x56, 0x34, 0x12],
    [0xF3, 0x0F, 0xB8, 0xC1],
    [0x66, 0x0F, 0x84, 0x00, 0x01],
    [0xE8, 0x00, 0x01, 0x00, 0x00],
    [0x3E, 0x8B, 0x84, 0x24, 0x00, 0x01, 0x00, 0x00],
]

FILLERS_64 = [[0x48, 0x01, 0xC8], [0x01, 0xD1], [0x48, 0x83, 0xC0, 0x01], [0x0F, 0x1F, 0x44, 0x00, 0x00],
              [0x48, 0x8D, 0x44, 0x24, 0x08], [0x66, 0x0F, 0x1F, 0x44, 0x00, 0x00], [0x90]]
FILLERS_32 = [[0x01, 0xC8], [0x83, 0xC0, 0x01], [0xB8, 1, 0, 0, 0], [0x0F, 0x1F, 0x44, 0x00, 0x00], [0x41],
              [0x90]]


def fill_pieces(length, fillers):
    pieces = []
    while length:
        piece = max((item for item in fillers if len(item) <= length), key=len)
        pieces.append(piece)
        length -= len(piece)
    return pieces


def fill_bytes(length, fillers):
    return [byte for piece in fill_pieces(length, fillers) for byte in piece]


def build_span(lanes):
    case = Case("span", 104, lanes)
    case.start()
    checks = []
    for m64, d32, spanning, fillers, base in ((1, 1, SPANNING_64, FILLERS_64, 0x20000),
                                              (0, 1, SPANNING_32, FILLERS_32, 0x60000)):
        if not m64:
            case.mode(m64, d32)
        pieces = []
        length = 0
        for instruction in spanning:
            for split in range(1, len(instruction)):
                for piece in fill_pieces((16 - split - length % 16) % 16, fillers) + [instruction]:
                    pieces.append(piece)
                    length += len(piece)
        pieces += fill_pieces((16 - length % 16) % 16, fillers)
        case.stream(base, [byte for piece in pieces for byte in piece])
        case.drain()
        checks.append((base, pieces))
    case.mode(1, 1)
    case.finish()
    for address, pieces in checks:
        check_boundaries(case, address, pieces, case.instructions())
    return case


# form check, field fill and flags

def mandatory_66_code():
    # four starts a window, so movd and movdr each take every lane
    code = []
    for window in range(2):
        for lane in range(4):
            opcode = (0x6E, 0x7E)[(window + lane) % 2]
            code += [0x66, 0x0F, opcode, 0xC0 | (lane << 3) | (window + 2 * lane)]
    return code


# each set fills one window of four starts and turns by one lane a window, so every piece takes every lane
LOCK_SETS = [
    [[0xF0, 0x74, 0x10], [0xF0, 0xEB, 0x10], [0xF0, 0x0F, 0x84, 0x00, 0x01, 0x00, 0x00], [0x0F, 0xAB, 0x03]],
    [[0xF0, 0x0F, 0xAB, 0x03], [0xF0, 0x0F, 0xAB, 0xC3], [0xF0, 0x0F, 0xB3, 0x03], [0xF0, 0x0F, 0xB3, 0xC3]],
    [[0xF0, 0xE9, 0x00, 0x01, 0x00, 0x00], [0xF3, 0x74, 0x10], [0xF2, 0xEB, 0x10], [0x0F, 0xAB, 0x43, 0x08]],
    [[0xF0, 0x0F, 0xAB, 0x44, 0x24, 0x08], [0x0F, 0xB3, 0x43, 0x08], [0x0F, 0xB3, 0xC3], [0x0F, 0xAB, 0xC3]],
]


def lock_code():
    code = []
    for pieces in LOCK_SETS:
        for turn in range(4):
            for piece in pieces[turn:] + pieces[:turn]:
                code += piece
    return code


def build_forms(lanes):
    case = Case("forms", 105, lanes)
    case.start()
    forms_64 = [
        # register form allowed and not
        [0x01, 0xC8], [0x8B, 0xC8], [0x48, 0x89, 0xE5],
        # memory form allowed and not
        [0x8B, 0x45, 0xF8], [0x01, 0x45, 0xF8], [0x66, 0x81, 0x84, 0x24, 0x00, 0x01, 0x00, 0x00, 0x34, 0x12],
        [0x81, 0xC1, 0x00, 0x01, 0x00, 0x00], [0x0F, 0x1F, 0xC0], [0x0F, 0x1F, 0x44, 0x00, 0x00],
        # mandatory prefix none
        [0x0F, 0xAF, 0xC1], [0x66, 0x0F, 0xAF, 0xC1], [0xF3, 0x0F, 0xBC, 0xC1], [0x0F, 0xBC, 0xC1],
        [0xF2, 0x0F, 0xBD, 0xC1],
        # mandatory 66
        [0x66, 0x0F, 0x6E, 0xC0], [0x66, 0x48, 0x0F, 0x6E, 0xC0], [0x0F, 0x6E, 0xC0], [0x66, 0xF3, 0x0F, 0x6E, 0xC0],
        [0xF3, 0x0F, 0x7E, 0xC1], [0x66, 0x0F, 0x7E, 0xC1],
        # mandatory f3
        [0xF3, 0x0F, 0x58, 0xC1], [0xF2, 0x0F, 0x58, 0xC1], [0x0F, 0x58, 0xC1], [0xF3, 0xF2, 0x0F, 0x58, 0xC1],
        [0x66, 0xF3, 0x0F, 0x58, 0xC1], [0xF3, 0x48, 0x0F, 0xB8, 0xC1], [0x0F, 0xB8, 0xC1],
        # mandatory f2
        [0xF2, 0x0F, 0x59, 0xC1], [0xF3, 0x0F, 0x59, 0xC1], [0x66, 0x0F, 0x59, 0xC1], [0xF2, 0xF3, 0x0F, 0x59, 0xC1],
        [0xF2, 0x0F, 0x10, 0x45, 0xF0], [0xF2, 0x0F, 0x10, 0xC1], [0xF2, 0x0F, 0x11, 0x04, 0x24],
        # rep or lock allowed
        [0xF2, 0x74, 0x10], [0xF3, 0x74, 0x10], [0xF0, 0x01, 0xC8], [0xF3, 0x01, 0xC8], [0xF3, 0x48, 0xAB],
        [0xF2, 0xE9, 0x00, 0x01, 0x00, 0x00], [0xF0, 0x0F, 0x84, 0x00, 0x01, 0x00, 0x00],
        # rex.w allowed
        [0x48, 0x01, 0xC8], [0x48, 0x0F, 0x94, 0xC0], [0x0F, 0x94, 0xC0], [0xF2, 0x48, 0x0F, 0x59, 0xC1],
        [0x48, 0x74, 0x10], [0x48, 0xFF, 0xE0], [0xFF, 0xE0],
        # operand sizes
        [0x66, 0x01, 0xC8], [0x66, 0x48, 0x01, 0xC8], [0x48, 0x66, 0x01, 0xC8], [0x66, 0x74, 0x10], [0xE3, 0x10],
        [0x67, 0xE3, 0x10], [0x66, 0x0F, 0x1F, 0x44, 0x00, 0x00],
        # byte registers with and without rex
        [0x02, 0xC4], [0x40, 0x02, 0xC4], [0x40, 0x66, 0x02, 0xC4], [0x00, 0xE7], [0x88, 0x65, 0xF8], [0x40, 0x88, 0x65, 0xF8], [0xB4, 0x12],
        [0x41, 0xB4, 0x12], [0x40, 0xB7, 0x12], [0x0F, 0x97, 0xC7], [0x41, 0x0F, 0x97, 0xC7], [0x80, 0xC4, 0x7F],
        [0xD2, 0xE4], [0xFE, 0xC4], [0x84, 0xE0], [0x8A, 0x24, 0x24],
        # addresses
        [0x8B, 0x05, 0x00, 0x01, 0x00, 0x00], [0x67, 0x8B, 0x05, 0x00, 0x01, 0x00, 0x00],
        [0x8B, 0x04, 0x25, 0x00, 0x10, 0x00, 0x00], [0x8B, 0x04, 0x24], [0x42, 0x8B, 0x04, 0x24],
        [0x4B, 0x8B, 0x44, 0xE5, 0x80], [0x4E, 0x8D, 0x84, 0xA5, 0x00, 0x01, 0x00, 0x00],
        [0x8D, 0x04, 0x8D, 0x08, 0x00, 0x00, 0x00], [0x41, 0x8B, 0x45, 0x00], [0x41, 0x8B, 0x04, 0x24],
        [0x45, 0x0F, 0xB6, 0x0C, 0x24], [0x48, 0x0F, 0xBF, 0x46, 0xFE], [0x0F, 0xBE, 0x80, 0x00, 0x00, 0x00, 0x80],
        # immediates and the second operation
        [0x48, 0xB8, 0xEF, 0xCD, 0xAB, 0x89, 0x67, 0x45, 0x23, 0x01], [0x49, 0xBF, 0, 0, 0, 0x80, 0, 0, 0, 0x80],
        [0xB8, 0xFF, 0xFF, 0xFF, 0xFF], [0x66, 0xB8, 0x00, 0x80], [0x48, 0xC7, 0x45, 0xF8, 0xFF, 0xFF, 0xFF, 0xFF],
        [0xC7, 0x04, 0x24, 0x01, 0x00, 0x00, 0x00], [0x66, 0xC7, 0x44, 0x24, 0x04, 0x34, 0x12],
        [0xC6, 0x45, 0xF0, 0x80], [0xC6, 0xC0, 0x01], [0x48, 0x83, 0xEC, 0x80], [0x48, 0x81, 0xEC, 0x00, 0x10, 0, 0],
        [0x48, 0xC1, 0xE0, 0x05], [0xD1, 0xF8], [0x48, 0xD3, 0xE2], [0xC1, 0xD0, 0x03], [0x6B, 0xC1, 0xF0],
        [0x69, 0xC1, 0x00, 0x00, 0x01, 0x00], [0x0F, 0xBA, 0xE0, 0x1F], [0xF6, 0xC1, 0x80], [0xA9, 0x00, 0x00, 0x00, 0x80],
        [0x48, 0x98], [0x98], [0x66, 0x98], [0x48, 0x99], [0x0F, 0x4C, 0xC1], [0x4D, 0x0F, 0x44, 0xC1],
        [0x0F, 0x8F, 0xFC, 0xFF, 0xFF, 0xFF], [0xEB, 0xFE], [0x0F, 0xA3, 0xC8], [0xF7, 0xD8], [0x48, 0xF7, 0xD0],
        [0x48, 0x3B, 0xC1], [0x38, 0xE0], [0x3C, 0x7F], [0x48, 0x3D, 0x00, 0x00, 0x00, 0x80], [0x0F, 0x28, 0xC1],
        [0x0F, 0x57, 0xC0], [0x41, 0x0F, 0x57, 0xC7],
    ]
    software_64 = [
        # no template, 0F38 and 0F3A, vex, evex and invalid opcodes
        [0x0F, 0xA2], [0xE8, 0, 0, 0, 0], [0x50], [0xC3], [0x0F, 0x38, 0xF0, 0x06], [0x66, 0x0F, 0x3A, 0x0F, 0xC1, 0x08],
        [0xC5, 0xFE, 0x6F, 0x06], [0x62, 0xF1, 0x7C, 0x48, 0x10, 0x06], [0x06], [0x27], [0x60], [0xD6], [0x82],
        [0x48, 0x63, 0xC1], [0x01, 0x04, 0x24],
    ]
    prefixes_64 = [
        # fs, gs and address size flagged, the other segment prefixes ignored
        [0x64, 0x48, 0x8B, 0x04, 0x25, 0x28, 0x00, 0x00, 0x00], [0x65, 0x48, 0x8B, 0x04, 0x25, 0x30, 0x00, 0x00, 0x00],
        [0x64, 0x01, 0xC8], [0x67, 0x8B, 0x45, 0xF8], [0x67, 0x48, 0x8D, 0x04, 0x8B],
        [0x67, 0xA1, 0x00, 0x10, 0x00, 0x00], [0x48, 0x64, 0x01, 0xC8], [0x65, 0x48, 0x66, 0x01, 0xC8],
        [0x64, 0xC5, 0xFE, 0x6F, 0x06], [0x67, 0x0F, 0x38, 0xF0, 0x06], [0x65, 0x06],
        [0x2E, 0x74, 0x10], [0x3E, 0xFF, 0xE0], [0x26, 0x8B, 0x04, 0x24], [0x36, 0x89, 0x44, 0x24, 0x08],
        [0x2E, 0x3E, 0x48, 0x8B, 0x45, 0xF8],
        # 66 against field select bit 25, set and clear
        [0x66, 0xF3, 0x0F, 0xB8, 0xC1], [0xF3, 0x66, 0x0F, 0xB8, 0xC1], [0x66, 0x0F, 0x28, 0xC1],
        [0x66, 0x0F, 0x57, 0xC0], [0x66, 0x0F, 0x58, 0xC1], [0x66, 0xF2, 0x0F, 0x10, 0x45, 0xF0],
        [0x66, 0xF2, 0x0F, 0x59, 0xC1],
        [0x66, 0x0F, 0xB6, 0x45, 0xF8], [0x66, 0x8B, 0x45, 0xF8], [0x66, 0x0F, 0xBC, 0xC1], [0x66, 0x0F, 0x44, 0xC1],
        [0x66, 0x0F, 0xA3, 0xC8], [0x66, 0x6B, 0xC1, 0xF0], [0x66, 0x48, 0x0F, 0x7E, 0xC1],
    ]
    pieces = forms_64 + software_64 + prefixes_64
    case.stream(0x300000 + 5, [byte for piece in pieces for byte in piece])
    case.drain()

    # vex and evex streams that go on after each flagged instruction
    copy_loop = ([0xC5, 0xFE, 0x6F, 0x06], [0xC5, 0xFE, 0x7F, 0x07], [0x48, 0x83, 0xC6, 0x20],
                 [0x48, 0x83, 0xC7, 0x20], [0x48, 0x39, 0xD6], [0x75, 0xEE])
    code = []
    for _ in range(6):
        for piece in copy_loop:
            code += piece
    code += [0xC5, 0xF8, 0x77, 0x62, 0xF1, 0x7C, 0x48, 0x10, 0x06, 0x62, 0xF1, 0x7C, 0x48, 0x11, 0x07, 0xC3]
    case.stream(0x310000, code)
    case.drain()

    # stop by 8f /1 and by length in 64-bit mode, with windows of the stream behind them
    case.stream(0x320000, [0x01, 0xC8, 0x8F, 0xC8, 0x01, 0xC8] + [0x90] * 20)
    case.drain()
    case.stream(0x320100, [0x66] * 15 + [0x90] + [0x01, 0xC8] * 12)
    case.drain()
    case.stream(0x320200, [0x01, 0xC8, 0x64, 0x67, 0x8F, 0xC8, 0x01, 0xC8] + [0x90] * 20)
    case.drain()
    mandatory = [case.stream(0x321000, mandatory_66_code())]
    case.drain()

    # the table allows lock on no memory form, so bts gets an entry with bit 30 and btr the same one without
    for opcode, repeat in ((0xAB, True), (0xB3, False)):
        case.template_write(0x100 + opcode, template(Operation("bt", NONE, "rm", "reg", immediate=opcode), forms="rm",
                                                     repeat=repeat))
    lock = case.stream(0x322000, lock_code())
    case.drain()

    # 32-bit mode with 32-bit and 16-bit defaults
    case.mode(0, 1)
    forms_32 = [
        [0x40], [0x4F], [0x66, 0x47], [0x01, 0xC8], [0x66, 0x01, 0xC8], [0x8B, 0x45, 0xF8], [0x8B, 0x05, 0, 0x10, 0, 0],
        [0x67, 0x8B, 0x46, 0x08], [0x67, 0x8B, 0x00], [0xB8, 1, 2, 3, 4], [0x66, 0xB8, 1, 2], [0x74, 0x10],
        [0x66, 0x74, 0x10], [0xE3, 0x10], [0x67, 0xE3, 0x10], [0xC5, 0xFE, 0x6F, 0x06], [0xC5, 0x06],
        [0xC4, 0x44, 0x24, 0x08], [0x62, 0x05, 0x00, 0x20, 0x00, 0x00], [0x62, 0xF1, 0x7C, 0x48, 0x10, 0x06],
        [0x06], [0x60], [0x82, 0xC0, 0x01], [0xB4, 0x01], [0x88, 0x65, 0xF8],
        # segment prefixes flagged, and 66 against bit 25
        [0x3E, 0x8B, 0x45, 0xF8], [0x2E, 0x74, 0x10], [0x26, 0x01, 0xC8], [0x36, 0x8B, 0x04, 0x24],
        [0x64, 0xA1, 0x00, 0x00, 0x00, 0x00], [0x65, 0x8B, 0x05, 0x00, 0x10, 0x00, 0x00], [0x66, 0x3E, 0x01, 0xC8],
        [0x66, 0x0F, 0xAF, 0xC1], [0x66, 0xF3, 0x0F, 0xB8, 0xC1], [0x66, 0x0F, 0x28, 0xC1],
    ]
    case.stream(0x330000, [byte for piece in forms_32 for byte in piece] + copy_loop[0] + copy_loop[1])
    case.drain()
    case.stream(0x340000, [0x66] * 14 + [0x0F, 0x05] + [0x01, 0xC8] * 10)
    case.drain()
    case.stream(0x340100, [0x01, 0xC8, 0x3E, 0x8F, 0xC8, 0x01, 0xC8] + [0x90] * 20)
    case.drain()
    mandatory.append(case.stream(0x341000, mandatory_66_code()))
    case.drain()
    case.mode(0, 0)
    forms_16 = [
        [0x8B, 0x00], [0x8B, 0x41, 0x08], [0x8B, 0x82, 0x00, 0x01], [0x8B, 0x06, 0x00, 0x20], [0x8B, 0x46, 0xFE],
        [0x8B, 0x07], [0x8D, 0x03], [0x67, 0x8B, 0x04, 0x24], [0x67, 0x66, 0x8B, 0x45, 0xF8], [0xB8, 0x34, 0x12],
        [0x66, 0xB8, 1, 2, 3, 4], [0x01, 0xC8], [0x66, 0x01, 0xC8], [0x74, 0x10], [0xE3, 0x10], [0x67, 0xE3, 0x10],
        [0xC7, 0x06, 0x00, 0x10, 0x34, 0x12], [0xC5, 0x8C, 0x24, 0x00],
    ]
    case.stream(0x350000, [byte for piece in forms_16 for byte in piece] + [0x8F, 0xD0] + [0x90] * 16)
    case.drain()
    mandatory.append(case.stream(0x351000, mandatory_66_code()))
    case.drain()
    case.mode(1, 0)
    mandatory.append(case.stream(0x360000, mandatory_66_code()))
    case.drain()
    case.mode(1, 1)
    case.finish()

    starts = starts_by_window(case)
    if any(starts.get(index) != 4 for indices in mandatory for index in indices):
        raise ValueError("forms: a window of mandatory 66 forms does not hold four starts")
    if any(starts.get(index) != 4 for index in lock):
        raise ValueError("forms: a window of lock forms does not hold four starts")
    return case


# every start offset across the window boundary

def hex_bytes(text):
    return list(bytes.fromhex(text.replace(" ", "")))


OFFSET_COMMON = [
    # one-byte map immediates
    "04 7f", "05 78 56 34 12", "66 05 34 12", "6a 80", "68 00 10 00 00", "74 10", "eb fe", "e2 f0",
    "e9 00 01 00 00", "b4 12", "b8 01 02 03 04", "66 b8 34 12", "c2 08 00", "ca 08 00", "c8 10 00 01",
    "69 c1 00 00 01 00", "6b c1 f0", "f6 c1 80", "f7 c1 00 00 00 80", "66 f7 c1 34 12", "f6 d1", "f7 d8",
    # modrm, sib and displacement
    "01 c8", "8b 00", "8b 45 f8", "8b 85 00 01 00 00", "8b 04 24", "8b 44 8d 08", "8b 04 8d 00 01 00 00",
    "8b 84 8d 00 01 00 00", "8b 05 00 10 00 00", "88 65 f8", "c7 84 24 10 20 30 40 78 56 34 12",
    "66 c7 44 24 04 34 12", "f0 01 04 24",
    # 0F map
    "66 0f 70 c1 1b", "0f 71 d0 04", "0f 72 e0 04", "0f 73 d0 08", "66 0f 73 f8 02", "0f 73 54 24 08 04",
    "0f ba e0 1f", "0f c2 c1 00", "0f a4 c1 04", "0f c6 c1 00", "0f 0f 44 24 08 9e", "0f 84 10 32 54 76",
    "0f 05", "0f 77", "0f a2", "0f af c1", "0f b6 44 24 07", "f3 0f b8 c1", "f2 0f 59 c1", "66 0f 6e c0",
    "0f 1f 84 00 00 00 00 00",
    # 0F38 and 0F3A maps
    "0f 38 00 c1", "66 0f 38 00 44 24 08", "66 0f 3a 0f c1 08", "66 0f 3a 20 84 24 00 01 00 00 05",
    # vex and evex
    "c5 f9 70 c1 08", "c5 f9 71 d0 04", "c5 f9 72 e0 04", "c5 f9 73 d8 04", "c5 f9 79 c1", "c5 f9 7e c1",
    "c5 f8 77", "c5 fe 6f 06", "c5 f8 c2 c1 00", "c5 f9 c4 c1 00", "c5 f8 c6 c1 00", "c4 e3 7d 18 c1 01",
    "c4 e2 7d 18 06", "c4 e1 f9 73 d0 08", "c4 e1 7c 77", "c4 e0 7c 10 05 00 01 00 00", "c4 e5 7c 77",
    "62 f1 7c 48 10 06", "62 f3 7d 48 18 c1 01", "62 f1 fd 48 73 d0 08", "62 f1 7c 48 77 c0",
    # group opcodes
    "80 c4 7f", "81 c1 00 01 00 00", "83 e8 08", "8f 00", "c0 e0 05", "c1 f8 03", "c6 45 f0 80",
    "c7 04 24 01 00 00 00", "d0 e0", "d3 e2", "f6 44 24 08 01", "f7 d0", "fe c4", "ff e0", "ff 74 24 08",
    "0f 00 d0", "0f 01 d0", "0f 18 0e", "0f ae f0", "0f b9 c1", "0f c7 f0",
]

OFFSET_ONLY_64 = [
    "d4", "66 e8 00 01 00 00", "a1 00 10 00 00 00 00 00 00", "67 a1 00 10 00 00", "66 0f 85 00 01 00 00",
    "48 b8 01 02 03 04 05 06 07 88", "48 8b 44 8d 08", "4f 8b 84 e5 00 01 00 00", "42 8b 04 25 00 10 00 00",
    "67 8b 45 f8", "48 c7 44 24 08 ff ff ff ff", "45 0f b6 0c 24", "66 48 0f 6e c0",
]

OFFSET_ONLY_32 = [
    "d4 0a", "66 e8 00 01", "a1 00 10 00 00", "67 a1 34 12", "66 0f 85 00 01", "9a 01 02 03 04 05 06",
    "66 ea 01 02 03 04", "40", "66 47", "c4 44 24 08", "c5 06", "62 05 00 20 00 00",
    # 16-bit addressing
    "67 8b 00", "67 8b 46 08", "67 8b 06 00 10", "67 8b 86 00 10", "67 c7 06 00 10 78 56 34 12", "67 e3 10",
]

# carried through every prefix run that crosses the boundary
OFFSET_SWEEPS_64 = ["48 8b 04 08", "4d 8b 44 cd f8", "c5 f9 70 c1 08", "66 05 34 12", "0f 73 d0 08"]
OFFSET_SWEEPS_32 = ["67 8b 46 08", "c5 f9 73 d8 04", "66 b8 34 12", "0f 77"]

OFFSET_STOPS = ["8f c8", "8f 4c 24 08"]

# more than 15 bytes: prefix run and what follows it
OFFSET_LONG = [(15, "90"), (11, "05 78 56 34 12"), (5, "c7 84 24 10 20 30 40 78 56 34 12"),
               (12, "c7 84 24 10 20 30 40 78 56 34 12")]

SEGMENT_PREFIXES = [0x2E, 0x3E, 0x26, 0x64, 0x65, 0x36]

# in 64-bit mode the runs keep to the ignored segment prefixes, so that every instance there still reads its
# template; in 32-bit mode every segment prefix flags the instance
IGNORED_SEGMENT_PREFIXES = [0x2E, 0x3E, 0x26, 0x36]

OFFSET_FILLERS_32 = FILLERS_32 + [[0x8D, 0x44, 0x24, 0x08], [0x66, 0x0F, 0x1F, 0x44, 0x00, 0x00]]


def prefix_run(count, m64, seed):
    # rex bytes in the run are ignored because a segment prefix always follows them
    segments = IGNORED_SEGMENT_PREFIXES if m64 else SEGMENT_PREFIXES
    run = []
    for number in range(count):
        if m64 and number % 3 == 1 and number < count - 1:
            run.append(0x40 | ((number * 5 + seed) & 15))
        else:
            run.append(segments[(number + seed) % len(segments)])
    return run


def offset_runs(start, length, sweep):
    # a start at byte 0 can reach byte 14 at most, so there the instruction is padded to 15 bytes
    low = max(0, 16 - start - length)
    high = 15 - length
    if low > high:
        return [high]
    if sweep:
        return list(range(low, high + 1))
    return sorted({low, high})


def offset_instances(bodies, m64, d32, sweep):
    instances = []
    for number, text in enumerate(bodies):
        body = hex_bytes(text)
        decoded = decode(body, m64, d32)
        if decoded.stop or decoded.length != len(body):
            raise ValueError("offsets: %s is not one instruction in this mode" % text)
        for start in range(16):
            for run in offset_runs(start, len(body), sweep):
                instances.append((start, prefix_run(run, m64, number + start) + body))
    return instances


def pad_pieces(length, fillers):
    # fewest fillers, so a window with padding keeps its starts low
    best = [[]]
    for size in range(1, length + 1):
        options = [best[size - len(item)] + [item] for item in fillers if len(item) <= size]
        best.append(min(options, key=len))
    return best[length]


def padding(length, fillers):
    return [byte for piece in pad_pieces(length, fillers) for byte in piece]


def lay_out(instances, fillers):
    pieces = []
    position = 0
    waiting = list(instances)
    while waiting:
        offset = position % 16
        # take the next instance that fits behind the tail, else pad to the next window
        choice = next((number for number, (start, _) in enumerate(waiting[:64]) if start >= offset), None)
        if choice is None:
            placed = pad_pieces(16 - offset, fillers)
        else:
            start, instruction = waiting.pop(choice)
            placed = pad_pieces(start - offset, fillers) + [instruction]
        pieces += placed
        position += sum(len(piece) for piece in placed)
    pieces += pad_pieces((16 - position % 16) % 16, fillers)
    return pieces


def offset_stop_streams(case, base, m64, fillers):
    heads = [(None, hex_bytes(text)) for text in OFFSET_STOPS]
    heads += [(run, hex_bytes(text)) for run, text in OFFSET_LONG]
    address = base
    for number, (fixed, head) in enumerate(heads):
        for start in range(16):
            runs = offset_runs(start, len(head), False) if fixed is None else [fixed]
            for run in runs:
                stop = prefix_run(run, m64, number + start) + head
                case.stream(address, padding(start, fillers) + stop + [0x01, 0xC8] * 8 + [0x90] * 16)
                case.drain()
                address += 0x100


# one legacy prefix at a time inside a run that crosses the boundary

PROBE_RUN = 14
PROBE_BODY = [0x98]
PROBES_64 = [0x64, 0x65, 0x66, 0x67, 0xF0, 0xF2, 0xF3]
PROBES_32 = [0x26, 0x2E, 0x36, 0x3E]
PROBE_FLAGS = {0x66: "66", 0x67: "67", 0xF0: "f0", 0xF2: "f2", 0xF3: "f3"}


def probe_targets(prefix, start, position, scan):
    # the byte compare at the prefix's place, and the node of each level of the run scan that merges its flag.
    # a node merges only when its lower half lies wholly in the run.
    place = start + position
    found = {("compare", prefix, place)} if place >= 16 else set()
    if scan:
        flag = PROBE_FLAGS.get(prefix, "segment")
        for level in range(1, 5):
            size = 1 << level
            node = start + position // size * size
            lower = position % size < size // 2
            if node + size > 16 and (not lower or node + size // 2 <= start + PROBE_RUN):
                found.add(("scan", flag, level, node, lower))
    return found


def probe_choice(prefixes, scan):
    candidates = [(prefix, start, position) for prefix in prefixes for start in range(16)
                  for position in range(PROBE_RUN)]
    covers = {candidate: probe_targets(*candidate, scan) for candidate in candidates}
    wanted = set().union(*covers.values())
    chosen = []
    while wanted:
        best = max(candidates, key=lambda candidate: len(covers[candidate] & wanted))
        chosen.append(best)
        wanted -= covers[best]
    return chosen


def probe_instances(m64, d32):
    # the run around the prefix has no effect on the body, so the prefix alone decides the result
    prefixes, scan, filler = (PROBES_64, True, 0x2E) if m64 else (PROBES_32, False, 0x66)
    table = build_table()
    buckets = {start: [] for start in range(16)}
    for number, (prefix, start, position) in enumerate(probe_choice(prefixes, scan)):
        run = prefix_run(PROBE_RUN, m64, number) if m64 else [filler] * PROBE_RUN
        results = []
        for byte in (prefix, filler):
            instruction = run[:position] + [byte] + run[position + 1:] + PROBE_BODY
            decoded = decode(instruction, m64, d32)
            if decoded.stop or decoded.length != len(instruction):
                raise ValueError("offsets: probe %s is not one instruction" % bytes(instruction).hex())
            results.append((instruction, look_up(table, decoded)))
        if results[0][1] == results[1][1]:
            raise ValueError("offsets: prefix %02x at run byte %d changes nothing" % (prefix, position))
        buckets[start].append((start, results[0][0]))

    # starts falling by one, so that each instance begins where the one before ends
    instances = []
    while any(buckets.values()):
        for start in range(15, -1, -1):
            if buckets[start]:
                instances.append(buckets[start].pop(0))
    return instances


def build_offsets(lanes):
    case = Case("offsets", 110, lanes)
    case.start()

    # distinct entries for the 0F 71 to 0F 73 groups, so a group index taken from the wrong byte shows
    for opcode in (0x71, 0x72, 0x73):
        for reg in range(8):
            entry = template(Operation("li", "rm", NONE, NONE, "imm"),
                             Operation("nop", immediate=(opcode << 4) | reg), rule=RULE_OWN, forms="rm",
                             operand_66=False)
            case.template_write(escape_group(opcode, reg), entry)

    checks = []
    for m64, d32, only, sweeps, fillers, base in ((1, 1, OFFSET_ONLY_64, OFFSET_SWEEPS_64, FILLERS_64, 0x900000),
                                                  (0, 1, OFFSET_ONLY_32, OFFSET_SWEEPS_32, OFFSET_FILLERS_32,
                                                   0xA00000)):
        if not m64:
            case.mode(m64, d32)
        instances = offset_instances(OFFSET_COMMON + only, m64, d32, False)
        instances += offset_instances(sweeps, m64, d32, True)
        pieces = lay_out(instances, fillers)
        case.stream(base, [byte for piece in pieces for byte in piece])
        case.drain()
        checks.append((base, pieces))
        pieces = lay_out(probe_instances(m64, d32), fillers)
        case.stream(base + 0x40000, [byte for piece in pieces for byte in piece])
        case.drain()
        checks.append((base + 0x40000, pieces))
        offset_stop_streams(case, base + 0x80000, m64, fillers)
    case.mode(1, 1)
    case.finish()

    items = case.instructions()
    for address, pieces in checks:
        check_boundaries(case, address, pieces, items)
    if max(starts_by_window(case).values()) > 4:
        raise ValueError("offsets: a window has more than 4 starts")
    return case


# redirects

def short_block(rng, length):
    pieces = []
    total = 0
    while total < length:
        piece = rng.choice([[0x48, 0x01, 0xC8], [0x8B, 0x45, 0xF8], [0x48, 0x83, 0xC0, 0x08], [0x74, 0x10],
                            [0x48, 0x8D, 0x04, 0x8B], [0xB8, 1, 0, 0, 0], [0x0F, 0x1F, 0x44, 0x00, 0x00]])
        pieces += piece
        total += len(piece)
    return pieces


def build_redirect(lanes):
    case = Case("redirect", 106, lanes)
    case.start()
    rng = case.random

    # a redirect after each pipeline depth, the old stream still in flight
    for gap in range(12):
        old = 0x500000 + 0x1000 * gap
        case.stream(old, short_block(rng, 16 * 4))
        if gap:
            case.gap(gap)
        case.stream(old + 0x800 + gap, short_block(rng, 16 * 3))
        case.drain()

    # a window in the cycle of the redirect belongs to the old stream
    case.redirect(0x510000)
    case.code(0x510000, short_block(rng, 32)[:32])
    case.window(0x510020, short_block(rng, 16)[:16], together=True)
    case.redirect(0x510024)
    case.code(0x510020, short_block(rng, 40))
    case.drain()

    # a redirect in the cycle of a window whose line the new stream does not expect
    case.stream(0x511000, short_block(rng, 32)[:32])
    case.redirect(0x512008, together=True)
    case.window(0x511020, short_block(rng, 16)[:16])
    case.code(0x512008, short_block(rng, 40))
    case.drain()

    # redirect to the line just fetched, then the same line again
    jump = [0x48, 0x01, 0xC8] * 4 + [0x74, 0x0C]
    case.redirect(0x1000)
    case.code(0x1000, jump + [0x90, 0x90])
    fall_through = short_block(rng, 16)[:16]
    case.redirect(0x101A)
    case.window(0x1010, fall_through)
    case.window(0x1010, fall_through)
    case.code(0x1020, short_block(rng, 48))
    case.drain()

    # the same with the fall-through window taken in the cycle of the redirect
    case.redirect(0x2000)
    case.code(0x2000, jump + [0x90, 0x90])
    case.window(0x2010, fall_through, together=True)
    case.redirect(0x201A)
    case.window(0x2010, fall_through)
    case.code(0x2020, short_block(rng, 48))
    case.drain()

    # stale and low-address windows inside a stream, one in the middle of a spanning instruction
    case.redirect(0x3005)
    data = [0xCC] * 5 + [0x48, 0x01, 0xC8] * 3 + [0x48, 0x8D, 0x04, 0x8B] + short_block(rng, 80)
    data += [0x90] * ((16 - len(data) % 16) % 16)
    windows = [data[start:start + 16] for start in range(0, len(data), 16)]
    case.window(0x3000, windows[0])
    case.window(0x4000, windows[1])
    case.window(0x3017, windows[1])
    case.window(0x3010, windows[0])
    for number, content in enumerate(windows[2:]):
        case.window(0x3020 + 16 * number + (number % 16), content)
    case.drain()

    # back-to-back redirects, and redirects into every byte of a line
    case.redirect(0x6000)
    case.redirect(0x6100)
    case.code(0x6100, short_block(rng, 32))
    case.drain()
    line = short_block(rng, 64)
    for offset in range(16):
        case.redirect(0x7000 + offset)
        case.code(0x7000, line[:48])
        if offset % 4 == 3:
            case.drain()

    # a redirect after a stop
    case.stream(0x8000, [0x01, 0xC8, 0x8F, 0xF8, 0x01, 0xC8] + [0x90] * 8)
    case.code(0x8010, short_block(rng, 16)[:16])
    case.stream(0x8100, short_block(rng, 32))
    case.drain()
    case.finish()
    return case


# configuration packets

def build_packets(lanes):
    case = Case("packets", 107, lanes)
    case.start()
    rng = case.random

    # packet between windows, at an instruction boundary, then the rest of that stream is discarded
    block = fill_bytes(32, FILLERS_64)
    case.stream(0x600000, block)
    case.packet(MODE_READ)
    case.drain()
    case.code(0x600020, short_block(rng, 32))
    case.stream(0x600040, short_block(rng, 32))
    case.drain()

    # packet behind an incomplete instruction
    head = fill_bytes(13, FILLERS_64) + [0xC7, 0x45, 0xF8]
    case.stream(0x601000, fill_bytes(16, FILLERS_64) + head)
    case.template_write(SPARE_INDEX, 0x1234)
    case.drain()
    case.code(0x601020, [0x01, 0x00, 0x00, 0x00] + fill_bytes(12, FILLERS_64))
    case.stream(0x601100, short_block(rng, 32))
    case.drain()

    # packet right after a redirect, before any window
    case.redirect(0x602000)
    case.packet(MODE_READ)
    case.code(0x602000, short_block(rng, 16)[:16])
    case.stream(0x602100, short_block(rng, 32))
    case.drain()

    # redirect in the cycle of a packet, and one cycle after it
    case.stream(0x603000, short_block(rng, 48))
    case.packet(MODE_READ, together=True)
    case.redirect(0x603100)
    case.code(0x603100, short_block(rng, 48))
    case.drain()
    case.stream(0x604000, short_block(rng, 48))
    case.template_write(SPARE_INDEX, 0x5678)
    case.redirect(0x604100)
    case.code(0x604100, short_block(rng, 48))
    case.drain()
    case.stream(0x604800, short_block(rng, 48))
    case.packet(TEMPLATE_READ, index=0x01)
    case.redirect(0x604900)
    case.code(0x604900, short_block(rng, 48))
    case.drain()

    # template read back from every lane, lanes that do not exist included
    for lane in range(8):
        case.packet(TEMPLATE_READ, read_lane=lane, index=0x8B)
    case.template_write(SPARE_INDEX, (0xA5 << 120) | 0x0102030405060708, lane_mask=0b00110)
    case.template_write(SPARE_INDEX, 0x1111, lane_mask=0b11001)
    for lane in range(8):
        case.packet(TEMPLATE_READ, read_lane=lane, index=SPARE_INDEX)
    case.packet(TEMPLATE_READ, read_lane=2, index=1023)
    case.packet(TEMPLATE_READ, read_lane=1, index=0x100 + 0x58)

    # a template written between streams takes effect for the next one
    nop_template = template(Operation("nop"), forms="r")
    case.stream(0x605000, [0x90, 0x01, 0xC8, 0x90] + [0x48, 0x01, 0xC8] * 4)
    case.template_write(0x90, nop_template)
    case.stream(0x605100, [0x90, 0x01, 0xC8, 0x90] + [0x48, 0x01, 0xC8] * 4)
    case.template_write(0x90, 0)
    case.drain()
    case.stream(0x605200, [0x90, 0x01, 0xC8, 0x90] + [0x48, 0x01, 0xC8] * 4)
    case.drain()

    # mode writes and reads in every mode
    case.packet(MODE_READ)
    case.mode(0, 1)
    case.packet(MODE_READ)
    case.stream(0x606000, [0x48, 0xB8, 1, 2, 3, 4, 0x66, 0xB8, 5, 6] + [0x90] * 6)
    case.drain()
    case.mode(0, 0)
    case.packet(MODE_READ)
    case.stream(0x606100, [0x48, 0xB8, 1, 2, 0x66, 0xB8, 5, 6, 7, 8] + [0x90] * 6)
    case.drain()
    case.packet(MODE_WRITE, data=(1 << 127) | 0xFC)
    case.packet(MODE_READ)
    case.packet(MODE_WRITE, data=0xF1 | (0xFFFF << 64))
    case.packet(MODE_READ)
    case.stream(0x606200, [0x48, 0xB8, 1, 2, 3, 4, 5, 6, 7, 8] + [0x90] * 6)
    case.drain()

    # reserved commands, and the bist result before any march
    case.mode(1, 1)
    for command in range(6, 16):
        case.packet(command, lane_mask=rng.randrange(32), read_lane=rng.randrange(8), index=rng.randrange(1024),
                    data=rng.getrandbits(128))
    case.packet(BIST_READ)

    # packets back to back between windows of one stream
    case.stream(0x607000, short_block(rng, 32))
    case.packet(MODE_READ)
    case.packet(TEMPLATE_READ, read_lane=3, index=0x01)
    case.packet(15)
    case.stream(0x607100, short_block(rng, 32))
    case.drain()
    case.finish()
    return case


# reset

# transfers at the first reset edge
EDGE_WINDOW = [0x48, 0x01, 0xC8, 0x8B, 0x45, 0xF8, 0x48, 0x83, 0xC0, 0x08, 0x48, 0x01, 0xD1, 0x74, 0x10, 0x90]
EDGE_KEPT_ENTRY = 0x5A5A
EDGE_LOST_ENTRY = 0xA5A5 << 64
# mov rax, imm64 in 64-bit mode, but dec eax and mov eax, imm32 in 32-bit mode
EDGE_MODE_CODE = [0x48, 0xB8, 0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x77, 0x88]


def build_reset(lanes):
    case = Case("reset", 108, lanes)
    case.start()
    rng = case.random

    # reset in mid-traffic with packets in flight, then a packet in the first cycle after it
    case.stream(0x700000, short_block(rng, 64))
    case.mode(0, 1)
    case.template_write(SPARE_INDEX, 0x77)
    case.stream(0x700100, short_block(rng, 48))
    case.reset(3)
    case.packet(MODE_READ)
    case.packet(BIST_READ)
    case.packet(TEMPLATE_READ, index=0x01)
    case.drain()

    # templates survive a reset; a window right after the reset is discarded for want of a stream
    case.stream(0x701000, short_block(rng, 64))
    case.gap(2)
    case.reset(1)
    case.code(0x701040, short_block(rng, 16)[:16])
    case.stream(0x701100, short_block(rng, 48))
    case.drain()

    # redirect during reset, applied when it ends, with the stream right behind it
    case.stream(0x702000, short_block(rng, 64))
    case.reset(6, redirects=[0x702203])
    case.code(0x702203, short_block(rng, 48))
    case.drain()

    # redirect during reset with a stale window first
    case.stream(0x703000, short_block(rng, 48))
    case.reset(2, redirects=[0x703108])
    case.window(0x703000, short_block(rng, 16)[:16])
    case.code(0x703108, short_block(rng, 48))
    case.drain()

    # two redirects during reset, the last one applied
    case.stream(0x703800, short_block(rng, 48))
    case.reset(5, redirects=[0x703A00, 0x703B04])
    case.code(0x703A00, short_block(rng, 16)[:16])
    case.code(0x703B04, short_block(rng, 40))
    case.drain()

    # redirect in the first cycle after reset
    case.stream(0x704000, short_block(rng, 48))
    case.reset(4)
    case.stream(0x704100, short_block(rng, 48))
    case.drain()

    # reset while packets wait behind windows, and a long reset
    case.stream(0x705000, short_block(rng, 64))
    for index in range(8):
        case.template_write(SPARE_INDEX, index)
    case.reset(20)
    case.packet(MODE_READ)
    case.stream(0x705100, short_block(rng, 32))
    case.drain()

    # a redirect at the edge that first samples rst_n low comes before the reset, which ends its stream
    case.stream(0x706000, short_block(rng, 48))
    case.reset(4, redirects=[0x706203], first_edge=True)
    case.code(0x706203, short_block(rng, 32))
    case.gap(24)
    case.stream(0x706400, short_block(rng, 48))
    case.drain()

    # redirects at that edge and the next; the second is held through the rest of the reset
    case.stream(0x707000, short_block(rng, 48))
    case.reset(6, redirects=[0x707205, 0x707402], first_edge=True)
    case.window(0x707200, short_block(rng, 16)[:16])
    case.code(0x707402, short_block(rng, 48))
    case.drain()

    # the first window of a stream at the edge that first samples rst_n low is discarded with it
    case.stream(0x708000, short_block(rng, 48))
    case.redirect(0x708103)
    edge_window = case.window(0x708100, EDGE_WINDOW, together=True)
    case.reset(1)
    case.packet(MODE_READ)
    case.drain()
    case.stream(0x708200, short_block(rng, 48))
    case.drain()

    # a template write and a mode write at that edge leave the entry and the mode as they were
    case.template_write(SPARE_INDEX, EDGE_KEPT_ENTRY)
    case.drain()
    edge_write = case.template_write(SPARE_INDEX, EDGE_LOST_ENTRY, together=True)
    case.reset(1)
    kept = case.packet(TEMPLATE_READ, read_lane=lanes - 1, index=SPARE_INDEX)
    case.drain()
    edge_mode = case.mode(0, 0, together=True)
    case.reset(1)
    mode = case.packet(MODE_READ)
    case.stream(0x708300, EDGE_MODE_CODE + [0x90] * 6)
    case.drain()
    case.finish()

    data = {item.window: item.payload & MASK_128 for item in case.expected if item.kind == RESPONSE}
    owners = {item.window for item in case.expected}
    if owners & {edge_window, edge_write, edge_mode} or data[kept] != EDGE_KEPT_ENTRY or data[mode] != 3:
        raise ValueError("reset: a transfer at the first reset edge is not discarded")
    return case


# memory bist

# the gap puts the reset near word 115 of the third element (read 1, write 0 upwards), so the words read back
# below it hold 0 and those above it still hold 1
BIST_CUT_GAP = 1000
BIST_CUT_READS = [(0, 0x14), (1, 0x100 + 0xF0), (2, 0x200 + 0x40), (3, 0x300 + 0xC8)]


def build_bist(lanes):
    case = Case("bist", 109, lanes)
    case.start()
    rng = case.random
    case.packet(BIST_READ)

    # a 32-bit stream ahead of the march
    case.mode(0, 1)
    dependent = [0x48, 0xB8, 0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x77, 0x88, 0xC5, 0xFE, 0x6F, 0x06, 0x40, 0x01]
    case.stream(0x800000, dependent + [0x90] * 16)

    # mode write behind the bist start, ahead of a stream that depends on the mode
    case.packet(BIST_START, lane_mask=rng.randrange(32), index=rng.randrange(1024))
    case.mode(1, 1)
    case.stream(0x800100, dependent + [0x90] * 16)
    case.drain()
    case.packet(BIST_READ)
    case.packet(TEMPLATE_READ, read_lane=0, index=0x01)
    case.packet(TEMPLATE_READ, read_lane=lanes - 1, index=0x100 + 0x58)

    # templates back for the entries a short stream uses
    code = [0x48, 0x01, 0xC8, 0x8B, 0x45, 0xF8, 0x48, 0xB8, 1, 2, 3, 4, 5, 6, 7, 8, 0x74, 0x10]
    for index in (0x01, 0x8B, 0xB8, 0x74):
        case.template_write(index, case.table[index])
    case.stream(0x800200, code + [0x90] * 14)
    case.drain()

    # reset clears the result and the mode
    case.mode(0, 0)
    case.reset(2)
    case.packet(BIST_READ)
    case.packet(MODE_READ)
    case.drain()

    # reset in the third march element: no response, the result cleared, the table as far as the march got
    abandoned = case.packet(BIST_START)
    case.gap(BIST_CUT_GAP)
    case.reset(3)
    cut = case.packet(BIST_READ)
    reads = [case.packet(TEMPLATE_READ, read_lane=lane % lanes, index=index) for lane, index in BIST_CUT_READS]
    case.drain()

    # the entries in use written back, then a whole march again
    for index in (0x01, 0x8B, 0xB8, 0x74, 0x90):
        case.template_write(index, case.table[index])
    case.stream(0x800300, code + [0x90] * 14)
    case.drain()
    again = case.packet(BIST_START)
    cleared = [case.packet(TEMPLATE_READ, read_lane=lane % lanes, index=index) for lane, index in BIST_CUT_READS]
    case.drain()
    case.finish()

    data = {item.window: item.payload & MASK_128 for item in case.expected if item.kind == RESPONSE}
    every = DONE_BIT | ((1 << (4 * lanes)) - 1)
    if data[cut] != 0 or abandoned in data:
        raise ValueError("bist: the march cut by the reset is answered, or its result kept")
    if {data[index] for index in reads} != {0, MASK_128} or {data[index] for index in cleared} != {0}:
        raise ValueError("bist: the reads do not show the table as the cut march and the whole march leave it")
    if data[again] != every:
        raise ValueError("bist: the march after the cut one does not pass every macro")
    return case


# power-up contents

POWERUP_WRITTEN = [0x01, 0x89, 0x8B, 0xB8, 0x74, 0x100 + 0xAF, one_byte_group(0x83, 0)]
POWERUP_TEMPLATED = [[0x01, 0xC8], [0x48, 0x01, 0xD1], [0x89, 0x45, 0xF8], [0x48, 0x8B, 0x44, 0x24, 0x08],
                     [0xB8, 0x01, 0x00, 0x00, 0x00], [0x74, 0x10], [0x0F, 0xAF, 0xC1], [0x48, 0x83, 0xC0, 0x08]]
POWERUP_UNTEMPLATED = [[0x03, 0xC1], [0x29, 0xD0], [0x31, 0xC0], [0x48, 0x8D, 0x04, 0x8B],
                       [0xB9, 0x01, 0x00, 0x00, 0x00], [0x75, 0x10], [0x0F, 0xB6, 0x45, 0xF8],
                       [0x48, 0x83, 0xE8, 0x08], [0xFF, 0xC0], [0xC7, 0x45, 0xF8, 0x01, 0x00, 0x00, 0x00],
                       [0x0F, 0x1F, 0x00], [0x85, 0xC0], [0x0F, 0x44, 0xC1], [0x0F, 0x94, 0xC0], [0x83, 0xF8, 0x01],
                       [0xD1, 0xE0]]
POWERUP_READS = [0x03, 0x100 + 0xB6, one_byte_group(0xFF, 0), 1000]
POWERUP_ALLOWED = (1 << 25) | (1 << 26) | (1 << 27) | (1 << 30) | (1 << 31)
PREFIX_CODE_MASK = 3 << 28


def powerup_code(rng, repeats):
    pieces = (POWERUP_TEMPLATED + POWERUP_UNTEMPLATED) * repeats
    rng.shuffle(pieces)
    return pieces


def build_powerup(lanes):
    # stands for unknown power-up contents: every entry a valid template that lets every prefix pass. the
    # gate-level runs of sign-off also start the macros from random contents.
    case = Case("powerup", 111, lanes)
    rng = case.random
    case.reset(4)
    for index in range(TABLE_ENTRIES):
        selects = (rng.getrandbits(32) & ~PREFIX_CODE_MASK) | POWERUP_ALLOWED
        entry = (selects << 96) | (rng.getrandbits(48) << 48) | rng.getrandbits(48) | (1 << 47)
        case.template_write(index, entry)

    # the march clears every entry of every lane
    case.packet(BIST_START, lane_mask=rng.randrange(32), index=rng.randrange(1024))
    for lane in range(lanes):
        for index in POWERUP_READS:
            case.packet(TEMPLATE_READ, read_lane=lane, index=index)

    # a few templates, then a stream that mixes them with entries the march left empty
    for index in POWERUP_WRITTEN:
        case.template_write(index, case.table[index])
    repeats = 3
    pieces = powerup_code(rng, repeats)
    case.stream(0x900000, [byte for piece in pieces for byte in piece])
    case.drain()
    case.packet(BIST_READ)
    case.finish()

    items = case.instructions()
    check_boundaries(case, 0x900000, pieces, items)
    flagged = sum(1 for item in items[:len(pieces)] if item.flags & SOFTWARE)
    if flagged != repeats * len(POWERUP_UNTEMPLATED):
        raise ValueError("powerup: %d instructions flagged, not those without a template" % flagged)
    return case


# redirects while the output link is stalled

STALL_ROUNDS = [
    # old stream windows, idle cycles, target of the last redirect relative to the old stream, packet
    (12, 40, 0x10000, False),
    (4, 30, 0x40 + 5, False),
    (12, 40, 0x20000 + 3, True),
    (20, 60, 9, False),
    (8, 40, 0x30000 + 15, False),
    (2, 24, 0x40000 + 7, False),
]


def build_stall(lanes):
    case = Case("stall", 112, lanes)
    case.start()
    rng = case.random
    for number, (windows, idle, target, with_packet) in enumerate(STALL_ROUNDS):
        old = 0xB00000 + 0x100000 * number
        case.stream(old, short_block(rng, 16 * windows)[:16 * windows])
        if with_packet:
            case.packet(MODE_READ)
        case.gap(idle)

        # four redirects in consecutive cycles; only the last one gets windows
        for middle in range(3):
            case.redirect(old + 0x8000 + 0x1000 * middle + rng.randrange(16))
        case.redirect(old + target)
        case.code(old + target, short_block(rng, 48))
        case.drain()
    case.finish()
    return case


# mov to and from control and debug registers

CONTROL_OPCODES = (0x20, 0x21, 0x22, 0x23)
CONTROL_PREFIXES_64 = [[0x41], [0x44], [0x4D], [0x47], [0x66], [0xF3], [0xF2], [0xF0], [0x2E], [0x64],
                       [0x66, 0x41], [0x41, 0x66], [0xF0, 0x44], [0x67, 0x45], [0x3E, 0xF3, 0x4C], [0x48]]
CONTROL_PREFIXES_32 = [[0x66], [0xF3], [0xF2], [0xF0], [0x3E], [0x65], [0x67, 0x66], [0xF0, 0x67], [0x2E, 0xF2],
                       [0x26]]
FILLERS_16 = [[0x01, 0xC8], [0x83, 0xC0, 0x01], [0xB8, 0x34, 0x12], [0x8B, 0x86, 0x00, 0x10],
              [0x66, 0xB8, 1, 2, 3, 4], [0x41], [0x90]]

# the 0F 20 to 0F 23 entries fill rm, index and displacement, so a memory form taken from mod shows in the
# operations as well as in the flags
CONTROL_TEMPLATES = {
    0x20: template(Operation("or", "reg", "rm", "index", "disp"), forms="r"),
    0x21: template(Operation("and", "reg", "rm", "index", "disp"), forms="m"),
    0x22: template(Operation("xor", "rm", "reg", "index", "disp"), forms="r"),
    0x23: template(Operation("add", "rm", "rm", "index", "disp"), forms="rm", repeat=True),
}

CONTROL_LEAD_CODE = [0x0F, 0x20, 0x0D, 0x90, 0x90, 0x90, 0x90]


def control_instances(rng, prefixes):
    # every mod and rm of each opcode alone, behind 67 for the other address size and behind further prefixes,
    # at every start offset
    instances = []
    for opcode in CONTROL_OPCODES:
        for mod in range(4):
            for rm in range(8):
                modrm = (mod << 6) | (rng.randrange(8) << 3) | rm
                for prefix in ([], [0x67], prefixes[len(instances) // 3 % len(prefixes)]):
                    instances.append((5 * len(instances) % 16, prefix + [0x0F, opcode, modrm]))
    return instances


def check_fillers(name, fillers, m64, d32):
    for filler in fillers:
        decoded = decode(filler, m64, d32)
        if decoded.stop or decoded.length != len(filler):
            raise ValueError("%s: filler %s is not one instruction in this mode" % (name, bytes(filler).hex()))


def build_control(lanes):
    case = Case("control", 113, lanes)
    case.start()
    rng = case.random

    # 0F 20 0D at the start of a 64-bit stream, with no template
    case.mode(1, 1)
    case.drain()
    case.stream(0x40000, CONTROL_LEAD_CODE + fill_bytes(25, FILLERS_64) + short_block(rng, 32))
    case.drain()

    # every form in each mode and address size, with entries that fill from the ModRM byte
    for opcode, entry in CONTROL_TEMPLATES.items():
        case.template_write(0x100 + opcode, entry)
    checks = []
    for m64, d32, prefixes, fillers, base in ((1, 1, CONTROL_PREFIXES_64, FILLERS_64, 0xC00000),
                                              (0, 1, CONTROL_PREFIXES_32, OFFSET_FILLERS_32, 0xC40000),
                                              (0, 0, CONTROL_PREFIXES_32, FILLERS_16, 0xC80000)):
        if not m64:
            case.mode(m64, d32)
        check_fillers("control", fillers, m64, d32)
        instances = control_instances(rng, prefixes)
        for _, instruction in instances:
            decoded = decode(instruction, m64, d32)
            if decoded.stop or decoded.length != len(instruction) or decoded.memory_form:
                raise ValueError("control: %s is not a 3-byte register form behind its prefixes"
                                 % bytes(instruction).hex())
        pieces = lay_out(instances, fillers)
        case.stream(base, [byte for piece in pieces for byte in piece])
        case.drain()
        checks.append((base, pieces))
    case.mode(1, 1)
    case.finish()

    items = case.instructions()
    first = [(item.address, item.length, item.flags) for item in items if 0x40000 <= item.address < 0x40007]
    if first != [(0x40000, 3, SOFTWARE | FIRST)] + [(0x40000 + position, 1, SOFTWARE) for position in range(3, 7)]:
        raise ValueError("control: 0F 20 0D at 0x40000 is not followed by four 90 at bytes 3 to 6")
    for address, pieces in checks:
        check_boundaries(case, address, pieces, items)
    return case


# latency of windows with up to 16 starts

LATENCY_LEAD_WINDOWS = [
    "90 13 5d fc 90 52 90 66 cb 3b 95 19 84 af bf 90",
    "66 f3 0f 23 e3 0f 49 01 90 66 11 cd 90 f3 f0 66",
    "3b 77 24" + " 90" * 13,
    "90" * 16,
    "90" * 16,
]
LATENCY_LEAD_STARTS = [8, 6, 13, 16, 16]
LATENCY_WINDOWS = 600

COMMON_ONE = ([0x01, 0x03, 0x09, 0x0B, 0x21, 0x23, 0x29, 0x2B, 0x31, 0x33, 0x39, 0x3B, 0x85, 0x88, 0x89, 0x8A, 0x8B,
               0x8D, 0x69, 0x6B, 0x80, 0x81, 0x83, 0xC0, 0xC1, 0xC6, 0xC7, 0xD1, 0xD3, 0xF6, 0xF7, 0xFE, 0xFF, 0x05,
               0x25, 0x3D, 0xA8, 0xA9, 0x6A, 0x68, 0xC2, 0xE8, 0xE9, 0xEB, 0x90, 0x98, 0x99, 0xC3, 0xCC]
              + list(range(0x50, 0x60)) + list(range(0x70, 0x80)) + list(range(0xB0, 0xC0)))
COMMON_0F = [0x10, 0x11, 0x1F, 0x28, 0x44, 0x4C, 0x57, 0x58, 0x59, 0x6E, 0x7E, 0x84, 0x85, 0x8F, 0x94, 0x9F, 0xA2,
             0xA3, 0xAF, 0xB6, 0xB7, 0xBA, 0xBC, 0xBE, 0xBF]
COMMON_PREFIXES = [0x66, 0xF3, 0xF2, 0x2E, 0x3E]


def random_instruction(rng, m64, d32):
    while True:
        head = []
        if rng.randrange(8) == 0:
            head.append(rng.choice(COMMON_PREFIXES))
        if m64 and rng.randrange(5) < 2:
            head.append(0x40 | rng.randrange(16))
        if rng.randrange(4) == 0:
            head += [0x0F, rng.choice(COMMON_0F)]
        else:
            head.append(rng.choice(COMMON_ONE + ([] if m64 else list(range(0x40, 0x50)))))
        piece = complete(rng, head, m64, d32)
        if piece is not None:
            return piece


def instruction_pool(rng, m64, d32, count=4000):
    pool = {}
    for _ in range(count):
        piece = random_instruction(rng, m64, d32)
        pool.setdefault(len(piece), []).append(piece)
    return pool


def sized_instruction(rng, pool, length):
    # segment prefixes make up the lengths that the pool lacks; in 64-bit mode they are ignored
    if pool.get(length):
        return list(rng.choice(pool[length]))
    shorter = [size for size in pool if size < length]
    base = rng.choice(pool[max(shorter)])
    return [rng.choice(IGNORED_SEGMENT_PREFIXES) for _ in range(length - len(base))] + base


def window_lengths(rng, carry, starts, close):
    # lengths of the instructions that start in one window, the last of which may run into the next
    last = carry if starts == 1 else rng.randint(carry + starts - 1, 15)
    positions = [carry] + sorted(rng.sample(range(carry + 1, last), starts - 2)) + [last] if starts > 1 else [carry]
    lengths = [after - before for before, after in zip(positions, positions[1:])]
    final = 16 - last
    if not close:
        final = min(15, final + rng.choice([0, 0, 0, 1, 2, 3, 5, 8]))
    return lengths + [final], last + final - 16


def mixed_windows(rng, pool, windows):
    code = []
    kinds = []
    carry = 0
    for number in range(windows):
        # pairs of windows with a start at nearly every free byte alternate with pairs of any count. one
        # instruction alone can fill a window only behind a carried-in part, since it has at most 15 bytes.
        free = 16 - carry
        fewest = 1 if carry else 2
        if number % 4 < 2:
            starts = rng.randint(max(fewest, free - 5), free)
        else:
            starts = rng.randint(fewest, free)
        lengths, carry = window_lengths(rng, carry, starts, number == windows - 1)
        for length in lengths:
            code += sized_instruction(rng, pool, length)
        kinds.append(starts)
    return code, kinds


def build_latency(lanes):
    case = Case("latency", 114, lanes)
    case.start()
    rng = case.random

    # windows of 8, 6, 13, 16 and 16 starts back to back in 32-bit mode
    case.mode(0, 1)
    case.drain()
    lead = case.stream(0x10000, [byte for text in LATENCY_LEAD_WINDOWS for byte in hex_bytes(text)])
    case.drain()

    # long streams of every start count in each mode
    streams = []
    for m64, d32, address in ((1, 1, 0xD00000), (0, 1, 0xD80000)):
        case.mode(m64, d32)
        case.drain()
        code, kinds = mixed_windows(rng, instruction_pool(rng, m64, d32), LATENCY_WINDOWS)
        streams.append((case.stream(address, code), kinds))
        case.drain()

    # 64 windows of 12 starts (eight one-byte instructions and four of two bytes), right behind the random
    # streams
    case.mode(0, 1)
    case.drain()
    twelve = case.stream(0xE80000, ([0x90] * 8 + [0x01, 0xC8] * 4) * 64)
    case.drain()

    # a second stream of them right behind the first
    twelve += case.stream(0xE90000, ([0x90] * 8 + [0x01, 0xC8] * 4) * 16)
    case.drain()

    # windows of 13 starts with 66 B8 iw (four bytes, not five) at every byte up to 11, four of each back to
    # back, each four behind 24 windows of two 8-byte nops
    case.mode(0, 1)
    case.drain()
    light = [0x0F, 0x1F, 0x84, 0x00, 0x00, 0x00, 0x00, 0x00] * 48
    code = []
    for position in range(1, 12):
        code += light
        code += ([0x90] * position + [0x66, 0xB8, 0x12, 0x34] + [0x90] * (12 - position)) * 4
    # and a window of 13 starts whose 0F 22 has a ModRM byte with mod 2, which MOV to a control register ignores
    code += light
    code += [0x27, 0x99, 0x60, 0xFC, 0x74, 0x05, 0xF4, 0x0F, 0x22, 0x99, 0x50, 0x9C, 0xF4, 0xCC, 0x48, 0x60] * 4

    # and one with 66 05 iw, whose 05 and 81 cover three bytes that start nothing, none in bytes 8 to 11
    code += light
    code += ([0x66, 0x05, 0x90, 0x81] + [0x90] * 12) * 4

    # and ones whose F3 90 at byte 11 or DA C0 at byte 9 is no long byte, behind three one-byte bytes
    code += light
    code += ([0x90] * 11 + [0xF3, 0x90] + [0x90] * 3) * 4
    code += light
    code += ([0x90] * 9 + [0xDA, 0xC0] + [0x90] * 5) * 4
    indices = case.stream(0xE00000, code)
    short_operand = [index for number, index in enumerate(indices) if number % 28 >= 24]
    case.drain()

    case.mode(1, 1)
    case.finish()

    starts = starts_by_window(case)
    if [starts.get(index) for index in twelve] != [12] * 80:
        raise ValueError("latency: a window of eight one-byte and four two-byte instructions does not hold 12 starts")
    if [starts.get(index) for index in short_operand] != [13] * 52 + [15] * 8:
        raise ValueError("latency: a window with 66 B8, 0F 22, 66 05, F3 90 or DA C0 does not hold its 13 or 15 starts")
    if [starts.get(index) for index in lead] != LATENCY_LEAD_STARTS:
        raise ValueError("latency: the first five windows do not hold 8, 6, 13, 16 and 16 starts")
    for indices, kinds in streams:
        if [starts.get(index) for index in indices] != kinds:
            raise ValueError("latency: a window does not hold the starts it was built with")
        if set(kinds) != set(range(1, 17)):
            raise ValueError("latency: the windows do not take every start count from 1 to 16")
    return case


# one window a cycle with at most LANES starts

# the 6-byte nop opens the stream, so that its run also starts right behind the redirect
RATE_PATTERNS = [
    [0x66, 0x0F, 0x1F, 0x44, 0x00, 0x00],
    [0x81, 0xC0, 0x90, 0x90, 0x90, 0x90],
    [0xE8, 0x00, 0x00, 0x00, 0x00],
    [0x0F, 0x1F, 0x84, 0x00, 0x90, 0x90, 0x90, 0x90],
]
RATE_WINDOWS = 100
RATE_RANDOM_WINDOWS = 400


def build_rate(lanes):
    case = Case("rate", 115, lanes)
    case.start()
    rng = case.random
    case.mode(0, 1)
    case.drain()

    # 100 windows of each pattern. a pattern that can put more than LANES starts in a window is left out
    code = []
    for pattern in RATE_PATTERNS:
        if -(-16 // len(pattern)) > lanes:
            continue
        end = -(-len(code) // 16) * 16 + 16 * RATE_WINDOWS
        while len(code) < end:
            code += pattern

    # random instructions too long for a window to hold more than LANES starts
    shortest = -(-16 // lanes)
    end = len(code) + 16 * RATE_RANDOM_WINDOWS
    while len(code) < end:
        piece = random_instruction(rng, 0, 1)
        if len(piece) >= shortest:
            code += piece
    # one stream without a gap, whose last instruction runs past the final window and stays incomplete
    case.stream(0x30000, code[:16 * (len(code) // 16)])
    case.drain()
    case.mode(1, 1)
    case.finish()

    if max(starts_by_window(case).values()) > lanes:
        raise ValueError("rate: a window has more than %d starts" % lanes)
    return case


# one window a cycle across an idle cycle of the link, on the rate case's patterns and lea, mov and add with
# 90 immediates
IDLE_PATTERNS = RATE_PATTERNS + [
    [0x8D, 0x44, 0x24, 0x08, 0xB8, 0x90, 0x90, 0x90, 0x90, 0x81, 0xC0, 0x90, 0x90, 0x90, 0x90],
]
IDLE_WINDOWS = 251
IDLE_GAP_AFTER = 50


def most_starts(pattern):
    # the most instructions of a repeated pattern that start in one window, over the window's offsets
    starts = []
    position = 0
    while position < len(pattern):
        starts.append(position)
        position += decode(bytes(pattern[position:] + pattern), 0, 1).length
    line = [start + len(pattern) * copy for copy in range(16 // len(pattern) + 2) for start in starts]
    return max(sum(1 for start in line if offset <= start < offset + 16) for offset in range(len(pattern)))


def build_idle(lanes):
    case = Case("idle", 116, lanes)
    case.start()
    rng = case.random
    case.mode(0, 1)
    case.drain()

    code = []
    gaps = []
    for pattern in IDLE_PATTERNS:
        if most_starts(pattern) > lanes:
            continue
        first = -(-len(code) // 16)
        end = 16 * (first + IDLE_WINDOWS)
        while len(code) < end:
            code += pattern
        gaps.append(first + IDLE_GAP_AFTER - 1)
    # one stream, fetch_valid low for one cycle after the 50th window of each part
    windows = len(code) // 16
    case.redirect(0x30000)
    for number in range(windows):
        case.window(0x30000 + 16 * number, code[16 * number:16 * number + 16])
        if number in gaps:
            case.gap(1)
    case.drain()
    case.mode(1, 1)
    case.finish()

    if max(starts_by_window(case).values()) > lanes:
        raise ValueError("idle: a window has more than %d starts" % lanes)
    return case


# four windows of 12 starts, then long streams of at most four starts a window
# follow behind a mode read and a redirect
FORECAST_WINDOWS = 400


def build_forecast(lanes):
    case = Case("forecast", 117, lanes)
    case.start()
    case.mode(0, 1)
    case.drain()

    heavy = case.stream(0x20000, ([0x90] * 8 + [0x01, 0xC8] * 4) * 4)
    case.packet(MODE_READ)
    case.drain()

    code = []
    for pattern in (RATE_PATTERNS[0], RATE_PATTERNS[2], RATE_PATTERNS[3]):
        if -(-16 // len(pattern)) > lanes:
            continue
        end = 16 * (-(-len(code) // 16) + FORECAST_WINDOWS)
        while len(code) < end:
            code += pattern
    light = case.stream(0x30000, code[:16 * (len(code) // 16)])
    case.drain()
    case.mode(1, 1)
    case.finish()

    starts = starts_by_window(case)
    if [starts.get(index) for index in heavy] != [12] * 4:
        raise ValueError("forecast: a window of eight one-byte and four two-byte instructions does not hold 12 starts")
    if max(starts.get(index, 0) for index in light) > lanes:
        raise ValueError("forecast: a window of the light streams has more than %d starts" % lanes)
    return case


# heavy windows: 12-start windows right after a reset, and streams of two to four
# starts a window that turn into windows of 5 to 16 starts
HEAVY_TURNS = [[5, 5, 5, 16], [9, 9, 16], [8, 8, 8, 8, 16]]
HEAVY_LEAD = 20


def build_heavy(lanes):
    case = Case("heavy", 118, lanes)
    case.start()
    rng = case.random
    case.mode(0, 1)
    case.drain()

    twelve = case.stream(0x10000, ([0x90] * 8 + [0x01, 0xC8] * 4) * 8)
    case.drain()

    pool = instruction_pool(rng, 0, 1)
    turns = []
    for number, turn in enumerate(HEAVY_TURNS):
        counts = [rng.randint(2, 4) for _ in range(HEAVY_LEAD)] + turn
        # every window ends at an instruction's end, so that a window of 16 starts can follow any other
        code = []
        for starts in counts:
            lengths, _ = window_lengths(rng, 0, starts, True)
            for length in lengths:
                code += sized_instruction(rng, pool, length)
        turns.append((case.stream(0x40000 + 0x10000 * number, code), counts))
        case.drain()
    case.mode(1, 1)
    case.finish()

    starts = starts_by_window(case)
    if [starts.get(index) for index in twelve] != [12] * 8:
        raise ValueError("heavy: a window of eight one-byte and four two-byte instructions does not hold 12 starts")
    for indices, counts in turns:
        if [starts.get(index) for index in indices] != counts:
            raise ValueError("heavy: a window of the turn does not hold the starts it was built with")
    return case


# a long stream of random instructions too long for a window to hold more than LANES starts
RANDOM_WINDOWS = 3000


def build_random(lanes):
    case = Case("random", 119, lanes)
    case.start()
    rng = case.random
    case.mode(0, 1)
    case.drain()
    code = []
    while len(code) < 16 * RANDOM_WINDOWS:
        piece = random_instruction(rng, 0, 1)
        if len(piece) >= -(-16 // lanes):
            code += piece
    case.stream(0x30000, code[:16 * RANDOM_WINDOWS])
    case.drain()
    case.mode(1, 1)
    case.finish()

    if max(starts_by_window(case).values()) > lanes:
        raise ValueError("random: a window has more than %d starts" % lanes)
    return case


# windows of two nops that turn into 12 and 16 starts
TURN_LIGHT = 20
TURN_TWELVE = 4


def build_turn(lanes):
    case = Case("turn", 120, lanes)
    case.start()
    case.mode(0, 1)
    case.drain()

    code = [0x0F, 0x1F, 0x84, 0x00, 0x00, 0x00, 0x00, 0x00] * 2 * TURN_LIGHT
    code += ([0x90] * 8 + [0x01, 0xC8] * 4) * TURN_TWELVE
    code += [0x90] * 16
    indices = case.stream(0x10000, code)
    case.packet(MODE_READ)
    case.drain()
    case.mode(1, 1)
    case.finish()

    if [starts_by_window(case).get(index) for index in indices] != [2] * TURN_LIGHT + [12] * TURN_TWELVE + [16]:
        raise ValueError("turn: the windows do not hold 2, 12 and 16 starts")
    return case


# mov eax, imm32 with one-byte opcodes in the immediate
IMM32_WINDOWS = 100


def build_imm32(lanes):
    case = Case("imm32", 121, lanes)
    case.start()
    case.mode(0, 1)
    case.drain()

    code = [0xB8, 0x90, 0x90, 0x90, 0xB0] * (16 * IMM32_WINDOWS // 5)
    indices = case.stream(0x30000, code)
    case.drain()
    case.mode(1, 1)
    case.finish()

    starts = starts_by_window(case)
    if len(indices) != IMM32_WINDOWS or any(starts.get(index) not in (3, 4) for index in indices):
        raise ValueError("imm32: a window does not hold 3 or 4 starts")
    return case


# light windows right behind four of 12 starts
RECOVER_WINDOWS = 401


def build_recover(lanes):
    case = Case("recover", 122, lanes)
    case.start()
    case.mode(0, 1)
    case.drain()

    heavy = case.stream(0x20000, ([0x90] * 8 + [0x01, 0xC8] * 4) * 4)
    case.packet(MODE_READ)
    case.drain()

    code = RATE_PATTERNS[0] * -(-16 * RECOVER_WINDOWS // len(RATE_PATTERNS[0]))
    light = case.stream(0x30000, code[:16 * RECOVER_WINDOWS])
    case.drain()
    case.mode(1, 1)
    case.finish()

    starts = starts_by_window(case)
    if [starts.get(index) for index in heavy] != [12] * 4:
        raise ValueError("recover: a window of eight one-byte and four two-byte instructions does not hold 12 starts")
    if lanes >= 4 and max(starts.get(index, 0) for index in light) > 4:
        raise ValueError("recover: a light window has more than 4 starts")
    return case


# light streams that turn heavy, random bursts, and long instructions across the boundary
MIXED_STREAMS = 150
MIXED_BURST_WINDOWS = 1500
MIXED_CROSSING_STREAMS = 20
MIXED_CROSSING_WINDOWS = 60
MIXED_RUNS = [((1, 4), (5, 40)), ((12, 16), (2, 10)), ((1, 16), (5, 30)), ((4, 5), (4, 12)), ((8, 9), (4, 12)),
              ((16, 16), (1, 6))]


def planned_code(rng, pool, counts):
    # a count that the carried-in bytes leave no room for is moved to the nearest one that fits, and the
    # window ahead of 16 starts ends at an instruction's end
    code = []
    carry = 0
    for number, starts in enumerate(counts):
        starts = min(max(starts, 1 if carry else 2), 16 - carry)
        counts[number] = starts
        close = number == len(counts) - 1 or counts[number + 1] == 16 or rng.randrange(2) == 0
        lengths, carry = window_lengths(rng, carry, starts, close)
        for length in lengths:
            code += sized_instruction(rng, pool, length)
    return code


def prefixed_instruction(rng, pool, length):
    # a pool instruction behind a run of segment prefixes, so long ones start with many prefix bytes
    base = rng.choice(pool[rng.choice([size for size in pool if size < length])])
    piece = [rng.choice(SEGMENT_PREFIXES) for _ in range(length - len(base))] + list(base)
    decoded = decode(piece, 0, 1)
    if decoded.stop or decoded.length != length:
        raise ValueError("mixed: %s is not one instruction of %d bytes" % (bytes(piece).hex(), length))
    return piece


def crossing_code(rng, pool, windows):
    # the last instruction of most windows runs into the next, often a long prefixed one, and the next window
    # fills the bytes behind it with as many starts as it often can
    code = []
    counts = []
    carry = 0
    for number in range(windows):
        fewest = 1 if carry else 2
        most = 16 - carry
        if rng.randrange(3) == 0:
            starts = most
        else:
            starts = rng.randint(fewest, most)
        last = carry if starts == 1 else rng.randint(carry + starts - 1, 15)
        positions = [carry] + sorted(rng.sample(range(carry + 1, last), starts - 2)) + [last] if starts > 1 else [carry]
        lengths = [after - before for before, after in zip(positions, positions[1:])]
        final = 16 - last
        if number < windows - 1 and final < 15 and rng.randrange(4):
            final = rng.choice([rng.randint(final + 1, 15), 15, max(final + 1, 11)])
        for length in lengths:
            code += sized_instruction(rng, pool, length)
        code += prefixed_instruction(rng, pool, final) if final >= 6 else sized_instruction(rng, pool, final)
        counts.append(starts)
        carry = last + final - 16
    return code, counts


def build_mixed(lanes):
    case = Case("mixed", 123, lanes)
    case.start()
    rng = case.random
    case.mode(0, 1)
    case.drain()
    pool = instruction_pool(rng, 0, 1)
    streams = []

    # light, heavy, then light again
    for number in range(MIXED_STREAMS):
        counts = [rng.randint(1, 4) for _ in range(rng.randint(10, 30))]
        counts += [rng.randint(5, 16) for _ in range(rng.randint(1, 6))]
        counts += [rng.randint(1, 4) for _ in range(rng.randint(10, 30))]
        streams.append((case.stream(0x100000 + 0x1000 * number, planned_code(rng, pool, counts)), counts))
        case.drain()

    # runs of light, heavy, any and threshold counts
    counts = []
    while len(counts) < MIXED_BURST_WINDOWS:
        (low, high), (shortest, longest) = rng.choice(MIXED_RUNS)
        counts += [rng.randint(low, high) for _ in range(rng.randint(shortest, longest))]
    counts = counts[:MIXED_BURST_WINDOWS]
    streams.append((case.stream(0x400000, planned_code(rng, pool, counts)), counts))
    case.drain()

    # instructions across the boundary
    for number in range(MIXED_CROSSING_STREAMS):
        code, counts = crossing_code(rng, pool, MIXED_CROSSING_WINDOWS)
        streams.append((case.stream(0x600000 + 0x1000 * number, code), counts))
        case.drain()

    case.mode(1, 1)
    case.finish()

    starts = starts_by_window(case)
    for indices, counts in streams:
        if [starts.get(index) for index in indices] != counts:
            raise ValueError("mixed: a window does not hold the starts it was built with")
    return case


BUILDERS = {
    "workload": build_workload,
    "dense": build_dense,
    "length": build_length,
    "span": build_span,
    "forms": build_forms,
    "redirect": build_redirect,
    "packets": build_packets,
    "reset": build_reset,
    "bist": build_bist,
    "offsets": build_offsets,
    "powerup": build_powerup,
    "stall": build_stall,
    "control": build_control,
    "latency": build_latency,
    "rate": build_rate,
    "idle": build_idle,
    "forecast": build_forecast,
    "heavy": build_heavy,
    "random": build_random,
    "turn": build_turn,
    "imm32": build_imm32,
    "recover": build_recover,
    "mixed": build_mixed,
}


def generate(directory, lanes, names):
    summary = []
    for name in names:
        case = BUILDERS[name](lanes)
        case.write(directory)
        instructions = case.instructions()
        responses = sum(1 for item in case.expected if item.kind == 2)
        windows = sum(1 for record in case.records if record.kind == FETCH and not record.flags & FLAG_PACKET)
        summary.append((name, len(case.records), windows, len(instructions), responses))
    return summary


def main():
    parser = argparse.ArgumentParser(description="write the test streams and their expected output")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                      "cases"))
    parser.add_argument("--check", action="store_true", help="compare with the files in --out instead of writing")
    parser.add_argument("cases", nargs="*", default=list(BUILDERS))
    arguments = parser.parse_args()
    if not 3 <= arguments.lanes <= 5:
        parser.error("LANES must be 3 to 5")

    if arguments.check:
        with tempfile.TemporaryDirectory() as scratch:
            generate(scratch, arguments.lanes, arguments.cases)
            stale = []
            for name in sorted(os.listdir(scratch)):
                committed = os.path.join(arguments.out, name)
                if not os.path.exists(committed) or not filecmp.cmp(os.path.join(scratch, name), committed,
                                                                    shallow=False):
                    stale.append(name)
            for name in stale:
                print("stale: %s" % name)
            return 1 if stale else 0

    os.makedirs(arguments.out, exist_ok=True)
    for name, records, windows, instructions, responses in generate(arguments.out, arguments.lanes,
                                                                    arguments.cases):
        print("%-9s %6d records %5d windows %6d instructions %5d responses" % (name, records, windows,
                                                                               instructions, responses))
    return 0


if __name__ == "__main__":
    sys.exit(main())
