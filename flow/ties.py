import argparse
import os
import re
import sys
from collections import Counter

import odb
from openroad import Design, Tech

TIE_CELLS = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
POLARITY = {"sg13g2_tiehi": "hi", "sg13g2_tielo": "lo"}

parser = argparse.ArgumentParser(description="Tie cells shared by neighbouring tied pins")
parser.add_argument("step", choices=("floorplan", "place", "repair", "check"),
                    help="floorplan: group by register and bit; place: regroup by location after global "
                         "placement; repair: tie again the pins that later placement moved beyond the bound; "
                         "check: fail on a tie net over the fanout or with a load beyond the bound")
parser.add_argument("--odb", required=True)
parser.add_argument("--out", help="database to write")
parser.add_argument("--report", help="report to write")
parser.add_argument("--fanout", type=int, default=8, help="tied pins a tie cell, the kit's fanout limit")
parser.add_argument("--bound", type=float, default=40.0,
                    help="um, Manhattan, from the tie cell's output to each tied pin")
parser.add_argument("--margin", type=float, default=12.0,
                    help="um of the bound kept for later moves of the tied cells; macro pins need none")
parser.add_argument("--partition", default="", help="master of the hardened partitions, whose pins are never tied")
options = parser.parse_args()


def fail(message):
    print(f"ties: {message}", file=sys.stderr)
    sys.exit(1)


if not os.path.isfile(options.odb):
    fail(f"no database {options.odb}")
if options.step != "check":
    if not options.out:
        fail(f"{options.step} needs --out")
    if options.fanout < 1 or options.margin < 0 or options.bound <= options.margin:
        fail(f"fanout {options.fanout}, bound {options.bound:g} um and margin {options.margin:g} um "
             f"leave no pin a tie cell")

tech = Tech()
design = Design(tech)
design.readDb(options.odb)
block = design.getBlock()
if block is None:
    fail(f"{options.odb} holds no block")
dbu = block.getDbUnitsPerMicron()
bound = round(options.bound * dbu)
radius = round((options.bound - options.margin) * dbu)
masters = {name: tech.getDB().findMaster(name) for name in TIE_CELLS}
if None in masters.values():
    fail("tie cells missing from the library")
tie_width = masters["sg13g2_tiehi"].getWidth()


def reach_of(pins):
    return bound if all(pin.getInst().getMaster().isBlock() for pin in pins) else radius


# spare islands keep their own tie cells, and are never touched
def spare(obj):
    return obj.getName().startswith("spare") or obj.isDoNotTouch()


def centre(iterm):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def tie_cells():
    found = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name in TIE_CELLS:
            found.append((inst, inst.findITerm(TIE_CELLS[name])))
    return found


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net is not None else []


def pin_kind(iterm):
    master = iterm.getInst().getMaster().getName()
    pin = re.sub(r"\[\d+\]$", "", iterm.getMTerm().getName())
    return f"{pin} {re.sub(r'_[0-9]+$', '', master)}"


# cells and nets of the shared ties
taken = Counter()


def new_name(polarity):
    while True:
        name = f"tie_{polarity}_{taken[polarity]}"
        taken[polarity] += 1
        if block.findInst(name) is None and not any(block.findNet(f"{name}_{pin}") for pin in TIE_CELLS.values()):
            return name


# The net is named after the cell's output pin, since a net of the cell's own name reads in SPEF
# as a pin of the cell (STA-1652).
def make_tie(polarity, pins):
    master_name = next(name for name, value in POLARITY.items() if value == polarity)
    name = new_name(polarity)
    inst = odb.dbInst.create(block, masters[master_name], name)
    net = odb.dbNet.create(block, f"{name}_{TIE_CELLS[master_name]}")
    inst.findITerm(TIE_CELLS[master_name]).connect(net)
    for pin in pins:
        if isinstance(pin, odb.dbBTerm):
            pin.connect(net)
        else:
            pin.disconnect()
            pin.connect(net)
    return inst


def take_apart(shared):
    """Tied pins of the given tie cells, by polarity; the cells and their nets are removed."""
    pins = {"hi": [], "lo": []}
    ports = {"hi": [], "lo": []}
    for inst, output in shared:
        net = output.getNet()
        polarity = POLARITY[inst.getMaster().getName()]
        if net is not None:
            pins[polarity] += loads(net)
            ports[polarity] += list(net.getBTerms())
            for iterm in list(net.getITerms()):
                iterm.disconnect()
            for bterm in list(net.getBTerms()):
                bterm.disconnect()
            odb.dbNet.destroy(net)
        odb.dbInst.destroy(inst)
    return pins, ports


def own_ties(found):
    shared = []
    for inst, output in found:
        net = output.getNet()
        if spare(inst) or (net is not None and spare(net)):
            continue
        if net is not None and any(iterm.getInst().getName().startswith("spare") for iterm in loads(net)):
            continue
        shared.append((inst, output))
    return shared


# a partition's input is tied inside the partition, since no tie net may leave its level
def check_partition(pins):
    foreign = [pin for pin in pins["hi"] + pins["lo"] if pin.getInst().getMaster().getName() == options.partition]
    if foreign:
        fail(f"{len(foreign)} partition pins tied at this level, as "
             f"{', '.join(f'{pin.getInst().getName()}/{pin.getMTerm().getName()}' for pin in foreign[:5])}")


# Diamond test in rotated coordinates: a point within r (Manhattan) of every pin exists when both
# x + y and x - y spread by at most 2r.
def fits(points, r):
    sums = [x + y for x, y in points]
    differences = [x - y for x, y in points]
    return max(sums) - min(sums) <= 2 * r and max(differences) - min(differences) <= 2 * r


def diamond_centre(points):
    sums = [x + y for x, y in points]
    differences = [x - y for x, y in points]
    u = (max(sums) + min(sums)) // 2
    v = (max(differences) + min(differences)) // 2
    return (u + v) // 2, (u - v) // 2


def median(points):
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)
    return xs[len(xs) // 2], ys[len(ys) // 2]


def clusters(items, r, place=None):
    """Greedy clusters of (pin, point) items, outside in: a seed, then its nearest neighbours while
    one point stays within r of all, at most the fanout. With place, the tie cell's spot must be
    within r of every pin too, and the pins farthest from it go back to the pool until it is."""
    pool = list(items)
    result = []
    while pool:
        cx = sum(point[0] for _, point in pool) / len(pool)
        cy = sum(point[1] for _, point in pool) / len(pool)
        seed = max(pool, key=lambda item: abs(item[1][0] - cx) + abs(item[1][1] - cy))
        near = sorted((item for item in pool if item is not seed and distance(item[1], seed[1]) <= 2 * r),
                      key=lambda item: distance(item[1], seed[1]))
        group = [seed]
        for item in near:
            if len(group) == options.fanout:
                break
            if fits([point for _, point in group] + [item[1]], r):
                group.append(item)
        spot = None
        if place is not None:
            while True:
                points = [point for _, point in group]
                spot = place(points)
                if spot is not None or len(group) == 1:
                    break
                group.remove(max(group[1:], key=lambda item: distance(item[1], diamond_centre(points))))
        chosen = {id(item) for item in group}
        pool = [item for item in pool if id(item) not in chosen]
        result.append(([pin for pin, _ in group], spot))
    return result


def write_report(lines):
    if options.report:
        with open(options.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def summary(found, where=centre):
    counts = Counter()
    kinds = Counter()
    largest = 0
    longest = None
    for inst, output in found:
        net = output.getNet()
        polarity = POLARITY[inst.getMaster().getName()]
        counts[polarity] += 1
        pins = loads(net)
        largest = max(largest, len(pins) + (net.getBTermCount() if net is not None else 0))
        for pin in pins:
            kinds[(pin_kind(pin), polarity)] += 1
            if inst.isPlaced():
                longest = max(longest or 0, distance(centre(output), where(pin)))
    lines = [f"tie_cells {counts['hi'] + counts['lo']}", f"tiehi {counts['hi']}", f"tielo {counts['lo']}",
             f"tied_pins {sum(kinds.values())}", f"largest_fanout {largest}"]
    if longest is not None:
        lines.append(f"longest_um {longest / dbu:.1f}")
    lines += ["", f"{'pin':<48} {'hi':>6} {'lo':>6}"]
    for kind in sorted({kind for kind, _ in kinds}):
        lines.append(f"{kind:<48} {kinds[(kind, 'hi')]:>6} {kinds[(kind, 'lo')]:>6}")
    return lines


# floorplan: pins of one register in bit order, eight a cell, before anything is placed
def register_order(iterm):
    inst = iterm.getInst()
    pin = iterm.getMTerm().getName()
    name = re.sub(r"_reg$", "", inst.getName())
    match = re.fullmatch(r"(.*?)\\?\[(\d+)\\?\]", name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
    module = base.rsplit(".", 1)[0] if "." in base else ""
    return module, base, bit, pin


def floorplan():
    found = tie_cells()
    shared = own_ties(found)
    pins, ports = take_apart(shared)
    lines = [f"tie_cells_before {len(found)}", f"spare_tie_cells {len(found) - len(shared)}"]
    check_partition(pins)
    for polarity in ("hi", "lo"):
        # output ports keep a cell of their own, which scan stitching removes with the port's tie
        for port in ports[polarity]:
            make_tie(polarity, [port])
        lines.append(f"tied_ports_{polarity} {len(ports[polarity])}")

        # macro pins by their place on the macro, since macro pins are fixed once placed
        macros = {}
        flops = []
        for pin in pins[polarity]:
            if pin.getInst().getMaster().isBlock():
                macros.setdefault(pin.getInst().getName(), []).append(pin)
            else:
                flops.append(pin)
        for name in sorted(macros):
            items = []
            for pin in macros[name]:
                box = pin.getMTerm().getBBox()
                items.append((pin, ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)))
            for group, _ in clusters(items, bound):
                make_tie(polarity, group)

        group = []
        module = None
        for pin in sorted(flops, key=register_order):
            if group and (len(group) == options.fanout or register_order(pin)[0] != module):
                make_tie(polarity, group)
                group = []
            module = register_order(pin)[0]
            group.append(pin)
        if group:
            make_tie(polarity, group)
    write_report(lines + summary(tie_cells()))


# placement: free sites on the rows, away from blockages, macros and cells already on the grid
rows = []
relaxed_rows = []
used = set()


def segments_of(row, obstacles):
    box = row.getBBox()
    segments = [(box.xMin(), box.xMax())]
    for x0, y0, x1, y1 in obstacles:
        if y0 >= box.yMax() or y1 <= box.yMin():
            continue
        cut = []
        for start, end in segments:
            if x1 <= start or x0 >= end:
                cut.append((start, end))
                continue
            if x0 > start:
                cut.append((start, x0))
            if x1 < end:
                cut.append((x1, end))
        segments = cut
    return [(box.yMin(), start, end, row.getOrient(), box.xMin(), row.getSite().getWidth()) for start, end in segments]


def free_rows():
    hard = []
    soft = []
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        (soft if blockage.isSoft() else hard).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            halo = inst.getHalo()
            grow = [halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()] if halo is not None else [0, 0, 0, 0]
            hard.append((box.xMin() - grow[0], box.yMin() - grow[1], box.xMax() + grow[2], box.yMax() + grow[3]))

    # Soft blockages keep their rows for repeaters, so a tie cell goes there only for pins that
    # global placement left in or beside one, with no other free site within reach.
    for row in block.getRows():
        rows.extend(segments_of(row, hard + soft))
        relaxed_rows.extend(segments_of(row, hard))
    if not rows:
        fail("no rows to place tie cells on")


# sites of the cells that stand on a row
def taken_sites():
    site = rows[0][5]
    origins = {(y, origin % site) for y, _, _, _, origin, _ in relaxed_rows}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        if (y, x % site) in origins:
            for index in range(x // site, -(-(x + inst.getMaster().getWidth()) // site)):
                used.add((y, index))


# output pin of each tie cell from its origin, by row orientation
offsets = {}


def pin_offsets():
    for name, pin in TIE_CELLS.items():
        probe = odb.dbInst.create(block, masters[name], new_name("probe"))
        for orient in ("R0", "MX"):
            probe.setOrient(orient)
            probe.setLocation(0, 0)
            offsets[(POLARITY[name], orient)] = centre(probe.findITerm(pin))
        odb.dbInst.destroy(probe)


def spot_near(polarity, target, points, reach, relaxed=False):
    """Free site nearest the target whose output pin lies within reach of every point, or None."""
    tx, ty = target
    candidates = []
    for y, start, end, orient, origin, site in relaxed_rows if relaxed else rows:
        if (polarity, orient) not in offsets:
            fail(f"row orientation {orient}")
        dx, dy = offsets[(polarity, orient)]
        if abs(y + dy - ty) > reach or end - start < tie_width:
            continue
        x = min(max(tx - dx, start), end - tie_width)
        x = origin + (x - origin) // site * site
        if x < start:
            x += site
        candidates.append((abs(x + dx - tx) + abs(y + dy - ty), y, x, start, end, orient, site, dx, dy))

    # the nearest free site along each row, either side, nearest rows first
    for _, y, x, start, end, orient, site, dx, dy in sorted(candidates):
        width = -(-tie_width // site)
        for step in range(2 * reach // site + 1):
            for candidate in {x + step * site, x - step * site}:
                if candidate < start or candidate + tie_width > end:
                    continue
                first = candidate // site
                sites = [(y, index) for index in range(first, first + width)]
                if any(taken_site in used for taken_site in sites):
                    continue
                pin = (candidate + dx, y + dy)
                if all(distance(pin, point) <= reach for point in points):
                    return candidate, y, orient, sites
    return None


def reserve(spot):
    if spot is not None:
        used.update(spot[3])
    return spot


def put(inst, spot):
    x, y, orient, sites = spot
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    used.update(sites)


def spot_for(polarity, points, reach):
    for relaxed in (False, True):
        spot = spot_near(polarity, median(points), points, reach, relaxed) \
            or spot_near(polarity, diamond_centre(points), points, reach, relaxed)
        if spot is not None:
            return spot
    return None


# Pins count where a trial legalization puts their cells, since detailed placement moves some
# cells far (those that global placement leaves in the top's notch, by hundreds of um) and crowded
# ones by up to 25 um. The sites that the trial fills are kept from the tie cells, and every cell
# then goes back to its place.
predicted = {}


def trial(pins):
    saved = [(inst, inst.getLocation(), inst.getOrient(), inst.getPlacementStatus()) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()]
    before = {}
    for pin in pins:
        if not pin.getInst().getMaster().isBlock():
            before[(pin.getInst().getName(), pin.getMTerm().getName())] = centre(pin)
    design.evalTclString("detailed_placement")
    for pin in pins:
        if not pin.getInst().getMaster().isBlock():
            predicted[(pin.getInst().getName(), pin.getMTerm().getName())] = centre(pin)
    taken_sites()
    for inst, (x, y), orient, status in saved:
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus(status)
    return max((distance(before[key], predicted[key]) for key in predicted), default=0)


def position(pin):
    return predicted.get((pin.getInst().getName(), pin.getMTerm().getName())) or centre(pin)


def place():
    found = tie_cells()
    shared = own_ties(found)
    free_rows()
    moved = trial([pin for _, output in shared for pin in loads(output.getNet())])
    pin_offsets()

    # A full net within reach keeps its cell, which moves to a free site near its pins. Every tie
    # cell is fixed on a free site, so that legalization moves the other cells around it and the
    # distances found here change only by the moves of the tied cells.
    kept = 0
    rebuilt = []
    ports = 0
    for inst, output in shared:
        net = output.getNet()
        pins = loads(net)
        if net is not None and net.getBTermCount() > 0:
            ports += net.getBTermCount()
            if pins:
                rebuilt.append((inst, output))
            continue
        points = [position(pin) for pin in pins]
        if len(pins) == options.fanout and fits(points, reach_of(pins)):
            spot = spot_for(POLARITY[inst.getMaster().getName()], points, reach_of(pins))
            if spot is not None:
                put(inst, spot)
                kept += 1
                continue
        rebuilt.append((inst, output))

    pins, port_pins = take_apart(rebuilt)
    check_partition(pins)
    made = 0
    stretched = 0
    for polarity in ("hi", "lo"):
        for port in port_pins[polarity]:
            make_tie(polarity, [port])
        counts = tie_groups(polarity, regroup(polarity, pins[polarity]))
        made += counts[0]
        stretched += counts[1]

    design.evalTclString("global_connect")
    verify()
    lines = [f"tie_cells_before {len(found)}", f"spare_tie_cells {len(found) - len(shared)}",
             f"nets_kept {kept}", f"nets_rebuilt {len(rebuilt)}", f"cells_made {made}",
             f"cells_beyond_radius {stretched}", f"tied_ports {ports}", f"trial_move_um {moved / dbu:.1f}",
             f"radius_um {radius / dbu:.1f}"]
    write_report(lines + summary(own_ties(tie_cells()), position))


# A tie net holds the pins of one SRAM only, since global routing gives every SRAM on a net a
# feed buffer of its own.
def regroup(polarity, pins):
    macros = {}
    movable = []
    for pin in pins:
        if pin.getInst().getMaster().isBlock():
            macros.setdefault(pin.getInst().getName(), []).append((pin, position(pin)))
        else:
            movable.append((pin, position(pin)))
    groups = []
    for name in sorted(macros):
        groups += clusters(macros[name], bound, lambda points: reserve(spot_for(polarity, points, bound)))
    return groups + clusters(movable, radius, lambda points: reserve(spot_for(polarity, points, radius)))


def tie_groups(polarity, groups):
    made = 0
    stretched = 0
    for group, spot in groups:
        inst = make_tie(polarity, group)
        if spot is None:
            # a pin that no free site reaches within the radius takes the nearest one within the bound
            spot = spot_for(polarity, [position(pin) for pin in group], bound)
            stretched += 1
        if spot is None:
            fail(f"no site within {options.bound:g} um of {group[0].getInst().getName()}/"
                 f"{group[0].getMTerm().getName()}")
        put(inst, spot)
        made += 1
    return made, stretched


def verify():
    for inst, output in own_ties(tie_cells()):
        net = output.getNet()
        if net.getBTermCount() > 0:
            continue
        pins = loads(net)
        if not pins:
            fail(f"{inst.getName()} ties no pin")
        reach = max(distance(centre(output), position(pin)) for pin in pins)
        if len(pins) > options.fanout or reach > bound:
            fail(f"{inst.getName()} has {len(pins)} pins up to {reach / dbu:.1f} um away")


# repair: pins that later placement moved beyond the bound get tie cells of their own group,
# on free sites of the legal placement; every other tie net stays as it is
def repair():
    found = tie_cells()
    shared = own_ties(found)
    free_rows()
    taken_sites()
    pin_offsets()
    far = {"hi": [], "lo": []}
    removed = 0
    for inst, output in shared:
        net = output.getNet()
        if net is None or net.getBTermCount() > 0:
            continue
        pins = loads(net)
        away = [pin for pin in pins if distance(centre(output), centre(pin)) > bound]
        if not away:
            continue
        far[POLARITY[inst.getMaster().getName()]] += away
        for pin in away:
            pin.disconnect()
        if len(away) == len(pins):
            odb.dbNet.destroy(net)
            odb.dbInst.destroy(inst)
            removed += 1

    made = 0
    for polarity in ("hi", "lo"):
        made += tie_groups(polarity, regroup(polarity, far[polarity]))[0]
    design.evalTclString("global_connect")
    verify()
    lines = [f"pins_beyond_bound {len(far['hi']) + len(far['lo'])}", f"cells_removed {removed}",
             f"cells_made {made}"]
    write_report(lines + summary(own_ties(tie_cells())))


# check: every tie net of the database, spare islands included
def check():
    found = tie_cells()
    if not found:
        fail(f"no tie cells in {options.odb}")
    errors = []
    for inst, output in found:
        net = output.getNet()
        pins = loads(net)
        where = inst.getName()
        if not inst.isPlaced():
            errors.append(f"{where}: not placed")
        if not pins:
            errors.append(f"{where}: no tied pin")
        if net is not None and net.getBTermCount() > 0:
            errors.append(f"{where}: drives a port of the level")
        if len(pins) > options.fanout:
            errors.append(f"{where}: {len(pins)} tied pins, limit {options.fanout}")
        for pin in pins:
            master = pin.getInst().getMaster().getName()
            if master == options.partition:
                errors.append(f"{where}: drives the partition pin {pin.getInst().getName()}/{pin.getMTerm().getName()}")
            if re.match(r"sg13g2_(buf|inv)_", master) and not spare(pin.getInst()):
                errors.append(f"{where}: drives the buffer {pin.getInst().getName()}")
            reach = distance(centre(output), centre(pin))
            if reach > bound:
                errors.append(f"{where}: {pin.getInst().getName()}/{pin.getMTerm().getName()} "
                              f"at {reach / dbu:.1f} um, bound {options.bound:g} um")
    lines = summary(found) + [""] + errors + [f"violations {len(errors)}"]
    write_report(lines)
    if errors:
        fail(f"{len(errors)} breaches of {options.fanout} pins a tie cell within {options.bound:g} um")


if options.step == "floorplan":
    floorplan()
elif options.step == "place":
    place()
elif options.step == "repair":
    repair()
else:
    check()

if options.out:
    design.writeDb(options.out)
