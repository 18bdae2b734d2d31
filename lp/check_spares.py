"""Spare cell check of a placed or routed layout (DEF).

We find the spare groups by their spare_<row>_<column>_<kind> names, work out
from the DEF's rows which grid cells must hold one, and check each group's
cells, their tie-offs and open outputs, the spare share and the distance
from every standard cell to the nearest group.

    python3 lp/check_spares.py --def FILE --lef FILE... [--columns 7 --rows 14
        --least-fill 0.2 --distance 20 --share 0.8 1.6]
"""
import argparse
import re
import sys

KINDS = {
    "tie": r"TIE(LO|HI)x1_",
    "nand2": r"NAND2x\d+_",
    "nor2": r"NOR2x\d+_",
    "inv": r"INVx\d+_",
    "buf": r"BUFx\d+f?_",
    "aoi22": r"AOI22x\d+_",
    "oai22": r"OAI22x\d+_",
    "ao22": r"AO22x\d+_",
    "flop": r"SDFHx\d+_",
}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9]+)$")


def parse_lef(paths):
    """Cell sizes, pin directions, site sizes in microns, and the block cells."""
    sizes, pins, sites, blocks = {}, {}, {}, set()
    for path in paths:
        macro = site = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pins[words[1]] = words[1], {}
            elif words[0] == "SITE" and macro is None:
                site = words[1]
            elif words[0] == "CLASS" and macro is not None and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if macro is not None:
                    sizes[macro] = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                pins[macro][pin] = words[1]
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
                pin = None
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                elif words[1] == site:
                    site = None
    return sizes, pins, sites, blocks


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit("SPARES FAIL: no %s section in the DEF" % name)
    return match.group(1)


def parse_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        sys.exit("SPARES FAIL: no UNITS in the DEF")
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, _ = match.groups()
        if int(count_y) != 1:
            sys.exit("SPARES FAIL: row with %s sites in y is not handled" % count_y)
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))
    if not rows:
        sys.exit("SPARES FAIL: no rows in the DEF")

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit("SPARES FAIL: unparsed component statement: %s" % statement.strip()[:80])
        name, master = words[1], words[2]
        status = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                status = (word, int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        components[name] = (master, status)

    pin_nets = {}
    net_pins = {}
    for statement in section(text, "NETS").split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit("SPARES FAIL: unparsed net statement: %s" % statement.strip()[:80])
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                sys.exit("SPARES FAIL: unparsed connection on net %s" % name)
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        net_pins[name] = connections
        for connection in connections:
            pin_nets[connection] = name
    return scale, rows, components, net_pins, pin_nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--columns", type=int, default=7)
    parser.add_argument("--rows", type=int, default=14)
    parser.add_argument("--least-fill", type=float, default=0.2)
    parser.add_argument("--distance", type=float, default=20.0)
    parser.add_argument("--share", type=float, nargs=2, default=(0.8, 1.6))
    options = parser.parse_args()

    sizes, directions, sites, blocks = parse_lef(options.lef)
    _, rows, components, net_pins, pin_nets = parse_def(options.def_file)
    faults = []

    def fault(text):
        if len(faults) < 20:
            print("FAULT " + text)
        faults.append(text)

    # Grid cells that must hold a group, from the rows' area in each
    row_boxes = []
    for site, x, y, width in rows:
        if site not in sites:
            sys.exit("SPARES FAIL: site %s is in no LEF" % site)
        row_boxes.append((x, y, x + width, y + sites[site][1]))
    core_x0 = min(box[0] for box in row_boxes)
    core_y0 = min(box[1] for box in row_boxes)
    core_x1 = max(box[2] for box in row_boxes)
    core_y1 = max(box[3] for box in row_boxes)
    pitch_x = (core_x1 - core_x0) / options.columns
    pitch_y = (core_y1 - core_y0) / options.rows
    expected = {}
    for grid_row in range(options.rows):
        for column in range(options.columns):
            x0 = core_x0 + column * pitch_x
            y0 = core_y0 + grid_row * pitch_y
            x1, y1 = x0 + pitch_x, y0 + pitch_y
            area = 0.0
            for rx0, ry0, rx1, ry1 in row_boxes:
                if ry0 < y0 - 1e-6 or ry1 > y1 + 1e-6:
                    continue
                overlap = min(rx1, x1) - max(rx0, x0)
                if overlap > 0:
                    area += overlap * (ry1 - ry0)
            if area >= options.least_fill * pitch_x * pitch_y:
                expected[(grid_row, column)] = (x0, y0, x1, y1)

    # Groups by name
    groups = {}
    for name, (master, status) in components.items():
        match = SPARE.match(name)
        if not match:
            if name.startswith("spare_"):
                fault("%s is not named spare_<row>_<column>_<kind>" % name)
            continue
        key = (int(match.group(1)), int(match.group(2)))
        groups.setdefault(key, {})[match.group(3)] = name

    for key in sorted(set(expected) - set(groups)):
        fault("grid cell %d_%d has no spare group" % key)
    for key in sorted(set(groups) - set(expected)):
        fault("spare group %d_%d stands in a grid cell that should hold none" % key)

    # Cells, ties and outputs of each group
    centers = []
    kind_counts = dict.fromkeys(KINDS, 0)
    for key, members in sorted(groups.items()):
        prefix = "spare_%d_%d" % key
        missing = sorted(set(KINDS) - set(members))
        extra = sorted(set(members) - set(KINDS))
        if missing or extra:
            fault("%s lacks %s and has %s" % (prefix, ",".join(missing) or "nothing", ",".join(extra) or "nothing more"))
        box = None
        for kind, name in members.items():
            master, status = components[name]
            if kind in KINDS and not re.match(KINDS[kind], master):
                fault("%s is a %s, not a %s cell" % (name, master, kind))
            if kind in kind_counts:
                kind_counts[kind] += 1
            if status is None:
                fault("%s is not placed" % name)
                continue
            if master not in sizes:
                sys.exit("SPARES FAIL: cell %s is in no LEF" % master)
            x, y = status[1], status[2]
            width, height = sizes[master]
            cell_box = (x, y, x + width, y + height)
            box = cell_box if box is None else (min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height))
            for pin, direction in directions[master].items():
                net = pin_nets.get((name, pin))
                if kind == "tie":
                    continue
                if direction == "INPUT":
                    if net is None:
                        fault("%s/%s is open" % (name, pin))
                        continue
                    drivers = [inst for inst, driver_pin in net_pins[net]
                               if inst in components and re.match(r"TIE(LO|HI)", components[inst][0])
                               and directions[components[inst][0]].get(driver_pin) == "OUTPUT"]
                    if not drivers:
                        fault("%s/%s is on net %s, which no tie cell drives" % (name, pin, net))
                elif net is not None and len(net_pins[net]) > 1:
                    fault("%s/%s drives net %s" % (name, pin, net))
        if box is None:
            continue
        if key in expected:
            x0, y0, x1, y1 = expected[key]
            if box[0] < x0 - 1e-6 or box[1] < y0 - 1e-6 or box[2] > x1 + 1e-6 or box[3] > y1 + 1e-6:
                fault("%s lies outside its grid cell" % prefix)
        centers.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))

    # Share of the placed standard cells, ties excluded from the spares
    standard = []
    spare_cells = 0
    for name, (master, status) in components.items():
        if status is None or PHYSICAL.match(master) or master not in sizes or master in blocks:
            continue
        if SPARE.match(name):
            if not name.endswith("_tie"):
                spare_cells += 1
            continue
        standard.append((name, master, status))
    total = len(standard) + spare_cells + kind_counts["tie"]
    share = 100.0 * spare_cells / total if total else 0.0
    if not options.share[0] <= share <= options.share[1]:
        fault("spare share %.2f%% is outside %.1f%% to %.1f%%" % (share, options.share[0], options.share[1]))

    # Manhattan distance from each standard cell's centre to the nearest group's centre
    largest, largest_cell = 0.0, "none"
    if not centers:
        fault("no spare groups")
    else:
        for name, master, (_, x, y) in standard:
            width, height = sizes[master]
            cx, cy = x + width / 2, y + height / 2
            nearest = min(abs(cx - gx) + abs(cy - gy) for gx, gy in centers)
            if nearest > largest:
                largest, largest_cell = nearest, name
        if largest > options.distance:
            fault("%s is %.2f um from the nearest spare group, over %.1f um" % (largest_cell, largest, options.distance))

    counts = " ".join("%s %d" % (kind, count) for kind, count in kind_counts.items())
    summary = "%d groups of %d grid cells (%s), %d spare cells in %d standard cells (%.2f%%), largest distance %.2f um at %s" % (
        len(groups), len(expected), counts, spare_cells, total, share, largest, largest_cell)
    if faults:
        print("SPARES FAIL: %d faults; %s" % (len(faults), summary))
        sys.exit(1)
    print("SPARES PASS: " + summary)


if __name__ == "__main__":
    main()
