import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
chains = int(os.environ["TOP_SCAN_CHAINS"])
first_port = int(os.environ["TOP_SCAN_FIRST"])

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/4_1_global.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        bterm.connect(net)
    return bterm, net


def output_net(inst):
    iterm = inst.findITerm("Q")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, f"{inst.getName()}_Q")
        iterm.connect(net)
    return net


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# scan flops, those of the spare islands aside
flops = [inst for inst in block.getInsts()
         if inst.getMaster().findMTerm("SCD") is not None and inst.getMaster().findMTerm("SCE") is not None
         and not inst.getName().startswith("spare")]
if len(flops) < 2 * chains:
    fail(f"{len(flops)} scan flops for {chains} chains")

_, enable = port_net("scan_en")
for inst in flops:
    inst.findITerm("SCE").connect(enable)

# Synchronizer first stages, by name and by a plain wire to the next stage. Each is kept just ahead
# of its second stage, so that no chain ends on one and its output feeds only that flop.
first_stage = re.compile(r"\.stage1(\[\d+\])?_reg$")
flop_set = set(flop.getName() for flop in flops)
second_of = {}
for inst in flops:
    if not first_stage.search(inst.getName().replace("\\", "")):
        continue
    loads = [iterm for iterm in output_net(inst).getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and loads[0].getMTerm().getName() == "D" and loads[0].getInst().getName() in flop_set:
        second_of[inst.getName()] = loads[0].getInst()
seconds = set(inst.getName() for inst in second_of.values())
units = [[inst] + ([second_of[inst.getName()]] if inst.getName() in second_of else [])
         for inst in flops if inst.getName() not in seconds]

# Registers clocked from link_clk in the functional mode, found through the clock's cells. A chain
# must not end on one, since its scan output is timed against core_clk in that mode.
link_nets = set()
pending = [block.findBTerm("link_clk").getNet()]
while pending:
    net = pending.pop()
    if net is None or net.getName() in link_nets:
        continue
    link_nets.add(net.getName())
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if iterm.isInputSignal() and re.match(r"sg13g2_(buf|inv|mux2|s?lgcp)_", master):
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal():
                    pending.append(output.getNet())
link_flops = {inst.getName() for inst in flops
              if inst.findITerm("CLK").getNet() is not None and inst.findITerm("CLK").getNet().getName() in link_nets}

# one serpentine through strips of four rows, cut into chains of nearly equal length
strip = round(4 * 3.78 * dbu)


def serpentine(unit):
    x, y = centre(unit[0])
    band = y // strip
    return band, x if band % 2 == 0 else -x


units.sort(key=serpentine)
target = len(flops) / chains
groups = [[] for _ in range(chains)]
count = 0
for unit in units:
    index = min(chains - 1, int(count / target))
    groups[index].append(unit)
    count += len(unit)

report = open(f"{build}/4_2_scan.rpt", "w")
listing = open(f"{build}/4_2_scan_chains.txt", "w")
for index, group in enumerate(groups):
    port = first_port + index
    scan_in, previous = port_net(f"scan_in[{port}]")
    scan_out = block.findBTerm(f"scan_out[{port}]")
    if scan_out is None:
        fail(f"no port scan_out[{port}]")

    # start at the end nearer the scan ports, synchronizer pairs in their own order
    pin = scan_in.getBBox()
    first, last = centre(group[0][0]), centre(group[-1][-1])
    if abs(last[0] - pin.xMin()) + abs(last[1] - pin.yMin()) < abs(first[0] - pin.xMin()) + abs(first[1] - pin.yMin()):
        group = [unit for unit in reversed(group)]
    if group[-1][-1].getName() in link_flops:
        last = max(i for i, unit in enumerate(group) if unit[-1].getName() not in link_flops)
        group = group[:last] + group[last + 1:] + [group[last]]
    chain = [inst for unit in group for inst in unit]

    for inst in chain:
        inst.findITerm("SCD").connect(previous)
        previous = output_net(inst)

    # the port is tied in the netlist until its chain ends on it
    old_net = scan_out.getNet()
    scan_out.disconnect()
    scan_out.connect(previous)
    if old_net is not None and old_net.getBTermCount() == 0:
        if not [iterm for iterm in old_net.getITerms() if iterm.isInputSignal()]:
            for iterm in list(old_net.getITerms()):
                if iterm.getInst().getMaster().getName().startswith("sg13g2_tie"):
                    odb.dbInst.destroy(iterm.getInst())
            odb.dbNet.destroy(old_net)

    if chain[-1].getName() in second_of:
        fail(f"chain {index} ends on the synchronizer stage {chain[-1].getName()}")
    if chain[-1].getName() in link_flops:
        fail(f"chain {index} ends on the link_clk register {chain[-1].getName()}")
    report.write(f"chain {index} scan_in[{port}] scan_out[{port}] length {len(chain)} "
                 f"first {chain[0].getName()} last {chain[-1].getName()}\n")
    listing.write(f"chain {index} scan_in[{port}] scan_out[{port}]\n")
    for inst in chain:
        listing.write(f"  {inst.getName()}\n")

report.write(f"chains {chains}\nscan_flops {len(flops)}\nsynchronizer_pairs {len(second_of)}\n")
report.close()
listing.close()

design.writeDb(f"{build}/4_2_scan.odb")
