import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from units import cell_units, units  # noqa: E402

# a third argument "partial" allows a database that holds part of the block
database, report = sys.argv[1], sys.argv[2]
partial = sys.argv[3:] == ["partial"]
for path in (database, report):
    if not Path(path).is_file():
        sys.exit(f"no file {path}")
chip = odb.dbDatabase.create()
odb.read_db(chip, database)
block = chip.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
cells, category, spacers = cell_units(block, partial)

# markers of the router's report
marker_pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
markers = []
kind = None
lines = Path(report).read_text().splitlines()
for line in lines:
    if line.startswith("violation type:"):
        kind = line.split(":", 1)[1].strip()
    elif line.strip().startswith("srcs:"):
        continue
    elif line.strip().startswith("bbox"):
        match = marker_pattern.search(line)
        if not match or kind is None:
            sys.exit(f"unparsed marker line: {line}")
        x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
        markers.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
        kind = None
    elif line.strip():
        sys.exit(f"unparsed report line: {line}")
if not markers:
    sys.exit(f"no marker in {report}")

# cells in bins of 2 um, and the cell area of each 5 um bin for the local utilization
grid = 2.0
area_grid = 5.0
binned = defaultdict(list)
cell_area = Counter()
unit_area = Counter()
unit_cells = Counter()
for instance, unit in zip(cells, category):
    if instance.getMaster().isBlock():
        continue
    box = instance.getBBox()
    x1, y1, x2, y2 = (value / micron for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    area = (x2 - x1) * (y2 - y1)
    unit_area[unit] += area
    unit_cells[unit] += 1
    cell_area[(int((x1 + x2) / 2 // area_grid), int((y1 + y2) / 2 // area_grid))] += area
    for column in range(int(x1 // grid), int(x2 // grid) + 1):
        for row in range(int(y1 // grid), int(y2 // grid) + 1):
            binned[(column, row)].append((x1, y1, x2, y2, unit))

# row area of each 5 um bin, for the utilization of the bin
row_area = Counter()
for row in block.getRows():
    box = row.getBBox()
    x1, y1, x2, y2 = (value / micron for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    x = x1
    while x < x2:
        step = min(area_grid - x % area_grid, x2 - x)
        row_area[(int(x // area_grid), int((y1 + y2) / 2 // area_grid))] += step * (y2 - y1)
        x += step


# unit of the cell under a marker, else of the nearest cell within 1 um
def marker_unit(x, y):
    best = None
    for column in range(int(x // grid) - 1, int(x // grid) + 2):
        for row in range(int(y // grid) - 1, int(y // grid) + 2):
            for x1, y1, x2, y2, unit in binned.get((column, row), []):
                distance = max(x1 - x, x - x2, 0.0) + max(y1 - y, y - y2, 0.0)
                if distance <= 1.0 and (best is None or distance < best[0]):
                    best = (distance, unit)
    return best[1] if best else "none"


by_type_layer = Counter()
by_unit = Counter()
by_utilization = Counter()
bins_by_utilization = Counter()
layers = []
for kind, layer, x, y in markers:
    by_type_layer[(kind, layer)] += 1
    if layer not in layers:
        layers.append(layer)
    by_unit[marker_unit(x, y)] += 1
    key = (int(x // area_grid), int(y // area_grid))
    if row_area[key] > 0:
        by_utilization[min(int(cell_area[key] / row_area[key] * 10), 9)] += 1
    else:
        by_utilization["no rows"] += 1
for key, area in row_area.items():
    if area > 0.5 * area_grid * area_grid:
        bins_by_utilization[min(int(cell_area[key] / area * 10), 9)] += 1

layers.sort(key=lambda name: (name[0] != "M" and name[0] != "V", int(re.sub(r"\D", "", name) or 0), name[0] == "V"))
print(f"{len(markers)} markers in {report}")
print()
print(f"{'type':<18}" + "".join(f"{layer:>7}" for layer in layers) + f"{'all':>8}")
for kind in sorted({kind for kind, _ in by_type_layer}):
    counts = [by_type_layer[(kind, layer)] for layer in layers]
    print(f"{kind:<18}" + "".join(f"{count:>7}" for count in counts) + f"{sum(counts):>8}")
print()
print(f"{'unit':<34} {'markers':>8} {'cells':>7} {'per 1000 cells':>15} {'per 100 um2':>12}")
labels = {key: label for key, label, _ in units}
labels["none"] = "no cell within 1 um"
for key in [key for key, _, _ in units] + ["none"]:
    if by_unit[key] or unit_cells[key]:
        per_cells = 1000.0 * by_unit[key] / unit_cells[key] if unit_cells[key] else 0.0
        per_area = 100.0 * by_unit[key] / unit_area[key] if unit_area[key] else 0.0
        print(f"{labels[key]:<34} {by_unit[key]:>8} {unit_cells[key]:>7} {per_cells:>15.1f} {per_area:>12.1f}")
print()
print(f"{'utilization of the 5 um bin':<28} {'markers':>8} {'bins':>6} {'per bin':>8}")
for step in range(10):
    if by_utilization[step] or bins_by_utilization[step]:
        per_bin = by_utilization[step] / bins_by_utilization[step] if bins_by_utilization[step] else 0.0
        print(f"{step * 10:>3} to {step * 10 + 10:>3}%{'':<18} {by_utilization[step]:>8} {bins_by_utilization[step]:>6} {per_bin:>8.1f}")
if by_utilization["no rows"]:
    print(f"{'outside the rows':<28} {by_utilization['no rows']:>8}")
