import os
import random
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from decode import MAP_0F38, MAP_EVEX, MAP_VEX, Incomplete, decode  # noqa: E402
from fill import form_check, look_up, template_index  # noqa: E402
from hostops import HOST_OPCODES, NONE, POINTER, TEMPORARY  # noqa: E402
from idu import (BIST_READ, BIST_START, CONTINUES, DRAIN, END, FETCH, FIRST, FLAG_PACKET, FLAG_TOGETHER,  # noqa: E402
                 INSTRUCTION, MODE_READ, MODE_WRITE, REDIRECT, RESET, RESPONSE, SOFTWARE, STOP, TEMPLATE_READ,
                 TEMPLATE_WRITE, Expected, Stimulus, Unit, packet_address)
from templates import RULE_OWN, Operation, build_table, template, template_fields  # noqa: E402
from gen_cases import (EDGE_ONES, FILLERS_64, OFFSET_COMMON, OFFSET_FILLERS_32, OFFSET_ONLY_32,  # noqa: E402
                       OFFSET_ONLY_64, SPARSE_ONES, build_workload, check_sparse_ones, edge_windows, hex_bytes,
                       lay_out, offset_instances, one_byte_opcodes, pad_pieces, sparse_ones_windows)


def code(text):
    return bytes.fromhex(text.replace(" ", ""))


def operation(value):
    return {"opcode": (value >> 54) & 0x1FF, "scale": (value >> 52) & 3, "size": (value >> 50) & 3,
            "dest": (value >> 44) & 63, "source1": (value >> 38) & 63, "source2": (value >> 32) & 63,
            "immediate": value & 0xFFFFFFFF}


def window(address, data):
    data = list(data) + [0x90] * (16 - len(data))
    return Stimulus(FETCH, 0, address, data=int.from_bytes(bytes(data), "little"))


def packet(command, data=0, flags=0, **fields):
    return Stimulus(FETCH, FLAG_PACKET | flags, packet_address(command, **fields), data=data)


def loaded_unit(lanes=4):
    unit = Unit(lanes)
    for table in unit.tables:
        table[:] = build_table()
    return unit


def instructions(output):
    return [item for item in output if item.kind == INSTRUCTION]


class LengthTest(unittest.TestCase):
    def length(self, text, m64=1, d32=1):
        return decode(code(text), m64, d32).length

    def test_one_byte_map(self):
        self.assertEqual(self.length("55"), 1)
        self.assertEqual(self.length("48 89 e5"), 3)
        self.assertEqual(self.length("c7 45 f8 01 00 00 00"), 7)
        self.assertEqual(self.length("48 c7 84 24 00 01 00 00 01 00 00 00"), 12)
        self.assertEqual(self.length("c8 10 00 01"), 4)
        self.assertEqual(self.length("f6 c0 01"), 3)
        self.assertEqual(self.length("f6 d0"), 2)
        self.assertEqual(self.length("66 f7 c0 01 00"), 5)

    def test_operand_and_address_size(self):
        self.assertEqual(self.length("48 b8 11 22 33 44 55 66 77 88"), 10)
        self.assertEqual(self.length("66 48 b8 11 22 33 44 55 66 77 88"), 11)
        self.assertEqual(self.length("48 66 b8 11 22"), 5)
        self.assertEqual(self.length("66 e8 00 00 00 00"), 6)
        self.assertEqual(self.length("66 e8 00 00", 0, 1), 4)
        self.assertEqual(self.length("66 0f 84 00 00", 0, 1), 5)
        self.assertEqual(self.length("a1 11 22 33 44 55 66 77 88"), 9)
        self.assertEqual(self.length("67 a1 11 22 33 44"), 6)
        self.assertEqual(self.length("a1 11 22", 0, 0), 3)
        self.assertEqual(self.length("9a 11 22 33 44 55 66", 0, 1), 7)
        self.assertEqual(self.length("66 9a 11 22 33 44", 0, 1), 6)

    def test_modrm_sib_displacement(self):
        self.assertEqual(self.length("8b 04 24"), 3)
        self.assertEqual(self.length("8b 04 25 00 00 00 00"), 7)
        self.assertEqual(self.length("8b 44 25 00"), 4)
        self.assertEqual(self.length("8b 05 00 00 00 00"), 6)
        self.assertEqual(self.length("8b 84 24 00 01 00 00"), 7)
        self.assertEqual(self.length("8b 46 08", 0, 0), 3)
        self.assertEqual(self.length("8b 06 34 12", 0, 0), 4)
        self.assertEqual(self.length("8b 04", 0, 0), 2)
        self.assertEqual(self.length("67 8b 06 34 12", 0, 1), 5)
        self.assertEqual(self.length("67 8b 04 24", 0, 0), 4)

    def test_escape_maps(self):
        self.assertEqual(self.length("0f 1f 44 00 00"), 5)
        self.assertEqual(self.length("0f 0f c1 b4"), 4)
        self.assertEqual(self.length("0f ba e0 04"), 4)
        self.assertEqual(self.length("0f a2"), 2)
        self.assertEqual(self.length("0f 38 00 c1"), 4)
        self.assertEqual(self.length("66 0f 3a 0f c1 08"), 6)
        self.assertEqual(decode(code("0f 38 f0 06")).opcode_map, MAP_0F38)

    def test_vex_and_evex(self):
        self.assertEqual(self.length("c5 fe 6f 06"), 4)
        self.assertEqual(self.length("c5 f8 77"), 3)
        self.assertEqual(self.length("c4 e1 7c 77"), 4)
        self.assertEqual(self.length("c4 e3 7d 18 c1 01"), 6)
        self.assertEqual(self.length("c4 e0 7c 10 05 00 00 00 00"), 9)
        self.assertEqual(self.length("62 f1 7c 48 10 06"), 6)
        self.assertEqual(self.length("62 f1 7c 48 77 c0"), 6)
        self.assertEqual(self.length("62 f1 fd 48 73 d0 04"), 7)
        self.assertEqual(decode(code("c5 fe 6f 06"), 0, 1).opcode_map, MAP_VEX)
        self.assertEqual(decode(code("62 f1 7c 48 10 06"), 0, 1).opcode_map, MAP_EVEX)

    def test_les_lds_bound_in_32_bit_mode(self):
        self.assertEqual(self.length("c5 06", 0, 1), 2)
        self.assertEqual(self.length("c4 44 24 08", 0, 1), 4)
        self.assertEqual(self.length("62 05 00 20 00 00", 0, 1), 6)
        self.assertEqual(self.length("c5 8c 24 00", 0, 0), 4)

    def test_rex_and_32_bit_mode(self):
        self.assertEqual(self.length("48 b8 11 22 33 44 55 66 77 88", 0, 1), 1)
        self.assertEqual(self.length("40 48 b8 11 22 33 44 55 66 77 88"), 11)
        self.assertEqual(self.length("48 40 b8 11 22 33 44"), 7)
        self.assertTrue(decode(code("06")).invalid_64)
        self.assertFalse(decode(code("06"), 0, 1).invalid_64)
        self.assertEqual(self.length("82"), 1)
        self.assertEqual(self.length("82 c0 01", 0, 1), 3)

    def test_stop(self):
        self.assertTrue(decode(code("8f c8")).stop)
        self.assertFalse(decode(code("8f c0")).stop)
        self.assertTrue(decode(code("66" * 15 + "90")).stop)
        self.assertTrue(decode(code("66" * 14 + "90")).length == 15)
        self.assertTrue(decode(code("2e" * 8 + "c7 84 24"), 1, 1).stop)
        self.assertEqual(decode(code("66" * 15 + "90")).decided, 15)

    def test_incomplete(self):
        for text in ("48", "48 8b", "8b 44", "0f", "0f 38", "c5", "c4 e2", "e8 00 00"):
            with self.assertRaises(Incomplete):
                decode(code(text))
        with self.assertRaises(Incomplete):
            decode(code("c4"), 0, 1)


class TemplateTest(unittest.TestCase):
    def setUp(self):
        self.table = build_table()

    def test_index(self):
        self.assertEqual(template_index(decode(code("01 c8"))), 0x01)
        self.assertEqual(template_index(decode(code("0f af c1"))), 0x1AF)
        self.assertEqual(template_index(decode(code("83 e8 01"))), 512 + 8 * 3 + 5)
        self.assertEqual(template_index(decode(code("ff e0"))), 512 + 8 * 16 + 4)
        self.assertEqual(template_index(decode(code("0f ba e0 04"))), 512 + 8 * 25 + 4)
        self.assertEqual(template_index(decode(code("0f c7 08"))), 512 + 8 * 26 + 1)

    def test_form_check_bits(self):
        pairs = [
            ("01 c8", "01 45 f8"),
            ("8b 45 f8", "8b c8"),
            ("0f af c1", "f3 0f bc c1"),
            ("66 0f 6e c0", "0f 6e c0"),
            ("f3 0f 58 c1", "f2 0f 58 c1"),
            ("f2 0f 59 c1", "f3 0f 59 c1"),
            ("f2 74 10", "f0 01 c8"),
            ("48 01 c8", "f2 48 0f 59 c1"),
        ]
        for passing, flagged in pairs:
            software, _, _ = look_up(self.table, decode(code(passing)))
            self.assertFalse(software, passing)
            software, _, _ = look_up(self.table, decode(code(flagged)))
            self.assertTrue(software, flagged)

    def test_lock_only_on_memory_form(self):
        for text in ("f0 74 10", "f0 eb 10", "f0 0f 84 00 01 00 00", "f0 e9 00 01 00 00", "f0 01 c8"):
            self.assertEqual(look_up(self.table, decode(code(text))), (True, 0, 0), text)
        for text in ("74 10", "f3 74 10", "f2 eb 10", "f2 0f 84 00 01 00 00"):
            self.assertFalse(look_up(self.table, decode(code(text)))[0], text)
        _, _, selects = template_fields(template(Operation("bt", NONE, "rm", "reg"), forms="rm", repeat=True))
        for text in ("f0 0f ab 03", "f0 0f ab 44 24 08", "0f ab 03", "0f ab c3"):
            self.assertTrue(form_check(selects, decode(code(text))), text)
        self.assertFalse(form_check(selects, decode(code("f0 0f ab c3"))))
        cleared = selects & ~(1 << 30)
        self.assertTrue(form_check(cleared, decode(code("0f ab 03"))))
        self.assertFalse(form_check(cleared, decode(code("f0 0f ab 03"))))

    def test_review_forms_are_flagged(self):
        for text in ("f3 48 ab", "f2 0f 58 c1", "66 81 84 24 00 01 00 00 34 12"):
            self.assertTrue(look_up(self.table, decode(code(text)))[0], text)

    def test_mandatory_prefix_excludes_the_other(self):
        _, _, selects = template_fields(self.table[0x158])
        self.assertTrue(form_check(selects, decode(code("f3 0f 58 c1"))))
        self.assertFalse(form_check(selects, decode(code("f3 f2 0f 58 c1"))))
        _, _, selects = template_fields(self.table[0x159])
        self.assertFalse(form_check(selects, decode(code("f2 f3 0f 59 c1"))))

    def test_fill_registers_and_sizes(self):
        _, op_a, op_b = look_up(self.table, decode(code("66 01 c8")))
        self.assertEqual(operation(op_a)["size"], 1)
        self.assertEqual(op_b, 0)
        _, op_a, _ = look_up(self.table, decode(code("02 c4")))
        self.assertEqual((operation(op_a)["dest"], operation(op_a)["source2"]), (0, 16))
        _, op_a, _ = look_up(self.table, decode(code("40 02 c4")))
        self.assertEqual(operation(op_a)["source2"], 4)
        _, op_a, _ = look_up(self.table, decode(code("66 74 10")))
        self.assertEqual(operation(op_a)["size"], 1)
        _, op_a, _ = look_up(self.table, decode(code("74 10")))
        self.assertEqual(operation(op_a)["size"], 3)
        self.assertEqual(operation(op_a)["opcode"], HOST_OPCODES["jcc"] + 4)
        _, op_a, _ = look_up(self.table, decode(code("e3 10")))
        self.assertEqual(operation(op_a)["size"], 3)
        _, op_a, _ = look_up(self.table, decode(code("e3 10"), 0, 0))
        self.assertEqual(operation(op_a)["size"], 1)

    def test_fill_addresses(self):
        fields = operation(look_up(self.table, decode(code("8b 05 00 01 00 00")))[1])
        self.assertEqual((fields["source1"], fields["source2"], fields["immediate"]), (POINTER, NONE, 0x100))
        fields = operation(look_up(self.table, decode(code("8b 05 00 01 00 00"), 0, 1))[1])
        self.assertEqual(fields["source1"], NONE)
        fields = operation(look_up(self.table, decode(code("4b 8b 44 e5 80")))[1])
        self.assertEqual((fields["source1"], fields["source2"], fields["scale"], fields["immediate"]),
                         (13, 12, 3, 0xFFFFFF80))
        fields = operation(look_up(self.table, decode(code("42 8b 04 24")))[1])
        self.assertEqual((fields["source1"], fields["source2"]), (4, 12))
        fields = operation(look_up(self.table, decode(code("8b 42 08"), 0, 0))[1])
        self.assertEqual((fields["source1"], fields["source2"], fields["immediate"]), (5, 6, 8))
        fields = operation(look_up(self.table, decode(code("8b 06 00 20"), 0, 0))[1])
        self.assertEqual((fields["source1"], fields["source2"]), (NONE, NONE))

    def test_second_operation(self):
        _, op_a, op_b = look_up(self.table, decode(code("48 b8 ef cd ab 89 67 45 23 01")))
        self.assertEqual(operation(op_a)["immediate"], 0x89ABCDEF)
        self.assertEqual(operation(op_b)["immediate"], 0x01234567)
        self.assertEqual(operation(op_b)["opcode"], HOST_OPCODES["lih"])
        _, op_a, op_b = look_up(self.table, decode(code("c7 45 f8 01 00 00 00")))
        self.assertEqual(operation(op_a)["dest"], TEMPORARY)
        self.assertEqual((operation(op_b)["dest"], operation(op_b)["source1"]), (TEMPORARY, 5))
        self.assertEqual(operation(op_b)["immediate"], 0xFFFFFFF8)

    def test_software_space(self):
        for text, m64 in (("c5 fe 6f 06", 1), ("c5 fe 6f 06", 0), ("0f 38 00 c1", 1), ("06", 1), ("0f a2", 1)):
            self.assertTrue(look_up(self.table, decode(code(text), m64, 1))[0], text)



class ControlMoveTest(unittest.TestCase):
    # 0F 20 to 0F 23 ignore ModRM.mod, so every form is three bytes behind its prefixes
    FORMS = [
        ("0f 20 0d", 1, 1), ("0f 22 04", 1, 1), ("0f 21 44", 1, 1), ("0f 23 84", 1, 1), ("0f 20 c5", 1, 1),
        ("44 0f 20 0d", 1, 1), ("41 0f 22 5c", 1, 1), ("4d 0f 23 94", 1, 1), ("66 41 0f 21 04", 1, 1),
        ("41 66 0f 20 05", 1, 1), ("f0 44 0f 20 05", 1, 1), ("67 0f 23 04", 1, 1), ("2e f3 0f 22 85", 1, 1),
        ("0f 20 05", 0, 1), ("0f 22 44", 0, 1), ("0f 23 bc", 0, 1), ("f0 0f 20 04", 0, 1), ("67 0f 21 06", 0, 1),
        ("0f 20 06", 0, 0), ("0f 21 46", 0, 0), ("0f 22 86", 0, 0), ("66 0f 23 16", 0, 0), ("67 0f 20 04", 0, 0),
        ("67 0f 22 05", 0, 0),
    ]

    def test_length_ignores_mod(self):
        for text, m64, d32 in self.FORMS:
            decoded = decode(code(text + " 90 90 90 90 90 90"), m64, d32)
            self.assertEqual((decoded.length, decoded.displacement_size), (len(code(text)), 0), text)
            self.assertIsNone(decoded.sib, text)
            self.assertFalse(decoded.memory_form, text)
        self.assertEqual(decode(code("0f af 0d 90 90 90 90")).length, 7)
        self.assertEqual(decode(code("0f af 06 90 90"), 0, 0).length, 5)

    def test_register_form(self):
        table = build_table()
        table[0x120] = template(Operation("or", "reg", "rm", "index", "disp"), forms="r")
        table[0x121] = template(Operation("or", "reg", "rm", "index", "disp"), forms="m")
        for text, m64, d32, dest, source1 in (("41 0f 20 04 24 90 90 90 90", 1, 1, 0, 12),
                                               ("44 0f 20 5d 90 90 90 90", 1, 1, 11, 5),
                                               ("0f 20 84 24 90 90 90 90", 0, 1, 0, 4),
                                               ("0f 20 06 90 90", 0, 0, 0, 6),
                                               ("66 0f 20 46 90", 0, 0, 0, 6)):
            software, op_a, op_b = look_up(table, decode(code(text), m64, d32))
            self.assertFalse(software, text)
            fields = operation(op_a)
            self.assertEqual((fields["dest"], fields["source1"], fields["source2"], fields["scale"],
                              fields["immediate"]), (dest, source1, NONE, 0, 0), text)
            self.assertEqual(op_b, 0)
            flagged = text.replace("0f 20", "0f 21")
            self.assertEqual(look_up(table, decode(code(flagged), m64, d32)), (True, 0, 0), flagged)


class UnitTest(unittest.TestCase):
    def test_redirect_offset_and_spanning(self):
        unit = loaded_unit()
        records = [Stimulus(RESET, count=2), Stimulus(REDIRECT, address=0x100C),
                   window(0x1000, code("cc" * 12 + "48 01 c8 48")), window(0x1010, code("b8 01 02 03 04 05 06 07 08")),
                   Stimulus(END)]
        items = instructions(unit.run(records))
        self.assertEqual([(item.address, item.length) for item in items[:2]], [(0x100C, 3), (0x100F, 10)])
        self.assertEqual(items[0].flags, FIRST)
        self.assertEqual(items[1].flags, CONTINUES)
        self.assertEqual((items[1].first_window, items[1].window), (2, 3))

    def test_stale_line_is_discarded(self):
        unit = loaded_unit()
        records = [Stimulus(REDIRECT, address=0x101A), window(0x1010, code("90" * 10 + "48 01 c8 48 01")),
                   window(0x1010, code("90" * 16)), window(0x1020, code("c8")), Stimulus(END)]
        items = instructions(unit.run(records))
        self.assertEqual([item.address for item in items[:2]], [0x101A, 0x101D])
        self.assertEqual(items[1].window, 3)

    def test_packet_behind_incomplete_instruction(self):
        unit = loaded_unit()
        records = [Stimulus(REDIRECT, address=0x2000), window(0x2000, code("48 01 c8" * 4 + "90 c7 45 f8")),
                   packet(TEMPLATE_WRITE, index=1000, lane_mask=31), window(0x2010, code("01 00 00 00")), Stimulus(END)]
        output = unit.run(records)
        self.assertEqual([item.kind for item in output], [INSTRUCTION] * 5 + [RESPONSE])
        self.assertEqual(output[-1].window, 2)

    def test_redirect_with_packet(self):
        unit = loaded_unit()
        records = [Stimulus(REDIRECT, address=0x3000), window(0x3000, code("48 01 c8")),
                   packet(MODE_READ, flags=FLAG_TOGETHER), Stimulus(REDIRECT, address=0x4000),
                   window(0x4000, code("48 01 c8")), Stimulus(END)]
        output = unit.run(records)
        self.assertEqual(output[0].may_cut, 1)
        self.assertEqual([item.kind for item in output if item.stream == 2][:1], [INSTRUCTION])
        records[2] = Stimulus(REDIRECT, FLAG_TOGETHER, 0x4000)
        records[3] = packet(MODE_READ)
        output = loaded_unit().run(records)
        self.assertEqual([item.kind for item in output], [INSTRUCTION] * 14 + [RESPONSE] + [INSTRUCTION] * 14)
        self.assertEqual((output[15].address, output[15].stream), (0x4000, 2))

    def test_window_in_redirect_cycle(self):
        unit = loaded_unit()
        records = [Stimulus(REDIRECT, address=0x3000), window(0x3000, code("48 01 c8")),
                   Stimulus(FETCH, FLAG_TOGETHER, 0x3010, data=0x90), Stimulus(REDIRECT, address=0x3010),
                   window(0x3010, code("01 c8")), Stimulus(DRAIN), Stimulus(END)]
        items = instructions(unit.run(records))
        self.assertEqual(len(items), 14 + 15)
        self.assertEqual((items[14].address, items[14].length, items[14].flags), (0x3010, 2, FIRST))

    def test_mode_in_link_order(self):
        unit = loaded_unit()
        records = [packet(MODE_WRITE, data=2), packet(BIST_START), packet(MODE_WRITE, data=3),
                   Stimulus(REDIRECT, address=0x5000), window(0x5000, code("48 b8 11 22 33 44 55 66 77 88")),
                   packet(BIST_READ), Stimulus(END)]
        output = unit.run(records)
        self.assertEqual(output[1].payload & 0xFFFFFFFF, 0x8000FFFF)
        self.assertEqual(output[3].length, 10)
        self.assertEqual(output[3].flags & SOFTWARE, SOFTWARE)
        self.assertEqual(Unit(3).run([packet(BIST_START), Stimulus(END)])[0].payload & 0xFFFFFFFF, 0x80000FFF)

    def test_flagged_lock_keeps_length_and_flags(self):
        unit = loaded_unit()
        records = [Stimulus(REDIRECT, address=0x6000), window(0x6000, code("f0 74 10 f0 0f 84 00 01 00 00 74 10")),
                   Stimulus(END)]
        items = instructions(unit.run(records))
        self.assertEqual([(item.length, item.flags, item.payload) for item in items[:2]],
                         [(3, FIRST | SOFTWARE, 0), (7, SOFTWARE, 0)])
        self.assertEqual((items[2].length, items[2].flags), (2, 0))
        self.assertNotEqual(items[2].payload, 0)

    def test_reset(self):
        unit = loaded_unit()
        records = [packet(MODE_WRITE, data=0), packet(BIST_START), Stimulus(RESET, count=1), packet(MODE_READ),
                   packet(BIST_READ), Stimulus(END)]
        output = unit.run(records)
        self.assertEqual([item.may_miss for item in output], [1, 1, 0, 0])
        self.assertEqual(output[2].payload & 3, 3)
        self.assertEqual(output[3].payload & ((1 << 128) - 1), 0)

    def test_transfers_at_first_reset_edge(self):
        unit = loaded_unit()
        kept = unit.tables[0][1000]
        edge_write = packet(TEMPLATE_WRITE, kept ^ 1, flags=FLAG_TOGETHER, lane_mask=31, index=1000)
        records = [Stimulus(REDIRECT, address=0x3000), Stimulus(FETCH, FLAG_TOGETHER, 0x3000, data=0xC80148),
                   Stimulus(RESET, count=1), edge_write, Stimulus(RESET, count=1),
                   packet(MODE_WRITE, data=0, flags=FLAG_TOGETHER), Stimulus(RESET, count=1),
                   packet(TEMPLATE_READ, index=1000), packet(MODE_READ), Stimulus(END)]
        output = unit.run(records)
        self.assertEqual([(item.kind, item.window) for item in output], [(RESPONSE, 7), (RESPONSE, 8)])
        self.assertEqual([item.payload & ((1 << 128) - 1) for item in output], [kept, 3])

    def test_packets(self):
        unit = Unit(4)
        entry = (0xA5 << 120) | 0x1234
        records = [packet(TEMPLATE_WRITE, 0, lane_mask=0b11111, index=7),
                   packet(TEMPLATE_WRITE, entry, lane_mask=0b00100, index=7),
                   packet(TEMPLATE_READ, read_lane=2, index=7), packet(TEMPLATE_READ, read_lane=1, index=7),
                   packet(TEMPLATE_READ, read_lane=4, index=7), packet(9, data=5), Stimulus(END)]
        output = unit.run(records)
        data = [item.payload & ((1 << 128) - 1) for item in output]
        errors = [item.payload >> 176 for item in output]
        self.assertEqual(data, [0, 0, entry, 0, 0, 0])
        self.assertEqual(errors, [0, 0, 0, 0, 1, 1])
        self.assertEqual((output[2].payload >> 128) & ((1 << 48) - 1), packet_address(TEMPLATE_READ, read_lane=2,
                                                                                        index=7))

    def test_table_unknown_until_written(self):
        decoding = [Stimulus(REDIRECT, address=0x7000), window(0x7000, code("01 c8")), Stimulus(END)]
        with self.assertRaises(ValueError):
            Unit(4).run(decoding)
        with self.assertRaises(ValueError):
            Unit(4).run([packet(TEMPLATE_READ, read_lane=0, index=1), Stimulus(END)])
        flagged = code("64 01 c8" + "64 90" * 6 + "64")
        items = instructions(Unit(4).run([Stimulus(REDIRECT, address=0x7000), window(0x7000, flagged),
                                          Stimulus(END)]))
        self.assertEqual(items[0].flags, FIRST | SOFTWARE)

    def test_march_clears_power_up_contents(self):
        unit = Unit(4)
        garbage = (0xCE000000 << 96) | (1 << 47) | 0x123456789A
        records = [packet(TEMPLATE_WRITE, garbage, lane_mask=0b11111, index=index) for index in range(1024)]
        records += [packet(BIST_START), Stimulus(REDIRECT, address=0x7000), window(0x7000, code("01 c8")),
                    Stimulus(END)]
        items = instructions(unit.run(records))
        self.assertEqual((items[0].flags, items[0].payload), (FIRST | SOFTWARE, 0))
        unit = Unit(4)
        items = instructions(unit.run(records[:1024] + records[1025:]))
        self.assertEqual(items[0].flags, FIRST)

    def test_stop_ends_stream(self):
        unit = loaded_unit()
        records = [Stimulus(REDIRECT, address=0x6000), window(0x6000, code("01 c8 8f c8 01 c8")),
                   window(0x6010, code("01 c8")), Stimulus(END)]
        items = instructions(unit.run(records))
        self.assertEqual(len(items), 2)
        self.assertEqual((items[1].flags, items[1].length, items[1].payload), (STOP, 0, 0))

    def test_lanes_must_agree(self):
        unit = loaded_unit()
        unit.tables[2][0x01] = 0
        records = [Stimulus(REDIRECT, address=0x7000), window(0x7000, code("01 c8")), Stimulus(END)]
        with self.assertRaises(ValueError):
            unit.run(records)

    def test_record_widths(self):
        self.assertEqual(len(Stimulus(FETCH, 3, (1 << 48) - 1, 5, (1 << 128) - 1).encode()), 64)
        item = Expected(INSTRUCTION, 15, 15, 7, 6, (1 << 48) - 1, 255, 1, 1, (1 << 177) - 1)
        self.assertEqual(len(item.encode()), 80)
        self.assertEqual(Expected.parse(item.encode()), item)


class PrefixTest(unittest.TestCase):
    def setUp(self):
        self.table = build_table()

    def software(self, text, m64=1, d32=1):
        return look_up(self.table, decode(code(text), m64, d32))[0]

    def test_fs_gs_and_address_size_flagged(self):
        for text in ("64 48 8b 04 25 28 00 00 00", "65 48 8b 04 25 30 00 00 00", "64 01 c8", "67 8b 45 f8",
                     "67 48 8d 04 8b", "48 64 01 c8", "65 48 66 01 c8", "64 40 01 c8", "67 e3 10"):
            self.assertTrue(self.software(text), text)
            self.assertEqual(decode(code(text)).length, len(code(text)), text)
        for text in ("64 8b 04 25 28 00 00 00", "65 01 c8", "67 8b 46 08", "66 67 01 c8"):
            self.assertTrue(self.software(text, 0, 1), text)
            self.assertTrue(self.software(text, 0, 0), text)
        self.assertFalse(self.software("48 8b 04 25 28 00 00 00"))
        self.assertFalse(self.software("8b 46 08", 0, 1))

    def test_segment_prefixes_by_mode(self):
        for text in ("2e 74 10", "3e 8b 45 f8", "26 01 c8", "36 8b 04 24", "2e 3e 48 8b 45 f8", "66 2e 01 c8"):
            plain = " ".join(byte for byte in text.split() if byte not in ("2e", "3e", "26", "36"))
            self.assertFalse(self.software(text), text)
            self.assertEqual(look_up(self.table, decode(code(text)))[1:], look_up(self.table, decode(code(plain)))[1:],
                             text)
        for text in ("2e 74 10", "3e 8b 45 f8", "26 01 c8", "36 8b 04 24", "66 2e 01 c8"):
            self.assertTrue(self.software(text, 0, 1), text)
            self.assertTrue(self.software(text, 0, 0), text)
            self.assertFalse(self.software(text.replace("2e", "66").replace("3e", "66").replace("26", "66")
                                           .replace("36", "66"), 0, 1), text)

    def test_address_size_prefix_keeps_its_length(self):
        self.assertEqual(decode(code("67 a1 11 22 33 44")).length, 6)
        self.assertEqual(decode(code("a1 11 22 33 44 55 66 77 88")).length, 9)
        self.assertEqual(decode(code("67 8b 06 34 12"), 0, 1).length, 5)
        self.assertEqual(decode(code("67 8b 04 24"), 0, 0).length, 4)
        unit = loaded_unit()
        records = [Stimulus(REDIRECT, address=0x8000), window(0x8000, code("67 a1 11 22 33 44 01 c8")), Stimulus(END)]
        items = instructions(unit.run(records))
        self.assertEqual([(item.address, item.length, item.flags) for item in items[:2]],
                         [(0x8000, 6, FIRST | SOFTWARE), (0x8006, 2, 0)])

    def test_stop_wins(self):
        for text, m64 in (("01 c8 64 67 8f c8 01 c8", 1), ("01 c8 3e 8f c8 01 c8", 0), ("64" * 15 + "90", 1)):
            unit = loaded_unit()
            if not m64:
                unit.m64 = 0
            records = [Stimulus(REDIRECT, address=0x9000), window(0x9000, code(text)),
                       window(0x9010, code("90" * 16)), Stimulus(END)]
            items = instructions(unit.run(records))
            self.assertEqual(items[-1].flags & (STOP | SOFTWARE), STOP, text)

    def test_already_flagged_unchanged(self):
        for text in ("64 c5 fe 6f 06", "67 0f 38 f0 06", "65 06", "2e 62 f1 7c 48 10 06"):
            self.assertTrue(self.software(text), text)


class OperandPrefixTest(unittest.TestCase):
    def setUp(self):
        self.table = build_table()

    def check(self, text, m64=1, d32=1):
        software, op_a, _ = look_up(self.table, decode(code(text), m64, d32))
        return software, operation(op_a)["size"]

    def test_review_examples(self):
        self.assertEqual(self.check("66 0f af c1"), (False, 1))
        self.assertEqual(self.check("0f af c1"), (False, 2))
        self.assertEqual(self.check("66 f3 0f b8 c1"), (False, 1))
        self.assertEqual(self.check("f3 66 0f b8 c1"), (False, 1))
        self.assertEqual(self.check("f3 0f b8 c1"), (False, 2))
        self.assertEqual(self.check("66 f3 0f b8 c1", 0, 1), (False, 1))
        addps = template(Operation("addss", "reg", "reg", "rm", size=32), rule=RULE_OWN, rex_w=False,
                         operand_66=False)
        _, _, selects = template_fields(addps)
        self.assertTrue(form_check(selects, decode(code("0f 58 c1"))))
        self.assertFalse(form_check(selects, decode(code("66 0f 58 c1"))))
        self.assertTrue(form_check(selects | (1 << 25), decode(code("66 0f 58 c1"))))

    def test_bit_25_in_the_table(self):
        for index in (0x01, 0x8B, 0x1AF, 0x1B8, 0x1B6):
            self.assertEqual((template_fields(self.table[index])[2] >> 25) & 1, 1, hex(index))
        for index in (0x128, 0x157, 0x158, 0x159, 0x110):
            self.assertEqual((template_fields(self.table[index])[2] >> 25) & 1, 0, hex(index))
        for text in ("66 0f 28 c1", "66 0f 57 c0", "66 f2 0f 10 45 f0", "66 f2 0f 59 c1", "66 f3 0f 58 c1"):
            self.assertTrue(self.check(text)[0], text)
        self.assertFalse(self.check("0f 28 c1")[0])

    def test_mandatory_66_ignores_bit_25(self):
        for index in (0x16E, 0x17E):
            _, _, selects = template_fields(self.table[index])
            for value in (selects | (1 << 25), selects & ~(1 << 25)):
                self.assertTrue(form_check(value, decode(code("66 0f 6e c0"))))
                self.assertFalse(form_check(value, decode(code("0f 6e c0"))))
                self.assertFalse(form_check(value, decode(code("66 f3 0f 6e c0"))))
        self.assertNotEqual((template_fields(self.table[0x16E])[2] >> 25) & 1,
                            (template_fields(self.table[0x17E])[2] >> 25) & 1)
        self.assertEqual(self.check("66 0f 6e c0"), (False, 2))
        self.assertEqual(self.check("66 48 0f 7e c1"), (False, 3))
        self.assertEqual(self.check("66 0f 6e c0", 0, 1), (False, 2))
        self.assertEqual(self.check("66 0f 6e c0", 0, 0), (False, 1))


class OffsetsTest(unittest.TestCase):
    MODES = ((1, OFFSET_COMMON + OFFSET_ONLY_64, FILLERS_64), (0, OFFSET_COMMON + OFFSET_ONLY_32, OFFSET_FILLERS_32))

    def test_every_class_at_every_start(self):
        for m64, bodies, _ in self.MODES:
            for text in bodies:
                instances = offset_instances([text], m64, 1, False)
                self.assertEqual({start for start, _ in instances}, set(range(16)), text)
                for start, instruction in instances:
                    self.assertEqual(decode(instruction, m64, 1).length, len(instruction), text)
                    self.assertEqual(instruction[-len(hex_bytes(text)):], hex_bytes(text))
                    if start:
                        self.assertGreaterEqual(start + len(instruction), 16, text)
                    else:
                        self.assertEqual(len(instruction), 15, text)

    def test_layout_keeps_starts_and_offsets(self):
        for m64, bodies, fillers in self.MODES:
            instances = offset_instances(bodies[:12], m64, 1, False)
            wanted = [instruction for _, instruction in instances]
            position = 0
            starts = {}
            placed = []
            for piece in lay_out(instances, fillers):
                starts[position // 16] = starts.get(position // 16, 0) + 1
                if piece in wanted:
                    placed.append((position % 16, piece))
                position += len(piece)
            self.assertEqual(position % 16, 0)
            self.assertLessEqual(max(starts.values()), 4)
            self.assertEqual(sorted(placed), sorted(instances))

    def test_padding_uses_at_most_three_fillers(self):
        for fillers in (FILLERS_64, OFFSET_FILLERS_32):
            for length in range(16):
                pieces = pad_pieces(length, fillers)
                self.assertEqual(sum(len(piece) for piece in pieces), length)
                self.assertLessEqual(len(pieces), 3)


class DenseTest(unittest.TestCase):
    def test_one_byte_opcodes(self):
        for m64 in (1, 0):
            pool = one_byte_opcodes(m64)
            for opcode in (0x90, 0x98, 0x99, 0xC3, 0xCC, 0xEC, 0xEF, 0xF1, 0xF4, 0xF5, 0xF8, 0xFD, 0x9B, 0x9F):
                self.assertIn(opcode, pool)
            for opcode in (0x0F, 0x66, 0xF0, 0xF2, 0xF3, 0xA8, 0xC2, 0xE4, 0xF6, 0xFE):
                self.assertNotIn(opcode, pool)
        self.assertTrue(set(range(0x40, 0x50)) <= set(one_byte_opcodes(0)))
        self.assertFalse(set(range(0x40, 0x50)) & set(one_byte_opcodes(1)))

    def test_threshold_windows(self):
        for m64 in (1, 0):
            pool = one_byte_opcodes(m64)
            windows = edge_windows(random.Random(1), pool)
            for data in windows:
                self.assertEqual(len(data), 16)
                self.assertEqual(sum(1 for byte in data if byte in pool), EDGE_ONES)
                position = 0
                starts = 0
                while position < 16:
                    starts += 1
                    position += decode(data[position:] + [0xC8], m64, 1).length
                self.assertEqual(starts, 13)
            for position in range(15):
                self.assertTrue(set(pool) <= {data[position] for data in windows}, position)

    def test_sparse_windows_next_to_threshold(self):
        pool = one_byte_opcodes(1)
        windows = sparse_ones_windows(random.Random(1), pool)
        flat = [[byte for piece in pieces for byte in piece] for pieces in windows]
        for pieces, data in zip(windows, flat):
            self.assertEqual(len(data), 16)
            self.assertEqual(sum(1 for byte in data if byte in pool), SPARSE_ONES)
            self.assertLessEqual(len(pieces), 4)
            for piece in pieces:
                self.assertEqual(decode(piece + [0xC8] * 15, 1, 1).length, len(piece))
        for position in range(16):
            self.assertTrue(any(data[position] not in pool for data in flat), position)

    def test_sparse_check_sees_a_ninth_opcode(self):
        pool = one_byte_opcodes(1)
        case = build_workload(4, windows=8)
        windows = sparse_ones_windows(random.Random(101), pool)
        first = int.from_bytes(bytes(byte for piece in windows[0] for byte in piece), "little")
        indices = [index for index, record in enumerate(case.records) if record.kind == FETCH and not record.flags]
        indices = indices[[case.records[index].data for index in indices].index(first):]
        check_sparse_ones(case, pool, indices, windows)
        piece = windows[3][1]
        piece[next(offset for offset, byte in enumerate(piece) if byte not in pool)] = 0x90
        with self.assertRaises(ValueError):
            check_sparse_ones(case, pool, indices, windows)

class CasesTest(unittest.TestCase):
    def run_generator(self, *arguments):
        return subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py")] + list(arguments),
                              capture_output=True, text=True)

    def test_committed_cases_are_current(self):
        result = self.run_generator("--check", "--out", os.path.join(ROOT, "tests", "cases"))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_check_sees_an_edited_case(self):
        with tempfile.TemporaryDirectory() as scratch:
            result = self.run_generator("--out", scratch, "bist")
            self.assertEqual(result.returncode, 0, result.stderr)
            self.assertEqual(self.run_generator("--check", "--out", scratch, "bist").returncode, 0)
            path = os.path.join(scratch, "bist.exp.hex")
            with open(path) as handle:
                lines = handle.readlines()
            lines[5] = lines[5][:-2] + ("0" if lines[5][-2] != "0" else "1") + "\n"
            with open(path, "w") as handle:
                handle.writelines(lines)
            self.assertEqual(self.run_generator("--check", "--out", scratch, "bist").returncode, 1)


if __name__ == "__main__":
    unittest.main()
