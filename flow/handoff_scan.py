import argparse
import os
import re
import sys

from openroad import Design, Tech


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--spare-prefix", default="spare", help="name prefix of the spare islands' cells")
parser.add_argument("--block", action="append", default=[], help="MASTER=TABLE, the chains table of a hardened block")
options = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(options.odb)
block = design.getBlock()
if block is None or block.getName() != options.design:
    fail(f"{options.odb} holds no block {options.design}")


def is_scan_flop(master):
    return master.findMTerm("SCD") is not None and master.findMTerm("SCE") is not None


def signal_terms(master, direction):
    return [term for term in master.getMTerms()
            if term.getSigType() == "SIGNAL" and term.getIoType() == direction]


# Buffers, inverters and delay cells that hold repair may put on a scan path; an inverter flips the data.
def passes(inst):
    master = inst.getMaster()
    if master.isBlock() or is_scan_flop(master):
        return None
    inputs = signal_terms(master, "INPUT")
    outputs = signal_terms(master, "OUTPUT")
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    return outputs[0].getName(), 1 if re.search(r"_inv_", master.getName()) else 0


# chain tables of the hardened blocks: master -> {(scan_in, scan_out): (length, enable pin)}
blocks = {}
for entry in options.block:
    master, _, path = entry.partition("=")
    if not os.path.isfile(path):
        fail(f"no scan table {path} for {master}")
    chains = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            try:
                chains[(fields["scan_in"], fields["scan_out"])] = (int(fields["length"]), fields["scan_enable"])
            except (KeyError, ValueError):
                fail(f"{path}: line not read: {line.strip()}")
    if not chains:
        fail(f"{path} lists no chain")
    blocks[master] = chains


def next_element(net, seen):
    found = []
    inversions = {}
    queue = [(net, 0)]
    while queue:
        current, inverted = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster()
            pin = term.getMTerm().getName()
            if is_scan_flop(master) and pin == "SCD":
                found.append(("flop", inst, pin))
                inversions[inst.getName()] = inverted
            elif master.isBlock() and pin.startswith("scan_in"):
                found.append(("block", inst, pin))
                inversions[inst.getName() + "/" + pin] = inverted
            else:
                hop = passes(inst)
                if hop is not None:
                    output = inst.findITerm(hop[0]).getNet()
                    if output is not None:
                        queue.append((output, inverted ^ hop[1]))
        for port in current.getBTerms():
            if port.getIoType() == "OUTPUT" and port.getName().startswith("scan_out"):
                found.append(("port", port, port.getName()))
                inversions[port.getName()] = inverted
    return found, inversions


def enable_port(inst, pin):
    term = inst.findITerm(pin)
    net = term.getNet() if term is not None else None
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        ports = [port.getName() for port in net.getBTerms() if port.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return "-"
        driver = drivers[0].getInst()
        if passes(driver) is None:
            return "-"
        inputs = signal_terms(driver.getMaster(), "INPUT")
        net = driver.findITerm(inputs[0].getName()).getNet()
    return "-"


scan_ins = sorted((port for port in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", port.getName())),
                  key=lambda port: int(re.search(r"\d+", port.getName()).group()))
if not scan_ins:
    fail("no scan_in ports")

summary = []
order = []
for port in scan_ins:
    index = int(re.search(r"\d+", port.getName()).group())
    net = port.getNet()
    if net is None:
        fail(f"{port.getName()} is not connected")
    seen = set()
    position = 0
    own = 0
    in_blocks = 0
    inversions = 0
    enables = set()
    while True:
        found, inverted = next_element(net, seen)
        if len(found) != 1:
            names = ", ".join(f"{kind} {item.getName()}" for kind, item, _ in found) or "nothing"
            fail(f"chain from {port.getName()} branches or stops after {position} elements: {names}")
        kind, item, pin = found[0]
        inversions += sum(inverted.values())
        if kind == "port":
            scan_out = item.getName()
            break
        position += 1
        if kind == "flop":
            own += 1
            enables.add(enable_port(item, "SCE"))
            output = "Q" if item.getMaster().findMTerm("Q") is not None else "Q_N"
            # names as the netlist spells them, without the database's escapes
            name = item.getName().replace("\\", "")
            order.append((index, position, name, item.getMaster().getName(), "SCD", output, 1))
            net = item.findITerm(output).getNet()
        else:
            master = item.getMaster().getName()
            out_pin = pin.replace("scan_in", "scan_out")
            if master not in blocks or (pin, out_pin) not in blocks[master]:
                fail(f"chain {index} passes {item.getName()}/{pin} of {master}, which has no scan table for it")
            length, enable = blocks[master][(pin, out_pin)]
            enables.add(enable_port(item, enable))
            in_blocks += length
            order.append((index, position, item.getName(), master, pin, out_pin, length))
            net = item.findITerm(out_pin).getNet()
        if net is None:
            fail(f"chain {index} ends unconnected after {item.getName()}")
    expected = port.getName().replace("scan_in", "scan_out")
    if scan_out != expected:
        fail(f"chain from {port.getName()} ends on {scan_out}")
    summary.append((index, port.getName(), scan_out, ",".join(sorted(enables)) or "-", own, in_blocks,
                    own + in_blocks, inversions))

# the spare islands' flops stay off the chains until an ECO uses them
flops = [inst.getName() for inst in block.getInsts() if is_scan_flop(inst.getMaster())]
spares = [name for name in flops if name.startswith(f"{options.spare_prefix}_")]
chained = sum(row[4] for row in summary)
if chained != len(flops) - len(spares):
    fail(f"{chained} scan flops on the chains, {len(flops) - len(spares)} in the layout besides "
         f"{len(spares)} spare flops")
print(f"spare flops off the chains: {len(spares)}")


def write(path, header, rows):
    with open(path + ".tmp", "w") as table:
        table.write("\t".join(header) + "\n")
        for row in rows:
            table.write("\t".join(str(field) for field in row) + "\n")
    os.replace(path + ".tmp", path)
    print(f"wrote {path}")


write(os.path.join(options.out, f"{options.design}.scan_chains.tsv"),
      ["chain", "scan_in", "scan_out", "scan_enable", "own_flops", "block_flops", "length", "inversions"], summary)
write(os.path.join(options.out, f"{options.design}.scan_order.tsv"),
      ["chain", "position", "instance", "cell", "input", "output", "flops"], order)
for row in summary:
    print(f"chain {row[0]} {row[1]} to {row[2]}: {row[6]} flops ({row[4]} own, {row[5]} in blocks), enable {row[3]}")
