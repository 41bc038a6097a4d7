import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

# what each island holds at least: kind, master pattern, count
KINDS = [
    ("scan flop with reset", r"sg13g2_sdfrbpq_\d+$", 2),
    ("NAND2", r"sg13g2_nand2_\d+$", 2),
    ("NOR2", r"sg13g2_nor2_\d+$", 2),
    ("AOI21", r"sg13g2_a21oi_\d+$", 1),
    ("MUX2", r"sg13g2_mux2_\d+$", 1),
    ("inverter", r"sg13g2_inv_\d+$", 2),
    ("buffer of drive 2 or more", r"sg13g2_buf_([2-9]|\d\d+)$", 1),
    ("XOR2", r"sg13g2_xor2_\d+$", 1),
]
FLOP = KINDS[0][1]
TIES = {"sg13g2_tielo": "low", "sg13g2_tiehi": "high"}
FANOUT = 8

# cells that carry a clock on from an input to an output
STAGES = [
    (r"sg13g2_(buf|dlygate4sd\d)_\d+$", ("A",), "X"),
    (r"sg13g2_inv_\d+$", ("A",), "Y"),
    (r"sg13g2_s?lgcp_\d+$", ("CLK",), "GCLK"),
    (r"sg13g2_mux2_\d+$", ("A0", "A1"), "X"),
]
SHOWN = 10

parser = argparse.ArgumentParser(description="Spare-cell islands of a routed level")
parser.add_argument("--odb", required=True)
parser.add_argument("--clocks", required=True, help="clock ports, separated by spaces")
parser.add_argument("--reach", type=float, required=True,
                    help="um, Manhattan, from each standard cell's box to the nearest island cell's box")
parser.add_argument("--layers", default="Metal1 Metal2", help="the only routing layers of the tie nets")
parser.add_argument("--prefix", default="spare")
options = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def stage_output(iterm):
    master = iterm.getInst().getMaster().getName()
    for pattern, inputs, output in STAGES:
        if re.match(pattern, master) and iterm.getMTerm().getName() in inputs:
            return output
    return None


def clock_nets(block, ports):
    found = set()
    pending = []
    for port in ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            fail(f"no clock port {port} with a net")
        pending.append(bterm.getNet())
    while pending:
        net = pending.pop()
        if net is None or net.getName() in found:
            continue
        found.add(net.getName())
        for iterm in net.getITerms():
            output = stage_output(iterm) if iterm.isInputSignal() else None
            if output is not None:
                pending.append(iterm.getInst().findITerm(output).getNet())
    return found


def wire_layers(net):
    """Layers that a net's wire uses, a via counting with both its metals."""
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return layers
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            layers.add(layer.getName())
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layers |= {bottom.getName(), top.getName()}
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
        elif op == odb.dbWireDecoder.RECT:
            if layer is None:
                fail(f"patch before any layer in the wire of {net.getName()}")
            layers.add(layer.getName())
        elif op not in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT, odb.dbWireDecoder.RULE,
                        odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            fail(f"unknown wire code {op} on {net.getName()}")


def box_of(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def gap(a, b):
    return max(a[0] - b[2], b[0] - a[2], 0) + max(a[1] - b[3], b[1] - a[3], 0)


def main():
    if not os.path.isfile(options.odb):
        fail(f"no database {options.odb}")
    tech = Tech()
    design = Design(tech)
    design.readDb(options.odb)
    block = design.getBlock()
    if block is None:
        fail(f"{options.odb} holds no block")
    dbu = block.getDbUnitsPerMicron()
    allowed = set(options.layers.split())
    errors = {}

    def error(kind, message):
        errors.setdefault(kind, []).append(message)

    # islands by the number in their cells' names
    name_pattern = re.compile(re.escape(options.prefix) + r"_(\d+)_")
    islands = {}
    for inst in block.getInsts():
        if not inst.getName().startswith(options.prefix):
            continue
        match = name_pattern.match(inst.getName())
        if match is None:
            error("name", f"{inst.getName()} names no island")
            continue
        islands.setdefault(int(match.group(1)), []).append(inst)
    if not islands:
        error("island", f"no spare islands (no instance named {options.prefix}_N_*)")
    clocks = clock_nets(block, options.clocks.split())

    area = 0
    cells = 0
    tie_nets = set()
    for number, insts in sorted(islands.items()):
        label = f"island {number}"
        ties = {inst.getName(): TIES[inst.getMaster().getName()] for inst in insts
                if inst.getMaster().getName() in TIES}
        cells += len(insts)
        area += sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)
        for kind, pattern, count in KINDS:
            found = sum(1 for inst in insts if re.match(pattern, inst.getMaster().getName()))
            if found < count:
                error("contents", f"{label} holds {found} {kind}, {count} needed")
        if not ties:
            error("contents", f"{label} has no tie cell")

        for inst in insts:
            master = inst.getMaster().getName()
            if master in TIES:
                continue
            flop = re.match(FLOP, master) is not None
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                where = f"{inst.getName()}/{pin}"
                if iterm.isOutputSignal():
                    loads = [] if net is None else \
                        [load for load in net.getITerms() if load.isInputSignal()] + list(net.getBTerms())
                    if loads:
                        error("driven", f"{where} drives net {net.getName()} with {len(loads)} loads")
                        if flop:
                            error("chain", f"{where} leads on to {net.getName()}")
                    continue
                if flop and pin == "CLK":
                    if net is None or net.getName() not in clocks:
                        error("clock", f"{where} is on {'no net' if net is None else net.getName()}, "
                                       f"not on the clock network of {options.clocks}")
                    continue
                drivers = [] if net is None else [driver for driver in net.getITerms() if driver.isOutputSignal()]
                tie = drivers[0].getInst().getName() if len(drivers) == 1 else None
                if net is None or tie not in ties or net.getBTerms():
                    error("untied", f"{where} is not tied by a tie cell of {label}"
                                    f"{'' if net is None else ' (net ' + net.getName() + ')'}")
                    if flop and pin == "SCD":
                        error("chain", f"{where} is not held by a tie cell of {label}")
                    continue
                tie_nets.add(net.getName())
                if flop and pin == "SCE" and ties[tie] != "low":
                    error("chain", f"{where} is tied {ties[tie]}, so the flop would shift")
                if flop and pin == "RESET_B" and ties[tie] != "high":
                    error("untied", f"{where} is tied {ties[tie]}, which holds the flop in reset")

    # tie nets: fanout, and wire on the allowed layers only
    for name in sorted(tie_nets):
        net = block.findNet(name)
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) > FANOUT:
            error("fanout", f"tie net {name} has {len(loads)} loads, over {FANOUT}")
        if net.getWire() is None:
            error("layers", f"tie net {name} is not routed")
            continue
        off = wire_layers(net) - allowed
        if off or list(net.getSWires()):
            error("layers", f"tie net {name} has wire on {' '.join(sorted(off)) or 'special wiring'}")

    # every standard cell but the fillers within reach of an island's cell
    reach = round(options.reach * dbu)
    boxes = {number: [box_of(inst) for inst in insts] for number, insts in islands.items()}
    bounds = {number: (min(b[0] for b in found), min(b[1] for b in found), max(b[2] for b in found),
                       max(b[3] for b in found)) for number, found in boxes.items()}
    farthest = (-1, None, None)
    checked = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_SPACER" or master.getName().startswith("sg13g2_fill"):
            continue
        if not inst.isPlaced():
            error("reach", f"{inst.getName()} is not placed")
            continue
        checked += 1
        box = box_of(inst)
        best = (None, None)
        for number in sorted(bounds, key=lambda n: gap(box, bounds[n])):
            if best[0] is not None and gap(box, bounds[number]) >= best[0]:
                break
            distance = min(gap(box, other) for other in boxes[number])
            if best[0] is None or distance < best[0]:
                best = (distance, number)
        if best[0] is None or best[0] > reach:
            error("reach", f"{inst.getName()} lies "
                           f"{'beyond every island' if best[0] is None else f'{best[0] / dbu:.1f} um from island {best[1]}'}")
        if best[0] is not None and best[0] > farthest[0]:
            farthest = (best[0], inst.getName(), best[1])
    if not checked:
        error("reach", "no standard cell to measure")

    print(f"database {options.odb}")
    print(f"islands {len(islands)}")
    print(f"spare_cells {cells} area_um2 {area / dbu / dbu:.1f}")
    print(f"tie_nets {len(tie_nets)} layers {' '.join(sorted(allowed))}")
    if farthest[1] is not None:
        print(f"largest_distance_um {farthest[0] / dbu:.1f} at {farthest[1]} from island {farthest[2]}, "
              f"over {checked} cells, limit {options.reach:g}")
    total = 0
    for kind, messages in errors.items():
        total += len(messages)
        print(f"{kind}: {len(messages)}")
        for message in messages[:SHOWN]:
            print(f"  {message}")
        if len(messages) > SHOWN:
            print(f"  and {len(messages) - SHOWN} more")
    if total:
        fail(f"spare islands: {total} errors")
    print("spare islands check passed")


try:
    main()
except SystemExit:
    raise
except Exception as exception:
    print(f"FAIL spare islands check stopped: {exception!r}")
    sys.exit(1)
