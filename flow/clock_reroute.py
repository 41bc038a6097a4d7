"""Clock nets above the leaf level routed again on Metal4 and Metal5, each pin reached by a via stack.

The detailed router has one layer range for all clock nets and takes short Metal2 and Metal3 hops
off its guides between nearby pins of a tree net, which the clock routing rule does not allow. This
step runs on the routed database, after the last routing of the stage before it:

1. Every other routed net is held: its wire is set aside, and its shapes (the router's patches too)
   stand in as special wiring, which the router reads as fixed. The tree nets above the leaf level
   lose their wires and are routed again with Metal4 and Metal5 as the only routing layers, so that
   the router reaches each pin by a via stack and runs no wire below Metal4. A few iterations
   suffice, since most markers left are between a tree net and a held net, which cannot give way.
   The router's tapers towards a partition's clock pin are then widened to the rule.
2. The tree nets are held in turn, their Metal4 and Metal5 wires widened by the extra spacing of their
   rule, so that the other nets keep the rule's spacing from them, and the router clears the markers
   left by moving the other nets.
3. As 1, once the other nets have given way, for more iterations: with few markers against held
   nets left, the router also clears the tree nets' markers with each other and with themselves,
   which the second pass, holding the tree nets, cannot touch. A second call of the router on the
   tree nets' own wires (an incremental route) lost connections on wide-rule nets (DRT-0206) in a
   trial, so each pass routes them from their guides.
   Where pass 3 leaves a marker between tree nets alone (the link mux's two clock inputs at the top,
   0.48 um apart), each net of the marker is routed again alone, in a session of its own, with
   Metal2 to Metal5 and every other tree net held at the rule's spacing, so that a short hop below
   Metal4 can move its via stack away from the other pin. The result with no marker, within the
   rule's access bound (a segment and a pin) and with the least wire below Metal4 is kept. If none
   qualifies, each wide wire that ends on a via near the marker ends at the via's centre instead,
   and the clock rule's check reports what is left.
4. As 2, for any marker that 3 made; then antennas on the nets that gave way are repaired with the
   tree nets held.

The spares step then routes the spare islands' tie nets alone on Metal1 and Metal2, every other net
held as in 1, so that a metal-only ECO can cut any tie of a spare input on those two layers, and the
other nets give way to them as in 2, in a session of its own.

Each pass runs in a session of its own, since the router keeps the design it read between calls.
Pin access points stored by earlier routing are cleared before each pass, since the router stops
with a segmentation fault writing access points back otherwise (seen in the first trial).
"""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

TRUNK_LAYERS = ("Metal4", "Metal5")

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--step", choices=("first", "second", "third", "stuck", "stuck_net", "fourth", "spares",
                                       "spares_give_way"),
                    required=True,
                    help="first: the tree nets routed again alone; second: the other nets give way; third: the "
                         "tree nets' own markers; stuck: wide wires ended at their vias at markers among tree nets; fourth: the "
                         "other nets give way again, and antennas; spares: the spare islands' tie nets routed again "
                         "alone on their own layers; spares_give_way: the other nets give way to them")
parser.add_argument("--odb", required=True, help="routed database")
parser.add_argument("--out", required=True, help="database to write")
parser.add_argument("--def-out", help="DEF to write as well")
parser.add_argument("--ports", required=True, help="clock ports, separated by spaces")
parser.add_argument("--signal-layers", required=True, help="signal routing layers, as Metal2-Metal5")
parser.add_argument("--clock-layers", default="Metal4-Metal5", help="clock routing layers")
parser.add_argument("--first-iterations", type=int, default=2,
                    help="router iterations of the first pass, whose markers the second pass clears")
parser.add_argument("--third-iterations", type=int, default=10,
                    help="router iterations of the third pass, which clears the tree nets' own markers")
parser.add_argument("--diode", required=True, help="antenna diode cell")
parser.add_argument("--fillers", required=True, help="filler cells, separated by spaces")
parser.add_argument("--antenna-iterations", type=int, default=1, help="repair_antennas -iterations")
parser.add_argument("--antenna-rounds", type=int, default=3)
parser.add_argument("--legalize", action="store_true", help="legalise the diodes after each repair")
parser.add_argument("--flow-dir", default="flow")
parser.add_argument("--access-layers", default="Metal2-Metal5",
                    help="routing layers of a tree net left in a marker among tree nets by pass 3")
parser.add_argument("--access", type=float, default=3.0,
                    help="the rule's bound on wire below Metal4, in um a segment and a pin")
parser.add_argument("--stuck-net", help="for --step stuck_net: the net to route again")
parser.add_argument("--spare-prefix", default="spare", help="name prefix of the spare islands' cells and nets")
parser.add_argument("--spare-layers", default="Metal1-Metal2", help="routing layers of the spare islands' tie nets")
parser.add_argument("--spare-markers", choices=("revert", "keep"), default="revert",
                    help="an island with a tie net in a marker of the spares pass takes its earlier wires back, or "
                         "keeps the new ones for spares_give_way")
parser.add_argument("--spare-iterations", type=int, default=20,
                    help="router iterations of the spares pass; a marker against a held net cannot clear, and the "
                         "router would otherwise run all 64 on it")
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--report", required=True)
options = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(options.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def tcl(command):
    """Runs a Tcl command and stops on its error, which evalTclString only prints."""
    if design.evalTclString("catch {%s} ::clock_reroute_result" % command) != "0":
        sys.exit(f"clock reroute: {command.split()[0]} failed: {design.evalTclString('set ::clock_reroute_result')}")
    return design.evalTclString("set ::clock_reroute_result")


tcl(f"set_thread_count {options.threads}")
tcl(f"source {options.flow_dir}/clock_rules.tcl")
names = tcl("set names {}; foreach net [clock_network {%s}] "
            "{if {[llength [lindex [clock_loads $net] 0]]} {lappend names [$net getName]}}; join $names \\n"
            % options.ports).split("\n")
trees = [block.findNet(name) for name in names if name]
if not trees:
    sys.exit(f"clock reroute: no tree nets above the leaf level from {options.ports}")
tree_names = {net.getName() for net in trees}


def wire_shapes(net):
    """Shapes of a net's wire: ('via', via, x, y) and ('rect', layer, x0, y0, x1, y1)."""
    shapes = []
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via, path_shape.point.getX(), path_shape.point.getY()))
            else:
                box = shape.getBox()
                shapes.append(("rect", shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def layer_lengths(nets):
    """Wire length in um by layer, from each rectangle's longer side."""
    lengths = {}
    for net in nets:
        if net.getWire() is None:
            continue
        for shape in wire_shapes(net):
            if shape[0] == "rect":
                name = shape[1].getName()
                lengths[name] = lengths.get(name, 0) + max(shape[4] - shape[2], shape[5] - shape[3]) / dbu
    return lengths


def hold(nets, widen_rule_spacing=False):
    """Sets each net's wire and guides aside and puts its shapes in as special wiring."""
    held = []
    for net in nets:
        rule = net.getNonDefaultRule()
        swire = odb.dbSWire_create(net, "ROUTED")
        for shape in wire_shapes(net):
            if shape[0] == "via":
                odb.dbSBox_create(swire, shape[1], shape[2], shape[3], "COREWIRE")
                continue
            layer = shape[1]
            x0, y0, x1, y1 = shape[2:]
            if widen_rule_spacing and layer.getName() in TRUNK_LAYERS and rule is not None:
                layer_rule = rule.getLayerRule(layer)
                if layer_rule is not None:
                    extra = max(0, layer_rule.getSpacing() - layer.getSpacing())
                    x0, y0, x1, y1 = x0 - extra, y0 - extra, x1 + extra, y1 + extra
            # the router reads a special wire from its centre line, which needs one even side
            if (x1 - x0) % 2 and (y1 - y0) % 2:
                x1 += 1
            odb.dbSBox_create(swire, layer, x0, y0, x1, y1, "COREWIRE")
        patches = patch_rects(net)
        if patches is None:
            sys.exit(f"clock reroute: the wire of {net.getName()} has junctions or shorts, which this step does not read")
        for layer, x0, y0, x1, y1 in patches:
            if (x1 - x0) % 2 and (y1 - y0) % 2:
                x1 += 1
            odb.dbSBox_create(swire, layer, x0, y0, x1, y1, "COREWIRE")
        guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
                   guide.isConnectedToTerm(), guide.isJumper()) for guide in net.getGuides()]
        net.clearGuides()
        wire = net.getWire()
        wire.detach()
        net.setSpecial()
        held.append((net, wire, guides))
    return held


def release(held):
    """Undoes hold: the special wiring goes, the wire and guides come back."""
    for net, wire, guides in held:
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
        net.clearSpecial()
        if net.getWire() is not None:
            sys.exit(f"clock reroute: the router wired the held net {net.getName()}")
        wire.attach(net)
        for layer, via_layer, box, congested, to_term, jumper in guides:
            guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
            guide.setIsConnectedToTerm(to_term)
            guide.setIsJumper(jumper)


# Router tapers. The router narrows a tree net to the default width within three pitches of an
# instance pin; at a partition's clock pin that leaves 1 to 2 um of narrow Metal5. Those wires are
# widened to the rule between the two passes, so that the second pass makes room for them.
D = odb.dbWireDecoder
WOP_RECT = 14


def decode(net):
    """Opcodes of a net's wire as lists; None if it holds junctions or shorts."""
    wire = net.getWire()
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1f == WOP_RECT:
            rects.append(tuple(wire.getData(index + k) for k in range(4)))
    ops = []
    decoder = D()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op == D.PATH:
            ops.append(["PATH", decoder.getLayer(), decoder.getWireType()])
        elif op == D.RULE:
            ops.append(["RULE", decoder.getRule()])
        elif op == D.POINT:
            ops.append(["POINT", *decoder.getPoint()])
        elif op == D.POINT_EXT:
            ops.append(["POINT_EXT", *decoder.getPoint_ext()])
        elif op == D.TECH_VIA:
            ops.append(["TECH_VIA", decoder.getTechVia()])
        elif op == D.VIA:
            ops.append(["VIA", decoder.getVia()])
        elif op == D.RECT:
            ops.append(["RECT", *rects[sum(1 for o in ops if o[0] == "RECT")]])
        elif op == D.ITERM:
            ops.append(["ITERM", decoder.getITerm()])
        elif op == D.BTERM:
            ops.append(["BTERM", decoder.getBTerm()])
        else:
            return None
    if sum(1 for o in ops if o[0] == "RECT") != len(rects):
        return None
    return ops


def patch_rects(net):
    """The router's patches in a net's wire, which the path iterator leaves out, as
    (layer, x0, y0, x1, y1); None if the wire cannot be read."""
    ops = decode(net)
    if ops is None:
        return None
    rects = []
    layer = None
    point = None
    for op in ops:
        if op[0] == "PATH":
            layer = op[1]
            point = None
        elif op[0] in ("POINT", "POINT_EXT"):
            point = (op[1], op[2])
        elif op[0] in ("VIA", "TECH_VIA"):
            bottom, top = op[1].getBottomLayer(), op[1].getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
        elif op[0] == "RECT" and point is not None:
            rects.append((layer, point[0] + op[1], point[1] + op[2], point[0] + op[3], point[1] + op[4]))
    return rects


def groups_of(ops):
    groups = []
    for op in ops:
        if op[0] == "PATH" or not groups:
            groups.append([])
        groups[-1].append(op)
    return groups


def encode(net, groups):
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire())
    for group in groups:
        path = group[0]
        rule = next((op[1] for op in group if op[0] == "RULE"), None)
        if rule is not None:
            encoder.newPath(path[1], path[2], rule)
        else:
            encoder.newPath(path[1], path[2])
        for op in group[1:]:
            if op[0] == "POINT":
                encoder.addPoint(op[1], op[2])
            elif op[0] == "POINT_EXT":
                encoder.addPoint(op[1], op[2], op[3])
            elif op[0] == "TECH_VIA":
                encoder.addTechVia(op[1])
            elif op[0] == "VIA":
                encoder.addVia(op[1])
            elif op[0] == "RECT":
                encoder.addRect(*op[1:5])
            elif op[0] == "ITERM":
                encoder.addITerm(op[1])
            elif op[0] == "BTERM":
                encoder.addBTerm(op[1])
    encoder.end()


def widen_tapers(net):
    """Gives each Metal4 and Metal5 segment of the net that the router left at the default width
    (its taper towards an instance pin) the rule's width. A segment that runs into a hardened
    block's pin moves onto the pin's centre line, and the via or wire at its other end with it, so
    that the widened wire stays within the pin. Returns (segments widened, segments left)."""
    rule = net.getNonDefaultRule()
    if rule is None or net.getWire() is None:
        return 0, 0
    ops = decode(net)
    if ops is None:
        return 0, -1
    pins = []
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().isBlock():
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    pins.append((box.getTechLayer().getName(), iterm.getBBox()))
    groups = groups_of(ops)
    widened, left = 0, 0
    for group in groups:
        path = group[0]
        layer = path[1]
        if layer.getName() not in TRUNK_LAYERS or any(op[0] == "RULE" for op in group):
            continue
        points = [op for op in group if op[0] in ("POINT", "POINT_EXT")]
        if len(points) < 2:
            continue
        layer_rule = rule.getLayerRule(layer)
        if len(points) != 2 or len(group) != 3 or layer_rule is None:
            left += 1
            continue
        a, b = points
        horizontal = a[2] == b[2]
        half = layer_rule.getWidth() // 2
        move = None
        for pin_layer, box in pins:
            if pin_layer != layer.getName():
                continue
            for end, other in ((a, b), (b, a)):
                if box.xMin() <= end[1] <= box.xMax() and box.yMin() <= end[2] <= box.yMax():
                    low, high = (box.yMin(), box.yMax()) if horizontal else (box.xMin(), box.xMax())
                    if high - low < 2 * half:
                        continue
                    centre = (low + high) // 2
                    move = (centre, other)
        if move is not None:
            centre, _ = move
            coordinate = 2 if horizontal else 1
            level = a[coordinate]

            def segment_points(g):
                pts = [op for op in g if op[0] in ("POINT", "POINT_EXT")]
                return pts if len(pts) == 2 and len(g) == 2 + sum(1 for op in g if op[0] == "RULE") + 1 else None

            # the collinear run of segments on this layer from the pin, which moves as one
            run = [group]
            ends = {(a[1], a[2]), (b[1], b[2])}
            grown = True
            while grown:
                grown = False
                for other_group in groups:
                    if any(other_group is g for g in run) or other_group[0][1].getName() != layer.getName():
                        continue
                    pts = segment_points(other_group)
                    if pts is None or pts[0][coordinate] != level or pts[1][coordinate] != level:
                        continue
                    if any((p[1], p[2]) in ends for p in pts):
                        run.append(other_group)
                        ends |= {(p[1], p[2]) for p in pts}
                        grown = True
            # every other shape at the run's points must be a via, or a wire across the run
            fits = True
            for other_group in groups:
                if any(other_group is g for g in run):
                    continue
                pts = [op for op in other_group if op[0] in ("POINT", "POINT_EXT")]
                if not any((p[1], p[2]) in ends for p in pts):
                    continue
                if other_group[0][1].getName() not in TRUNK_LAYERS:
                    fits = False
                elif len(pts) == 1:
                    continue
                elif len(pts) == 2 and pts[0][coordinate] != pts[1][coordinate]:
                    continue
                fits = False
            if not fits:
                left += 1
                continue
            for other_group in groups:
                for op in other_group:
                    if op[0] in ("POINT", "POINT_EXT") and (op[1], op[2]) in ends:
                        op[coordinate] = centre
        group.insert(1, ["RULE", layer_rule])
        widened += 1
    if widened:
        encode(net, groups)
    return widened, left


def clear_access_points():
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()


def fresh(path):
    """A router report path with no report of an earlier run left in it."""
    if os.path.exists(path):
        os.remove(path)
    return path


def markers(path):
    try:
        with open(path) as report:
            return sum(1 for line in report if line.lstrip().startswith("violation type:"))
    except FileNotFoundError:
        return 0


report_base = options.report[:-4] if options.report.endswith(".rpt") else options.report


def route_alone(nets, layers, iterations, tag, widen_trees=False):
    """Every other net held, the other tree nets widened by their rule's extra spacing if asked; the
    given tree nets routed again from their guides on the given layers, and their tapers widened.
    Returns the report's lines."""
    start = time.time()
    names = {net.getName() for net in nets}
    others = [net for net in block.getNets()
              if not net.isSpecial() and net.getWire() is not None and net.getName() not in names]
    if widen_trees:
        held = hold([net for net in others if net.getName() not in tree_names])
        held += hold([net for net in others if net.getName() in tree_names], widen_rule_spacing=True)
    else:
        held = hold(others)
    for net in nets:
        odb.dbWire_destroy(net.getWire())
    clear_access_points()
    tcl(f"set_routing_layers -signal {layers} -clock {layers}")
    drc = fresh(f"{report_base}_{tag}_drc.rpt")
    if iterations is None:
        tcl(f"detailed_route -output_drc {drc} -verbose 1")
    else:
        tcl(f"detailed_route -output_drc {drc} -droute_end_iter {iterations} -verbose 1")
    release(held)
    open_nets = [net.getName() for net in nets if net.getWire() is None]
    if open_nets:
        sys.exit(f"clock reroute: {len(open_nets)} tree nets left without wire, as {open_nets[:5]}")
    widened, left = 0, 0
    for net in nets:
        count, skipped = widen_tapers(net)
        widened += count
        left += abs(skipped)
    return [f"nets_held_{tag}_pass {len(others)}", f"{tag}_pass_markers {markers(drc)}",
            f"{tag}_pass_s {time.time() - start:.0f}", f"{tag}_pass_tapers_widened {widened}",
            f"{tag}_pass_tapers_left {left}"]


def marker_boxes(path):
    """The markers of a router report, as (net names, layer name, box in database units)."""
    found = []
    nets = None
    with open(path) as report:
        for line in report:
            stripped = line.strip()
            if stripped.startswith("srcs:"):
                nets = {item[4:] for item in stripped.split() if item.startswith("net:")}
            elif stripped.startswith("bbox =") and nets is not None:
                match = re.match(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)",
                                 stripped)
                if match is None:
                    sys.exit(f"clock reroute: unread marker line in {path}: {stripped}")
                box = tuple(round(float(value) * dbu) for value in match.groups()[:4])
                found.append((nets, match.group(5), box))
                nets = None
    return found


def end_at_vias(net, places):
    """Ends each wide Metal4 or Metal5 wire of the net that ends on a via within the rule's spacing
    of one of the places (layer, box) at that via's centre. Returns the number of ends changed."""
    ops = decode(net)
    if ops is None:
        return 0
    groups = groups_of(ops)
    via_points = set()
    for group in groups:
        points = [op for op in group if op[0] in ("POINT", "POINT_EXT")]
        if len(points) == 1 and any(op[0] in ("VIA", "TECH_VIA") for op in group):
            via_points.add((points[0][1], points[0][2]))
    rule = net.getNonDefaultRule()
    changed = 0
    for group in groups:
        layer = group[0][1]
        rule_op = next((op for op in group if op[0] == "RULE"), None)
        points = [op for op in group if op[0] in ("POINT", "POINT_EXT")]
        if rule_op is None or len(points) != 2 or layer.getName() not in TRUNK_LAYERS:
            continue
        reach = rule_op[1].getSpacing() if rule is not None else layer.getSpacing()
        half = rule_op[1].getWidth() // 2
        for index, point in enumerate(points):
            if (point[1], point[2]) not in via_points:
                continue
            near = False
            for place_layer, (x0, y0, x1, y1) in places:
                if place_layer != layer.getName():
                    continue
                if x0 - reach - half <= point[1] <= x1 + reach + half and y0 - reach - half <= point[2] <= y1 + reach + half:
                    near = True
            if not near or (point[0] == "POINT_EXT" and point[3] == 0):
                continue
            position = group.index(point)
            group[position] = ["POINT_EXT", point[1], point[2], 0]
            changed += 1
    if changed:
        encode(net, groups)
    return changed


def route_spares():
    """The spare islands' tie nets routed again alone on the spare layers (Metal1 and Metal2), every
    other net held, so that a metal-only ECO can cut them. Their guides are replaced by guides on
    those layers over the island. An island whose nets the router leaves off those layers, or in a
    marker that the next step cannot clear, keeps its earlier wires, which the spare check then
    reports. Returns the report's lines."""
    start = time.time()
    low, high = (tech.getDB().getTech().findLayer(name) for name in options.spare_layers.split("-"))
    if low is None or high is None:
        sys.exit(f"clock reroute: unknown spare layers {options.spare_layers}")
    allowed = [layer for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"
               and low.getRoutingLevel() <= layer.getRoutingLevel() <= high.getRoutingLevel()]
    ties = [net for net in block.getNets() if net.getName().startswith(options.spare_prefix) and not net.isSpecial()]
    if not ties:
        sys.exit(f"clock reroute: no nets named {options.spare_prefix}*")
    unrouted = [net.getName() for net in ties if net.getWire() is None]
    if unrouted:
        sys.exit(f"clock reroute: spare nets without wire before the pass: {unrouted[:5]}")
    lines = [f"spares_nets {len(ties)}"]
    lines += [f"spares_wire_before_um {name} {length:.1f}" for name, length in sorted(layer_lengths(ties).items())]

    # guides on the allowed layers over each net's pins and one gcell around them
    grid = block.getGCellGrid()
    grid_x, grid_y = list(grid.getGridX()), list(grid.getGridY())
    die = block.getDieArea()
    grid_x.append(die.xMax())
    grid_y.append(die.yMax())
    saved = {}
    for net in ties:
        saved[net.getName()] = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested())
                                for guide in net.getGuides()]
        net.clearGuides()
        boxes = [iterm.getBBox() for iterm in net.getITerms()]
        x0, y0 = min(box.xMin() for box in boxes), min(box.yMin() for box in boxes)
        x1, y1 = max(box.xMax() for box in boxes), max(box.yMax() for box in boxes)
        columns = [i for i in range(len(grid_x) - 1) if grid_x[i + 1] > x0 and grid_x[i] < x1]
        rows = [j for j in range(len(grid_y) - 1) if grid_y[j + 1] > y0 and grid_y[j] < y1]
        columns = range(max(0, columns[0] - 1), min(len(grid_x) - 1, columns[-1] + 2))
        rows = range(max(0, rows[0] - 1), min(len(grid_y) - 1, rows[-1] + 2))
        for i in columns:
            for j in rows:
                box = odb.Rect(grid_x[i], grid_y[j], grid_x[i + 1], grid_y[j + 1])
                for index, layer in enumerate(allowed):
                    odb.dbGuide_create(net, layer, layer, box, False)
                    if index + 1 < len(allowed):
                        odb.dbGuide_create(net, layer, allowed[index + 1], box, False)

    # every other net held, the tie nets' wires set aside until the result is judged
    names = {net.getName() for net in ties}
    others = [net for net in block.getNets()
              if not net.isSpecial() and net.getWire() is not None and net.getName() not in names]
    held = hold(others)
    earlier = {}
    for net in ties:
        earlier[net.getName()] = net.getWire()
        net.getWire().detach()
    clear_access_points()
    tcl(f"set_routing_layers -signal {options.spare_layers} -clock {options.spare_layers}")
    drc = fresh(f"{report_base}_spares_drc.rpt")
    tcl(f"detailed_route -output_drc {drc} -droute_end_iter {options.spare_iterations} -verbose 1")
    release(held)

    # islands judged whole: a net without wire, with wire off the allowed layers or in a marker
    # sends its island back to its earlier wires
    allowed_names = {layer.getName() for layer in allowed}
    # A marker can be left to the next step only where every other net in it is a signal net that
    # gives way there. One with a supply net, a tree net above the leaf level, another tie net or
    # an obstruction would stay, since those are all held in that step too.
    bad = set()
    marked = set()
    for nets, _, _ in marker_boxes(drc):
        tied = {name for name in nets if name in names}
        others = [block.findNet(name) for name in nets - tied]
        movable = bool(others) and all(net is not None and not net.isSpecial() and net.getName() not in tree_names
                                       for net in others)
        marked |= tied
        if options.spare_markers == "revert" or not movable:
            bad |= tied
    for net in ties:
        if net.getWire() is None:
            bad.add(net.getName())
            continue
        layers = {shape[1].getName() for shape in wire_shapes(net) if shape[0] == "rect"}
        layers |= {layer.getName() for layer, *_ in (patch_rects(net) or [])}
        if not layers <= allowed_names:
            bad.add(net.getName())
    island_of = {net.getName(): net.getName().split("_")[1] for net in ties}
    reverted = sorted({island_of[name] for name in bad}, key=lambda island: (len(island), island))
    for net in ties:
        if island_of[net.getName()] in reverted:
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            earlier[net.getName()].attach(net)
        else:
            # a wire is destroyed with a net, since the database refuses a wire without one
            spent = odb.dbNet_create(block, f"{net.getName()}_earlier")
            earlier[net.getName()].attach(spent)
            odb.dbNet_destroy(spent)
        net.clearGuides()
        for layer, via_layer, box, congested in saved[net.getName()]:
            odb.dbGuide_create(net, layer, via_layer, box, congested)
    lines += [f"spares_pass_markers {markers(drc)}", f"spares_pass_s {time.time() - start:.0f}",
              f"spares_islands_rerouted {len(set(island_of.values())) - len(reverted)}",
              f"spares_islands_kept_earlier {len(reverted)}" + "".join(f" {island}" for island in reverted),
              f"spares_nets_failed {len(bad)}" + "".join(f" {name}" for name in sorted(bad)),
              f"spares_nets_in_markers {len(marked)}" + "".join(f" {name}" for name in sorted(marked))]
    lines += [f"spares_wire_after_um {name} {length:.1f}" for name, length in sorted(layer_lengths(ties).items())]
    return lines


if options.step in ("first", "third"):
    # 1. the tree nets alone on Metal4 and Metal5, for a few iterations, since most markers are with
    # held nets; 3. the same again once the other nets have given way, for more iterations, so that
    # the router also clears the tree nets' markers among themselves
    unrouted = [net.getName() for net in trees if net.getWire() is None]
    if unrouted:
        sys.exit(f"clock reroute: tree nets without wire before the pass: {unrouted[:5]}")
    lines = []
    if options.step == "first":
        lines.append(f"tree_nets {len(trees)}")
        lines += [f"tree_wire_before_um {name} {length:.1f}" for name, length in sorted(layer_lengths(trees).items())]
    iterations = options.first_iterations if options.step == "first" else options.third_iterations
    lines += route_alone(trees, options.clock_layers, iterations, options.step)
    design.writeDb(options.out)
    with open(options.report, "w" if options.step == "first" else "a") as report:
        report.write("\n".join(lines) + "\n")
elif options.step == "stuck_net":
    # one tree net of a marker that pass 3 left among tree nets, routed alone with the access layers
    # and the other tree nets held at the rule's spacing; the report gives its markers and its wire
    # below Metal4, each rectangle's longer side taken as a segment's length
    net = block.findNet(options.stuck_net or "")
    if net is None or net.getName() not in tree_names:
        sys.exit(f"clock reroute: {options.stuck_net} is not a tree net above the leaf level")
    lines = route_alone([net], options.access_layers, None, "stuck_net", widen_trees=True)
    below = [max(shape[4] - shape[2], shape[5] - shape[3]) / dbu for shape in wire_shapes(net)
             if shape[0] == "rect" and shape[1].getName() not in TRUNK_LAYERS]
    pins = len(list(net.getITerms())) + len(list(net.getBTerms()))
    lines += [f"stuck_net_longest_below_um {max(below, default=0):.2f}",
              f"stuck_net_total_below_um {sum(below):.2f}", f"stuck_net_pins {pins}"]
    design.writeDb(options.out)
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
elif options.step == "stuck":
    # 3b. tree nets that pass 3 left in a marker with each other or with themselves. At the top the
    # link mux's two clock inputs stand 0.48 um apart, so that the via stacks on its pins are too
    # close for two wide wires to leave them at the rule's spacing. Each such net is routed again
    # alone, each in a session of its own, with Metal2 to Metal5 and the other tree nets held at the
    # rule's spacing, and the result with no marker, within the access bound and with the least wire
    # below Metal4 is kept. In a trial on the top of the clean build of 6c46271, the link clock so
    # routed took 1.7 um below Metal4 and the rule's spacing held; the test clock so routed took a
    # 5.3 um Metal3 hop. Only if no net qualifies does each wide wire that ends on a via next to such
    # a marker end at the via's centre instead, which brought the two nets within 0.33 um of each
    # other (rule 0.42 um). A marker with a held net is left to pass 4, where that net gives way.
    markers_found = marker_boxes(report_base + "_third_drc.rpt")
    stuck = [(nets, layer, box) for nets, layer, box in markers_found if nets and nets <= tree_names]
    names = sorted(set().union(*[nets for nets, _, _ in stuck]))
    lines = [f"stuck_nets {len(names)}" + "".join(f" {name}" for name in names)]
    candidates = []
    for index, name in enumerate(names):
        out = f"{report_base}_stuck_{index}.odb"
        report = f"{report_base}_stuck_{index}.rpt"
        for path in (out, report):
            if os.path.exists(path):
                os.remove(path)
        command = [os.readlink("/proc/self/exe"), "-python", "-exit", "-no_splash", "-no_init",
                   "-threads", str(options.threads), os.path.abspath(__file__), "--step", "stuck_net",
                   "--stuck-net", name, "--odb", options.odb, "--out", out, "--report", report,
                   "--ports", options.ports, "--signal-layers", options.signal_layers,
                   "--clock-layers", options.clock_layers, "--access-layers", options.access_layers,
                   "--diode", options.diode, "--fillers", options.fillers, "--flow-dir", options.flow_dir,
                   "--threads", str(options.threads)]
        with open(f"{report_base}_stuck_{index}.log", "w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        values = {}
        if code == 0:
            with open(report) as result:
                for line in result:
                    key, value = line.split(maxsplit=1)
                    values[key] = value.strip()
        needed = ("stuck_net_pass_markers", "stuck_net_longest_below_um", "stuck_net_total_below_um",
                  "stuck_net_pins")
        if code != 0 or any(key not in values for key in needed):
            lines.append(f"stuck_candidate {name} failed (exit {code})")
            continue
        markers_left = int(values["stuck_net_pass_markers"])
        longest = float(values["stuck_net_longest_below_um"])
        total = float(values["stuck_net_total_below_um"])
        pins = int(values["stuck_net_pins"])
        fits = markers_left == 0 and longest <= options.access and total <= options.access * pins
        lines.append(f"stuck_candidate {name} markers {markers_left} longest_below_um {longest:.2f} "
                     f"total_below_um {total:.2f} pins {pins} {'fits' if fits else 'rejected'}")
        if fits:
            candidates.append((total, name, out))
    if candidates:
        total, name, out = min(candidates)
        lines.append(f"stuck_rerouted {name}")
        shutil.copyfile(out, options.out)
    else:
        truncated = 0
        for name in names:
            truncated += end_at_vias(block.findNet(name), [(layer, box) for nets, layer, box in stuck if name in nets])
        lines.append(f"stuck_wire_ends_at_vias {truncated}")
        design.writeDb(options.out)
    with open(options.report, "a") as report:
        report.write("\n".join(lines) + "\n")
elif options.step in ("second", "fourth"):
    # 2 and 4. the other nets give way to the tree nets' markers
    start = time.time()
    held = hold(trees, widen_rule_spacing=True)
    clear_access_points()
    tcl(f"set_routing_layers -signal {options.signal_layers} -clock {options.clock_layers}")
    drc = fresh(f"{report_base}_{options.step}_drc.rpt")
    tcl(f"detailed_route -output_drc {drc} -verbose 1")
    release(held)
    lines = [f"{options.step}_pass_markers {markers(drc)}", f"{options.step}_pass_s {time.time() - start:.0f}"]
    if options.step == "fourth":
        # antennas on the nets that gave way: diodes, and those nets routed again, the tree nets
        # held as in this pass
        antennas = int(tcl("check_antennas"))
        rounds = 0
        antenna_drc = fresh(report_base + "_antenna_drc.rpt")
        while antennas and rounds < options.antenna_rounds:
            rounds += 1
            held = hold(trees, widen_rule_spacing=True)
            clear_access_points()
            tcl("remove_fillers")
            # the cells in place are locked, so that legalising moves only the new diodes; a moved
            # cell would leave the held tree nets' wires off its pins
            locked = [inst for inst in block.getInsts() if inst.getPlacementStatus() == "PLACED"]
            for inst in locked:
                inst.setPlacementStatus("LOCKED")
            tcl(f"repair_antennas {options.diode} -iterations {options.antenna_iterations} -ratio_margin 30")
            if options.legalize:
                tcl("detailed_placement")
            for inst in locked:
                inst.setPlacementStatus("PLACED")
            tcl(f"filler_placement {{{options.fillers}}}")
            tcl("global_connect")
            tcl(f"detailed_route -output_drc {antenna_drc} -verbose 1")
            release(held)
            antennas = int(tcl("check_antennas"))
        lines.append(f"antenna_rounds {rounds}")
        if rounds:
            lines.append(f"antenna_round_markers {markers(antenna_drc)}")
        lines.append(f"antenna_violations {antennas}")
        lines += [f"tree_wire_after_um {name} {length:.1f}" for name, length in sorted(layer_lengths(trees).items())]
    design.writeDb(options.out)
    if options.def_out:
        tcl(f"write_def {options.def_out}")
    with open(options.report, "a") as report:
        report.write("\n".join(lines) + "\n")
elif options.step == "spares":
    lines = route_spares()
    design.writeDb(options.out)
    if options.def_out:
        tcl(f"write_def {options.def_out}")
    with open(options.report, "a") as report:
        report.write("\n".join(lines) + "\n")
elif options.step == "spares_give_way":
    # The other nets give way to the spare islands' tie nets, which a net held in the spares pass
    # can cross at a pin that Metal1 and Metal2 alone reach, with the tie and tree nets held as in
    # the second pass. What is left in a marker is reported, and the routing check finds it.
    start = time.time()
    ties = [net for net in block.getNets() if net.getName().startswith(options.spare_prefix)
            and not net.isSpecial() and net.getWire() is not None]
    if not ties:
        sys.exit(f"clock reroute: no routed nets named {options.spare_prefix}*")
    held = hold(ties) + hold(trees, widen_rule_spacing=True)
    clear_access_points()
    tcl(f"set_routing_layers -signal {options.signal_layers} -clock {options.clock_layers}")
    drc = fresh(f"{report_base}_spares_give_way_drc.rpt")
    tcl(f"detailed_route -output_drc {drc} -verbose 1")
    release(held)
    names = {net.getName() for net in ties}
    marked = sorted({name for nets, _, _ in marker_boxes(drc) for name in nets if name in names})
    lines = [f"spares_give_way_markers {markers(drc)}", f"spares_give_way_s {time.time() - start:.0f}",
             f"spares_give_way_nets_in_markers {len(marked)}" + "".join(f" {name}" for name in marked)]

    # antennas on the nets that gave way, as in the fourth pass, the tie nets held too
    antennas = int(tcl("check_antennas"))
    lines.append(f"spares_give_way_antenna_violations_before {antennas}")
    rounds = 0
    antenna_drc = fresh(f"{report_base}_spares_antenna_drc.rpt")
    while antennas and rounds < options.antenna_rounds:
        rounds += 1
        held = hold(ties) + hold(trees, widen_rule_spacing=True)
        clear_access_points()
        tcl("remove_fillers")
        locked = [inst for inst in block.getInsts() if inst.getPlacementStatus() == "PLACED"]
        for inst in locked:
            inst.setPlacementStatus("LOCKED")
        tcl(f"repair_antennas {options.diode} -iterations {options.antenna_iterations} -ratio_margin 30")
        if options.legalize:
            tcl("detailed_placement")
        for inst in locked:
            inst.setPlacementStatus("PLACED")
        tcl(f"filler_placement {{{options.fillers}}}")
        tcl("global_connect")
        tcl(f"detailed_route -output_drc {antenna_drc} -verbose 1")
        release(held)
        antennas = int(tcl("check_antennas"))
    lines += [f"spares_antenna_rounds {rounds}", f"spares_antenna_violations {antennas}"]
    if rounds:
        lines.append(f"spares_antenna_round_markers {markers(antenna_drc)}")
    design.writeDb(options.out)
    if options.def_out:
        tcl(f"write_def {options.def_out}")
    with open(options.report, "a") as report:
        report.write("\n".join(lines) + "\n")
print(open(options.report).read())
