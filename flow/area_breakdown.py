import argparse
import csv
import os
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Standard-cell area of one level by cell class and by unit, and its tie cells")
parser.add_argument("odb", help="final database of the level")
parser.add_argument("level", help="the level's module, which must be the database's block")
parser.add_argument("out", help="reStructuredText to write")
parser.add_argument("--scan-enable", default="scan_en", help="scan enable port")
parser.add_argument("--signoff-csv", help="figures of the sign-off runs, whose cell_area_um2 the total must equal")
parser.add_argument("--signoff-name", help="the run's name in --signoff-csv (default: the level)")
parser.add_argument("--cells", help="tab-separated list of every cell with its class and unit, to write")
options = parser.parse_args()


def fail(message):
    print(f"area_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


if not os.path.isfile(options.odb) or not os.access(options.odb, os.R_OK):
    fail(f"cannot read {options.odb}")
db = odb.dbDatabase.create()
odb.read_db(db, options.odb)
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    fail(f"{options.odb} holds no block")
if block.getName() != options.level:
    fail(f"{options.odb} holds {block.getName()}, not {options.level}")
dbu = block.getDbUnitsPerMicron()

# cell families of the kit
FAMILIES = (
    ("flop", r"sg13g2_s?df\w+_\d"),
    ("clock gate", r"sg13g2_s?lgcp_\d"),
    ("tie", r"sg13g2_tie(hi|lo)"),
    ("buffer", r"sg13g2_buf_\d+"),
    ("inverter", r"sg13g2_inv_\d+"),
    ("delay", r"sg13g2_dlygate\w+"),
    ("mux", r"sg13g2_mux2_\d"),
    ("gate", r"sg13g2_(a21oi?|a221oi|a22oi|and[234]|nand[234]b?|nor[234]b?|o21ai|or[234]|xn?or2|mux4)_\d"),
)


def family(master):
    lef_class = master.getType()
    if master.isBlock():
        return "macro"
    if lef_class == "CORE_SPACER":
        return "decap" if "decap" in master.getName() else "filler"
    if lef_class == "CORE_WELLTAP" or lef_class.startswith("ENDCAP"):
        return "tap"
    if lef_class == "CORE_ANTENNACELL":
        return "diode"
    for name, pattern in FAMILIES:
        if re.fullmatch(pattern, master.getName()):
            return name
    return None


# buffer names: OpenROAD's resizer, the flow's own buffers, and synthesis (the ECO prefixes its cells with eco_)
HOLD_NAME = r"hold\d+"
REPAIR_NAME = (r"(input|output|fanout|wire|load_slew|max_cap|max_length|rebuffer|split|place)\d+"
               r"|macro_feed_\d+|eco_split\d+|scan_enable_buffer_\d+|(scan_en|test_mode)_buffer|.*_select_buffer")
SYNTH_NAME = r"_\d+_|eco_\d+"

insts = list(block.getInsts())
kind_of = {}
for inst in insts:
    cell_kind = "spare" if inst.getName().startswith("spare") else family(inst.getMaster())
    if cell_kind is None:
        fail(f"{inst.getName()}: no class for cell {inst.getMaster().getName()}")
    kind_of[inst.getId()] = cell_kind


def kind(inst):
    return kind_of[inst.getId()]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal() and kind(iterm.getInst()) != "diode"]


def input_net(inst, *pins):
    nets = []
    for pin in pins:
        iterm = inst.findITerm(pin)
        if iterm is not None and iterm.getNet() is not None:
            nets.append(iterm.getNet())
    return nets


# clock network: back from every clock pin through buffers, inverters, clock gates and clock muxes to
# the ports, then forward from those ports; a cell on both walks is on the network
backward = set()
clock_ports = set()
stack = [iterm.getNet() for inst in insts for iterm in inst.getITerms()
         if iterm.getMTerm().getSigType() == "CLOCK" and iterm.isInputSignal() and iterm.getNet()]
seen = set()
while stack:
    net = stack.pop()
    if net.getId() in seen:
        continue
    seen.add(net.getId())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            clock_ports.add(bterm.getName())
    source = driver(net)
    if source is None:
        continue
    inst = source.getInst()
    if kind(inst) in ("buffer", "inverter"):
        backward.add(inst.getId())
        stack += input_net(inst, "A")
    elif kind(inst) == "mux":
        backward.add(inst.getId())
        stack += input_net(inst, "A0", "A1")
    elif kind(inst) == "clock gate":
        stack += input_net(inst, "CLK")

clock_tree = set()
stack = [block.findBTerm(name).getNet() for name in clock_ports]
seen = set()
while stack:
    net = stack.pop()
    if net.getId() in seen:
        continue
    seen.add(net.getId())
    for iterm in loads(net):
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        through = (kind(inst) in ("buffer", "inverter") or (kind(inst) == "mux" and pin in ("A0", "A1"))
                   or (kind(inst) == "clock gate" and pin == "CLK"))
        if not through:
            continue
        if inst.getId() in backward:
            clock_tree.add(inst.getId())
        stack += output_nets(inst)

# scan enable network: the port's net and every net behind buffers and inverters from it
scan_enable_port = block.findBTerm(options.scan_enable)
if scan_enable_port is None or scan_enable_port.getNet() is None:
    fail(f"no scan enable port {options.scan_enable}")
scan_nets = set()
stack = [scan_enable_port.getNet()]
while stack:
    net = stack.pop()
    if net.getId() in scan_nets:
        continue
    scan_nets.add(net.getId())
    for iterm in loads(net):
        if kind(iterm.getInst()) in ("buffer", "inverter"):
            stack += output_nets(iterm.getInst())

# classes
CLASSES = (
    "flops with reset, scan", "flops with reset, not scan", "flops without reset, scan",
    "flops without reset, not scan", "clock gates", "clock tree", "tie cells", "hold and delay cells",
    "repair buffers", "antenna diodes", "spare cells", "logic",
)
EXCLUDED = ("fillers", "decaps", "tap cells", "macros")


def flop_class(inst):
    reset = inst.findITerm("RESET_B")
    if reset is None:
        has_reset = False
    elif reset.getNet() is None:
        fail(f"{inst.getName()}: RESET_B is not connected")
    else:
        source = driver(reset.getNet())
        has_reset = source is None or kind(source.getInst()) != "tie"
    enable = inst.findITerm("SCE") or inst.findITerm("SE")
    scan = enable is not None and enable.getNet() is not None and enable.getNet().getId() in scan_nets
    return f"flops {'with' if has_reset else 'without'} reset, {'scan' if scan else 'not scan'}"


def classify(inst):
    name = inst.getName()
    family_name = kind(inst)
    simple = {"spare": "spare cells", "filler": "fillers", "decap": "decaps", "tap": "tap cells", "macro": "macros",
              "diode": "antenna diodes", "clock gate": "clock gates", "tie": "tie cells",
              "delay": "hold and delay cells", "gate": "logic"}
    if family_name in simple:
        return simple[family_name]
    if family_name == "flop":
        return flop_class(inst)
    if inst.getId() in clock_tree:
        return "clock tree"
    if family_name in ("inverter", "mux"):
        return "logic"
    if re.fullmatch(HOLD_NAME, name):
        return "hold and delay cells"
    if re.fullmatch(REPAIR_NAME, name):
        return "repair buffers"
    if re.fullmatch(SYNTH_NAME, name):
        return "logic"
    fail(f"{name}: buffer {inst.getMaster().getName()} off the clock network with a name of no known origin")


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


class_of = {inst.getId(): classify(inst) for inst in insts}

# units: a register's or clock gate's hierarchy down to its first instance below any generate
# blocks, a macro's likewise from its own name
def unit_of_name(name, leaf):
    parts = name.replace("\\", "").split(".")
    if not leaf:
        parts = parts[:-1]
    unit = []
    for part in parts:
        unit.append(part)
        if not part.startswith("g_"):
            break
    return ".".join(unit) if unit else options.level


endpoint_bits = {}
unit_bits = {}
endpoint_count = 0


def add_endpoint(key, unit):
    global endpoint_count
    endpoint_bits[key] = 1 << endpoint_count
    unit_bits[unit] = unit_bits.get(unit, 0) | endpoint_bits[key]
    endpoint_count += 1


unit_of = {}
for inst in insts:
    if kind(inst) in ("flop", "clock gate"):
        unit_of[inst.getId()] = unit_of_name(inst.getName(), leaf=False)
        add_endpoint(("inst", inst.getId()), unit_of[inst.getId()])
    elif kind(inst) == "macro":
        unit_of[inst.getId()] = unit_of_name(inst.getName(), leaf=True)
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                add_endpoint(("pin", inst.getId(), iterm.getMTerm().getName()), unit_of[inst.getId()])
    elif kind(inst) == "spare":
        unit_of[inst.getId()] = "spare cells"
        add_endpoint(("inst", inst.getId()), "spare cells")
for bterm in block.getBTerms():
    if bterm.getIoType() == "OUTPUT" and bterm.getSigType() == "SIGNAL":
        add_endpoint(("port", bterm.getName()), options.level)


def endpoint_of(iterm):
    inst = iterm.getInst()
    if kind(inst) == "macro":
        return endpoint_bits[("pin", inst.getId(), iterm.getMTerm().getName())]
    return endpoint_bits.get(("inst", inst.getId()))


# endpoints that each net reaches through combinational cells, as a bit set; a loop is cut where it closes
reach = {}


def reach_of(start):
    stack = [start]
    open_nets = set()
    while stack:
        net = stack[-1]
        if net.getId() in reach:
            stack.pop()
            continue
        if net.getId() not in open_nets:
            open_nets.add(net.getId())
            after = [out for iterm in loads(net) if endpoint_of(iterm) is None
                     for out in output_nets(iterm.getInst()) if out.getId() not in reach and out.getId() not in open_nets]
            if after:
                stack += after
                continue
        bits = 0
        for iterm in loads(net):
            bit = endpoint_of(iterm)
            if bit is not None:
                bits |= bit
            else:
                for out in output_nets(iterm.getInst()):
                    bits |= reach.get(out.getId(), 0)
        for bterm in net.getBTerms():
            bits |= endpoint_bits.get(("port", bterm.getName()), 0)
        reach[net.getId()] = bits
        open_nets.discard(net.getId())
        stack.pop()
    return reach[start.getId()]


unit_order = sorted(unit_bits)
unreached = 0
for inst in insts:
    if inst.getId() in unit_of or kind(inst) in ("filler", "decap", "tap"):
        continue
    nets = input_net(inst, "A") if kind(inst) == "diode" else output_nets(inst)
    bits = 0
    for net in nets:
        bits |= reach_of(net)
    counts = [((bits & unit_bits[unit]).bit_count(), unit) for unit in unit_order]
    best = max(counts, key=lambda count: count[0], default=(0, None))
    if best[0] == 0:
        unreached += 1
        unit_of[inst.getId()] = unit_of_name(inst.getName(), leaf=False)
    else:
        unit_of[inst.getId()] = best[1]

# sums
class_sum = {name: [0, 0.0] for name in CLASSES + EXCLUDED}
unit_sum = {}
for inst in insts:
    name = class_of[inst.getId()]
    class_sum[name][0] += 1
    class_sum[name][1] += area(inst)
    if name in ("fillers", "decaps", "tap cells"):
        continue
    row = unit_sum.setdefault(unit_of[inst.getId()], [0, 0, 0.0, 0, 0.0])
    if name == "macros":
        row[3] += 1
        row[4] += area(inst)
    else:
        row[1] += 1
        row[2] += area(inst)
        if kind(inst) == "flop":
            row[0] += 1

cells = sum(class_sum[name][0] for name in CLASSES)
cell_area = sum(class_sum[name][1] for name in CLASSES)
if cells != sum(row[1] for row in unit_sum.values()) or abs(cell_area - sum(row[2] for row in unit_sum.values())) > 1e-3:
    fail("the unit rows do not add up to the class rows")

signoff = None
if options.signoff_csv:
    signoff_name = options.signoff_name or options.level
    with open(options.signoff_csv, newline="") as handle:
        figures = [row for row in csv.DictReader(handle)
                   if row["name"] == signoff_name and row["figure"] == "cell_area_um2"]
    if len(figures) != 1:
        fail(f"{options.signoff_csv} has {len(figures)} cell_area_um2 rows for {signoff_name}")
    signoff = float(figures[0]["value"])
    # the record keeps six significant digits
    if float(f"{cell_area:.6g}") != signoff:
        fail(f"cell area {cell_area:.4f} um2, sign-off's cell_area_um2 of {signoff_name} {figures[0]['value']}")

# tie cells and the pins they hold
ties = {"sg13g2_tiehi": 0, "sg13g2_tielo": 0}
tied = {}
largest = 0


def pin_kind(iterm):
    inst = iterm.getInst()
    pin = re.sub(r"\[\d+\]$", "", iterm.getMTerm().getName())
    if kind(inst) == "flop":
        if pin == "RESET_B":
            return "RESET_B of flops without reset"
        return f"{pin} of flops"
    if kind(inst) == "clock gate":
        return f"{pin} of clock gates"
    if kind(inst) == "macro":
        if inst.getMaster().getName().startswith("RM_IHPSG13"):
            match = re.fullmatch(r"([AB])_(.*)", pin)
            if match and match.group(2).startswith("BIST_"):
                return "SRAM BIST inputs"
            return "SRAM " + (match.group(2) if match else pin)
        return f"{pin} of {inst.getMaster().getName()}"
    if kind(inst) == "spare":
        return "spare cell inputs"
    return "logic inputs"


for inst in insts:
    if kind(inst) != "tie":
        continue
    ties[inst.getMaster().getName()] += 1
    fanout = 0
    for net in output_nets(inst):
        for iterm in loads(net):
            row = tied.setdefault(pin_kind(iterm), {"sg13g2_tiehi": 0, "sg13g2_tielo": 0, "ports": set()})
            row[inst.getMaster().getName()] += 1
            if kind(iterm.getInst()) == "macro" and re.fullmatch(r"[AB]_.*", iterm.getMTerm().getName()):
                row["ports"].add(iterm.getMTerm().getName()[0])
            fanout += 1
        for bterm in net.getBTerms():
            row = tied.setdefault("output ports", {"sg13g2_tiehi": 0, "sg13g2_tielo": 0, "ports": set()})
            row[inst.getMaster().getName()] += 1
            fanout += 1
    largest = max(largest, fanout)


# report
def number(value, decimals=0):
    return f"{value:,.{decimals}f}"


def table(caption, header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(text) for text in column) for column in columns]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(texts):
        return "   " + "  ".join(text.ljust(width) if index == 0 else text.rjust(width)
                                 for index, (text, width) in enumerate(zip(texts, widths))).rstrip()

    out = [f".. table:: {caption}", "", rule, line(header), rule]
    out += [line(row) for row in rows]
    out += [rule, ""]
    return out


def sram_label(name, ports):
    if not name.startswith("SRAM ") or name == "SRAM BIST inputs" or not ports:
        return name
    return "SRAM " + ", ".join(f"{port}_{name[5:]}" for port in sorted(ports))


clock_list = ", ".join(f"``{name}``" for name in sorted(clock_ports))
lines = [options.level, "-" * len(options.level), ""]
intro = (
    f"Cell area counts every standard cell but fillers, decaps and tap cells, as sign-off's ``cell_area_um2`` does, "
    f"so antenna diodes and tie cells are in it. A flop without reset has its RESET_B held by a tie cell, and a "
    f"scan flop has its SCE on ``{options.scan_enable}`` or behind its buffers. The clock tree is every buffer, "
    f"inverter and mux between the clock ports ({clock_list}) and the clock pins. Hold cells are the delay cells "
    f"and the hold buffers of ``repair_timing -hold``. Repair buffers are those of the resizer and of the flow's "
    f"own steps (input, output, fanout, wire, place and others), while synthesis buffers count as logic."
)
if signoff is not None:
    intro += f" The total of {number(cell_area, 2)} um2 is sign-off's {number(signoff)} um2."
lines += [intro, ""]
rows = [[name, number(class_sum[name][0]), number(class_sum[name][1], 1),
         f"{100 * class_sum[name][1] / cell_area:.1f}"] for name in CLASSES]
rows.append(["total", number(cells), number(cell_area, 1), "100.0"])
rows += [[f"{name} (not counted)", number(class_sum[name][0]), number(class_sum[name][1], 1), ""]
         for name in EXCLUDED]
lines += table("Cell classes", ["Class", "Cells", "Area (um2)", "Share (%)"], rows)

attribution = (
    "A register, clock gate or macro belongs to the unit in its name, which is its first instance below any "
    f"generate blocks. A register of no unit is counted in ``{options.level}``, or in the row of its generate block. "
    "Every other cell, clock tree and hold cells included, goes to the unit with the most registers, clock gates "
    "and macro inputs among those that its output reaches through combinational cells (output ports count as "
    f"``{options.level}``). An antenna diode goes with the net it sits on, and spare cells have a row of their own. "
    "Note that synthesis names a register that drives a unit's output after the net outside the unit, so such "
    "registers, with the logic that feeds them, are counted in the row of that net."
)
if unreached:
    attribution += f" {unreached} cells reach no endpoint and take the unit of their own name."
lines += [attribution, ""]
order = sorted(unit_sum, key=lambda unit: (unit != options.level, unit == "spare cells", unit))
if "spare cells" not in order:
    order.append("spare cells")
    unit_sum["spare cells"] = [0, 0, 0.0, 0, 0.0]
rows = [[f"``{unit}``" if unit != "spare cells" else unit, number(row[0]), number(row[1]), number(row[2], 1),
         number(row[4], 1) if row[3] else ""] for unit, row in ((unit, unit_sum[unit]) for unit in order)]
rows.append(["total", number(sum(row[0] for row in unit_sum.values())), number(cells), number(cell_area, 1),
             number(class_sum["macros"][1], 1)])
lines += table("Units", ["Unit", "Registers", "Cells", "Cell area (um2)", "Macro area (um2)"], rows)

pins = sum(row["sg13g2_tiehi"] + row["sg13g2_tielo"] for row in tied.values())
lines += [
    f"{number(sum(ties.values()))} tie cells ({number(ties['sg13g2_tiehi'])} tiehi, {number(ties['sg13g2_tielo'])} "
    f"tielo) hold {number(pins)} pins, at most {largest} a cell.",
    "",
]
rows = [[sram_label(name, row["ports"]), number(row["sg13g2_tiehi"]), number(row["sg13g2_tielo"])]
        for name, row in sorted(tied.items(), key=lambda item: (-item[1]["sg13g2_tiehi"] - item[1]["sg13g2_tielo"], item[0]))]
lines += table("Tied pins", ["Pin", "tiehi", "tielo"], rows)

os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
if options.cells:
    with open(options.cells, "w") as handle:
        for inst in insts:
            handle.write(f"{inst.getName()}\t{inst.getMaster().getName()}\t{class_of[inst.getId()]}\t"
                         f"{unit_of.get(inst.getId(), '')}\n")
with open(options.out + ".tmp", "w") as handle:
    handle.write("\n".join(lines).rstrip() + "\n")
os.replace(options.out + ".tmp", options.out)
print(f"{options.level}: {number(cells)} cells, {number(cell_area, 4)} um2, {number(sum(ties.values()))} tie cells, "
      f"{unreached} unreached")
