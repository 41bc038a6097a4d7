import os
import re
import sys

from openroad import Design, Tech

# targets of the partition floorplan; the width follows from the cell area (flow/outline.py)
HEIGHT = 800.0
PIN_BAND = (240.0, 500.0)
SCAN_CHAINS = 4
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.005
MAX_DENSITY = 0.66

args = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
placed = "--global" not in sys.argv
database = args[0]
floorplan_report = args[1] if len(args) > 1 else None
errors = []


def check(condition, message):
    if not condition:
        errors.append(message)


# flow settings
env = os.environ
DIE = tuple(float(v) for v in env["PART_DIE"].split())
band_setting = tuple(float(v) for v in env["PART_PIN_BAND"].split())
halo_um = float(env["PART_HALO"])
check(DIE[:2] == (0.0, 0.0) and DIE[3] == HEIGHT, f"flow die {DIE}, plan {HEIGHT} um high from the origin")
check(band_setting == PIN_BAND, f"flow pin band {band_setting}, plan {PIN_BAND}")
check(int(env["PART_SCAN_CHAINS"]) == SCAN_CHAINS,
      f"flow scan chains {env['PART_SCAN_CHAINS']}, plan {SCAN_CHAINS}")
check(env["MAX_LAYER"] == TOP_SIGNAL_LAYER, f"flow top signal layer {env['MAX_LAYER']}")

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]


def um(value):
    return value / dbu


def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


check(box_um(die) == DIE, f"die {box_um(die)}, plan {DIE}")
rows = list(block.getRows())
check(rows, "no rows")
if rows:
    site = rows[0].getSite().getWidth()
    check(die.dx() % site == 0, f"die width {um(die.dx())} um off the {um(site)} um site grid")

# macros: grid, orientation, pin side, halo
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
derand = sorted((m for m in macros if m.getMaster().getName() == env["PART_DERAND_MACRO"]),
                key=lambda m: m.getBBox().yMin())
templates = [m for m in macros if m.getMaster().getName() == env["PART_TEMPLATE_MACRO"]]
check(len(derand) == 2 and len(templates) == 2, f"{len(derand)} derandomizer and {len(templates)} template macros")
grid = block.getTech().getManufacturingGrid()
track_x = round(float(env["TRACK_X"]) * dbu)
track_y = round(float(env["TRACK_Y"]) * dbu)


def pin_side(inst):
    box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        pin = iterm.getBBox()
        distance = {"south": pin.yMin() - box.yMin(), "north": box.yMax() - pin.yMax(),
                    "west": pin.xMin() - box.xMin(), "east": box.xMax() - pin.xMax()}
        sides.add(min(distance, key=distance.get))
    return sides


for inst in macros:
    name = inst.getName()
    x, y = inst.getLocation()
    box = box_um(inst.getBBox())
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{name} not fixed")
    check(x % grid == 0 and y % grid == 0, f"{name} off the manufacturing grid")
    check(x % track_x == 0 and y % track_y == 0, f"{name} off the track grid")
    check(DIE[0] <= box[0] and DIE[1] <= box[1] and box[2] <= DIE[2] and box[3] <= DIE[3], f"{name} outside the die")
    halo = inst.getHalo()
    check(halo is not None and all(abs(um(v) - halo_um) < 1e-3 for v in
                                   (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())),
          f"{name} has no {halo_um} um halo")
    for other in macros:
        if other is not inst:
            check(not overlaps(box, box_um(other.getBBox())), f"{name} overlaps {other.getName()}")

if len(derand) == 2:
    south, north = derand
    for inst, orient, side, corner in ((north, "R0", "south", "northeast"), (south, "MX", "north", "southeast")):
        box = box_um(inst.getBBox())
        check(inst.getOrient() == orient, f"{inst.getName()} is {inst.getOrient()}, {orient} planned")
        check(pin_side(inst) == {side}, f"{inst.getName()} pins face {pin_side(inst)}, {side} planned")
        check(DIE[2] - box[2] < 3.0, f"{inst.getName()} not at the {corner} corner")
        check(min(DIE[3] - box[3], box[1] - DIE[1]) < 3.0, f"{inst.getName()} not at the {corner} corner")
    check(box_um(south.getBBox())[3] + halo_um <= PIN_BAND[0] + 0.5, "south derandomizer halo reaches into the pin band")
    west_end = min(um(m.getBBox().xMin()) for m in derand) - halo_um
else:
    west_end = DIE[2] / 2

lane_span = {}
for inst in templates:
    box = box_um(inst.getBBox())
    lane = int(re.search(r"(\d+)", inst.getName()).group(1))
    lane_span[lane] = (box[0], box[2])
    check(inst.getOrient() == "R0", f"{inst.getName()} is {inst.getOrient()}, R0 planned")
    check(pin_side(inst) == {"south"}, f"{inst.getName()} pins face {pin_side(inst)}, south planned")
    check(DIE[3] - box[3] < 3.0, f"{inst.getName()} not on the north edge")
    check(box[2] <= west_end, f"{inst.getName()} not in the west part")

# rows and cells kept out of every halo
keepouts = []
for inst in macros:
    box = box_um(inst.getBBox())
    keepouts.append((inst.getName(), (box[0] - halo_um + 0.01, box[1] - halo_um + 0.01,
                                      box[2] + halo_um - 0.01, box[3] + halo_um - 0.01)))
for row in block.getRows():
    for name, keepout in keepouts:
        check(not overlaps(box_um(row.getBBox()), keepout), f"row {row.getName()} in the halo of {name}")
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    cell_area += um(master.getWidth()) * um(master.getHeight())
    if placed:
        for name, keepout in keepouts:
            check(not overlaps(box_um(inst.getBBox()), keepout), f"{inst.getName()} in the halo of {name}")

# utilization of the area left to cells: the core less macros and their halos
clipped = []
for name, keepout in keepouts:
    box = (max(keepout[0], um(core.xMin())), max(keepout[1], um(core.yMin())),
           min(keepout[2], um(core.xMax())), min(keepout[3], um(core.yMax())))
    if box[0] < box[2] and box[1] < box[3]:
        clipped.append(box)


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= x0 and x1 <= box[2])
        covered, top = 0.0, None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        total += (x1 - x0) * covered
    return total


free = um(core.dx()) * um(core.dy()) - union_area(clipped)
density = cell_area / free
check(density <= MAX_DENSITY, f"cells {density:.3f} of the free area, at most {MAX_DENSITY}")

# starting utilization: the cells of the scan-inserted netlist at the floorplan over the same area
utilization = None
if floorplan_report:
    with open(floorplan_report) as report:
        fields = dict(line.split(None, 1) for line in report if line.strip())
    if "cell_area_um2" not in fields:
        check(False, f"no cell_area_um2 in {floorplan_report}")
    else:
        utilization = float(fields["cell_area_um2"]) / free
        check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
              f"starting utilization {100 * utilization:.2f} %, target {100 * UTILIZATION:.0f} % within half a point")

# pins: lanes on the south edge under their template memory, the rest in the east band
for bterm in block.getBTerms():
    name = bterm.getName()
    pins = list(bterm.getBPins())
    supply = bterm.getSigType() in ("POWER", "GROUND")
    check(pins, f"port {name} has no pin")
    for bpin in pins:
        for shape in bpin.getBoxes():
            layer = shape.getTechLayer().getName()
            box = box_um(shape)
            if supply:
                check(layer == SUPPLY_PIN_LAYER, f"supply pin {name} on {layer}")
                continue
            check(layers.index(layer) <= layers.index(TOP_SIGNAL_LAYER), f"pin {name} on {layer}")
            lane = re.match(r"smp_lane(\d)\[", name)
            if lane:
                span = lane_span.get(int(lane.group(1)), (DIE[0], west_end))
                check(box[1] == DIE[1], f"lane pin {name} not on the south edge")
                check(span[0] <= box[0] and box[2] <= span[1], f"lane pin {name} not under its template memory")
            else:
                check(box[2] == DIE[2], f"pin {name} not on the east edge")
                check(PIN_BAND[0] <= box[1] and box[3] <= PIN_BAND[1], f"pin {name} outside the pin band")
record = [block.findBTerm(f"rec_data[{i}]") for i in range(64)]
heights = [bterm.getBBox().yMin() for bterm in record if bterm is not None]
check(len(heights) == 64 and heights == sorted(heights), "record data pins not in bit order")

# supply pins joined to the supply nets
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            check(iterm.getNet() is not None, f"{inst.getName()}/{iterm.getMTerm().getName()} has no supply net")

# scan chains traced from scan_in to scan_out through scan flops and repair buffers
def reached(net):
    scan_inputs, ports, nets = [], [], [net]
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
                scan_inputs.append(inst)
    return scan_inputs, ports


# spare flops of the islands stay out of the chains
scan_flops = {inst.getName() for inst in block.getInsts()
              if inst.getMaster().findMTerm("SCD") is not None and not inst.getName().startswith("spare")}
chained = set()
chains = 0
for index in range(SCAN_CHAINS + 1):
    bterm = block.findBTerm(f"scan_in[{index}]")
    if bterm is None:
        check(index == SCAN_CHAINS, f"no port scan_in[{index}]")
        break
    net = bterm.getNet()
    length = 0
    ports = []
    while net is not None:
        following, ports = reached(net)
        if len(following) != 1 or following[0].getName() in chained:
            break
        inst = following[0]
        chained.add(inst.getName())
        length += 1
        net = (inst.findITerm("Q") or inst.findITerm("Q_N")).getNet()
    ends = f"scan_out[{index}]" in ports
    check(ends and length > 0, f"chain {index} does not reach scan_out[{index}]")
    chains += ends and length > 0
check(chains == SCAN_CHAINS, f"{chains} scan chains, {SCAN_CHAINS} planned")
check(chained == scan_flops, f"{len(scan_flops - chained)} scan flops outside the chains")

print(f"free_area_um2 {free:.0f}")
if utilization is not None:
    print(f"starting_utilization_pct {100 * utilization:.2f}")
print(f"cells_over_free_area_pct {100 * density:.1f}")
print(f"scan_chains {chains} scan_flops {len(chained)}")
for message in errors[:40]:
    print(f"error: {message}")
if errors:
    print(f"floorplan check failed: {len(errors)} errors")
    sys.exit(1)
print("floorplan check passed")
