import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="final database of the level")
parser.add_argument("--block", action="append", default=[],
                    help="MASTER=ODB: a hardened block placed in the level, whose pins get the antenna data of "
                         "its own final database first")
parser.add_argument("--lef", help="abstract without antenna data")
parser.add_argument("--out", help="abstract with antenna data")
parser.add_argument("--table", help="per-pin values, tab-separated")
parser.add_argument("--write-odb", help="the level's database with its blocks' pins given their antenna data")
parser.add_argument("--check-antennas", metavar="FOLDER",
                    help="run check_antennas on the level before and after its blocks' pins get their antenna "
                         "data, with the reports in FOLDER; the database is not written")
args = parser.parse_args()
if bool(args.lef) != bool(args.out):
    parser.error("--lef and --out go together")


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


def microns(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


def level(layer):
    if layer is None:
        return 0
    if layer.getType() == "CUT":
        return layer.getUpperLayer().getRoutingLevel()
    return layer.getRoutingLevel()


# The entries of a pin's antenna data count from their layer upwards. Each one holds the whole area
# joined to the pin once that layer is made, so the value at a layer is that of the highest entry
# at or below it.
def area_at(entries, routing_level):
    values = [area for area, layer in entries if level(layer) <= routing_level]
    return max(values, default=0.0)


def gate_entries(mterm):
    if not mterm.hasDefaultAntennaModel():
        return []
    return list(mterm.getDefaultAntennaModel().getGateArea())


def diff_entries(mterm):
    return list(mterm.getDiffArea())


class Shapes:
    def __init__(self):
        self.boxes = []
        self.owners = []

    def add(self, layer, x0, y0, x1, y1, owner=None):
        self.boxes.append((layer, x0, y0, x1, y1))
        self.owners.append(owner)


def add_via(shapes, via, origin):
    x, y = origin
    for box in via.getBoxes():
        shapes.add(box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def net_shapes(net, pin):
    shapes = Shapes()
    for bterm in net.getBTerms():
        owner = "pin" if bterm.getId() == pin.getId() else None
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.add(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), owner)
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            shapes.add(layer, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), iterm)
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    add_via(shapes, shape.getTechVia() or shape.getVia(), shape.getViaXY())
                else:
                    shapes.add(piece.layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                add_via(shapes, box.getTechVia() or box.getBlockVia(), box.getViaXY())
            else:
                shapes.add(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return shapes


# boxes of two lists that overlap or touch, or of one list among themselves
def overlapping(shapes, first, second):
    same = second is None
    items = sorted([(shapes.boxes[i][1], 0, i) for i in first]
                   + ([] if same else [(shapes.boxes[i][1], 1, i) for i in second]))
    active = ([], [])
    pairs = []
    for x0, side, i in items:
        _, _, y0, x1, y1 = shapes.boxes[i]
        others = active[0] if same else active[1 - side]
        others[:] = [j for j in others if shapes.boxes[j][3] >= x0]
        pairs += [(i, j) for j in others if shapes.boxes[j][2] <= y1 and y0 <= shapes.boxes[j][4]]
        active[side].append(i)
    return pairs


# shapes that touch on one layer, and cuts with the metal below and above them
def touching_pairs(shapes):
    by_layer = {}
    for index, box in enumerate(shapes.boxes):
        by_layer.setdefault(box[0].getName(), []).append(index)
    pairs = []
    for indices in by_layer.values():
        pairs += overlapping(shapes, indices, None)
        layer = shapes.boxes[indices[0]][0]
        if layer.getType() == "CUT":
            for neighbour in (layer.getLowerLayer(), layer.getUpperLayer()):
                if neighbour is not None and neighbour.getName() in by_layer:
                    pairs += overlapping(shapes, indices, by_layer[neighbour.getName()])
    return pairs


def find(parent, i):
    while parent[i] != i:
        parent[i] = parent[parent[i]]
        i = parent[i]
    return i


# Gate and diffusion area joined to a block pin at each routing layer from the pin's own upwards,
# through the level's wires on that layer and below, as lists of (level, area) where the area grows.
def pin_antenna(bterm, top_level):
    net = bterm.getNet()
    shapes = net_shapes(net, bterm)
    pin_level = min(level(shapes.boxes[i][0]) for i, owner in enumerate(shapes.owners) if owner == "pin")
    pairs = touching_pairs(shapes)
    steps = {"gate": [], "diff": []}
    for routing_level in range(pin_level, top_level + 1):
        included = [level(box[0]) <= routing_level for box in shapes.boxes]
        parent = list(range(len(shapes.boxes)))
        for i, j in pairs:
            if included[i] and included[j]:
                parent[find(parent, i)] = find(parent, j)
        roots = {find(parent, i) for i, owner in enumerate(shapes.owners) if owner == "pin" and included[i]}
        reached = {}
        for i, owner in enumerate(shapes.owners):
            if included[i] and isinstance(owner, odb.dbITerm) and find(parent, i) in roots:
                reached[owner.getId()] = owner
        totals = {
            "gate": sum(area_at(gate_entries(iterm.getMTerm()), routing_level) for iterm in reached.values()),
            "diff": sum(area_at(diff_entries(iterm.getMTerm()), routing_level) for iterm in reached.values()),
        }
        for kind, total in totals.items():
            last = steps[kind][-1][1] if steps[kind] else 0.0
            if round(total, 6) > round(last, 6):
                steps[kind].append((routing_level, total))
    unreached = [iterm for iterm in net.getITerms() if iterm.getId() not in reached]
    return steps, unreached


def routing_layers(tech):
    return {layer.getRoutingLevel(): layer for layer in tech.getLayers() if layer.getType() == "ROUTING"}


def block_antenna(block):
    tech = block.getDb().getTech()
    layers = routing_layers(tech)
    values = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if bterm.getNet() is None:
            fail(f"pin {bterm.getName()} has no net")
        steps, unreached = pin_antenna(bterm, max(layers))
        if unreached:
            names = ", ".join(f"{i.getInst().getName()}/{i.getMTerm().getName()}" for i in unreached[:5])
            fail(f"pin {bterm.getName()}: {len(unreached)} pins of its net not reached through its wires: {names}")
        values[bterm.getName()] = {
            "direction": bterm.getIoType(),
            "gate": [(layers[lvl], area) for lvl, area in steps["gate"]],
            "diff": [(layers[lvl], area) for lvl, area in steps["diff"]],
        }
    return values


def apply_to_master(master, values):
    pins = {mterm.getName(): mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")}
    if set(pins) != set(values):
        missing = sorted(set(values) ^ set(pins))[:5]
        fail(f"master {master.getName()} and its block differ in signal pins: {', '.join(missing)}")
    def same(entries, wanted):
        have = sorted((layer.getName() if layer else "", round(area, 6)) for area, layer in entries)
        return have == sorted((layer.getName() if layer else "", round(area, 6)) for layer, area in wanted)

    # a database whose ECO already gave the master these values is left as it is
    for name, mterm in pins.items():
        if mterm.hasDefaultAntennaModel() or mterm.getDiffArea():
            if same(gate_entries(mterm), values[name]["gate"]) and same(diff_entries(mterm), values[name]["diff"]):
                continue
            fail(f"{master.getName()}/{name} already has other antenna data")
        for layer, area in values[name]["diff"]:
            mterm.addDiffAreaEntry(area, layer)
        if values[name]["gate"]:
            model = mterm.createDefaultAntennaModel()
            for layer, area in values[name]["gate"]:
                model.addGateAreaEntry(area, layer)


def check_rules(values, design):
    for name, pin in values.items():
        if pin["direction"] == "INPUT" and not pin["gate"]:
            fail(f"input {name} of {design} reaches no gate")
        if pin["direction"] == "OUTPUT" and not pin["diff"]:
            fail(f"output {name} of {design} reaches no diffusion")


def lef_statements(pin, pad):
    lines = [f"{pad}ANTENNADIFFAREA {microns(area)} LAYER {layer.getName()} ;" for layer, area in pin["diff"]]
    if pin["gate"]:
        lines.append(f"{pad}ANTENNAMODEL OXIDE1 ;")
        lines += [f"{pad}ANTENNAGATEAREA {microns(area)} LAYER {layer.getName()} ;" for layer, area in pin["gate"]]
    return lines


def annotate(text, values, design):
    lines = text.split("\n")
    out = []
    pin = None
    written = set()
    for line in lines:
        if re.match(r"\s*ANTENNA", line):
            fail(f"{args.lef} already holds antenna data: {line.strip()}")
        match = re.match(r"(\s*)PIN\s+(\S+)\s*$", line)
        if match:
            pin = match.group(2)
            pad = match.group(1) + "  "
            placed = False
        elif pin is not None and re.match(rf"\s*END\s+{re.escape(pin)}\s*$", line):
            pin = None
        elif pin is not None and not placed and re.match(r"\s*PORT\s*$", line):
            placed = True
            if pin in values:
                out += lef_statements(values[pin], pad)
                written.add(pin)
        out.append(line)
    if written != set(values):
        fail(f"{args.lef} lacks signal pins of {design}: {', '.join(sorted(set(values) - written)[:5])}")
    return "\n".join(out)


def write_table(path, values):
    with open(path + ".tmp", "w") as table:
        table.write("pin\tdirection\tkind\tlayer\tarea_um2\n")
        for name in sorted(values):
            for kind in ("gate", "diff"):
                for layer, area in values[name][kind]:
                    table.write(f"{name}\t{values[name]['direction']}\t{kind}\t{layer.getName()}\t{microns(area)}\n")
    os.replace(path + ".tmp", path)


def antenna_count(design, report):
    return int(design.evalTclString(f"check_antennas -report_file {report}"))


# level database, with the blocks' pins given their antenna data from the blocks' own databases
if args.check_antennas:
    from openroad import Design, Tech
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
else:
    block = odb.read_db(odb.dbDatabase.create(), args.odb).getChip().getBlock()
masters = []
for item in args.block:
    name, path = item.split("=", 1)
    master = block.getDb().findMaster(name)
    if master is None:
        fail(f"{args.odb} has no master {name}")
    part = odb.read_db(odb.dbDatabase.create(), path).getChip().getBlock()
    if part.getName() != name:
        fail(f"{path} holds {part.getName()}, not {name}")
    part_values = block_antenna(part)
    check_rules(part_values, name)
    masters.append((master, part_values))

if args.check_antennas:
    os.makedirs(args.check_antennas, exist_ok=True)
    before = antenna_count(design, os.path.join(args.check_antennas, "before.rpt"))
    for master, part_values in masters:
        apply_to_master(master, part_values)
    after = antenna_count(design, os.path.join(args.check_antennas, "after.rpt"))
    names = {master.getName() for master, _ in masters}
    gates = sum(1 for inst in block.getInsts() if inst.getMaster().getName() in names
                for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getMTerm().hasDefaultAntennaModel())
    print(f"{gates} pins of {', '.join(sorted(names))} instances on nets of {block.getName()} now carry gate areas")
    print(f"nets of {block.getName()} with antenna violations: {before} without the block pins' antenna data, "
          f"{after} with them")
    sys.exit(0)

for master, part_values in masters:
    apply_to_master(master, part_values)
if args.write_odb:
    odb.write_db(block.getDb(), args.write_odb)
    print(f"wrote {args.write_odb}")
if not (args.lef or args.table):
    sys.exit(0)

values = block_antenna(block)
check_rules(values, block.getName())
if args.table:
    write_table(args.table, values)
if args.lef:
    with open(args.lef) as file:
        text = annotate(file.read(), values, block.getName())
    with open(args.out + ".tmp", "w") as file:
        file.write(text)
    os.replace(args.out + ".tmp", args.out)
    print(f"wrote {args.out}")
layered = sum(1 for pin in values.values() if len(pin["gate"]) > 1 or len(pin["diff"]) > 1)
print(f"{block.getName()}: antenna data on {len(values)} signal pins, {layered} of them on more than one layer")
