import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
halo_um = float(os.environ["PART_HALO"])
derand_master = os.environ["PART_DERAND_MACRO"]
template_master = os.environ["PART_TEMPLATE_MACRO"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_1_floorplan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
pitch_x = round(float(os.environ["TRACK_X"]) * dbu)
pitch_y = round(float(os.environ["TRACK_Y"]) * dbu)
halo = round(halo_um * dbu)
core = block.getCoreArea()


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


def down(value, pitch):
    return value // pitch * pitch


def up(value, pitch):
    return -(-value // pitch) * pitch


def by_master(name, count):
    found = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == name),
                   key=lambda inst: inst.getName())
    if len(found) != count:
        fail(f"{len(found)} instances of {name}, {count} expected")
    return found


def lane_of(inst):
    match = re.search(r"(\d+)", inst.getName())
    if not match:
        fail(f"no lane number in {inst.getName()}")
    return int(match.group(1))


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    inst.setHalo(halo, halo, halo, halo, False)
    box = inst.getBBox()
    print(f"{inst.getName()} {inst.getMaster().getName()} {orient} "
          f"({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) ({box.xMax() / dbu:.3f}, {box.yMax() / dbu:.3f})")


# derandomizer at the east corners, pins facing the band between them
north, south = by_master(derand_master, 2)
width = north.getMaster().getWidth()
height = north.getMaster().getHeight()
derand_x = down(core.xMax() - width, pitch_x)
place(north, derand_x, down(core.yMax() - height, pitch_y), "R0")
place(south, derand_x, up(core.yMin(), pitch_y), "MX")

# template memories along the north edge of the west part, one over each lane
templates = by_master(template_master, 2)
lanes = sorted(lane_of(inst) for inst in templates)
if lanes != [0, 1]:
    fail(f"template lanes {lanes}, 0 and 1 expected")
# The west part is narrower than two macros with their halos, so the outer macros stand flush with
# the core's west edge and with the derandomizer's halo, and the halos between them overlap.
west_end = derand_x - halo
template_width = templates[0].getMaster().getWidth()
first_x = up(core.xMin(), pitch_x)
last_x = down(west_end - template_width, pitch_x)
# NWell and Metal3 of the macros reach their boundary, so they stand at least 5 um apart
template_gap = 5 * dbu
if last_x < first_x + template_width + template_gap:
    fail(f"the west part ({(west_end - core.xMin()) / dbu:.2f} um) is too narrow for two template macros")
for inst in templates:
    lane = lane_of(inst)
    master = inst.getMaster()
    x = first_x + (last_x - first_x) * lane // (len(templates) - 1)
    place(inst, down(x, pitch_x), down(core.yMax() - master.getHeight(), pitch_y), "R0")

# rows under macros and halos; the short stubs left beside a halo are removed too, because no
# pair of supply straps at their pitch can cross them
design.evalTclString(f"cut_rows -halo_width_x {halo_um} -halo_width_y {halo_um}")
for row in list(block.getRows()):
    if row.getBBox().dx() < halo:
        odb.dbRow.destroy(row)

# the flops that capture the SRAMs' read data are put in front of their pins and held there
# through global placement, because the read path leaves little time for wire and the placer
# would otherwise draw them towards the output ports
rows = {}
for row in block.getRows():
    rows.setdefault(row.getBBox().yMin(), []).append(row)
row_height = block.getRows()[0].getSite().getHeight()
site = block.getRows()[0].getSite().getWidth()
occupied = {}


def free_row(y, step, left, right):
    while y in rows:
        inside = any(left >= row.getBBox().xMin() and right <= row.getBBox().xMax() for row in rows[y])
        clear = not any(left < end and start < right for start, end in occupied.get(y, []))
        if inside and clear:
            return y
        y += step
    return None


captured = 0
for inst in [north, south, *templates]:
    box = inst.getBBox()
    outputs = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isOutputSignal() or net is None:
            continue
        loads = [load for load in net.getITerms() if load.isInputSignal()]
        if len(loads) == 1 and loads[0].getMTerm().getName() == "D":
            outputs.append((iterm.getBBox(), loads[0].getInst()))
    for pin, flop in sorted(outputs, key=lambda item: item[0].xMin()):
        flop_width = flop.getMaster().getWidth()
        left = (pin.xMin() + pin.xMax()) // 2 - flop_width // 2
        left = min(max(left, core.xMin()), core.xMax() - flop_width)
        left = core.xMin() + (left - core.xMin()) // site * site
        right = left + flop_width
        if pin.yMin() - box.yMin() < box.yMax() - pin.yMax():
            y = core.yMin() + (box.yMin() - halo - core.yMin()) // row_height * row_height - row_height
            y = free_row(y, -row_height, left, right)
        else:
            y = core.yMin() + up(box.yMax() + halo - core.yMin(), row_height)
            y = free_row(y, row_height, left, right)
        if y is None:
            continue
        occupied.setdefault(y, []).append((left, right))
        flop.setOrient(rows[y][0].getOrient())
        flop.setLocation(left, y)
        flop.setPlacementStatus("FIRM")
        captured += 1
print(f"read data flops placed at their SRAM pins: {captured}")

design.writeDb(f"{build}/2_2_macros.odb")
