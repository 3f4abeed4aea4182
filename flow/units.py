import re
from collections import Counter, defaultdict

units = [
    ("fetch", "fetch buffer (u_fetch)", "#1f77b4"),
    ("length", "length decoder (u_length)", "#ff7f0e"),
    ("marker", "marker (u_marker)", "#d62728"),
    ("align", "aligner (u_align)", "#2ca02c"),
    ("lookup", "template lookup (u_lookup)", "#9467bd"),
    ("fill", "field fill (u_fill)", "#e377c2"),
    ("out", "output buffer (u_out)", "#17becf"),
    ("bist", "BIST (u_bist)", "#8c564b"),
    ("config", "configuration (u_config)", "#bcbd22"),
    ("other", "clock tree, reset, scan, other", "#7f7f7f"),
    ("spacer", "fill and tap cells", "#e2e2e2"),
]
named_units = ("fetch", "length", "marker", "align", "lookup", "out", "bist", "config")
lane_units = ("align", "lookup")


def unit_of(name):
    match = re.match(r"(?:g_lane\[\d+\]\.)?u_(\w+)\.", name.replace("\\", ""))
    if match and match.group(1) in named_units:
        return match.group(1)
    return None


# data pins of each master; scan and clock pins are left out so that the scan chains, scan
# enable and clock trees do not pull cells into a unit
pins_of = {}


def pins(master):
    if master.getName() not in pins_of:
        terms = [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]
        register = master.isBlock() or any(term.getSigType() == "CLOCK" for term in terms)
        skipped = ("SE", "SI", "CLK", "GCLK", "clk") if register else ()
        inputs = {term.getName() for term in terms if term.getIoType() == "INPUT" and term.getName() not in skipped}
        outputs = {term.getName() for term in terms if term.getIoType() == "OUTPUT" and term.getName() not in skipped}
        pins_of[master.getName()] = (register, inputs, outputs)
    return pins_of[master.getName()]


# unit of every placed cell, with the fill and tap cells apart; a unit without a register
# in the database is an error, since the names would then not match the RTL, unless the
# database holds part of the block (partial)
def cell_units(block, partial=False):
    cells = []
    spacers = []
    register = []
    seed = {}
    inputs = []
    outputs = []
    driver = {}
    sinks = defaultdict(list)
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
            spacers.append(instance)
            continue
        index = len(cells)
        cells.append(instance)
        is_register, input_pins, output_pins = pins(master)
        register.append(is_register)
        unit = unit_of(instance.getName())
        if unit and is_register:
            seed[index] = unit
        cell_inputs, cell_outputs = [], []
        for term in instance.getITerms():
            net = term.getNet()
            if net is None or net.getSigType() != "SIGNAL":
                continue
            pin = term.getMTerm().getName()
            if pin in output_pins:
                driver[net.getId()] = index
                cell_outputs.append(net.getId())
            elif pin in input_pins:
                sinks[net.getId()].append(index)
                cell_inputs.append(net.getId())
        inputs.append(cell_inputs)
        outputs.append(cell_outputs)

    missing = set(named_units) - set(seed.values())
    if missing and not partial:
        raise ValueError(f"no register of {', '.join(sorted(missing))}")

    # each logic cell takes the unit of its nearest registers, by a majority of those at the same depth
    def spread(step):
        label = {}
        frontier = dict(seed)
        while frontier:
            votes = defaultdict(Counter)
            for cell, unit in frontier.items():
                for reached in step(cell):
                    if not register[reached] and reached not in label:
                        votes[reached][unit] += 1
            frontier = {cell: count.most_common(1)[0][0] for cell, count in votes.items()}
            label.update(frontier)
        return label

    downstream = spread(lambda cell: [driver[net] for net in inputs[cell] if net in driver])
    upstream = spread(lambda cell: [sink for net in outputs[cell] for sink in sinks[net]])

    # field fill has no registers of its own, so it is the logic between a lane's registers or
    # macros and the output buffer
    category = []
    for index in range(len(cells)):
        if index in seed:
            category.append(seed[index])
        elif downstream.get(index) == "out" and upstream.get(index) in lane_units:
            category.append("fill")
        else:
            category.append(downstream.get(index) or upstream.get(index) or "other")
    return cells, category, spacers
