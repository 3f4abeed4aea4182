from decode import MAP_0F, MAP_ONE
from hostops import NONE, POINTER
from templates import (GROUPS_0F, GROUPS_ONE, IMMEDIATE_DISPLACEMENT, IMMEDIATE_HIGH, IMMEDIATE_LOW, RULE_ADDRESS,
                       RULE_OWN, RULE_STACK, SELECT_INDEX, SELECT_OPCODE, SELECT_REG, SELECT_RM,
                       SIZE_CODE, escape_group, one_byte_group, template_fields)

MASK_32 = 0xFFFFFFFF
MASK_64 = (1 << 64) - 1

SHORT_BASE = (3, 3, 5, 5, 6, 7, 5, 3)
SHORT_INDEX = (6, 7, 6, 7, NONE, NONE, NONE, NONE)


def template_index(decoded):
    reg = (decoded.modrm >> 3) & 7 if decoded.has_modrm else 0
    if decoded.opcode_map == MAP_ONE:
        if decoded.opcode in GROUPS_ONE:
            return one_byte_group(decoded.opcode, reg)
        return decoded.opcode
    if decoded.opcode_map == MAP_0F:
        if decoded.opcode in GROUPS_0F:
            return escape_group(decoded.opcode, reg)
        return 0x100 + decoded.opcode
    raise ValueError("no template index for map %s" % decoded.opcode_map)


def form_check(selects, decoded):
    prefixes = decoded.prefixes
    has_66 = 0x66 in prefixes
    has_f2 = 0xF2 in prefixes
    has_f3 = 0xF3 in prefixes
    repeat = (selects >> 30) & 1
    if decoded.memory_form:
        if not (selects >> 27) & 1:
            return False
    elif not (selects >> 26) & 1:
        return False
    mandatory = (selects >> 28) & 3
    if mandatory == 1 and not (has_66 and not has_f2 and not has_f3):
        return False
    if mandatory == 2 and not (has_f3 and not has_f2):
        return False
    if mandatory == 3 and not (has_f2 and not has_f3):
        return False
    if mandatory == 0 and (has_f2 or has_f3) and not repeat:
        return False
    if mandatory != 1 and has_66 and not (selects >> 25) & 1:
        return False
    # bit 30 also allows rep as a branch hint, so lock needs the memory form too
    if 0xF0 in prefixes and not (repeat and decoded.memory_form):
        return False
    if decoded.rex_w and not (selects >> 31) & 1:
        return False
    return True


def rule_size(rule, decoded, operand_prefix):
    if rule == RULE_ADDRESS:
        return decoded.address_size()
    if decoded.rex_w:
        return 64
    if decoded.m64:
        if operand_prefix:
            return 16
        return 64 if rule == RULE_STACK else 32
    return 32 if bool(decoded.d32) != bool(operand_prefix) else 16


def memory_operands(decoded):
    if not decoded.memory_form:
        return NONE, NONE
    mod = decoded.mod
    rm = decoded.modrm & 7
    if decoded.address_size() == 16:
        base = NONE if (mod == 0 and rm == 6) else SHORT_BASE[rm]
        return base, SHORT_INDEX[rm]
    if decoded.sib is not None:
        base_field = decoded.sib & 7
        index_field = (decoded.sib >> 3) & 7
        if mod == 0 and base_field == 5:
            base = NONE
        else:
            base = base_field | (decoded.rex_b << 3)
        if index_field == 4 and not decoded.rex_x:
            index = NONE
        else:
            index = index_field | (decoded.rex_x << 3)
        return base, index
    if mod == 0 and rm == 5:
        return (POINTER if decoded.m64 else NONE), NONE
    return rm | (decoded.rex_b << 3), NONE


def select_register(select, field, decoded, size_code):
    base, index = memory_operands(decoded)
    general = False
    if select == SELECT_REG:
        register = ((decoded.modrm >> 3) & 7 | (decoded.rex_r << 3)) if decoded.has_modrm else 0
        general = True
    elif select == SELECT_RM:
        if decoded.memory_form:
            register = base
        elif decoded.has_modrm:
            register = decoded.modrm & 7 | (decoded.rex_b << 3)
            general = True
        else:
            register = NONE
    elif select == SELECT_INDEX:
        register = index
    elif select == SELECT_OPCODE:
        register = decoded.opcode & 7 | (decoded.rex_b << 3)
        general = True
    else:
        register = field
    # byte registers 4 to 7 without rex are ah, ch, dh and bh
    if general and size_code == 0 and not decoded.rex_present and 4 <= register <= 7:
        register = 16 + register - 4
    return register


def select_immediate(select, field, decoded):
    if select == IMMEDIATE_LOW:
        return decoded.immediate & MASK_32
    if select == IMMEDIATE_DISPLACEMENT:
        return decoded.displacement & MASK_32
    if select == IMMEDIATE_HIGH:
        return ((decoded.immediate & MASK_64) >> 32) & MASK_32
    return (field - 0x10000 if field & 0x8000 else field) & MASK_32


def fill_operation(skeleton, selects, rule, size, scale_from_sib, decoded):
    if not (skeleton >> 47) & 1:
        return 0
    opcode = (skeleton >> 38) & 0x1FF
    scale = (skeleton >> 36) & 3
    size_code = (skeleton >> 34) & 3 if rule == RULE_OWN else SIZE_CODE[size]
    if scale_from_sib:
        scale = (decoded.sib >> 6) if decoded.sib is not None else 0
    dest = select_register(selects & 7, (skeleton >> 28) & 63, decoded, size_code)
    source1 = select_register((selects >> 3) & 7, (skeleton >> 22) & 63, decoded, size_code)
    source2 = select_register((selects >> 6) & 7, (skeleton >> 16) & 63, decoded, size_code)
    immediate = select_immediate((selects >> 9) & 3, skeleton & 0xFFFF, decoded)
    return ((1 << 63) | (opcode << 54) | (scale << 52) | (size_code << 50) | (dest << 44) | (source1 << 38)
            | (source2 << 32) | immediate)


def fill(entry, decoded):
    skeleton_a, skeleton_b, selects = template_fields(entry)
    rule = (selects >> 22) & 3
    operand_prefix = 0x66 in decoded.prefixes and ((selects >> 28) & 3) != 1
    size = rule_size(rule, decoded, operand_prefix) if rule != RULE_OWN else None
    scale_from_sib = (selects >> 24) & 1
    op_a = fill_operation(skeleton_a, selects & 0x7FF, rule, size, scale_from_sib, decoded)
    op_b = fill_operation(skeleton_b, (selects >> 11) & 0x7FF, rule, size, scale_from_sib, decoded)
    return op_a, op_b


def look_up(table, decoded):
    if decoded.software_space:
        return True, 0, 0
    entry = table[template_index(decoded)]
    skeleton_a, _, selects = template_fields(entry)
    if not (skeleton_a >> 47) & 1 or not form_check(selects, decoded):
        return True, 0, 0
    op_a, op_b = fill(entry, decoded)
    return False, op_a, op_b
