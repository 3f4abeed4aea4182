from hostops import NONE, TEMPORARY, host_opcode

TABLE_ENTRIES = 1024

GROUPS_ONE = (0x80, 0x81, 0x82, 0x83, 0x8F, 0xC0, 0xC1, 0xC6, 0xC7, 0xD0, 0xD1, 0xD2, 0xD3, 0xF6, 0xF7, 0xFE, 0xFF)
GROUPS_0F = (0x00, 0x01, 0x18, 0x71, 0x72, 0x73, 0xAE, 0xB9, 0xBA, 0xC7)

# register selects
SELECT_FIELD = 0
SELECT_REG = 1
SELECT_RM = 2
SELECT_INDEX = 3
SELECT_OPCODE = 4

# immediate selects
IMMEDIATE_FIELD = 0
IMMEDIATE_LOW = 1
IMMEDIATE_DISPLACEMENT = 2
IMMEDIATE_HIGH = 3

# size rules
RULE_OWN = 0
RULE_OPERAND = 1
RULE_STACK = 2
RULE_ADDRESS = 3

# mandatory prefix
PREFIX_NONE = 0
PREFIX_66 = 1
PREFIX_F3 = 2
PREFIX_F2 = 3

SIZE_CODE = {8: 0, 16: 1, 32: 2, 64: 3}

REGISTER_SELECTS = {"reg": SELECT_REG, "rm": SELECT_RM, "index": SELECT_INDEX, "opreg": SELECT_OPCODE}
IMMEDIATE_SELECTS = {"imm": IMMEDIATE_LOW, "disp": IMMEDIATE_DISPLACEMENT, "high": IMMEDIATE_HIGH}


def group_index(group, reg):
    return 512 + 8 * group + reg


def one_byte_group(opcode, reg):
    return group_index(GROUPS_ONE.index(opcode), reg)


def escape_group(opcode, reg):
    return group_index(len(GROUPS_ONE) + GROUPS_0F.index(opcode), reg)


def skeleton(opcode, dest=NONE, source1=NONE, source2=NONE, immediate=0, size=0, scale=0):
    return ((1 << 47) | ((opcode & 0x1FF) << 38) | ((scale & 3) << 36) | ((size & 3) << 34) | ((dest & 63) << 28)
            | ((source1 & 63) << 22) | ((source2 & 63) << 16) | (immediate & 0xFFFF))


def split_register(spec):
    if isinstance(spec, str):
        return REGISTER_SELECTS[spec], NONE
    return SELECT_FIELD, spec


def split_immediate(spec):
    if isinstance(spec, str):
        return IMMEDIATE_SELECTS[spec], 0
    return IMMEDIATE_FIELD, spec


class Operation:
    def __init__(self, name, dest=NONE, source1=NONE, source2=NONE, immediate=0, condition=None, size=8):
        self.name = name
        self.opcode = host_opcode(name, condition)
        self.dest = dest
        self.source1 = source1
        self.source2 = source2
        self.immediate = immediate
        self.size = size

    def encode(self):
        dest_select, dest = split_register(self.dest)
        source1_select, source1 = split_register(self.source1)
        source2_select, source2 = split_register(self.source2)
        immediate_select, immediate = split_immediate(self.immediate)
        bits = skeleton(self.opcode, dest, source1, source2, immediate, SIZE_CODE[self.size])
        selects = dest_select | (source1_select << 3) | (source2_select << 6) | (immediate_select << 9)
        return bits, selects


def address_operation(name, data, size=8, condition=None):
    return Operation(name, dest=data, source1="rm", source2="index", immediate="disp", size=size,
                     condition=condition)


def template(op_a, op_b=None, rule=RULE_OPERAND, forms="r", prefix=PREFIX_NONE, repeat=False, rex_w=True,
             operand_66=True):
    skeleton_a, selects_a = op_a.encode()
    skeleton_b, selects_b = (0, 0) if op_b is None else op_b.encode()
    uses_address = any(operation is not None and operation.immediate == "disp" for operation in (op_a, op_b))
    selects = (selects_a | (selects_b << 11) | (rule << 22) | (int(uses_address) << 24) | (int(operand_66) << 25)
               | (int("r" in forms) << 26) | (int("m" in forms) << 27) | (prefix << 28) | (int(repeat) << 30)
               | (int(rex_w) << 31))
    return (selects << 96) | (skeleton_b << 48) | skeleton_a


def template_fields(entry):
    return entry & ((1 << 48) - 1), (entry >> 48) & ((1 << 48) - 1), (entry >> 96) & 0xFFFFFFFF


ALU = ("add", "or", "adc", "sbb", "and", "sub", "xor", "cmp")
SHIFTS = {0: "rol", 1: "ror", 4: "shl", 5: "shr", 6: "shl", 7: "sar"}


def build_table():
    table = {}

    # alu register forms and accumulator immediates
    for number, name in enumerate(ALU):
        base = 8 * number
        writes = name != "cmp"
        table[base + 0] = template(Operation(name, "rm" if writes else NONE, "rm", "reg"), rule=RULE_OWN)
        table[base + 1] = template(Operation(name, "rm" if writes else NONE, "rm", "reg"))
        table[base + 2] = template(Operation(name, "reg" if writes else NONE, "reg", "rm"), rule=RULE_OWN)
        table[base + 3] = template(Operation(name, "reg" if writes else NONE, "reg", "rm"))
        table[base + 4] = template(Operation(name, 0 if writes else NONE, 0, NONE, "imm"), rule=RULE_OWN)
        table[base + 5] = template(Operation(name, 0 if writes else NONE, 0, NONE, "imm"))

    # inc and dec by opcode register, reached in 32-bit mode only
    for register in range(8):
        table[0x40 + register] = template(Operation("inc", "opreg", "opreg"))
        table[0x48 + register] = template(Operation("dec", "opreg", "opreg"))

    # multiply, test, loads, stores and address
    table[0x69] = template(Operation("imul", "reg", "rm", NONE, "imm"))
    table[0x6B] = template(Operation("imul", "reg", "rm", NONE, "imm"))
    table[0x84] = template(Operation("test", NONE, "rm", "reg"), rule=RULE_OWN)
    table[0x85] = template(Operation("test", NONE, "rm", "reg"))
    table[0x88] = template(address_operation("st", "reg"), rule=RULE_OWN, forms="m")
    table[0x89] = template(address_operation("st", "reg"), forms="m")
    table[0x8A] = template(address_operation("ld", "reg"), rule=RULE_OWN, forms="m")
    table[0x8B] = template(address_operation("ld", "reg"), forms="m")
    table[0x8D] = template(address_operation("lea", "reg"), forms="m")
    table[0x98] = template(Operation("sext", 0, 0))
    table[0x99] = template(Operation("sign", 2, 0))
    table[0xA8] = template(Operation("test", NONE, 0, NONE, "imm"), rule=RULE_OWN)
    table[0xA9] = template(Operation("test", NONE, 0, NONE, "imm"))

    # immediates into registers; a 64-bit immediate needs op b for its high half
    for register in range(8):
        table[0xB0 + register] = template(Operation("li", "opreg", NONE, NONE, "imm"), rule=RULE_OWN)
        table[0xB8 + register] = template(Operation("li", "opreg", NONE, NONE, "imm"),
                                          Operation("lih", "opreg", NONE, NONE, "high"))

    # near branches
    for condition in range(16):
        table[0x70 + condition] = template(Operation("jcc", immediate="imm", condition=condition),
                                           rule=RULE_STACK, repeat=True, rex_w=False)
        table[0x180 + condition] = template(Operation("jcc", immediate="imm", condition=condition),
                                            rule=RULE_STACK, repeat=True, rex_w=False)
    table[0xE3] = template(Operation("jrcxz", NONE, 1, NONE, "imm"), rule=RULE_ADDRESS, rex_w=False)
    table[0xE9] = template(Operation("jmp", immediate="imm"), rule=RULE_STACK, repeat=True, rex_w=False)
    table[0xEB] = template(Operation("jmp", immediate="imm"), rule=RULE_STACK, repeat=True, rex_w=False)

    # one-byte groups
    for opcode, rule in ((0x80, RULE_OWN), (0x81, RULE_OPERAND), (0x82, RULE_OWN), (0x83, RULE_OPERAND)):
        for reg, name in enumerate(ALU):
            dest = NONE if name == "cmp" else "rm"
            table[one_byte_group(opcode, reg)] = template(Operation(name, dest, "rm", NONE, "imm"), rule=rule)
    for reg, name in SHIFTS.items():
        table[one_byte_group(0xC0, reg)] = template(Operation(name, "rm", "rm", NONE, "imm"), rule=RULE_OWN)
        table[one_byte_group(0xC1, reg)] = template(Operation(name, "rm", "rm", NONE, "imm"))
        table[one_byte_group(0xD0, reg)] = template(Operation(name, "rm", "rm", NONE, 1), rule=RULE_OWN)
        table[one_byte_group(0xD1, reg)] = template(Operation(name, "rm", "rm", NONE, 1))
        table[one_byte_group(0xD2, reg)] = template(Operation(name, "rm", "rm", 1), rule=RULE_OWN)
        table[one_byte_group(0xD3, reg)] = template(Operation(name, "rm", "rm", 1))
    table[one_byte_group(0xC6, 0)] = template(Operation("li", TEMPORARY, NONE, NONE, "imm"),
                                              address_operation("st", TEMPORARY), rule=RULE_OWN, forms="m")
    table[one_byte_group(0xC7, 0)] = template(Operation("li", TEMPORARY, NONE, NONE, "imm"),
                                              address_operation("st", TEMPORARY), forms="m")
    for opcode, rule in ((0xF6, RULE_OWN), (0xF7, RULE_OPERAND)):
        table[one_byte_group(opcode, 0)] = template(Operation("test", NONE, "rm", NONE, "imm"), rule=rule)
        table[one_byte_group(opcode, 1)] = template(Operation("test", NONE, "rm", NONE, "imm"), rule=rule)
        table[one_byte_group(opcode, 2)] = template(Operation("not", "rm", "rm"), rule=rule)
        table[one_byte_group(opcode, 3)] = template(Operation("neg", "rm", "rm"), rule=rule)
    table[one_byte_group(0xFE, 0)] = template(Operation("inc", "rm", "rm"), rule=RULE_OWN)
    table[one_byte_group(0xFE, 1)] = template(Operation("dec", "rm", "rm"), rule=RULE_OWN)
    table[one_byte_group(0xFF, 0)] = template(Operation("inc", "rm", "rm"))
    table[one_byte_group(0xFF, 1)] = template(Operation("dec", "rm", "rm"))
    table[one_byte_group(0xFF, 4)] = template(Operation("jmpr", NONE, "rm"), rule=RULE_STACK, rex_w=False)

    # 0F map
    table[0x100 + 0x1F] = template(Operation("nop"), rule=RULE_OWN, forms="rm")
    table[0x100 + 0xA3] = template(Operation("bt", NONE, "rm", "reg"))
    table[0x100 + 0xAF] = template(Operation("imul", "reg", "reg", "rm"))
    table[0x100 + 0xB6] = template(address_operation("ldzx8", "reg"), forms="m")
    table[0x100 + 0xB7] = template(address_operation("ldzx16", "reg"), forms="m")
    table[0x100 + 0xBE] = template(address_operation("ldsx8", "reg"), forms="m")
    table[0x100 + 0xBF] = template(address_operation("ldsx16", "reg"), forms="m")
    table[0x100 + 0xB8] = template(Operation("popcnt", "reg", "rm"), prefix=PREFIX_F3)
    table[0x100 + 0xBC] = template(Operation("bsf", "reg", "rm"))
    table[0x100 + 0xBD] = template(Operation("bsr", "reg", "rm"))
    for condition in range(16):
        table[0x140 + condition] = template(Operation("cmovcc", "reg", "reg", "rm", condition=condition))
        table[0x190 + condition] = template(Operation("setcc", "rm", condition=condition), rule=RULE_OWN,
                                            rex_w=False)
    table[escape_group(0xBA, 4)] = template(Operation("bt", NONE, "rm", NONE, "imm"))

    # scalar sse forms that are one operation; with 66 each is another instruction (movapd, xorpd, addpd)
    table[0x100 + 0x10] = template(address_operation("ldsd", "reg", size=64), rule=RULE_OWN, forms="m",
                                   prefix=PREFIX_F2, rex_w=False, operand_66=False)
    table[0x100 + 0x11] = template(address_operation("stsd", "reg", size=64), rule=RULE_OWN, forms="m",
                                   prefix=PREFIX_F2, rex_w=False, operand_66=False)
    table[0x100 + 0x28] = template(Operation("movaps", "reg", "rm", size=64), rule=RULE_OWN, rex_w=False,
                                   operand_66=False)
    table[0x100 + 0x57] = template(Operation("xorps", "reg", "reg", "rm", size=64), rule=RULE_OWN, rex_w=False,
                                   operand_66=False)
    table[0x100 + 0x58] = template(Operation("addss", "reg", "reg", "rm", size=32), rule=RULE_OWN,
                                   prefix=PREFIX_F3, rex_w=False, operand_66=False)
    table[0x100 + 0x59] = template(Operation("mulsd", "reg", "reg", "rm", size=64), rule=RULE_OWN,
                                   prefix=PREFIX_F2, rex_w=False, operand_66=False)
    # bit 25 is ignored under a mandatory 66, so 6E sets it and 7E clears it to show both
    table[0x100 + 0x6E] = template(Operation("movd", "reg", "rm"), prefix=PREFIX_66)
    table[0x100 + 0x7E] = template(Operation("movdr", "rm", "reg"), prefix=PREFIX_66, operand_66=False)

    return [table.get(index, 0) for index in range(TABLE_ENTRIES)]
