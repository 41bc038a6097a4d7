import argparse
import os
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser(description="Spare-cell islands on a lattice over the rows")
parser.add_argument("--odb", required=True, help="floorplan database with macros and pins placed")
parser.add_argument("--out", required=True, help="database to write")
parser.add_argument("--report", required=True)
parser.add_argument("--floorplan-report", help="floorplan report whose cell area is brought up to date")
parser.add_argument("--clock", default="core_clk", help="clock port that the spare flops hang on")
parser.add_argument("--radius", type=float, required=True,
                    help="um, Manhattan, from every point of the rows to the nearest island")
parser.add_argument("--pin-margin", type=float, default=20.0,
                    help="um kept clear around each port's pins for its buffer")
parser.add_argument("--sample", type=float, default=10.0, help="um between sample points along a row")
options = parser.parse_args()


def fail(message):
    print(f"spares: {message}", file=sys.stderr)
    sys.exit(1)


if not os.path.isfile(options.odb):
    fail(f"no database {options.odb}")

tech = Tech()
design = Design(tech)
design.readDb(options.odb)
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()
radius = round(options.radius * dbu)
step = round(options.sample * dbu)

# island, bottom row first, cells west to east; each cell kind is numbered within its island
ISLAND = [
    ["sg13g2_sdfrbpq_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1"],
    ["sg13g2_inv_1", "sg13g2_tielo", "sg13g2_buf_2", "sg13g2_tiehi", "sg13g2_inv_1", "sg13g2_mux2_1",
     "sg13g2_tielo", "sg13g2_xor2_1", "sg13g2_tielo"],
    ["sg13g2_sdfrbpq_1", "sg13g2_nand2_1", "sg13g2_nor2_1"],
]
KIND = {"sg13g2_sdfrbpq_1": "sdfrbpq", "sg13g2_nand2_1": "nand2", "sg13g2_nor2_1": "nor2",
        "sg13g2_a21oi_1": "a21oi", "sg13g2_mux2_1": "mux2", "sg13g2_inv_1": "inv", "sg13g2_buf_2": "buf",
        "sg13g2_xor2_1": "xor2", "sg13g2_tielo": "tielo", "sg13g2_tiehi": "tiehi"}
TIE_OUTPUT = {"tielo": "L_LO", "tiehi": "L_HI"}

# Inputs by tie cell, each tie beside or between the rows of its loads. RESET_B is held high and the
# scan enable low, so that the flops neither reset nor shift.
TIES = {
    "tielo_0": [("sdfrbpq_0", "SCE"), ("sdfrbpq_0", "D"), ("sdfrbpq_0", "SCD"), ("sdfrbpq_1", "SCE"),
                ("sdfrbpq_1", "D"), ("sdfrbpq_1", "SCD"), ("inv_0", "A"), ("buf_0", "A")],
    "tiehi_0": [("sdfrbpq_0", "RESET_B"), ("sdfrbpq_1", "RESET_B"), ("inv_1", "A"), ("mux2_0", "S"),
                ("mux2_0", "A0"), ("mux2_0", "A1")],
    "tielo_1": [("xor2_0", "A"), ("xor2_0", "B"), ("nand2_0", "A"), ("nand2_0", "B"), ("nand2_1", "A"),
                ("nand2_1", "B")],
    "tielo_2": [("nor2_0", "A"), ("nor2_0", "B"), ("nor2_1", "A"), ("nor2_1", "B"), ("a21oi_0", "A1"),
                ("a21oi_0", "A2"), ("a21oi_0", "B1")],
}

masters = {}
for name in KIND:
    masters[name] = db.findMaster(name)
    if masters[name] is None:
        fail(f"no master {name}")


def labels(row):
    counts = {}
    found = []
    for cells in ISLAND[:row + 1]:
        for name in cells:
            kind = KIND[name]
            found.append(f"{kind}_{counts.get(kind, 0)}")
            counts[kind] = counts.get(kind, 0) + 1
    return found[-len(ISLAND[row]):]


# every input but the clock on exactly one tie, each tie within the kit's fanout
tied = [load for loads in TIES.values() for load in loads]
needed = []
for row, cells in enumerate(ISLAND):
    for label, name in zip(labels(row), cells):
        if label in TIES:
            continue
        for mterm in masters[name].getMTerms():
            if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "INPUT" and mterm.getName() != "CLK":
                needed.append((label, mterm.getName()))
if sorted(tied) != sorted(needed) or any(len(loads) > 8 for loads in TIES.values()):
    fail("the tie table does not hold every spare input exactly once within a fanout of 8")

clock = block.findBTerm(options.clock)
if clock is None or clock.getNet() is None:
    fail(f"no clock port {options.clock} with a net")
clock_net = clock.getNet()

# rows by height; the island spans three rows and the widest of them
rows = {}
for row in block.getRows():
    rows.setdefault(row.getBBox().yMin(), []).append(row)
if not rows:
    fail("no rows")
levels = sorted(rows)
first_row = block.getRows()[0]
site = first_row.getSite().getWidth()
row_height = first_row.getSite().getHeight()
origin = first_row.getOrigin()[0]
widths = [sum(masters[name].getWidth() for name in cells) for cells in ISLAND]
island_width = max(widths)
island_height = len(ISLAND) * row_height

# free spans of each row: row segments less fixed cells, blocks, the ports' surroundings and hard
# blockages
taken = []
for inst in block.getInsts():
    if inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
        box = inst.getBBox()
        taken.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
margin = round(options.pin_margin * dbu)
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            taken.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
for blockage in block.getBlockages():
    if not blockage.isSoft():
        box = blockage.getBBox()
        taken.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def subtract(spans, low, high):
    left = []
    for start, end in spans:
        if high <= start or end <= low:
            left.append((start, end))
            continue
        if start < low:
            left.append((start, low))
        if high < end:
            left.append((high, end))
    return left


def free_spans(y, placed):
    spans = sorted((row.getBBox().xMin(), row.getBBox().xMax()) for row in rows[y])
    for x0, y0, x1, y1 in taken + placed:
        if y0 < y + row_height and y < y1:
            spans = subtract(spans, x0, x1)
    return spans


def intersect(first, second):
    found = []
    for a0, a1 in first:
        for b0, b1 in second:
            if max(a0, b0) < min(a1, b1):
                found.append((max(a0, b0), min(a1, b1)))
    return found


def snap_up(x):
    return origin + -(-(x - origin) // site) * site


bottoms = [level for level in levels
           if all(level + k * row_height in rows for k in range(1, len(ISLAND)))]


def nearest_place(x, y, placed):
    """Lower-left corner of the free island place whose centre lies nearest (x, y), or None."""
    best = None
    for bottom in sorted(bottoms, key=lambda level: abs(level + island_height // 2 - y)):
        centre_y = bottom + island_height // 2
        if best is not None and abs(centre_y - y) >= best[0]:
            break
        spans = free_spans(bottom, placed)
        for level in range(1, len(ISLAND)):
            spans = intersect(spans, free_spans(bottom + level * row_height, placed))
        for start, end in spans:
            low = snap_up(start)
            high = end - island_width
            if high < low:
                continue
            left = min(max(x - island_width // 2, low), high)
            left = low + (left - low) // site * site
            distance = abs(left + island_width // 2 - x) + abs(centre_y - y)
            if best is None or distance < best[0]:
                best = (distance, left, bottom)
    return None if best is None else (best[1], best[2])


# sample points along the middle of every row
samples = []
for y, segments in rows.items():
    for row in segments:
        box = row.getBBox()
        samples += [(x, y + row_height // 2) for x in range(box.xMin(), box.xMax(), step)]
        samples.append((box.xMax(), y + row_height // 2))


def distance(point, box):
    x, y = point
    x0, y0, x1, y1 = box
    return max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)


def island_box(place):
    return (place[0], place[1], place[0] + island_width, place[1] + island_height)


# samples by square of the radius, so that an island's reach is found among a few squares
buckets = {}
for index, (x, y) in enumerate(samples):
    buckets.setdefault((x // radius, y // radius), []).append(index)


def reached(place):
    x0, y0, x1, y1 = island_box(place)
    found = []
    for i in range((x0 - radius) // radius, (x1 + radius) // radius + 1):
        for j in range((y0 - radius) // radius, (y1 + radius) // radius + 1):
            found += [k for k in buckets.get((i, j), []) if distance(samples[k], (x0, y0, x1, y1)) <= radius]
    return found


def centre_of(indices):
    return (sum(samples[k][0] for k in indices) // len(indices), sum(samples[k][1] for k in indices) // len(indices))


def plan(offset_x, offset_y):
    """Islands on the lattice of the given offset, snapped to free places, completed where the
    snapping left samples out, then pruned and merged."""
    core = block.getCoreArea()
    places = {}
    for i in range((core.xMin() - radius - offset_x) // radius, (core.xMax() + radius - offset_x) // radius + 2):
        for j in range((core.yMin() - radius - offset_y) // radius, (core.yMax() + radius - offset_y) // radius + 2):
            if (i + j) % 2:
                continue
            point = (offset_x + i * radius, offset_y + j * radius)
            if not any(abs(samples[k][0] - point[0]) + abs(samples[k][1] - point[1]) <= radius
                       for a in (-1, 0, 1) for b in (-1, 0, 1)
                       for k in buckets.get((point[0] // radius + a, point[1] // radius + b), [])):
                continue
            place = nearest_place(point[0], point[1], [island_box(p) for p in places.values()])
            if place is not None:
                places[len(places)] = place
    members = {key: reached(place) for key, place in places.items()}
    counts = [0] * len(samples)
    for indices in members.values():
        for k in indices:
            counts[k] += 1

    def add(place, key=None):
        if key is None:
            key = max(places, default=-1) + 1
        places[key] = place
        members[key] = reached(place)
        for k in members[key]:
            counts[k] += 1

    def remove(key):
        for k in members.pop(key):
            counts[k] -= 1
        return places.pop(key)

    # extra islands for samples that the snapped lattice leaves out, each at the middle of the
    # uncovered samples around the farthest one
    while 0 in counts:
        uncovered = [k for k, count in enumerate(counts) if count == 0]
        boxes = [island_box(p) for p in places.values()]
        worst = max(uncovered, key=lambda k: min((distance(samples[k], box) for box in boxes), default=0))
        near = [k for k in uncovered
                if abs(samples[k][0] - samples[worst][0]) + abs(samples[k][1] - samples[worst][1]) <= radius]
        for target in (centre_of(near), samples[worst]):
            place = nearest_place(target[0], target[1], boxes)
            if place is not None and distance(samples[worst], island_box(place)) <= radius:
                break
        else:
            fail(f"no free island place within reach of ({samples[worst][0] / dbu:.1f}, "
                 f"{samples[worst][1] / dbu:.1f})")
        add(place)

    def prune():
        for key in sorted(places, reverse=True):
            if all(counts[k] > 1 for k in members[key]):
                remove(key)

    def gap(a, b):
        return distance((a[0] + island_width // 2, a[1] + island_height // 2), island_box(b))

    # Redundant islands go, the last placed first. Then two neighbours give way to one island at the
    # middle of what only they reach, where one covers it: in narrow channels the lattice snaps
    # islands to the edges from both sides, closer together than the radius needs.
    prune()
    merged = True
    while merged:
        merged = False
        for key in sorted(places):
            if key not in places:
                continue
            for other in sorted(places, key=lambda o: gap(places[key], places[o])):
                if other == key or other not in places:
                    continue
                if gap(places[key], places[other]) > 2 * radius:
                    break
                first, second = remove(key), remove(other)
                alone = [k for k in set(reached(first) + reached(second)) if counts[k] == 0]
                place = nearest_place(*centre_of(alone), [island_box(p) for p in places.values()]) if alone else None
                if not alone or (place is not None and
                                 all(distance(samples[k], island_box(place)) <= radius for k in alone)):
                    if alone:
                        add(place)
                    merged = True
                    break
                add(first, key)
                add(second, other)
        prune()
    return list(places.values())


# the lattice offset that needs the fewest islands
best = None
for offset_x in range(0, 2 * radius, radius // 3):
    for offset_y in range(0, radius, radius // 3):
        places = plan(offset_x, offset_y)
        print(f"lattice offset ({offset_x / dbu:.0f}, {offset_y / dbu:.0f}) um: {len(places)} islands")
        if best is None or len(places) < len(best[2]):
            best = (offset_x, offset_y, places)
offset_x, offset_y, places = best
places.sort(key=lambda p: (p[1], p[0]))

# Supply pins are joined here, since global connection skips a dont_touch cell and would leave
# the gates and ties without supply.
supplies = {}
for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
    supplies[kind] = block.findNet(name) or odb.dbNet_create(block, name)
    supplies[kind].setSigType(kind)
    supplies[kind].setSpecial()

# islands: cells locked in the rows' orientation, flops on the clock, ties and gates kept from
# repair once they are connected
area = 0
count = 0
lines = []
for number, (left, bottom) in enumerate(places):
    insts = {}
    for row, cells in enumerate(ISLAND):
        y = bottom + row * row_height
        orient = next(r for r in rows[y] if r.getBBox().xMin() <= left < r.getBBox().xMax()).getOrient()
        x = left
        for label, name in zip(labels(row), cells):
            inst = odb.dbInst_create(block, masters[name], f"spare_{number}_{label}")
            if inst is None:
                fail(f"could not create spare_{number}_{label}")
            inst.setOrient(orient)
            inst.setLocation(x, y)
            inst.setPlacementStatus("LOCKED")
            for iterm in inst.getITerms():
                if iterm.getSigType() in supplies:
                    iterm.connect(supplies[iterm.getSigType()])
            insts[label] = inst
            x += masters[name].getWidth()
            area += masters[name].getWidth() * masters[name].getHeight()
            count += 1
    nets = []
    for tie, loads in TIES.items():
        kind, index = tie.split("_")
        net = odb.dbNet_create(block, f"spare_{number}_tie_{kind[3:]}_{index}")
        insts[tie].findITerm(TIE_OUTPUT[kind]).connect(net)
        for label, pin in loads:
            insts[label].findITerm(pin).connect(net)
        nets.append(net)
    for label, inst in insts.items():
        if label.startswith("sdfrbpq"):
            inst.findITerm("CLK").connect(clock_net)
        else:
            inst.setDoNotTouch(True)
    for net in nets:
        net.setDoNotTouch(True)
    lines.append(f"island {number} {left / dbu:.3f} {bottom / dbu:.3f} "
                 f"{(left + island_width) / dbu:.3f} {(bottom + island_height) / dbu:.3f}")

# the floorplan's cell area with the islands, for the starting utilization
if options.floorplan_report:
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                    if not inst.getMaster().isBlock()) / dbu / dbu
    with open(options.floorplan_report) as report:
        text = report.read().splitlines()
    if not any(line.startswith("cell_area_um2 ") for line in text):
        fail(f"no cell_area_um2 in {options.floorplan_report}")
    fields = dict(line.split(None, 1) for line in text if line.strip())
    text = [f"cell_area_um2 {cell_area:.0f}" if line.startswith("cell_area_um2 ") else line for line in text]
    if "utilization_pct" in fields and "macro_area_um2" in fields:
        core = block.getCoreArea()
        utilization = 100 * (cell_area + float(fields["macro_area_um2"])) / (core.dx() * core.dy() / dbu / dbu)
        text = [f"utilization_pct {utilization:.1f}" if line.startswith("utilization_pct ") else line
                for line in text]
    text = [line for line in text if not line.startswith("spare_")]
    text += [f"spare_islands {len(places)}", f"spare_area_um2 {area / dbu / dbu:.0f}"]
    with open(options.floorplan_report, "w") as report:
        report.write("\n".join(text) + "\n")

reach = max(min(distance(point, island_box(p)) for p in places) for point in samples)
out = options.out + ".tmp"
design.writeDb(out)
os.replace(out, options.out)

with open(options.report, "w") as report:
    report.write(f"lattice_offset_um {offset_x / dbu:.1f} {offset_y / dbu:.1f}\n")
    report.write(f"spare_islands {len(places)}\n")
    report.write(f"spare_cells {count}\n")
    report.write(f"spare_area_um2 {area / dbu / dbu:.1f}\n")
    report.write(f"largest_reach_um {reach / dbu:.1f}\n")
    report.write("\n".join(lines) + "\n")
print(open(options.report).read())
