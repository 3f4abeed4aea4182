from dataclasses import dataclass, field

MAX_LENGTH = 15

LEGACY_PREFIXES = frozenset([0xF0, 0xF2, 0xF3, 0x2E, 0x36, 0x3E, 0x26, 0x64, 0x65, 0x66, 0x67])

# prefixes the host operations cannot express; the first group in every mode, the second outside 64-bit mode
UNAPPLIED_PREFIXES = frozenset([0x64, 0x65, 0x67])
UNAPPLIED_PREFIXES_32 = frozenset([0x26, 0x2E, 0x36, 0x3E])


def byte_set(*items):
    result = set()
    for item in items:
        if isinstance(item, tuple):
            result.update(range(item[0], item[1] + 1))
        else:
            result.add(item)
    return frozenset(result)


# one-byte map
MODRM_ONE = byte_set((0x00, 0x03), (0x08, 0x0B), (0x10, 0x13), (0x18, 0x1B), (0x20, 0x23), (0x28, 0x2B),
                     (0x30, 0x33), (0x38, 0x3B), 0x62, 0x63, 0x69, 0x6B, (0x80, 0x8F), 0xC0, 0xC1, 0xC4, 0xC5,
                     0xC6, 0xC7, (0xD0, 0xD3), (0xD8, 0xDF), 0xF6, 0xF7, 0xFE, 0xFF)
IMM8_ONE = byte_set(0x04, 0x0C, 0x14, 0x1C, 0x24, 0x2C, 0x34, 0x3C, 0x6A, 0x6B, (0x70, 0x7F), 0x80, 0x82, 0x83,
                    0xA8, (0xB0, 0xB7), 0xC0, 0xC1, 0xC6, 0xCD, 0xD4, 0xD5, (0xE0, 0xE7), 0xEB)
IMMZ_ONE = byte_set(0x05, 0x0D, 0x15, 0x1D, 0x25, 0x2D, 0x35, 0x3D, 0x68, 0x69, 0x81, 0xA9, 0xC7)
INVALID_64 = byte_set(0x06, 0x07, 0x0E, 0x16, 0x17, 0x1E, 0x1F, 0x27, 0x2F, 0x37, 0x3F, 0x60, 0x61, 0x82, 0x9A,
                      0xCE, 0xD4, 0xD5, 0xD6, 0xEA)

# 0F map
NO_MODRM_0F = byte_set((0x04, 0x0C), 0x0E, (0x30, 0x37), 0x39, (0x3B, 0x3F), 0x77, (0x80, 0x8F), (0xA0, 0xA2),
                       (0xA8, 0xAA), (0xC8, 0xCF))
IMM8_0F = byte_set(0x0F, (0x70, 0x73), 0xA4, 0xAC, 0xBA, 0xC2, (0xC4, 0xC6))

# vex and evex map 1
IMM8_VEX_MAP1 = byte_set((0x70, 0x73), 0xC2, (0xC4, 0xC6))

MAP_ONE = "one"
MAP_0F = "0f"
MAP_0F38 = "0f38"
MAP_0F3A = "0f3a"
MAP_VEX = "vex"
MAP_EVEX = "evex"


class Incomplete(Exception):
    pass


class TooLong(Exception):
    pass


@dataclass
class Decoded:
    length: int
    stop: bool = False
    decided: int = 0
    prefixes: frozenset = frozenset()
    rex: int = 0
    opcode_map: str = MAP_ONE
    opcode: int = 0
    opcode_position: int = 0
    modrm: int = None
    sib: int = None
    displacement: int = 0
    displacement_size: int = 0
    immediate: int = 0
    immediate_size: int = 0
    invalid_64: bool = False
    vex_map: int = 0
    m64: int = 1
    d32: int = 1
    raw: bytes = field(default=b"", repr=False)

    @property
    def has_modrm(self):
        return self.modrm is not None

    @property
    def mod(self):
        if self.opcode_map == MAP_0F and 0x20 <= self.opcode <= 0x23:
            return 3
        return self.modrm >> 6

    @property
    def memory_form(self):
        return self.modrm is not None and self.mod != 3

    @property
    def rex_w(self):
        return (self.rex >> 3) & 1

    @property
    def rex_r(self):
        return (self.rex >> 2) & 1

    @property
    def rex_x(self):
        return (self.rex >> 1) & 1

    @property
    def rex_b(self):
        return self.rex & 1

    @property
    def rex_present(self):
        return self.rex != 0

    @property
    def unapplied_prefix(self):
        if self.prefixes & UNAPPLIED_PREFIXES:
            return True
        return not self.m64 and bool(self.prefixes & UNAPPLIED_PREFIXES_32)

    @property
    def software_space(self):
        return self.opcode_map in (MAP_0F38, MAP_0F3A, MAP_VEX, MAP_EVEX) or self.invalid_64 or self.unapplied_prefix

    def operand_size(self):
        return operand_size(self.m64, self.d32, 0x66 in self.prefixes, self.rex_w)

    def address_size(self):
        return address_size(self.m64, self.d32, 0x67 in self.prefixes)


def operand_size(m64, d32, prefix_66, rex_w):
    if m64:
        if rex_w:
            return 64
        return 16 if prefix_66 else 32
    return 32 if bool(d32) != bool(prefix_66) else 16


def address_size(m64, d32, prefix_67):
    if m64:
        return 32 if prefix_67 else 64
    return 32 if bool(d32) != bool(prefix_67) else 16


def signed(value, bits):
    if bits == 0:
        return 0
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


class _Reader:
    def __init__(self, data):
        self.data = data
        self.seen = 0

    def byte(self, position):
        # a structural byte past the fifteenth already makes the instruction too long
        if position >= MAX_LENGTH:
            raise TooLong()
        if position >= len(self.data):
            raise Incomplete()
        self.seen = max(self.seen, position + 1)
        return self.data[position]


def decode(data, m64=1, d32=1):
    reader = _Reader(data)
    try:
        return _decode(reader, data, m64, d32)
    except TooLong:
        return Decoded(length=0, stop=True, decided=MAX_LENGTH, m64=m64, d32=d32)


def _decode(reader, data, m64, d32):
    prefixes = set()
    rex = 0
    position = 0

    # prefixes
    while True:
        value = reader.byte(position)
        if value in LEGACY_PREFIXES:
            prefixes.add(value)
            rex = 0
            position += 1
        elif m64 and 0x40 <= value <= 0x4F:
            rex = value
            position += 1
        else:
            break

    result = Decoded(length=0, prefixes=frozenset(prefixes), rex=rex, m64=m64, d32=d32)
    prefix_66 = 0x66 in prefixes
    rex_w = (rex >> 3) & 1
    size = operand_size(m64, d32, prefix_66, rex_w)
    addressing = address_size(m64, d32, 0x67 in prefixes)
    has_modrm = False
    immediate_size = 0
    vex_map1_77 = False

    opcode = reader.byte(position)
    result.opcode_position = position
    position += 1

    if opcode == 0x0F:
        second = reader.byte(position)
        position += 1
        if second in (0x38, 0x3A):
            result.opcode_map = MAP_0F38 if second == 0x38 else MAP_0F3A
            result.opcode_position = position
            result.opcode = reader.byte(position)
            position += 1
            has_modrm = True
            immediate_size = 1 if second == 0x3A else 0
        else:
            result.opcode_map = MAP_0F
            result.opcode_position = position - 1
            result.opcode = second
            has_modrm = second not in NO_MODRM_0F
            if second in IMM8_0F:
                immediate_size = 1
            elif 0x80 <= second <= 0x8F:
                immediate_size = 4 if m64 else size // 8

    elif opcode in (0xC4, 0xC5, 0x62) and (m64 or (reader.byte(position) >> 6) == 3):
        if opcode == 0xC5:
            payload = 1
            vex_map = 1
        elif opcode == 0xC4:
            payload = 2
            vex_map = reader.byte(position) & 0x1F
        else:
            payload = 3
            vex_map = reader.byte(position) & 0x07
        for offset in range(payload):
            reader.byte(position + offset)
        position += payload
        if vex_map not in (2, 3):
            vex_map = 1
        result.opcode_map = MAP_EVEX if opcode == 0x62 else MAP_VEX
        result.opcode_position = position
        result.opcode = reader.byte(position)
        position += 1
        vex_map1_77 = opcode != 0x62 and vex_map == 1 and result.opcode == 0x77
        has_modrm = not vex_map1_77
        if vex_map == 3 or (vex_map == 1 and result.opcode in IMM8_VEX_MAP1):
            immediate_size = 1
        result.vex_map = vex_map

    else:
        result.opcode = opcode
        if m64 and opcode in INVALID_64:
            result.invalid_64 = True
        else:
            has_modrm = opcode in MODRM_ONE
            if opcode in IMM8_ONE:
                immediate_size = 1
            elif opcode in IMMZ_ONE:
                immediate_size = 4 if size == 64 else size // 8
            elif opcode in (0xE8, 0xE9):
                immediate_size = 4 if m64 else size // 8
            elif 0xB8 <= opcode <= 0xBF:
                immediate_size = size // 8
            elif 0xA0 <= opcode <= 0xA3:
                immediate_size = addressing // 8
            elif opcode in (0xC2, 0xCA):
                immediate_size = 2
            elif opcode == 0xC8:
                immediate_size = 3
            elif opcode in (0x9A, 0xEA):
                immediate_size = 4 if size == 16 else 6

    # modrm, sib and displacement
    displacement_size = 0
    if has_modrm:
        modrm = reader.byte(position)
        position += 1
        result.modrm = modrm
        mod = result.mod
        rm = modrm & 7
        reg = (modrm >> 3) & 7
        if result.opcode_map == MAP_ONE and opcode == 0x8F and reg != 0:
            return Decoded(length=0, stop=True, decided=position, prefixes=frozenset(prefixes), rex=rex,
                           opcode=opcode, modrm=modrm, m64=m64, d32=d32)
        if result.opcode_map == MAP_ONE and opcode in (0xF6, 0xF7) and reg in (0, 1):
            immediate_size = 1 if opcode == 0xF6 else (4 if size == 64 else size // 8)
        if mod != 3:
            if addressing == 16:
                if mod == 0:
                    displacement_size = 2 if rm == 6 else 0
                else:
                    displacement_size = 1 if mod == 1 else 2
            else:
                base = rm
                if rm == 4:
                    result.sib = reader.byte(position)
                    position += 1
                    base = result.sib & 7
                if mod == 0:
                    displacement_size = 4 if base == 5 else 0
                else:
                    displacement_size = 1 if mod == 1 else 4

    length = position + displacement_size + immediate_size
    if length > MAX_LENGTH:
        return Decoded(length=0, stop=True, decided=position, prefixes=frozenset(prefixes), rex=rex,
                       opcode=result.opcode, modrm=result.modrm, m64=m64, d32=d32)
    if length > len(data):
        raise Incomplete()

    result.length = length
    result.decided = length
    result.displacement_size = displacement_size
    result.displacement = signed(int.from_bytes(bytes(data[position:position + displacement_size]), "little"),
                                 8 * displacement_size)
    start = position + displacement_size
    result.immediate_size = immediate_size
    result.immediate = signed(int.from_bytes(bytes(data[start:start + immediate_size]), "little"),
                              8 * immediate_size)
    result.raw = bytes(data[:length])
    return result
