import argparse
import re
import sys

# lengths in database units (nm), so that the site and row grids come out exact
DBU = 1000

# partition
PART_HEIGHT = 800 * DBU
PART_HALO = 20 * DBU
PART_PIN_BAND = (240 * DBU, 500 * DBU)
PART_INSET_SITES = 5
PART_UTILIZATION = 0.54
# Space between the two template macros. Their NWell and Metal3 shapes reach their boundary, and
# NWells of one net need 0.62 um apart, so they never stand closer than this.
PART_TEMPLATE_GAP = 5 * DBU

# top
TOP_EDGE = 30 * DBU
TOP_INSET = 10 * DBU
TOP_CHANNEL = 40 * DBU
TOP_PIN_COLUMN = 160 * DBU
TOP_NOTCH_CHANNEL = 60 * DBU
TOP_FIFO_Y = (850 * DBU, 1350 * DBU)
# link pins centred this far east of the notch's west edge, over the merge band's east part
TOP_LINK_OFFSET = 510 * DBU
# track count cut across the pin column
TOP_COLUMN_CUT_Y = 600 * DBU
TOP_TM2_PITCH = 84 * DBU
TOP_UTILIZATION = 0.50

TOLERANCE = 0.005
# the floorplan check draws each halo 10 nm short
KEEPOUT_MARGIN = 10


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


def down(value, pitch):
    return value // pitch * pitch


def up(value, pitch):
    return -(-value // pitch) * pitch


def um(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


def decimal(value):
    text = f"{value / DBU:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def cell_area(report, given, name):
    if given is not None:
        return given, "given on the command line"
    if report is None:
        fail(f"no cell area for {name}: give --{name}-report or --{name}-area")
    try:
        lines = open(report).read().splitlines()
    except OSError as error:
        fail(f"cannot read {report}: {error}")
    fields = {}
    for number, line in enumerate(lines, 1):
        words = line.split(None, 1)
        if len(words) == 1:
            fail(f"{report}:{number}: unparsed line {line!r}")
        if words:
            fields[words[0]] = words[1].strip()
    if "cell_area_um2" not in fields:
        fail(f"no cell_area_um2 in {report}")
    try:
        area = float(fields["cell_area_um2"])
    except ValueError:
        fail(f"{report}: cell_area_um2 {fields['cell_area_um2']!r} is not a number")
    if not area > 0:
        fail(f"{report}: cell_area_um2 {area} is not positive")
    return area, "read from the floorplan reports"


def lef_size(path, kind, name=r"\S+"):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"^\s*" + kind + r"\s+(" + name + r")\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
    if not match:
        fail(f"no {kind} size in {path}")
    return round(float(match.group(2)) * DBU), round(float(match.group(3)) * DBU)


# width, pitch, offset and spacing of a core grid stripe, each a number or a variable set to one
def stripe(path, layer, names):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"add_pdn_stripe -grid core -layer " + layer +
                      r" -width (\S+) -pitch (\S+) -offset (\S+) -spacing (\S+)", text)
    if not match:
        fail(f"no {layer} stripe of the core grid in {path}")
    values = dict(zip(("width", "pitch", "offset", "spacing"), match.groups()))
    found = []
    for name in names:
        value = values[name]
        if value.startswith("$"):
            setting = re.search(r"^set " + re.escape(value[1:]) + r" ([\d.]+)$", text, re.M)
            if not setting:
                fail(f"no number for {value} of the {layer} stripe in {path}")
            value = setting.group(1)
        try:
            found.append(round(float(value) * DBU))
        except ValueError:
            fail(f"{layer} stripe {name} {value} in {path} is not a number")
    return found


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= x0 and x1 <= box[2])
        covered, upper = 0, None
        for y0, y1 in spans:
            if upper is None or y0 > upper:
                covered += y1 - y0
                upper = y1
            elif y1 > upper:
                covered += y1 - upper
                upper = y1
        total += (x1 - x0) * covered
    return total


def area_um2(value):
    return value / DBU / DBU


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def box_area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def polygon_area(points):
    total = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) // 2


# partition: core, macros and placement region as the floorplan stage, flow/part/macros.py and
# flow/check_floorplan.py make and measure them
def partition(width, site, row, tracks, derand, template):
    inset = PART_INSET_SITES * site
    core = (inset, 0, inset + down(width - 2 * inset, site), down(PART_HEIGHT, row))
    track_x, track_y = tracks
    derand_x = down(core[2] - derand[0], track_x)
    macros = [(derand_x, down(core[3] - derand[1], track_y)), (derand_x, up(core[1], track_y))]
    macros = [(x, y, x + derand[0], y + derand[1]) for x, y in macros]
    template_y = down(core[3] - template[1], track_y)
    first_x = up(core[0], track_x)
    last_x = down(derand_x - PART_HALO - template[0], track_x)
    if first_x + template[0] + PART_TEMPLATE_GAP > last_x:
        return None
    macros += [(x, template_y, x + template[0], template_y + template[1]) for x in (first_x, last_x)]
    reach = PART_HALO - KEEPOUT_MARGIN
    keepouts = [clip((x0 - reach, y0 - reach, x1 + reach, y1 + reach), core) for x0, y0, x1, y1 in macros]
    region = box_area(core) - union_area([box for box in keepouts if box_area(box) > 0])
    return {"width": width, "core": core, "macros": macros, "region": region}


# top: the L of partitions, pin column, merge band and notch, from the partition's width and the
# notch's lower core edge; the core is measured as the rows cover it
def top(part_width, notch_core, site, row, fifo_width):
    east = TOP_EDGE + 2 * part_width + TOP_PIN_COLUMN
    north = TOP_EDGE + 3 * PART_HEIGHT + 2 * TOP_CHANNEL
    notch_x = TOP_EDGE + part_width + TOP_NOTCH_CHANNEL
    notch_y = notch_core + TOP_INSET
    column = (TOP_EDGE + part_width, TOP_EDGE + part_width + TOP_PIN_COLUMN)
    parts = {f"u_part{2 - i}": (TOP_EDGE, TOP_EDGE + i * (PART_HEIGHT + TOP_CHANNEL)) for i in range(3)}
    parts["u_part3"] = (column[1], TOP_EDGE)
    fifo = (east - fifo_width, TOP_FIFO_Y[0], east, TOP_FIFO_Y[1])

    rows = (up(TOP_EDGE, site), up(TOP_INSET, row), down(east, site), down(north, row))
    notch_rows = (down(notch_x - TOP_INSET, site), up(notch_core, row))
    core_points = [(rows[0], rows[1]), (rows[2], rows[1]), (rows[2], notch_rows[1]), (notch_rows[0], notch_rows[1]),
                   (notch_rows[0], rows[3]), (rows[0], rows[3])]

    # Soft blockages: the channels between the partitions, the notch channel, and the strips under
    # the south partitions, which hold port buffers only. Logic placed under u_part3 overflowed the
    # strip's few horizontal tracks at global route.
    channels = [(TOP_EDGE, y - TOP_CHANNEL, column[0], y) for y in (parts["u_part1"][1], parts["u_part0"][1])]
    channels += [(column[0], notch_y - 2 * TOP_INSET, notch_x - TOP_INSET, north),
                 (TOP_EDGE, TOP_INSET, column[0], TOP_EDGE), (column[1], TOP_INSET, east, TOP_EDGE)]
    return {"east": east, "north": north, "notch": (notch_x, notch_y), "notch_core": notch_core,
            "column": column, "parts": parts, "fifo": fifo, "channels": channels,
            "rows": rows, "core_points": core_points}


def top_region(plan, part_width, fifo_macro):
    limit = plan["rows"]
    blocks = [(x, y, x + part_width, y + PART_HEIGHT) for x, y in plan["parts"].values()]
    fifo = plan["fifo"]
    gap = (fifo[3] - fifo[1]) - 2 * fifo_macro[1]
    blocks += [(fifo[0], fifo[1], fifo[0] + fifo_macro[0], fifo[1] + fifo_macro[1]),
               (fifo[0], fifo[1] + fifo_macro[1] + gap, fifo[0] + fifo_macro[0], fifo[3])]
    free = polygon_area(plan["core_points"]) - sum(box_area(clip(box, limit)) for box in blocks)
    return free - sum(box_area(clip(box, limit)) for box in plan["channels"])


# supply straps as pdngen lays them: each pair led by the ground net, the first centred at the
# grid's offset from the core's lower edge, none centred beyond the core or reaching out of the die
def straps(core_low, core_high, die_low, die_high, width, pitch, offset, spacing):
    found = []
    position = core_low + offset
    while position <= core_high:
        centre = position
        for net in ("VSS", "VDD"):
            if centre - width // 2 >= core_high or centre > core_high:
                return found
            if die_low <= centre - width // 2 and centre - width // 2 + width <= die_high:
                found.append((net, centre))
            centre += width + spacing
        position += pitch
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part-report")
    parser.add_argument("--top-report")
    parser.add_argument("--part-area", type=float)
    parser.add_argument("--top-area", type=float)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--tracks", required=True, help="signal track pitches, x and y in um")
    parser.add_argument("--derand-lef", required=True)
    parser.add_argument("--template-lef", required=True)
    parser.add_argument("--fifo-lef", required=True)
    parser.add_argument("--part-pdn", default="flow/part/pdn.tcl")
    parser.add_argument("--top-pdn", default="flow/top/pdn.tcl")
    parser.add_argument("--mk", default="flow/outline.mk")
    parser.add_argument("--part-sources", default="signoff/fex_part.sources.toml")
    parser.add_argument("--top-sources", default="signoff/fex_top.sources.toml")
    options = parser.parse_args()

    part_cells, part_origin = cell_area(options.part_report, options.part_area, "part")
    top_cells, top_origin = cell_area(options.top_report, options.top_area, "top")
    site = lef_size(options.cell_lef, "SITE", "CoreSite")
    derand = lef_size(options.derand_lef, "MACRO")
    template = lef_size(options.template_lef, "MACRO")
    fifo_macro = lef_size(options.fifo_lef, "MACRO")
    site_width, row_height = site
    try:
        tracks = tuple(round(float(value) * DBU) for value in options.tracks.split())
    except ValueError:
        fail(f"track pitches {options.tracks!r} are not numbers")
    if len(tracks) != 2:
        fail(f"track pitches {options.tracks!r} are not x and y")
    fifo_width = up(fifo_macro[0], DBU)

    # partition widths in whole sites within half a point of the target, the nearest first
    widths = []
    sites = 2 * PART_INSET_SITES + 1
    while sites * site_width <= 10 * PART_HEIGHT:
        plan = partition(sites * site_width, site_width, row_height, tracks, derand, template)
        sites += 1
        if plan is None:
            if widths:
                break
            continue
        utilization = part_cells / area_um2(plan["region"])
        widths.append((abs(utilization - PART_UTILIZATION), utilization, plan))
        if utilization < PART_UTILIZATION - 2 * TOLERANCE:
            break
    if not widths:
        fail(f"no partition width up to {um(10 * PART_HEIGHT)} um holds the macros")
    widths.sort(key=lambda item: item[0])
    if widths[0][0] > TOLERANCE:
        narrowest = min(plan["width"] for _, _, plan in widths)
        limit = ", the narrowest that holds the template macros" if widths[0][2]["width"] == narrowest else ""
        fail(f"no partition width gives {100 * PART_UTILIZATION:.0f} % within half a point with "
             f"{part_cells:.0f} um2: {100 * widths[0][1]:.2f} % at {um(widths[0][2]['width'])} um{limit}")

    # TopMetal2 pairs of the top, one pair centred in each channel between stacked partitions
    tm2_width, tm2_spacing = stripe(options.top_pdn, "TopMetal2", ("width", "spacing"))
    pair = 2 * tm2_width + tm2_spacing
    tm2_first = TOP_EDGE + PART_HEIGHT + (TOP_CHANNEL - pair) // 2
    if (PART_HEIGHT + TOP_CHANNEL) % TOP_TM2_PITCH or pair > TOP_CHANNEL:
        fail(f"TopMetal2 pairs on a {um(TOP_TM2_PITCH)} um pitch do not repeat in every channel")

    # Notch edge on the row grid, between two TopMetal2 pairs, above the output FIFO. Its steps are
    # coarse and the pairs leave a window of a dozen rows, so where the nearest partition width
    # leaves the top outside its target, the next width is tried.
    def notch(width):
        best = None
        first_row = up(TOP_FIFO_Y[1] + TOP_INSET, row_height) // row_height
        last_row = down(TOP_EDGE + 2 * (PART_HEIGHT + TOP_CHANNEL), row_height) // row_height
        for index in range(first_row, last_row + 1):
            plan = top(width, index * row_height, site_width, row_height, fifo_width)
            core_low, core_high = plan["rows"][1], plan["rows"][3]
            offset = (tm2_first - core_low) % TOP_TM2_PITCH + tm2_width // 2
            lines = straps(core_low, core_high, 0, plan["north"] + TOP_EDGE, tm2_width, TOP_TM2_PITCH, offset,
                           tm2_spacing)
            if any(centre + tm2_width // 2 > plan["notch_core"] and centre - tm2_width // 2 < plan["notch"][1]
                   for _, centre in lines):
                continue
            utilization = top_cells / area_um2(top_region(plan, width, fifo_macro))
            if best is None or abs(utilization - TOP_UTILIZATION) < abs(best[0] - TOP_UTILIZATION):
                best = (utilization, plan, lines)
        return best

    tried = []
    chosen = None
    for deviation, part_utilization, part in widths:
        if deviation > TOLERANCE:
            break
        found = notch(part["width"])
        if found is None:
            fail("no notch edge clears the TopMetal2 pairs")
        tried.append((part, found))
        if abs(found[0] - TOP_UTILIZATION) <= TOLERANCE:
            chosen = (part_utilization, part, found)
            break
    if chosen is None:
        part, found = tried[0]
        fail(f"no notch edge gives {100 * TOP_UTILIZATION:.0f} % within half a point with {top_cells:.0f} um2: "
             f"{100 * found[0]:.2f} % at y {um(found[1]['notch'][1])} um with the partition {um(part['width'])} um wide")
    part_utilization, part, (top_utilization, plan, lines) = chosen
    width = part["width"]

    # partition feed: where the pairs cross the partition's TopMetal1 straps, the same in every partition
    tm1 = stripe(options.part_pdn, "TopMetal1", ("width", "pitch", "offset", "spacing"))
    core = part["core"]
    tm1_straps = straps(core[0], core[2], 0, width, *tm1)
    crossings = set()
    for name, (_, y) in plan["parts"].items():
        crossing = frozenset((net, centre - y) for net, centre in lines
                             if y <= centre - tm2_width // 2 and centre + tm2_width // 2 <= y + PART_HEIGHT)
        crossings.add(crossing)
    if len(crossings) != 1 or not next(iter(crossings)):
        fail("the TopMetal2 pairs cross the partitions at different heights")
    crossing = sorted(next(iter(crossings)), key=lambda item: item[1])

    # make include
    column = plan["column"]
    notch_x, notch_y = plan["notch"]
    east = plan["east"]
    north = plan["north"]
    die_east = east + TOP_EDGE
    notch_core = plan["notch_core"]
    parts = plan["parts"]
    fifo = plan["fifo"]
    top_region_um2 = top_cells / top_utilization
    part_region_um2 = part_cells / part_utilization
    settings = [
        ("PART_DIE", [0, 0, width, PART_HEIGHT]),
        ("PART_HALO", [PART_HALO]),
        ("PART_PIN_BAND", list(PART_PIN_BAND)),
        ("TOP_DIE", [0, 0, die_east, 0, die_east, notch_y, notch_x, notch_y, notch_x, north + TOP_EDGE, 0,
                     north + TOP_EDGE]),
        ("TOP_CORE", [TOP_EDGE, TOP_INSET, east, TOP_INSET, east, notch_core, notch_x - TOP_INSET, notch_core,
                      notch_x - TOP_INSET, north, TOP_EDGE, north]),
        ("TOP_NOTCH_KEEPOUT", [notch_x - TOP_INSET, notch_core, east, north]),
        ("TOP_PARTS", [item for name in ("u_part0", "u_part1", "u_part2", "u_part3")
                       for item in (name, *parts[name], "MY" if name == "u_part3" else "R0")]),
        ("TOP_CHANNEL", [TOP_CHANNEL]),
        ("TOP_PIN_COLUMN", list(column)),
        ("TOP_FIFO", list(fifo)),
        ("TOP_LINK_PINS", [notch_x + TOP_LINK_OFFSET, notch_y]),
        ("TOP_CHANNELS", [value for box in plan["channels"] for value in box]),
        ("TOP_TM2_PITCH", [TOP_TM2_PITCH]),
        ("TOP_TM2_FIRST", [tm2_first]),
        ("TOP_CLOCK_HUB", [(column[0] + column[1]) // 2, parts["u_part1"][1]]),
        ("TOP_CLOCK_SPLIT", [TOP_EDGE + PART_HEIGHT]),
        ("TOP_ROUTE_CUTS", ["notch_channel", column[0], notch_x, parts["u_part0"][1] - TOP_CHANNEL // 2,
                            "pin_column", column[0], column[1], TOP_COLUMN_CUT_Y]),
    ]
    if part_origin == top_origin:
        origin = f"cell_area_um2 {part_cells:.0f} (fex_part) and {top_cells:.0f} (fex_top), {part_origin}"
    else:
        origin = f"cell_area_um2 {part_cells:.0f} (fex_part, {part_origin}) and {top_cells:.0f} (fex_top, {top_origin})"
    with open(options.mk, "w") as out:
        out.write(f"# generated by flow/outline.py from {origin}\n")
        out.write(f"# fex_part {um(width)} x {um(PART_HEIGHT)} um, placement region {part_region_um2:,.0f} um2, "
                  f"starting utilization {100 * part_utilization:.2f} %\n")
        out.write(f"# fex_top {um(die_east)} x {um(north + TOP_EDGE)} um, placement region {top_region_um2:,.0f} um2, "
                  f"starting utilization {100 * top_utilization:.2f} %\n")
        for name, values in settings:
            text = " ".join(value if isinstance(value, str) else um(value) for value in values)
            out.write(f"{name} := {text}\n")

    # feed points
    def sources(path, layer, points, note):
        with open(path, "w") as out:
            out.write(f"# generated by flow/outline.py from {origin}\n")
            out.write(f"# {note}\n")
            out.write("[power]\n")
            for net in ("VDD", "VSS"):
                items = [f'["{layer}", {decimal(x)}, {decimal(y)}]' for name, x, y in points if name == net]
                rows = [", ".join(items[i:i + 6]) for i in range(0, len(items), 6)]
                out.write(f"sources.{net} = [\n  " + ",\n  ".join(rows) + "\n]\n")

    part_points = [(net, x, y) for net, x in tm1_straps for crossing_net, y in crossing if crossing_net == net]
    top_points = [(net, DBU, y) for net, y in lines]
    sources(options.part_sources, "TopMetal1", part_points,
            f"where the top's TopMetal2 straps cross the partition's {len(tm1_straps)} TopMetal1 straps, "
            f"{len(crossing) // 2} on each, in the partition's frame")
    sources(options.top_sources, "TopMetal2", top_points,
            f"west ends of the {len(lines)} TopMetal2 straps, on the edge that faces the pad ring; the east "
            f"ends lie against the serializer or beside it and are left unfed")

    print(f"fex_part {um(width)} x {um(PART_HEIGHT)} um, region {part_region_um2:.0f} um2, "
          f"utilization {100 * part_utilization:.2f} %")
    print(f"fex_top {um(die_east)} x {um(north + TOP_EDGE)} um, notch from ({um(notch_x)}, {um(notch_y)}), "
          f"region {top_region_um2:.0f} um2, utilization {100 * top_utilization:.2f} %")
    print(f"feed points: fex_part {len(part_points)}, fex_top {len(top_points)}")


main()
