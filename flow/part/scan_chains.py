import os
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
chains = int(os.environ["PART_SCAN_CHAINS"])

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


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, f"{inst.getName()}_{pin}")
        iterm.connect(net)
    return net


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# scan flops, each with its functional output; the spare islands' flops stay out of the chains
flops = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.findMTerm("SCD") is None or master.findMTerm("SCE") is None or inst.getName().startswith("spare"):
        continue
    output = "Q" if master.findMTerm("Q") is not None else "Q_N"
    flops.append((inst, output))
if len(flops) < chains:
    fail(f"{len(flops)} scan flops for {chains} chains")

# every scan mux on the scan enable
_, enable = port_net("scan_en")
for inst, _ in flops:
    inst.findITerm("SCE").connect(enable)

# regions of equal count: halves by x, then each half split by y
def split(items, parts, axis):
    if parts == 1:
        return [items]
    items = sorted(items, key=lambda item: centre(item[0])[axis])
    cut = len(items) * (parts // 2) // parts
    return (split(items[:cut], parts // 2, 1 - axis)
            + split(items[cut:], parts - parts // 2, 1 - axis))


# serpentine order in strips of four rows within a region
strip = 4 * block.getRows()[0].getSite().getHeight()


def serpentine(items):
    def key(item):
        x, y = centre(item[0])
        band = y // strip
        return band, x if band % 2 == 0 else -x
    return sorted(items, key=key)


report = open(f"{build}/4_2_scan.rpt", "w")
listing = open(f"{build}/4_2_scan_chains.txt", "w")
for index, region in enumerate(split(flops, chains, 0)):
    chain = serpentine(region)
    scan_in, scan_in_net = port_net(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_out is None:
        fail(f"no port scan_out[{index}]")

    # start at the end nearer the scan ports on the east edge
    pin_box = scan_in.getBBox()
    pin = (pin_box.xMin(), pin_box.yMin())
    first, last = centre(chain[0][0]), centre(chain[-1][0])
    if abs(last[0] - pin[0]) + abs(last[1] - pin[1]) < abs(first[0] - pin[0]) + abs(first[1] - pin[1]):
        chain.reverse()

    previous = scan_in_net
    for inst, output in chain:
        inst.findITerm("SCD").connect(previous)
        previous = output_net(inst, output)

    # the port was tied low in the netlist until the chain ends on it
    tie_net = scan_out.getNet()
    scan_out.disconnect()
    scan_out.connect(previous)
    if tie_net is not None and tie_net.getBTermCount() == 0:
        loads = [iterm for iterm in tie_net.getITerms() if iterm.isInputSignal()]
        if not loads:
            for iterm in list(tie_net.getITerms()):
                driver = iterm.getInst()
                if driver.getMaster().getName().startswith("sg13g2_tie"):
                    odb.dbInst.destroy(driver)
            odb.dbNet.destroy(tie_net)

    report.write(f"chain {index} length {len(chain)} first {chain[0][0].getName()} "
                 f"last {chain[-1][0].getName()}\n")
    listing.write(f"chain {index} scan_in[{index}] scan_out[{index}]\n")
    for inst, _ in chain:
        listing.write(f"  {inst.getName()}\n")

report.write(f"chains {chains}\nscan_flops {len(flops)}\n")
report.close()
listing.close()

design.writeDb(f"{build}/4_2_scan.odb")
