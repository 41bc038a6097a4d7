import os
import re
import sys

from openroad import Design, Tech

# targets of the top floorplan, in um; the outline follows from the partition's width and the
# cell area (flow/outline.py)
PARTITION_MASTER = "fex_part"
WEST_COLUMN = ("u_part2", "u_part1", "u_part0")
MAX_CHANNEL = 40.0
NOTCH_CHANNEL = 60.0
CORE_INSET = 10.0
PIN_COLUMN_WIDTH = 160.0
FIFO_MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
FIFO_GAP = 60.0
FIFO_CLEARANCE = 10.0
UTILIZATION = 0.50
UTILIZATION_TOLERANCE = 0.005
MAX_DENSITY = 0.72
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
STRAP_LAYER = "TopMetal2"
WIDE_STRAP = 5.0
WIDE_SPACING = 5.0
PARALLEL_RUN = 50.0
SCAN_PORTS = range(16, 20)
TOLERANCE = 0.01

database = sys.argv[1]
floorplan_report = sys.argv[2] if len(sys.argv) > 2 else None
errors = []


def check(condition, message):
    if not condition:
        errors.append(message)


tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


def same(a, b):
    return all(abs(x - y) <= TOLERANCE for x, y in zip(a, b))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] - TOLERANCE <= a[0] and b[1] - TOLERANCE <= a[1] and a[2] <= b[2] + TOLERANCE \
        and a[3] <= b[3] + TOLERANCE


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def corners(polygon):
    points = [(um(p.getX()), um(p.getY())) for p in polygon.getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    return points


def numbers(name):
    return [float(value) for value in os.environ[name].split()]


# plan from the flow settings: an L with the notch at the northeast, u_part2, u_part1 and u_part0
# stacked in the west column, u_part3 east of the pin column at the south, the output FIFO at the
# east end of the merge band
values = numbers("TOP_DIE")
DIE = list(zip(values[0::2], values[1::2]))
check(len(DIE) == 6 and DIE[0] == (0, 0) and DIE[1][1] == 0 and DIE[1][0] == DIE[2][0] and DIE[2][1] == DIE[3][1]
      and DIE[3][0] == DIE[4][0] and DIE[4][1] == DIE[5][1] and DIE[5][0] == 0 and DIE[3][0] < DIE[2][0]
      and DIE[3][1] < DIE[4][1], f"flow die {DIE} is not an L notched at the northeast")
NOTCH = (DIE[3][0], DIE[3][1], DIE[1][0], DIE[4][1]) if len(DIE) == 6 else (0, 0, 0, 0)
master = block.getDataBase().findMaster(PARTITION_MASTER)
check(master is not None, f"no partition master {PARTITION_MASTER}")
part_width = um(master.getWidth()) if master else 0
part_height = um(master.getHeight()) if master else 0
plan = os.environ["TOP_PARTS"].split()
PARTITIONS = {}
for i in range(0, len(plan), 4):
    name, x, y, orient = plan[i], float(plan[i + 1]), float(plan[i + 2]), plan[i + 3]
    PARTITIONS[name] = ((x, y, x + part_width, y + part_height), orient)
check(sorted(PARTITIONS) == sorted(WEST_COLUMN + ("u_part3",)), f"flow partitions {sorted(PARTITIONS)}")
PIN_COLUMN = tuple(numbers("TOP_PIN_COLUMN"))
FIFO = tuple(numbers("TOP_FIFO"))
if sorted(PARTITIONS) == sorted(WEST_COLUMN + ("u_part3",)):
    column = [PARTITIONS[name][0] for name in WEST_COLUMN]
    south, east = PARTITIONS["u_part2"][0], PARTITIONS["u_part3"][0]
    check(all(box[0] == column[0][0] for box in column) and all(a[3] < b[1] for a, b in zip(column, column[1:]))
          and all(PARTITIONS[name][1] == "R0" for name in WEST_COLUMN),
          "flow partitions u_part2, u_part1 and u_part0 not stacked in the west column")
    check(east[1] == south[1] and PARTITIONS["u_part3"][1] == "MY", "flow partition u_part3 not at the south, mirrored")
    check(same(PIN_COLUMN, (south[2], east[0])) and abs(PIN_COLUMN[1] - PIN_COLUMN[0] - PIN_COLUMN_WIDTH) <= TOLERANCE,
          f"flow pin column {PIN_COLUMN} is not the {PIN_COLUMN_WIDTH} um between u_part2 and u_part3")
    check(abs(FIFO[2] - east[2]) <= TOLERANCE and FIFO[1] >= east[3],
          f"flow output FIFO {FIFO} not at the east end of the merge band above u_part3")
    MERGE_BAND = (PIN_COLUMN[0], east[3], FIFO[0] - FIFO_CLEARANCE, NOTCH[1] - 2 * CORE_INSET)
else:
    MERGE_BAND = (0, 0, 0, 0)


# die outline with the notch
die = corners(block.getDieAreaPolygon())
check(len(die) == len(DIE) and same([v for p in sorted(die) for v in p], [v for p in sorted(DIE) for v in p]),
      f"die outline {die}, plan {DIE}")
core = corners(block.getCoreAreaPolygon())
core_box = (min(x for x, _ in core), min(y for _, y in core), max(x for x, _ in core), max(y for _, y in core))
check(not any(NOTCH[0] < x < NOTCH[2] and NOTCH[1] < y < NOTCH[3] for x, y in core), "core reaches into the notch")
rows_in_notch = [row.getName() for row in block.getRows() if overlaps(box_um(row.getBBox()), NOTCH)]
check(not rows_in_notch, f"{len(rows_in_notch)} rows in the notch")

# partitions: place and orientation
parts = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER}
check(sorted(parts) == sorted(PARTITIONS), f"partitions {sorted(parts)}, plan {sorted(PARTITIONS)}")
for name, (box, orient) in PARTITIONS.items():
    inst = parts.get(name)
    if inst is None:
        continue
    check(same(box_um(inst.getBBox()), box), f"{name} at {box_um(inst.getBBox())}, plan {box}")
    check(inst.getOrient() == orient, f"{name} is {inst.getOrient()}, plan {orient}")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{name} not fixed")

# channels: stacked partitions at most 40 um apart, 60 um to the notch, the pin column between
# the south pair
placed = {name: box_um(inst.getBBox()) for name, inst in parts.items()}
names = sorted(placed)
for a in names:
    for b in names:
        if a >= b:
            continue
        pa, pb = placed[a], placed[b]
        check(not overlaps(pa, pb), f"{a} overlaps {b}")
        between = [c for c in names if c not in (a, b) and overlaps(
            placed[c], (max(pa[0], pb[0]), min(pa[1], pb[1]), min(pa[2], pb[2]), max(pa[3], pb[3])))]
        if between:
            continue
        if pa[0] < pb[2] and pb[0] < pa[2]:
            gap = max(pb[1] - pa[3], pa[1] - pb[3])
            check(0 < gap <= MAX_CHANNEL + TOLERANCE, f"channel {a} to {b} is {gap:.2f} um")
        elif pa[1] < pb[3] and pb[1] < pa[3]:
            gap = max(pb[0] - pa[2], pa[0] - pb[2])
            check(abs(gap - (PIN_COLUMN[1] - PIN_COLUMN[0])) <= TOLERANCE,
                  f"{a} and {b} are {gap:.2f} um apart, the pin column is {PIN_COLUMN[1] - PIN_COLUMN[0]} um")
for name in ("u_part0", "u_part1"):
    if name in placed:
        gap = NOTCH[0] - placed[name][2]
        check(abs(gap - NOTCH_CHANNEL) <= TOLERANCE, f"notch channel beside {name} is {gap:.2f} um")

# output FIFO: stacked in its region, MX below and R0 above, pins facing the gap
fifo = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == FIFO_MACRO),
              key=lambda inst: inst.getBBox().yMin())
check(len(fifo) == 2, f"{len(fifo)} output FIFO macros")


def pin_sides(inst):
    box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("SIGNAL", "CLOCK") or iterm.getNet() is None:
            continue
        pin = iterm.getBBox()
        distance = {"south": pin.yMin() - box.yMin(), "north": box.yMax() - pin.yMax(),
                    "west": pin.xMin() - box.xMin(), "east": box.xMax() - pin.xMax()}
        sides.add(min(distance, key=distance.get))
    return sides


if len(fifo) == 2:
    lower, upper = fifo
    for inst, orient, side in ((lower, "MX", "north"), (upper, "R0", "south")):
        check(inst.getOrient() == orient, f"{inst.getName()} is {inst.getOrient()}, plan {orient}")
        check(pin_sides(inst) == {side}, f"{inst.getName()} pins face {pin_sides(inst)}, plan {side}")
        check(inside(box_um(inst.getBBox()), FIFO), f"{inst.getName()} outside the output FIFO region")
    gap = box_um(upper.getBBox())[1] - box_um(lower.getBBox())[3]
    check(gap >= FIFO_GAP - TOLERANCE, f"output FIFO gap {gap:.2f} um")

# utilization: cells over the core less partitions, macros and their halos
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
free = polygon_area(core)
for inst in macros:
    box = box_um(inst.getBBox())
    halo = inst.getHalo()
    grow = [um(v) for v in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())] if halo else [0, 0, 0, 0]
    box = (max(box[0] - grow[0], core_box[0]), max(box[1] - grow[1], core_box[1]),
           min(box[2] + grow[2], core_box[2]), min(box[3] + grow[3], core_box[3]))
    free -= max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in cells)
density = cell_area / free
check(density <= MAX_DENSITY, f"cells {density:.3f} of the free area, at most {MAX_DENSITY}")

# The placement region leaves out the plain channels, which take repeaters only (the soft
# blockages over them).
channels = []
for blockage in block.getBlockages():
    if not blockage.isSoft():
        continue
    box = box_um(blockage.getBBox())
    box = (max(box[0], core_box[0]), max(box[1], core_box[1]), min(box[2], core_box[2]), min(box[3], core_box[3]))
    if box[0] < box[2] and box[1] < box[3]:
        channels.append(box)
region = free - sum((box[2] - box[0]) * (box[3] - box[1]) for box in channels)
check(channels, "no channel blockages")
notch_channel = [box for box in channels if abs(box[2] - (NOTCH[0] - CORE_INSET)) <= TOLERANCE]
check(len(notch_channel) == 1, f"{len(notch_channel)} notch channel blockages")
for box in channels:
    if box in notch_channel:
        check(abs(box[2] - box[0] - (NOTCH_CHANNEL - CORE_INSET)) <= TOLERANCE, f"notch channel blockage {box}")
    else:
        check(min(box[2] - box[0], box[3] - box[1]) <= MAX_CHANNEL + TOLERANCE,
              f"channel {box} wider than {MAX_CHANNEL} um")
utilization = None
if floorplan_report:
    with open(floorplan_report) as report:
        fields = dict(line.split(None, 1) for line in report if line.strip())
    if "cell_area_um2" not in fields:
        check(False, f"no cell_area_um2 in {floorplan_report}")
    else:
        utilization = float(fields["cell_area_um2"]) / region
        check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
              f"starting utilization {100 * utilization:.2f} %, target {100 * UTILIZATION:.0f} % within half a point")
for inst in cells:
    check(inst.isPlaced(), f"{inst.getName()} not placed")
    box = box_um(inst.getBBox())
    check(not overlaps(box, NOTCH), f"{inst.getName()} in the notch")
    for name, part in placed.items():
        check(not overlaps(box, part), f"{inst.getName()} on {name}")

# pins: side, span and layer
lane_span = {}
for name, inst in parts.items():
    for port in range(2):
        boxes = [box_um(inst.findITerm(f"smp_lane{port}[{i}]").getBBox()) for i in range(12)
                 if inst.findITerm(f"smp_lane{port}[{i}]") is not None]
        if boxes:
            lane_span[2 * int(name[-1]) + port] = (min(b[0] for b in boxes), max(b[2] for b in boxes))


def side_of(box):
    if abs(box[0] - 0) <= TOLERANCE:
        return "west"
    if abs(box[1] - 0) <= TOLERANCE:
        return "south"
    if abs(box[3] - NOTCH[1]) <= TOLERANCE and NOTCH[0] <= box[0]:
        return "notch south"
    if abs(box[2] - NOTCH[0]) <= TOLERANCE and NOTCH[1] <= box[1]:
        return "notch west"
    return "inside"


for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    shapes = [shape for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
    check(shapes, f"port {name} has no pin")
    for shape in shapes:
        layer = shape.getTechLayer().getName()
        box = box_um(shape)
        side = side_of(box)
        check(layer in SIGNAL_LAYERS, f"pin {name} on {layer}")
        lane = re.match(r"smp_lane(\d)\[", name)
        if lane and int(lane.group(1)) < 4:
            part = placed.get(f"u_part{int(lane.group(1)) // 2}")
            check(side == "west", f"{name} on the {side} edge, plan west")
            if part:
                check(part[1] - MAX_CHANNEL - TOLERANCE <= box[1] and box[3] <= part[1] + TOLERANCE,
                      f"{name} not in the channel under its partition")
        elif lane:
            span = lane_span.get(int(lane.group(1)), (0, 0))
            check(side == "south", f"{name} on the {side} edge, plan south")
            check(span[0] - 1 <= box[0] and box[2] <= span[1] + 1, f"{name} not under its partition's lane pins")
        elif re.match(r"link_(data|valid|ready|clk)", name):
            check(side in ("notch south", "notch west"), f"{name} on the {side} edge, plan the notch")
            check(box[0] <= MERGE_BAND[2] + 200 and box[1] <= MERGE_BAND[3] + 200, f"{name} far from the merge band")
        else:
            check(side == "south", f"{name} on the {side} edge, plan south")
            check(PIN_COLUMN[0] <= box[0] and box[2] <= PIN_COLUMN[1], f"{name} outside the pin column")

# TopMetal2: wide lines at least 5 um apart where they run side by side for over 50 um
wide = []
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia() or wire.getTechLayer().getName() != STRAP_LAYER:
                continue
            box = box_um(wire)
            if min(box[2] - box[0], box[3] - box[1]) > WIDE_STRAP + TOLERANCE:
                wide.append((net.getName(), box))
check(wide, f"no {STRAP_LAYER} straps")
spacing_errors = 0
for i, (net_a, a) in enumerate(wide):
    for net_b, b in wide[i + 1:]:
        x_gap = max(b[0] - a[2], a[0] - b[2])
        y_gap = max(b[1] - a[3], a[1] - b[3])
        if x_gap < 0 and y_gap < 0:
            check(net_a == net_b, f"{STRAP_LAYER} {net_a} {a} overlaps {net_b} {b}")
            continue
        if x_gap < 0 and 0 <= y_gap < WIDE_SPACING - TOLERANCE:
            run = min(a[2], b[2]) - max(a[0], b[0])
        elif y_gap < 0 and 0 <= x_gap < WIDE_SPACING - TOLERANCE:
            run = min(a[3], b[3]) - max(a[1], b[1])
        else:
            continue
        if run > PARALLEL_RUN:
            spacing_errors += 1
            check(False, f"{STRAP_LAYER} {net_a} {a} and {net_b} {b} closer than {WIDE_SPACING} um over {run:.1f} um")
for net_name, box in wide:
    check(not overlaps(box, NOTCH), f"{STRAP_LAYER} {net_name} strap in the notch")

# every partition joined from TopMetal2 to its TopMetal1 on both nets
for name, part in placed.items():
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        vias = 0
        for swire in net.getSWires() if net else []:
            for wire in swire.getWires():
                if wire.isVia() and overlaps(box_um(wire), part):
                    via = wire.getTechVia() or wire.getBlockVia()
                    vias += {via.getBottomLayer().getName(), via.getTopLayer().getName()} == {"TopMetal1", "TopMetal2"}
        check(vias > 0, f"{name} has no TopMetal2 to TopMetal1 via on {net_name}")


# scan: the top's four chains through every top flop, none ending on a synchronizer's first stage
def loads(net):
    found, ports, nets = [], [], [net]
    while nets:
        current = nets.pop()
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
                following = inst.getFirstOutput().getNet()
                if following is not None:
                    nets.append(following)
            elif iterm.getMTerm().getName() == "SCD":
                found.append(inst)
    return found, ports


# spare flops of the islands stay out of the chains
flops = {inst.getName() for inst in cells
         if re.search(r"df|sdf", inst.getMaster().getName()) and not inst.getName().startswith("spare")}
scan_flops = {inst.getName() for inst in cells
              if inst.getMaster().findMTerm("SCD") is not None and not inst.getName().startswith("spare")}
check(flops == scan_flops, f"{len(flops - scan_flops)} flops without scan")
first_stage = re.compile(r"\.stage1(\[\d+\])?_reg$")
chained = set()
for port in SCAN_PORTS:
    bterm = block.findBTerm(f"scan_in[{port}]")
    net = bterm.getNet() if bterm else None
    length, last, ports = 0, None, []
    while net is not None:
        following, ports = loads(net)
        if len(following) != 1 or following[0].getName() in chained:
            break
        last = following[0]
        chained.add(last.getName())
        length += 1
        net = last.findITerm("Q").getNet()
    check(f"scan_out[{port}]" in ports and length > 0, f"chain from scan_in[{port}] does not reach scan_out[{port}]")
    if last is not None:
        check(not first_stage.search(last.getName().replace("\\", "")),
              f"chain {port} ends on the synchronizer stage {last.getName()}")
check(chained == scan_flops, f"{len(scan_flops - chained)} scan flops outside the chains")
enabled = set()
port = block.findBTerm("scan_en")
nets = [port.getNet()] if port is not None and port.getNet() is not None else []
while nets:
    for iterm in nets.pop().getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and re.match(r"sg13g2_buf", inst.getMaster().getName()):
            if inst.getFirstOutput().getNet() is not None:
                nets.append(inst.getFirstOutput().getNet())
        elif iterm.getMTerm().getName() == "SCE" and inst.getName() in scan_flops:
            enabled.add(inst.getName())
check(enabled == scan_flops, f"{len(scan_flops - enabled)} scan flops not on scan_en")

print(f"core_area_um2 {polygon_area(core):.0f}")
print(f"free_area_um2 {free:.0f}")
print(f"cell_area_um2 {cell_area:.0f}")
print(f"channel_area_um2 {free - region:.0f}")
print(f"placement_region_um2 {region:.0f}")
if utilization is not None:
    print(f"starting_utilization_pct {100 * utilization:.2f}")
print(f"cells_over_free_area_pct {100 * density:.1f}")
print(f"wide_{STRAP_LAYER}_lines {len(wide)} spacing_errors {spacing_errors}")
print(f"scan_flops {len(scan_flops)} chained {len(chained)}")
for message in errors[:40]:
    print(f"error: {message}")
if errors:
    print(f"top floorplan check failed: {len(errors)} errors")
    sys.exit(1)
print("top floorplan check passed")
