"""Functional ECO on a routed database: the changed registers' fan-in cones taken from a new synthesis.

Steps, each a session of its own, since the detailed router keeps the design it read between calls:

  cone     the cones of the named registers are read from the new synthesis, down to registers, ports
           and macro pins, whose names match the database's. Their gates go in as new cells, the
           registers' D pins move to the new cones, and the old gates left without a load are removed
           with the antenna diodes on their nets. The new cells are placed at free sites next to their
           logic with every other cell locked, the fillers are put back, and the changed nets get new
           guides by an incremental global route.
  route    every unchanged net is held as special wiring, which the router reads as fixed, and only
           the changed nets are routed, from their guides.
  antenna  antenna diodes on the changed nets that need them, with the other nets held, and the
           changed nets routed again.
"""
import argparse
import ast
import collections
import os
import re
import shutil
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--step", choices=("cone", "route", "route_pass", "antenna", "antenna_pass"), required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--synth", help="netlist of the new synthesis (cone)")
parser.add_argument("--registers", help="regular expression of the changed registers' names (cone)")
parser.add_argument("--nets", required=True, help="file of the changed nets' names, written by cone")
parser.add_argument("--removed", help="file of the removed cells' names, written by cone")
parser.add_argument("--signal-layers", default="Metal2-Metal5")
parser.add_argument("--grt-adjust", default="", help="layer adjustment pairs of global routing")
parser.add_argument("--fillers", required=True)
parser.add_argument("--diode", required=True)
parser.add_argument("--antenna-rounds", type=int, default=3)
parser.add_argument("--iterations", type=int, help="router iterations of a pass, all by default")
parser.add_argument("--rounds", type=int, default=4, help="router passes of the route step at most")
parser.add_argument("--nets-out", help="file of the nets that the route step routed again")
parser.add_argument("--drc", help="router report of a pass")
parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
parser.add_argument("--max-fanout", type=int, default=8, help="the kit's fanout limit")
parser.add_argument("--fanout-buffer", default="sg13g2_buf_2", help="buffer that splits a new net over the limit")
parser.add_argument("--flow-dir", default="flow")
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
    if design.evalTclString("catch {%s} ::eco_result" % command) != "0":
        sys.exit(f"eco: {command.split()[0]} failed: {design.evalTclString('set ::eco_result')}")
    return design.evalTclString("set ::eco_result")


def borrow(path, names):
    """The held-wiring helpers of the clock reroute step, taken from its source by name, so that
    both steps hold nets the same way."""
    tree = ast.parse(open(path).read(), path)
    nodes = [node for node in tree.body if isinstance(node, ast.FunctionDef) and node.name in names]
    missing = set(names) - {node.name for node in nodes}
    if missing:
        sys.exit(f"eco: {path} has no {sorted(missing)}")
    exec(compile(ast.Module(body=nodes, type_ignores=[]), path, "exec"), globals())


D = odb.dbWireDecoder
WOP_RECT = 14
TRUNK_LAYERS = ("Metal4", "Metal5")
borrow(os.path.join(options.flow_dir, "clock_reroute.py"),
       ["wire_shapes", "hold", "release", "decode", "patch_rects", "clear_access_points", "fresh", "markers"])

tcl(f"set_thread_count {options.threads}")
report_base = options.report[:-4] if options.report.endswith(".rpt") else options.report
fillers = options.fillers.split()


def plain(name):
    return name.replace("\\", "")


# structural netlist of the new synthesis

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    words = [w[1:] if w.startswith("\\") else w for w in TOKEN.findall(text)]
    cells = {}
    directions = {}
    position = 0
    inside = False
    while position < len(words):
        word = words[position]
        if word == "module":
            inside = words[position + 1] == top
            while words[position] != ";":
                position += 1
            position += 1
            continue
        if not inside:
            position += 1
            continue
        if word == "endmodule":
            inside = False
            position += 1
            continue
        if word in ("input", "output", "inout", "wire"):
            end = words.index(";", position)
            names = [w for w in words[position + 1:end] if w not in (",", "[", "]", ":") and not w.isdigit()]
            if word != "wire":
                for name in names:
                    directions[name] = word
            position = end + 1
            continue
        if word == "assign":
            sys.exit(f"eco: {path} has an assign statement, which this step does not read")
        # cell instance: CELL NAME ( .PIN(NET), ... );
        cell, name = word, words[position + 1]
        if words[position + 2] != "(":
            sys.exit(f"eco: unread netlist text near {cell} {name}")
        position += 3
        pins = {}
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != ".":
                sys.exit(f"eco: unread pin of {name}")
            pin = words[position + 1]
            position += 3
            net = []
            while words[position] != ")":
                net.append(words[position])
                position += 1
            position += 1
            net = "".join(net)
            if re.fullmatch(r"\d+'[bh][01]", net):
                sys.exit(f"eco: constant on {name}/{pin}, which this step does not read")
            pins[pin] = net
        if words[position + 1] != ";":
            sys.exit(f"eco: unread netlist text after {name}")
        position += 2
        cells[name] = (cell, pins)
    if not cells:
        sys.exit(f"eco: no module {top} in {path}")
    return cells, directions


def master_of(name):
    master = design.getDb().findMaster(name)
    if master is None:
        sys.exit(f"eco: no master {name} in the database's libraries")
    return master


def output_pins(master):
    return {mterm.getName() for mterm in master.getMTerms()
            if mterm.getSigType() not in ("POWER", "GROUND") and mterm.getIoType() == "OUTPUT"}


def stops_cone(master):
    return master.isSequential() or master.isBlock() or master.getType() != "CORE"


def database_cone(nets):
    """Gates of the database in the fan-in cones of the given nets, down to registers, macros and ports."""
    cone = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if stops_cone(inst.getMaster()) or inst.getName() in cone:
                continue
            cone.add(inst.getName())
            for pin in inst.getITerms():
                if pin.isInputSignal():
                    stack.append(pin.getNet())
    return cone


def signal_loads(net):
    return [iterm for iterm in net.getITerms()
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName() != options.diode]


def pins_of(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]


def placed_pin_location(iterm):
    inst = iterm.getInst()
    if not inst.isPlaced():
        return None
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def read_names(path):
    return [line.strip() for line in open(path) if line.strip()]


def read_values(path):
    values = {}
    for line in open(path):
        key, value = line.split(maxsplit=1)
        values[key] = value.strip()
    return values


def marker_nets(path):
    """The net names of each marker of a router report."""
    found = []
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("srcs:"):
            found.append({item[4:] for item in stripped.split() if item.startswith("net:")})
    return found


def child(arguments):
    """This script in a session of its own, since the router keeps the design it read."""
    command = [os.readlink("/proc/self/exe"), "-python", "-exit", "-no_splash", "-no_init",
               "-threads", str(options.threads), os.path.abspath(__file__), "--threads", str(options.threads),
               "--fillers", options.fillers, "--diode", options.diode, "--flow-dir", options.flow_dir,
               "--signal-layers", options.signal_layers, "--nets", options.nets] + arguments
    log = arguments[arguments.index("--report") + 1][:-4] + ".log"
    with open(log, "w") as output:
        if subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"eco: {arguments[1]} failed, see {log}")


def write_lines(path, lines, mode="w"):
    with open(path, mode) as report:
        report.write("\n".join(lines) + "\n")


if options.step == "cone":
    start = time.time()
    lines = []
    cells, directions = read_netlist(options.synth, block.getName())
    pattern = re.compile(options.registers)
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin in output_pins(master_of(cell)) & set(pins):
            driver[pins[pin]] = (name, pin)

    # the cones of the new synthesis, down to registers, macros and ports
    changed = sorted(name for name in cells if pattern.fullmatch(name))
    if not changed:
        sys.exit(f"eco: no register of the new synthesis matches {options.registers}")
    new_cone = set()
    leaves = set()
    stack = [cells[name][1]["D"] for name in changed]
    while stack:
        net = stack.pop()
        if net in driver:
            name, pin = driver[net]
            if stops_cone(master_of(cells[name][0])):
                leaves.add(net)
                continue
            if name in new_cone:
                continue
            new_cone.add(name)
            cell, pins = cells[name]
            outputs = output_pins(master_of(cell))
            stack += [value for pin, value in pins.items() if pin not in outputs]
        elif directions.get(net.split("[")[0]) == "input":
            leaves.add(net)
        else:
            sys.exit(f"eco: net {net} of the new synthesis has no driver")
    lines.append(f"registers_changed {len(changed)}")
    lines.append(f"cone_cells_new {len(new_cone)}")
    lines.append(f"cone_leaves {len(leaves)}")

    # the database's names, without the escapes that the Verilog reader put in
    insts = {plain(inst.getName()): inst for inst in block.getInsts()}
    bterms = {plain(bterm.getName()): bterm for bterm in block.getBTerms()}
    registers = []
    for name in changed:
        inst = insts.get(name)
        if inst is None or not inst.getMaster().isSequential():
            sys.exit(f"eco: register {name} of the new synthesis is not in the database")
        registers.append(inst)

    # leaves: a register's or macro's output by instance and pin name; an input port by the net after
    # its port buffer, which the old gates read
    leaf_net = {}
    for net in sorted(leaves):
        if net in driver:
            name, pin = driver[net]
            inst = insts.get(name)
            iterm = inst.findITerm(pin) if inst is not None else None
            if iterm is None or iterm.getNet() is None:
                sys.exit(f"eco: leaf {name}/{pin} of the new synthesis is not in the database")
            leaf_net[net] = iterm.getNet()
        else:
            bterm = bterms.get(net)
            if bterm is None:
                sys.exit(f"eco: input port {net} is not in the database")
            port_net = bterm.getNet()
            loads = signal_loads(port_net)
            if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("sg13g2_buf"):
                buffered = [pin for pin in pins_of(loads[0].getInst()) if pin.isOutputSignal()][0].getNet()
                leaf_net[net] = buffered
            else:
                leaf_net[net] = port_net
    old_cone = database_cone([inst.findITerm("D").getNet() for inst in registers])
    lines.append(f"cone_cells_old {len(old_cone)}")

    # incremental global routing follows the edits from here
    pairs = options.grt_adjust.split()
    for layer, adjustment in zip(pairs[0::2], pairs[1::2]):
        tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")
    tcl(f"set_routing_layers -signal {options.signal_layers}")
    tcl("remove_fillers")
    before = {inst.getName(): (inst.getLocation(), inst.getMaster().getName()) for inst in block.getInsts()}
    tcl("global_route -start_incremental")

    # new gates and nets
    dirty = {}
    new_net = {}
    for net in sorted({value for name in new_cone for value in cells[name][1].values()}):
        if net in leaf_net:
            continue
        created = odb.dbNet_create(block, options.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_"))
        if created is None:
            sys.exit(f"eco: cannot create a net for {net}")
        new_net[net] = created
    new_insts = []
    for name in sorted(new_cone):
        cell, pins = cells[name]
        inst = odb.dbInst_create(block, master_of(cell), options.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_"))
        if inst is None:
            sys.exit(f"eco: cannot create a cell for {name}")
        for pin, net in pins.items():
            target = new_net.get(net) or leaf_net[net]
            inst.findITerm(pin).connect(target)
            dirty[target.getName()] = target
        new_insts.append(inst)
    for name, inst in zip(changed, registers):
        d_pin = inst.findITerm("D")
        old = d_pin.getNet()
        d_pin.disconnect()
        net = cells[name][1]["D"]
        target = new_net.get(net) or leaf_net[net]
        d_pin.connect(target)
        dirty[old.getName()] = old
        dirty[target.getName()] = target

    # old gates left without a load, and the diodes on their nets
    removed = collections.Counter()
    removed_names = []
    removing = True
    while removing:
        removing = False
        for name in sorted(old_cone):
            inst = block.findInst(name)
            if inst is None:
                continue
            outputs = [pin.getNet() for pin in pins_of(inst) if pin.isOutputSignal() and pin.getNet() is not None]
            if any(signal_loads(net) or list(net.getBTerms()) for net in outputs):
                continue
            inputs = [pin.getNet() for pin in pins_of(inst) if pin.isInputSignal() and pin.getNet() is not None]
            for net in outputs:
                for iterm in list(net.getITerms()):
                    if iterm.getInst().getMaster().getName() == options.diode:
                        removed[options.diode] += 1
                        removed_names.append(iterm.getInst().getName())
                        odb.dbInst_destroy(iterm.getInst())
            removed[inst.getMaster().getName()] += 1
            removed_names.append(inst.getName())
            odb.dbInst_destroy(inst)
            for net in outputs:
                dirty.pop(net.getName(), None)
                odb.dbNet_destroy(net)
            for net in inputs:
                dirty[net.getName()] = net
            removing = True
    # Synthesis leaves fanout to the flow's repair, which a routed database cannot run again: a new
    # net over the kit's limit drives buffers, each with a share of its loads in order along x.
    buffers = 0
    for net in list(new_net.values()):
        loads = sorted(signal_loads(net), key=lambda iterm: (iterm.getInst().getLocation()[0], iterm.getInst().getName()))
        if len(loads) <= options.max_fanout:
            continue
        groups = [loads[index:index + options.max_fanout] for index in range(0, len(loads), options.max_fanout)]
        if len(groups) > options.max_fanout:
            sys.exit(f"eco: {net.getName()} has {len(loads)} loads, more than one level of buffers can split")
        for group in groups:
            buffers += 1
            branch = odb.dbNet_create(block, f"{net.getName()}_split{buffers}")
            buffer = odb.dbInst_create(block, master_of(options.fanout_buffer), f"{options.prefix}split{buffers}")
            pins = {iterm.getMTerm().getIoType(): iterm for iterm in pins_of(buffer)}
            pins["INPUT"].connect(net)
            pins["OUTPUT"].connect(branch)
            for iterm in group:
                iterm.disconnect()
                iterm.connect(branch)
            new_insts.append(buffer)
            dirty[branch.getName()] = branch
    lines.append(f"fanout_buffers {buffers}")
    new_names = {inst.getName() for inst in new_insts}
    left = [net.getName() for net in dirty.values() if len(signal_loads(net)) > options.max_fanout
            and any(iterm.getInst().getName() in new_names for iterm in net.getITerms())]
    if left:
        sys.exit(f"eco: changed nets over the fanout limit: {left[:5]}")
    lines.append(f"cells_removed {sum(removed.values())}")
    lines.append(f"diodes_removed {removed[options.diode]}")

    # placement: each new cell at the mean of its placed neighbours, then legalised with every other
    # cell locked
    located = {}
    for _ in range(4):
        for inst in new_insts:
            points = []
            for iterm in pins_of(inst):
                net = iterm.getNet()
                for other in net.getITerms():
                    other_inst = other.getInst()
                    if other_inst.getName() == inst.getName():
                        continue
                    if other_inst.getName() in located:
                        points.append(located[other_inst.getName()])
                    elif other_inst.isPlaced():
                        point = placed_pin_location(other)
                        if point:
                            points.append(point)
            if points:
                located[inst.getName()] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    for inst in new_insts:
        if inst.getName() not in located:
            sys.exit(f"eco: {inst.getName()} has no placed neighbour")
        x, y = located[inst.getName()]
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
    locked = [inst for inst in block.getInsts()
              if inst.getPlacementStatus() == "PLACED" and inst.getName() in before]
    for inst in locked:
        inst.setPlacementStatus("LOCKED")
    tcl("detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")
    displacement = [abs(inst.getLocation()[0] - located[inst.getName()][0]) + abs(inst.getLocation()[1] - located[inst.getName()][1])
                    for inst in new_insts]
    lines.append(f"cells_added {len(new_insts)}")
    lines.append(f"legalisation_displacement_max_um {max(displacement) / dbu:.1f}")
    moved = [name for name, (location, master) in before.items()
             if block.findInst(name) is not None and (block.findInst(name).getLocation(), block.findInst(name).getMaster().getName()) != (location, master)]
    if moved:
        sys.exit(f"eco: legalisation moved {len(moved)} cells of the start, as {moved[:5]}")
    tcl(f"filler_placement {{{options.fillers}}}")
    tcl("global_connect")

    # An unchanged net's Metal1 wire or via over a new cell shorts its pins, and the router, which
    # reads the held net as fixed wiring, reports no marker for it (seen at the top). Such nets are
    # routed again with the changed ones.
    bins = collections.defaultdict(list)
    bin_size = 10 * dbu
    for inst in new_insts:
        box = inst.getBBox()
        for bx in range(box.xMin() // bin_size, box.xMax() // bin_size + 1):
            for by in range(box.yMin() // bin_size, box.yMax() // bin_size + 1):
                bins[(bx, by)].append(box)

    def over_new_cell(x0, y0, x1, y1):
        for bx in range(x0 // bin_size, x1 // bin_size + 1):
            for by in range(y0 // bin_size, y1 // bin_size + 1):
                for box in bins.get((bx, by), ()):
                    if x0 < box.xMax() and box.xMin() < x1 and y0 < box.yMax() and box.yMin() < y1:
                        return True
        return False

    covering = 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None or net.getName() in dirty or net.getNonDefaultRule() is not None:
            continue
        rects = [shape[2:] for shape in wire_shapes(net) if shape[0] == "rect" and shape[1].getName() == "Metal1"]
        rects += [(x - half, y - half, x + half, y + half) for kind, via, x, y in
                  (shape for shape in wire_shapes(net) if shape[0] == "via")
                  for half in [dbu // 4] if via.getBottomLayer().getName() == "Metal1"]
        rects += [rect[1:] for rect in (patch_rects(net) or []) if rect[0].getName() == "Metal1"]
        if any(over_new_cell(*rect) for rect in rects):
            dirty[net.getName()] = net
            covering += 1
    lines.append(f"nets_over_new_cells {covering}")

    # new guides for the changed nets
    for net in dirty.values():
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    tcl("global_route -end_incremental")
    unguided = [net.getName() for net in dirty.values() if not list(net.getGuides())]
    if unguided:
        sys.exit(f"eco: {len(unguided)} changed nets without guides, as {unguided[:5]}")
    lines.append(f"nets_changed {len(dirty)}")
    lines.append(f"cone_step_s {time.time() - start:.0f}")
    write_lines(options.nets, sorted(dirty))
    if options.removed:
        write_lines(options.removed, sorted(removed_names))
    design.writeDb(options.out)
    write_lines(options.report, lines)

elif options.step == "route_pass":
    # one router pass on the nets of the list, every other routed net held
    start = time.time()
    names = set(read_names(options.nets))
    nets = [block.findNet(name) for name in sorted(names)]
    if any(net is None for net in nets):
        sys.exit(f"eco: nets of {options.nets} missing from {options.odb}")
    others = [net for net in block.getNets()
              if not net.isSpecial() and net.getWire() is not None and net.getName() not in names]
    held = hold(others)
    for net in nets:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    clear_access_points()
    tcl(f"set_routing_layers -signal {options.signal_layers}")
    drc = fresh(options.drc)
    limit = f" -droute_end_iter {options.iterations}" if options.iterations else ""
    tcl(f"detailed_route -output_drc {drc} -verbose 1{limit}")
    release(held)
    unrouted = [net.getName() for net in nets
                if net.getWire() is None and len(list(net.getITerms())) + len(list(net.getBTerms())) > 1]
    if unrouted:
        sys.exit(f"eco: {len(unrouted)} nets left without wire, as {unrouted[:5]}")
    design.writeDb(options.out)
    write_lines(options.report, [f"pass_nets {len(nets)}", f"pass_held {len(others)}", f"pass_markers {markers(drc)}",
                                 f"pass_s {time.time() - start:.0f}"])

elif options.step == "route":
    # Rounds of router passes. The new cells stand where wires of unchanged nets run over or near their
    # pins, so a pass with every unchanged net held leaves markers against them (139 in the partition's
    # first trial, against 46 nets). Each round adds the unchanged nets of the last round's markers to
    # the nets routed, the clock tree's nets above the leaf level aside, which stay held with their
    # routing rule, and the supply nets; the last round runs every router iteration.
    start = time.time()
    names = read_names(options.nets)
    tree = {net.getName() for net in block.getNets() if net.getNonDefaultRule() is not None or net.isSpecial()}
    lines = [f"nets_changed {len(names)}"]
    source = options.odb
    for round_number in range(1, options.rounds + 1):
        last = round_number == options.rounds
        tag = f"{report_base}_route_{round_number}"
        write_lines(tag + "_nets.txt", sorted(names))
        child(["--step", "route_pass", "--odb", source, "--out", tag + ".odb", "--nets", tag + "_nets.txt",
               "--drc", tag + "_drc.rpt", "--report", tag + ".rpt"]
              + ([] if last else ["--iterations", str(options.iterations or 3)]))
        values = read_values(tag + ".rpt")
        found = marker_nets(tag + "_drc.rpt")
        neighbours = {net for nets in found for net in nets if net not in names and net not in tree}
        lines.append(f"round_{round_number} nets {len(names)} markers {values['pass_markers']} "
                     f"neighbours_added {len(neighbours)} s {values['pass_s']}")
        source = tag + ".odb"
        if not found:
            break
        if last:
            sys.exit(f"eco: {len(found)} markers left after {round_number} rounds, see {tag}_drc.rpt")
        names = sorted(set(names) | neighbours)
    shutil.copyfile(source, options.out)
    write_lines(options.nets_out, sorted(names))
    lines.append(f"nets_rerouted {len(names)}")
    lines.append(f"route_step_s {time.time() - start:.0f}")
    write_lines(options.report, lines, "a")

elif options.step == "antenna_pass":
    # antenna diodes on the rerouted nets, the only ones that check_antennas sees with the others held
    names = set(read_names(options.nets))
    others = [net for net in block.getNets()
              if not net.isSpecial() and net.getWire() is not None and net.getName() not in names]
    held = hold(others)
    antennas = int(tcl("check_antennas"))
    added = []
    if antennas:
        tcl("remove_fillers")
        before = {inst.getName() for inst in block.getInsts()}
        locked = [inst for inst in block.getInsts() if inst.getPlacementStatus() == "PLACED"]
        for inst in locked:
            inst.setPlacementStatus("LOCKED")
        tcl(f"repair_antennas {options.diode} -iterations 1 -ratio_margin 30")
        release(held)
        tcl("detailed_placement")
        for inst in locked:
            inst.setPlacementStatus("PLACED")
        tcl(f"filler_placement {{{options.fillers}}}")
        tcl("global_connect")
        added = [inst for inst in block.getInsts() if inst.getName() not in before]
    else:
        release(held)
    design.writeDb(options.out)
    write_lines(options.report, [f"pass_violations {antennas}", f"pass_diodes {len(added)}"])

elif options.step == "antenna":
    # rounds of diodes on the rerouted nets and of routing them again, until no violation is left
    start = time.time()
    lines = []
    source = options.odb
    for round_number in range(1, options.antenna_rounds + 2):
        tag = f"{report_base}_antenna_{round_number}"
        child(["--step", "antenna_pass", "--odb", source, "--out", tag + ".odb", "--report", tag + ".rpt"])
        values = read_values(tag + ".rpt")
        lines.append(f"antenna_round_{round_number} violations {values['pass_violations']} diodes {values['pass_diodes']}")
        source = tag + ".odb"
        if values["pass_violations"] == "0":
            break
        if round_number > options.antenna_rounds:
            sys.exit(f"eco: antenna violations left after {options.antenna_rounds} rounds")
        child(["--step", "route", "--odb", source, "--out", tag + "_route.odb", "--nets-out", tag + "_nets.txt",
               "--report", tag + "_route.rpt"])
        source = tag + "_route.odb"
    shutil.copyfile(source, options.out)
    lines.append(f"antenna_step_s {time.time() - start:.0f}")
    write_lines(options.report, lines, "a")
print(open(options.report).read())
