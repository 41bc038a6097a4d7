import argparse
import collections
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

TRUNK_LAYERS = ("Metal4", "Metal5")

# cells that carry a clock on from an input to an output
STAGES = [
    (r"sg13g2_(buf|dlygate4sd\d)_\d+$", ("A",), "X"),
    (r"sg13g2_inv_\d+$", ("A",), "Y"),
    (r"sg13g2_s?lgcp_\d+$", ("CLK",), "GCLK"),
    (r"sg13g2_mux2_\d+$", ("A0", "A1"), "X"),
]
HARDENED = ("fex_part",)

# register and macro clock pins, by name, since the kit's LEF marks them as signals
SINKS = [
    (r"sg13g2_s?df\w+_\d+$", ("CLK",)),
    (r"sg13g2_dl[hl]\w*_\d+$", ("GATE", "GATE_N")),
    (r"RM_IHPSG13_\w+$", ("A_CLK", "B_CLK")),
]

# Antenna diodes sit on clock nets wherever the router needed them. They are no load, so they
# count neither as a tree nor as a leaf pin.
DIODES = ("CORE_ANTENNACELL",)

CLASSES = [
    ("mixed", "mixes leaf and tree loads"),
    ("foreign", "drives a pin that is neither a tree input nor a clock pin"),
    ("no_rule", "has no non-default rule"),
    ("weak_rule", "has a rule that is not double width and spacing on Metal4 and Metal5"),
    ("unrouted", "is not routed"),
    ("long_access", "has a wire segment off Metal4 and Metal5 over the access bound"),
    ("long_total", "has more wire off Metal4 and Metal5 than the access bound per pin"),
    ("narrow", "has Metal4 or Metal5 wire below double width"),
    ("close", "has Metal4 or Metal5 wire nearer another net's shape than the rule's spacing"),
]
WOP_RECT = 14
SHOWN = 10


def stage(master):
    for pattern, inputs, output in STAGES:
        if re.match(pattern, master):
            return inputs, output
    return None


def sink(master, pin):
    return any(re.match(pattern, master) and pin in pins for pattern, pins in SINKS)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def segments(net, block):
    """Wire segments of a routed net as (layer, length um, width um); vias and patches are left out."""
    wire = net.getWire()
    if wire is None:
        return None
    dbu = block.getDbUnitsPerMicron()
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    width = None
    rule = None
    previous = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            rule = None
            previous = None
        elif op == odb.dbWireDecoder.RULE:
            rule = decoder.getRule().getNonDefaultRule()
            width = decoder.getRule().getWidth()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if previous is not None and layer is not None:
                length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                if length:
                    found.append((layer.getName(), length / dbu, width / dbu))
            previous = point
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            # a via moves the path to its other layer at the same point, under the same rule
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
            layer_rule = rule.getLayerRule(layer) if rule is not None else None
            width = layer_rule.getWidth() if layer_rule is not None else layer.getWidth()
        elif op in (odb.dbWireDecoder.RECT, odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            continue
        else:
            fail(f"unknown wire code {op} on {net.getName()}")
    return found


def wire_boxes(net):
    """Metal4 and Metal5 shapes of a net's routed wire as (layer name, x0, y0, x1, y1, kind), kind being
    wire, via or patch. The path iterator leaves the router's patches out, so they are read from the
    wire's own codes."""
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = path_shape.point.getX(), path_shape.point.getY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in TRUNK_LAYERS:
                        found.append((layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(),
                                      y + box.yMax(), "via"))
            else:
                layer = shape.getTechLayer()
                box = shape.getBox()
                if layer.getName() in TRUNK_LAYERS:
                    found.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "wire"))
    rects = [tuple(wire.getData(index + k) for k in range(4)) for index in range(wire.length())
             if wire.getOpcode(index) & 0x1f == WOP_RECT]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    count = 0
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer()
            point = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
        elif op == odb.dbWireDecoder.RECT:
            if count >= len(rects):
                fail(f"unread patch in the wire of {net.getName()}")
            x0, y0, x1, y1 = rects[count]
            count += 1
            if point is not None and layer is not None and layer.getName() in TRUNK_LAYERS:
                found.append((layer.getName(), point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1, "patch"))
    if count != len(rects):
        fail(f"unread patch in the wire of {net.getName()}")
    return found


def special_boxes(net):
    """Metal4 and Metal5 shapes of a net's special wiring, vias included."""
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for via_box in via.getBoxes():
                    layer = via_box.getTechLayer()
                    if layer is not None and layer.getName() in TRUNK_LAYERS:
                        found.append((layer.getName(), x + via_box.xMin(), y + via_box.yMin(),
                                      x + via_box.xMax(), y + via_box.yMax(), "special"))
            elif box.getTechLayer().getName() in TRUNK_LAYERS:
                found.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                              "special"))
    return found


def block_boxes(block):
    """Metal4 and Metal5 pins and obstructions of the macros and partitions, in place, as
    (owner, layer name, x0, y0, x1, y1, instance): the owner is the pin's net, or None for an obstruction."""
    found = []
    mirror = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        orient = inst.getOrient()
        if orient not in mirror:
            fail(f"{inst.getName()} is placed {orient}, which this check does not read")
        sx, sy = mirror[orient]
        ox, oy = inst.getOrigin()
        boxes = [(None, box) for box in master.getObstructions()]
        for iterm in inst.getITerms():
            for mpin in iterm.getMTerm().getMPins():
                boxes += [(iterm.getNet().getName() if iterm.getNet() else None, box) for box in mpin.getGeometry()]
        for owner, box in boxes:
            layer = box.getTechLayer()
            if layer is None or layer.getName() not in TRUNK_LAYERS:
                continue
            xs = sorted((ox + sx * box.xMin(), ox + sx * box.xMax()))
            ys = sorted((oy + sy * box.yMin(), oy + sy * box.yMax()))
            found.append((owner, layer.getName(), xs[0], ys[0], xs[1], ys[1], inst.getName()))
    return found


def gap(a, b):
    dx = max(0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    return math.hypot(dx, dy)


def close_wires(block, trunks, dbu):
    """Wires of the nets above the leaf level at full rule width that come nearer another net's Metal4 or
    Metal5 shape than the rule's spacing, as {net name: [(gap um, rule um, layer, other)]}. An
    obstruction of a macro or partition counts unless the wire also touches that instance's pin on the
    same net, where it lands on the pin."""
    tech = block.getDataBase().getTech()
    bin_size = 5 * dbu
    grid = collections.defaultdict(list)

    def add(record):
        _, layer, x0, y0, x1, y1, _ = record
        for bx in range(x0 // bin_size, x1 // bin_size + 1):
            for by in range(y0 // bin_size, y1 // bin_size + 1):
                grid[(layer, bx, by)].append(record)

    own = {}
    for net in block.getNets():
        shapes = special_boxes(net) if net.isSpecial() else wire_boxes(net)
        for layer, x0, y0, x1, y1, kind in shapes:
            add((net.getName(), layer, x0, y0, x1, y1, kind))
        own[net.getName()] = shapes
    pins = collections.defaultdict(list)
    for owner, layer, x0, y0, x1, y1, inst in block_boxes(block):
        add((owner, layer, x0, y0, x1, y1, f"{'pin' if owner else 'obstruction'} of {inst}"))
        if owner:
            pins[(owner, inst)].append((layer, x0, y0, x1, y1))
    found = {}
    for net in trunks:
        rule = net.getNonDefaultRule()
        if rule is None:
            continue
        name = net.getName()
        for layer, x0, y0, x1, y1, kind in own[name]:
            layer_rule = rule.getLayerRule(tech.findLayer(layer))
            if kind != "wire" or layer_rule is None or min(x1 - x0, y1 - y0) < layer_rule.getWidth():
                continue
            spacing = layer_rule.getSpacing()
            seen = set()
            for bx in range((x0 - spacing) // bin_size, (x1 + spacing) // bin_size + 1):
                for by in range((y0 - spacing) // bin_size, (y1 + spacing) // bin_size + 1):
                    for other in grid.get((layer, bx, by), ()):
                        if other[0] == name or id(other) in seen:
                            continue
                        seen.add(id(other))
                        distance = gap((x0, y0, x1, y1), other[2:6])
                        if distance >= spacing:
                            continue
                        if other[0] is None:
                            inst = other[6].split(" of ", 1)[1]
                            if any(pin[0] == layer and gap((x0, y0, x1, y1), pin[1:]) == 0
                                   for pin in pins.get((name, inst), ())):
                                continue
                        found.setdefault(name, []).append(
                            (distance / dbu, spacing / dbu, layer, f"{other[6]} of {other[0]}" if other[0] else other[6],
                             (x0 / dbu, y0 / dbu)))
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Clock nets above the leaf level (those driving a clock buffer, inverter, gate, mux or "
                    "delay cell, or a partition's clock pin) must route on Metal4 and Metal5 under a rule of "
                    "double width and spacing there, and no net may drive both tree cells and register or "
                    "macro clock pins.")
    parser.add_argument("--odb", help="database to check")
    parser.add_argument("--def", dest="def_file", help="DEF to check instead, read with --lef")
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF for --def")
    parser.add_argument("--clocks", required=True, help="clock ports, separated by spaces")
    parser.add_argument("--access", type=float, default=3.0,
                        help="longest wire segment off Metal4 and Metal5, for pin access, in um; each net's "
                             "total length off those layers may be this bound times its pin count")
    options = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    if options.odb:
        if not os.path.isfile(options.odb):
            fail(f"no database at {options.odb}")
        design.readDb(options.odb)
        source = options.odb
    elif options.def_file:
        for path in options.lef + [options.def_file]:
            if not os.path.isfile(path):
                fail(f"no file at {path}")
        for path in options.lef:
            tech.readLef(path)
        design.readDef(options.def_file)
        source = options.def_file
    else:
        fail("give --odb, or --def with --lef")
    block = design.getBlock()
    if block is None:
        fail(f"no block in {source}")
    dbu = block.getDbUnitsPerMicron()
    print(f"{block.getName()} in {source}")
    db_tech = block.getDataBase().getTech()
    trunk_layers = [db_tech.findLayer(name) for name in TRUNK_LAYERS]
    if None in trunk_layers:
        fail(f"the technology lacks {TRUNK_LAYERS}")

    # clock network from the clock ports through buffers, inverters, gates and muxes
    pending = []
    for name in options.clocks.split():
        port = block.findBTerm(name)
        if port is None or port.getNet() is None:
            fail(f"no connected clock port {name}")
        pending.append(port.getNet())
    trunks = []
    leaves = []
    problems = {key: [] for key, _ in CLASSES}
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        tree_loads = 0
        clock_loads = 0
        foreign = []
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            master = iterm.getInst().getMaster()
            pin = iterm.getMTerm()
            carried = stage(master.getName())
            if carried and pin.getName() in carried[0]:
                tree_loads += 1
                following = iterm.getInst().findITerm(carried[1]).getNet()
                if following is not None:
                    pending.append(following)
            elif master.getName() in HARDENED:
                tree_loads += 1
            elif sink(master.getName(), pin.getName()):
                clock_loads += 1
            elif master.getType() not in DIODES:
                foreign.append(f"{iterm.getInst().getName()}/{pin.getName()}")
        if foreign:
            problems["foreign"].append(f"{net.getName()}: {', '.join(foreign[:3])}")
        if tree_loads and clock_loads:
            problems["mixed"].append(f"{net.getName()}: {tree_loads} tree and {clock_loads} clock pins")
        (trunks if tree_loads else leaves).append(net)

    # the rule's width and spacing against the layers' own
    rules = {}
    longest_access = 0.0
    for net in trunks:
        name = net.getName()
        rule = net.getNonDefaultRule()
        if rule is None:
            problems["no_rule"].append(name)
        elif rule.getName() not in rules:
            wrong = []
            for layer in trunk_layers:
                layer_rule = rule.getLayerRule(layer)
                if layer_rule is None:
                    wrong.append(f"no {layer.getName()} entry")
                    continue
                spacing = layer.getSpacing()
                if layer_rule.getWidth() < 2 * layer.getWidth():
                    wrong.append(f"{layer.getName()} width {layer_rule.getWidth() / dbu:.3f}")
                if spacing <= 0 or layer_rule.getSpacing() < 2 * spacing:
                    wrong.append(f"{layer.getName()} spacing {layer_rule.getSpacing() / dbu:.3f}")
            rules[rule.getName()] = wrong
            print(f"rule {rule.getName()}: "
                  f"{'double width and spacing on Metal4 and Metal5' if not wrong else ', '.join(wrong)}")
        if rule is not None and rules[rule.getName()]:
            problems["weak_rule"].append(f"{name}: rule {rule.getName()}")

        found = segments(net, block)
        if not found:
            problems["unrouted"].append(name)
            continue
        off_trunk = [item for item in found if item[0] not in TRUNK_LAYERS]
        longest_access = max([longest_access] + [item[1] for item in off_trunk])
        long_off = [item for item in off_trunk if item[1] > options.access]
        pins = len(list(net.getITerms())) + len(list(net.getBTerms()))
        off_length = sum(item[1] for item in off_trunk)
        narrow = [item for item in found if item[0] in TRUNK_LAYERS
                  and item[2] < 2 * db_tech.findLayer(item[0]).getWidth() / dbu]
        if long_off:
            longest = max(long_off, key=lambda item: item[1])
            problems["long_access"].append(f"{name}: {len(long_off)} segments, longest {longest[1]:.1f} um "
                                           f"on {longest[0]}")
        if off_length > options.access * pins:
            problems["long_total"].append(f"{name}: {off_length:.1f} um for {pins} pins, "
                                          f"bound {options.access * pins:.1f} um")
        if narrow:
            problems["narrow"].append(f"{name}: {sum(item[1] for item in narrow):.1f} um")

    for name, close in sorted(close_wires(block, trunks, dbu).items()):
        nearest = min(close)
        problems["close"].append(f"{name}: {len(close)} gaps, nearest {nearest[0]:.3f} um against {nearest[1]:.3f} "
                                 f"on {nearest[2]} to the {nearest[3]} at ({nearest[4][0]:.2f}, {nearest[4][1]:.2f})")

    unrouted_leaves = sum(1 for net in leaves if not segments(net, block))
    print(f"clock nets {len(trunks) + len(leaves)}: {len(trunks)} above the leaf level, {len(leaves)} leaf nets "
          f"({unrouted_leaves} of them not routed), access bound {options.access:g} um a segment and a pin")
    print("nets by problem")
    for key, text in CLASSES:
        print(f"  {len(problems[key]):5d}  {text}")
    for key, text in CLASSES:
        if problems[key]:
            print(f"net that {text}")
            for problem in problems[key][:SHOWN]:
                print(f"  {problem}")
            if len(problems[key]) > SHOWN:
                print(f"  and {len(problems[key]) - SHOWN} more")

    if not trunks:
        fail("no clock net above the leaf level, so the clock ports reach no tree")
    count = sum(len(found) for found in problems.values())
    nets = {problem.split(":")[0] for found in problems.values() for problem in found}
    if count:
        fail(f"{count} problems on {len(nets)} of {len(trunks) + len(leaves)} clock nets, "
             f"{len(trunks)} of them above the leaf level")
    print(f"PASS {len(trunks)} clock nets above the leaf level on Metal4 and Metal5 at double width and spacing, "
          f"longest pin access {longest_access:.2f} um")


main()
