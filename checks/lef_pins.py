"""Pins and outline of a block abstract against a reference abstract of the
same cell (make REVISION=lp check-handoff-lef-lp), or of a resized
derivative of that cell (make REVISION=compact check-handoff-lef-compact).

    python3 checks/lef_pins.py REFERENCE_LEF LEF
    python3 checks/lef_pins.py --resized CELL REFERENCE_LEF LEF

A block laid out anew gets new obstructions, so its LEF cannot equal the
released one byte for byte, but a drop-in replacement must keep everything
that the chip's floorplan and routing rest on. We compare the header
statements (VERSION, BUSBITCHARS, DIVIDERCHAR, UNITS), the MACRO name and
its CLASS, FOREIGN, ORIGIN, SIZE, SYMMETRY and SITE statements, and every
PIN: the same names in the same order, the same DIRECTION, USE and SHAPE,
and in each PORT the same layers with the same RECT and POLYGON shapes in
the same order, coordinates compared as exact decimals. The OBS section is
read but not compared.

A resized derivative (--resized) is no drop-in replacement: it has its own
cell name and outline, and its pins sit elsewhere along the edges. It must
still abut itself in a row as the reference does. The MACRO must be CELL,
FOREIGN must name CELL with the reference's other values, and the SIZE may
differ; the header, the other MACRO statements, the pin names and their
order, DIRECTION, USE and SHAPE are compared as above. Each signal pin must
have the reference's layers and shapes, moved as a whole, and lie on the
same side of the die at the same distance from that edge. On each side, the
signal pins of one layer must stand along the edge in the reference's order,
and the pins of the north and south edges must keep the reference's
spacing, all moved along the edge by one offset. Each east pin must
sit exactly at the offset of its west partner, the west pin that has the
same height, layers and shapes in the reference: the same y, and as far
inside the east edge as the partner is inside the west edge. Supply pins
keep their layers, and every pin shape must lie inside the die.

The LEF is read one statement a line, as the layout tool writes it. A line
that is none of the statements above, a second MACRO or a section that is
not closed is a FAULT, as is any difference. Prints one FAULT line for each
finding and exits with 1 if there was any, else one PASS line with the
counts.
"""
import re
import sys
from decimal import Decimal, InvalidOperation

# Statements of the MACRO that are compared, and those that are read and left
MACRO_COMPARED = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
HEADER_COMPARED = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")
PIN_COMPARED = ("DIRECTION", "USE", "SHAPE")


class LefError(Exception):
    """A LEF that cannot be read statement by statement."""


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.statements = {}
        # One list of (layer statement, shapes) per PORT
        self.ports = []

    def shape_count(self):
        return sum(len(shapes) for port in self.ports for _, shapes in port)


class Abstract:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.units = {}
        self.macro = None
        self.macro_statements = {}
        self.pins = []
        self.obstruction_shapes = 0


def number(text, path, line):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise LefError(f"{path}:{line}: {text} is not a number")


def shape(words, path, line):
    """RECT or POLYGON with an optional MASK, coordinates as decimals."""
    kind, rest = words[0], words[1:]
    mask = ()
    if rest[:1] == ["MASK"]:
        if len(rest) < 2:
            raise LefError(f"{path}:{line}: MASK without a number")
        mask, rest = ("MASK", rest[1]), rest[2:]
    if kind == "RECT" and len(rest) != 4 or kind == "POLYGON" and (len(rest) < 6 or len(rest) % 2):
        raise LefError(f"{path}:{line}: {kind} with {len(rest)} coordinates")
    return (kind,) + mask + tuple(number(word, path, line) for word in rest)


def shape_text(item):
    return " ".join(str(word) for word in item)


def read_lef(path):
    try:
        with open(path, encoding="ascii") as handle:
            lines = handle.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"{path}: cannot read ({error})")

    abstract = Abstract(path)
    # Sections open at this point, innermost last: UNITS, MACRO, PIN, PORT, OBS
    stack = []
    pin = None
    port = None
    ended = False
    for line_number, raw in enumerate(lines, 1):
        text = raw.split("#", 1)[0].strip()
        if not text:
            continue
        if ended:
            raise LefError(f"{path}:{line_number}: text after END LIBRARY: {text[:80]}")
        closed = text.endswith(";")
        words = text.rstrip(";").split()
        if not words or ";" in text[:-1]:
            raise LefError(f"{path}:{line_number}: not one statement: {text[:80]}")
        keyword = words[0]
        where = stack[-1] if stack else "LIBRARY"

        # Section ends
        if keyword == "END" and not closed:
            name = words[1] if len(words) == 2 else None
            if len(words) > 2:
                raise LefError(f"{path}:{line_number}: unparsed END line: {text[:80]}")
            if where == "LIBRARY" and name == "LIBRARY":
                ended = True
            elif where == "UNITS" and name == "UNITS":
                stack.pop()
            elif where == "MACRO" and name == abstract.macro:
                stack.pop()
            elif where == "PIN" and name == pin.name:
                stack.pop()
                pin = None
            elif where in ("PORT", "OBS") and name is None:
                stack.pop()
                port = None
            else:
                raise LefError(f"{path}:{line_number}: {text} does not close the open {where} section")
            continue

        # Section starts
        if not closed:
            if where == "LIBRARY" and keyword == "UNITS" and len(words) == 1:
                stack.append("UNITS")
            elif where == "LIBRARY" and keyword == "MACRO" and len(words) == 2:
                if abstract.macro is not None:
                    raise LefError(f"{path}:{line_number}: a second MACRO {words[1]} after {abstract.macro}")
                abstract.macro = words[1]
                stack.append("MACRO")
            elif where == "MACRO" and keyword == "PIN" and len(words) == 2:
                pin = Pin(words[1], line_number)
                abstract.pins.append(pin)
                stack.append("PIN")
            elif where == "PIN" and keyword == "PORT" and len(words) == 1:
                port = []
                pin.ports.append(port)
                stack.append("PORT")
            elif where == "MACRO" and keyword == "OBS" and len(words) == 1:
                stack.append("OBS")
            else:
                raise LefError(f"{path}:{line_number}: unparsed line in {where}: {text[:80]}")
            continue

        # Statements
        if where == "LIBRARY" and keyword in HEADER_COMPARED:
            abstract.header.setdefault(keyword, []).append(words[1:])
        elif where == "UNITS":
            abstract.units[" ".join(words[:2])] = words[2:]
        elif where == "MACRO" and keyword in MACRO_COMPARED:
            abstract.macro_statements.setdefault(keyword, []).append(words[1:])
        elif where == "PIN" and keyword in PIN_COMPARED:
            pin.statements.setdefault(keyword, []).append(words[1:])
        elif where == "PORT" and keyword == "LAYER":
            port.append((" ".join(words[1:]), []))
        elif where == "PORT" and keyword in ("RECT", "POLYGON"):
            if not port:
                raise LefError(f"{path}:{line_number}: {keyword} before any LAYER in pin {pin.name}")
            port[-1][1].append(shape(words, path, line_number))
        elif where == "OBS" and keyword == "LAYER":
            pass
        elif where == "OBS" and keyword in ("RECT", "POLYGON"):
            shape(words, path, line_number)
            abstract.obstruction_shapes += 1
        else:
            raise LefError(f"{path}:{line_number}: unparsed line in {where}: {text[:80]}")

    if stack:
        raise LefError(f"{path}: the {stack[-1]} section is not closed")
    if not ended:
        raise LefError(f"{path}: no END LIBRARY")
    if abstract.macro is None:
        raise LefError(f"{path}: no MACRO")
    return abstract


def statement_text(values):
    return "; ".join(" ".join(value) for value in values) if values else "none"


class Comparison:
    def __init__(self, reference, candidate):
        self.reference = reference
        self.candidate = candidate
        self.faults = 0

    def fault(self, where, message):
        self.faults += 1
        print(f"FAULT {where}: {message}")

    def statements(self, where, keys, expected, found):
        for key in sorted(set(keys) | set(expected) | set(found)):
            if expected.get(key) != found.get(key):
                self.fault(where, f"{key} {statement_text(found.get(key))}, expected {statement_text(expected.get(key))}")

    def ports(self, name, expected, found):
        if len(found) != len(expected):
            self.fault(f"PIN {name}", f"{len(found)} PORTs, expected {len(expected)}")
            return
        for index, (expected_port, found_port) in enumerate(zip(expected, found), 1):
            if len(found_port) != len(expected_port):
                self.fault(f"PIN {name}", f"PORT {index} has {len(found_port)} LAYER statements, expected {len(expected_port)}")
                continue
            for (expected_layer, expected_shapes), (found_layer, found_shapes) in zip(expected_port, found_port):
                if found_layer != expected_layer:
                    self.fault(f"PIN {name}", f"PORT {index} LAYER {found_layer}, expected {expected_layer}")
                    continue
                if len(found_shapes) != len(expected_shapes):
                    self.fault(f"PIN {name}", f"PORT {index} has {len(found_shapes)} shapes on {found_layer}, expected {len(expected_shapes)}")
                    continue
                for shape_number, (expected_shape, found_shape) in enumerate(zip(expected_shapes, found_shapes), 1):
                    if found_shape != expected_shape:
                        self.fault(f"PIN {name}", f"PORT {index} shape {shape_number} on {found_layer} is {shape_text(found_shape)}, "
                                                  f"expected {shape_text(expected_shape)}")

    def run(self):
        reference, candidate = self.reference, self.candidate
        self.statements("header", HEADER_COMPARED, reference.header, candidate.header)
        self.statements("UNITS", (), reference.units, candidate.units)
        if candidate.macro != reference.macro:
            self.fault("MACRO", f"{candidate.macro}, expected {reference.macro}")
        self.statements(f"MACRO {candidate.macro}", MACRO_COMPARED, reference.macro_statements, candidate.macro_statements)

        self.pin_order()
        found_pins = {pin.name: pin for pin in candidate.pins}
        for expected in reference.pins:
            found = found_pins.get(expected.name)
            if found is None:
                continue
            self.statements(f"PIN {expected.name}", PIN_COMPARED, expected.statements, found.statements)
            self.ports(expected.name, expected.ports, found.ports)

    def pin_order(self):
        """Names and their order; the pins that both have are compared after."""
        reference, candidate = self.reference, self.candidate
        expected_names = [pin.name for pin in reference.pins]
        found_names = [pin.name for pin in candidate.pins]
        missing = [name for name in expected_names if name not in found_names]
        extra = [name for name in found_names if name not in expected_names]
        for name in missing:
            self.fault(f"PIN {name}", "missing")
        for name in extra:
            self.fault(f"PIN {name}", "not in the reference")
        for name in sorted({name for name in found_names if found_names.count(name) > 1}):
            self.fault(f"PIN {name}", f"{found_names.count(name)} times")
        common_expected = [name for name in expected_names if name in found_names]
        common_found = [name for name in found_names if name in expected_names]
        if common_found != common_expected:
            index = next((i for i, (a, b) in enumerate(zip(common_expected, common_found)) if a != b), None)
            if index is None:
                self.fault("PIN order", "the common pins differ in number")
            else:
                self.fault(f"PIN {common_found[index]}", f"at place {index + 1} among the common pins, where the reference has {common_expected[index]}")


# Resized derivative

SIDES = ("west", "east", "south", "north")
SUPPLY_USES = ([["POWER"]], [["GROUND"]])


def coordinates(item):
    """The coordinates of a RECT or POLYGON, after its kind and MASK."""
    return list(item[3:] if item[1:2] == ("MASK",) else item[1:])


def plain(value):
    """A decimal without trailing zeros or exponent: 0.000 is 0, 105.600 is 105.6."""
    return format(value.normalize(), "f")


def relative(item, x, y):
    """The shape with its coordinates taken from the point x y."""
    head = item[:len(item) - len(coordinates(item))]
    return head + tuple(value - (y if index % 2 else x) for index, value in enumerate(coordinates(item)))


def bounds(items):
    values = [coordinates(item) for item in items]
    xs = [value for numbers in values for value in numbers[0::2]]
    ys = [value for numbers in values for value in numbers[1::2]]
    return min(xs), min(ys), max(xs), max(ys)


class Placed:
    """A pin in its die: its box, its shapes moved to the box's lower left
    corner, its nearest edge and the distance to it."""

    def __init__(self, pin, width, height):
        self.pin = pin
        items = [item for port in pin.ports for _, shapes in port for item in shapes]
        self.box = bounds(items) if items else None
        self.layers = [layer for port in pin.ports for layer, _ in port]
        self.form = None
        self.side = None
        self.gap = None
        if self.box is None:
            return
        x1, y1, x2, y2 = self.box
        self.form = [[(layer, [relative(item, x1, y1) for item in shapes]) for layer, shapes in port] for port in pin.ports]
        gaps = dict(zip(SIDES, (x1, width - x2, y1, height - y2)))
        nearest = min(gaps.values())
        sides = [side for side in SIDES if gaps[side] == nearest]
        if len(sides) == 1:
            self.side, self.gap = sides[0], nearest

    def outside(self, width, height):
        """The first shape that leaves the die, or None."""
        for port in self.pin.ports:
            for layer, shapes in port:
                for item in shapes:
                    x1, y1, x2, y2 = bounds([item])
                    if x1 < 0 or y1 < 0 or x2 > width or y2 > height:
                        return f"{layer} {shape_text(item)}"
        return None

    def where(self):
        return f"{self.side} side {plain(self.gap)} um inside the edge"


def die_size(abstract, where, comparison):
    """SIZE as two positive decimals, or None with a fault."""
    values = abstract.macro_statements.get("SIZE", [])
    if len(values) != 1 or len(values[0]) != 3 or values[0][1] != "BY":
        comparison.fault(where, f"SIZE {statement_text(values)}, expected one SIZE width BY height")
        return None
    try:
        width, height = Decimal(values[0][0]), Decimal(values[0][2])
    except InvalidOperation:
        comparison.fault(where, f"SIZE {statement_text(values)} is not two numbers")
        return None
    if width <= 0 or height <= 0:
        comparison.fault(where, f"SIZE {statement_text(values)} is not a die")
        return None
    return width, height


class ResizedComparison(Comparison):
    def __init__(self, reference, candidate, cell):
        super().__init__(reference, candidate)
        self.cell = cell
        self.counts = {}

    def run(self):
        reference, candidate = self.reference, self.candidate
        self.statements("header", HEADER_COMPARED, reference.header, candidate.header)
        self.statements("UNITS", (), reference.units, candidate.units)
        if candidate.macro != self.cell:
            self.fault("MACRO", f"{candidate.macro}, expected {self.cell}")
        expected = dict(reference.macro_statements)
        expected["FOREIGN"] = [[self.cell] + values[1:] for values in reference.macro_statements.get("FOREIGN", [])]
        expected.pop("SIZE", None)
        found = {key: values for key, values in candidate.macro_statements.items() if key != "SIZE"}
        self.statements(f"MACRO {candidate.macro}", [key for key in MACRO_COMPARED if key != "SIZE"], expected, found)
        for abstract in (reference, candidate):
            if abstract.macro_statements.get("ORIGIN", [["0", "0"]]) != [["0", "0"]]:
                self.fault(f"MACRO {abstract.macro}", f"ORIGIN {statement_text(abstract.macro_statements['ORIGIN'])} in {abstract.path}; "
                                                      "the die is taken to start at 0 0")
        reference_die = die_size(reference, f"MACRO {reference.macro} in {reference.path}", self)
        candidate_die = die_size(candidate, f"MACRO {candidate.macro}", self)
        self.pin_order()
        if reference_die is None or candidate_die is None:
            return
        self.dies = reference_die, candidate_die

        expected_pins = {pin.name: Placed(pin, *reference_die) for pin in reference.pins}
        found_pins = {pin.name: Placed(pin, *candidate_die) for pin in candidate.pins}
        partners = self.partners(expected_pins)

        # Each pin on its own, then each east pin against its partner
        for name, expected in expected_pins.items():
            found = found_pins.get(name)
            if found is None:
                continue
            self.statements(f"PIN {name}", PIN_COMPARED, expected.pin.statements, found.pin.statements)
            if expected.pin.statements.get("USE") in SUPPLY_USES:
                self.supply(name, expected, found)
            else:
                self.signal(name, expected, found, checked_by_partner=name in partners)
            shape = found.outside(*candidate_die)
            if shape:
                self.fault(f"PIN {name}", f"shape {shape} leaves the die 0 0 {candidate_die[0]} {candidate_die[1]}")
        for east, west in partners.items():
            if east in found_pins and west in found_pins:
                self.partner(found_pins[east], found_pins[west])
        self.counts["pairs"] = len(partners)
        self.along_edges(expected_pins, found_pins)

    def along_edges(self, expected_pins, found_pins):
        """On each side and layer, the signal pins stand along the edge in
        the reference's order; the pins of the north and south edges also
        keep the reference's spacing, moved together by one offset."""
        groups = {}
        for name, expected in expected_pins.items():
            found = found_pins.get(name)
            if expected.side is None or found is None or found.box is None or expected.pin.statements.get("USE") in SUPPLY_USES:
                continue
            if (found.side, found.gap) != (expected.side, expected.gap):
                continue
            if len(set(expected.layers)) != 1:
                self.counts["several layers"] = self.counts.get("several layers", 0) + 1
                continue
            groups.setdefault((expected.side, expected.layers[0]), []).append(name)
        for (side, layer), names in sorted(groups.items()):
            along = 0 if side in ("north", "south") else 1
            reference_order = sorted(names, key=lambda name: (expected_pins[name].box[along], name))
            found_order = sorted(names, key=lambda name: (found_pins[name].box[along], name))
            positions = [found_pins[name].box[along] for name in names]
            if len(set(positions)) != len(positions):
                self.fault(f"{side} edge, {layer}", "two pins stand at the same position along the edge")
            elif found_order != reference_order:
                index = next(index for index, (a, b) in enumerate(zip(found_order, reference_order)) if a != b)
                self.fault(f"{side} edge, {layer}", f"pin {found_order[index]} stands at place {index + 1} of {len(names)} along the edge, "
                                                    f"where the reference has {reference_order[index]}")
            self.counts.setdefault("ordered", []).append(f"{len(names)} {side} {layer}")
        for side in ("north", "south"):
            names = sorted((name for (group_side, _), group in groups.items() if group_side == side for name in group),
                           key=lambda name: (expected_pins[name].box[0], name))
            if not names:
                continue
            first = names[0]
            offset = found_pins[first].box[0] - expected_pins[first].box[0]
            for name in names[1:]:
                moved = found_pins[name].box[0] - expected_pins[name].box[0]
                if moved != offset:
                    self.fault(f"PIN {name}", f"moved {plain(moved)} um along the {side} edge, while {first} moved {plain(offset)} um; "
                                              f"the {side} pins keep the reference's spacing")
            self.counts.setdefault("spacing", []).append(f"{len(names)} {side} pins by {plain(offset)} um")

    def partners(self, pins):
        """East pin to west pin of the reference that abut in a row."""
        partners = {}
        for name, pin in pins.items():
            if pin.side != "east" or pin.pin.statements.get("USE") in SUPPLY_USES:
                continue
            matches = [other for other, candidate in pins.items()
                       if candidate.side == "west" and candidate.gap == pin.gap and candidate.box[1] == pin.box[1] and candidate.form == pin.form]
            if len(matches) != 1:
                self.fault(f"PIN {name}", f"{len(matches)} west partners in the reference {self.reference.path}, expected 1")
                continue
            partners[name] = matches[0]
        return partners

    def signal(self, name, expected, found, checked_by_partner):
        if expected.side is None:
            self.fault(f"PIN {name}", f"no shapes or no single nearest edge in the reference {self.reference.path}")
            return
        if found.box is None:
            self.fault(f"PIN {name}", "no shapes")
            return
        if found.form != expected.form:
            found_text = "; ".join(f"{layer} {shape_text(item)}" for port in found.form for layer, shapes in port for item in shapes)
            expected_text = "; ".join(f"{layer} {shape_text(item)}" for port in expected.form for layer, shapes in port for item in shapes)
            self.fault(f"PIN {name}", f"layers and shapes from its lower left corner are {found_text}, expected {expected_text}")
        self.counts[expected.side] = self.counts.get(expected.side, 0) + 1
        # An east pin is held to its partner instead
        if checked_by_partner:
            return
        if (found.side, found.gap) != (expected.side, expected.gap):
            found_where = found.where() if found.side else "with no single nearest edge"
            self.fault(f"PIN {name}", f"on the {found_where}, expected the {expected.where()}")

    def partner(self, east, west):
        if east.box is None or west.box is None:
            return
        faults = []
        if east.box[1] != west.box[1]:
            faults.append(f"at y {plain(east.box[1])}, its west partner {west.pin.name} at y {plain(west.box[1])}")
        if east.side != "east" or east.gap != west.gap:
            east_where = east.where() if east.side else "with no single nearest edge"
            faults.append(f"on the {east_where}, its west partner {west.pin.name} on the {west.where()}")
        if east.form != west.form:
            faults.append(f"its layers or shapes differ from those of its west partner {west.pin.name}")
        if faults:
            self.fault(f"PIN {east.pin.name}", "; ".join(faults))

    def supply(self, name, expected, found):
        if found.layers != expected.layers:
            self.fault(f"PIN {name}", f"LAYER {' '.join(found.layers) or 'none'}, expected {' '.join(expected.layers)}")
        shapes = sum(len(shapes) for port in found.pin.ports for _, shapes in port)
        if not shapes:
            self.fault(f"PIN {name}", "no shapes")
        self.counts.setdefault("supply", []).append(f"{name} {shapes} on {' '.join(sorted(set(found.layers)))}")

    def summary(self):
        (reference_width, reference_height), (width, height) = self.dies
        sides = ", ".join(f"{self.counts[side]} {side}" for side in SIDES if side in self.counts)
        return (f"LEF PINS PASS: {self.candidate.path} is MACRO {self.cell}, SIZE {width} BY {height} against {reference_width} BY {reference_height}, "
                f"keeps the other MACRO statements of {self.reference.path} and its {len(self.reference.pins)} pins in order, "
                f"the signal pins' layers, shapes, sides and distances from the edge ({sides}), "
                f"every east pin at its west partner's offset ({self.counts['pairs']} pairs), "
                f"the reference's order along each edge by layer ({', '.join(self.counts.get('ordered', []))}), "
                f"the reference's spacing along the north and south edges (moved {', '.join(self.counts.get('spacing', [])) or 'none'}; "
                f"{self.counts.get('several layers', 0)} pins on several layers not ordered), "
                f"the supply pins' layers ({', '.join(self.counts.get('supply', []))}), every pin inside the die "
                f"(OBS not compared: {self.candidate.obstruction_shapes} shapes, reference {self.reference.obstruction_shapes})")


def main():
    arguments = sys.argv[1:]
    cell = None
    if arguments[:1] == ["--resized"]:
        cell, arguments = (arguments[1:2] or [""])[0], arguments[2:]
    if len(arguments) != 2 or cell == "":
        print("usage: lef_pins.py [--resized CELL] REFERENCE_LEF LEF")
        print("LEF PINS FAIL: no reference and LEF")
        return 1
    reference_path, candidate_path = arguments
    try:
        reference = read_lef(reference_path)
        candidate = read_lef(candidate_path)
    except LefError as error:
        print(f"FAULT {error}")
        print(f"LEF PINS FAIL: {candidate_path} against {reference_path}, the files cannot be compared")
        return 1
    if not reference.pins:
        print(f"FAULT {reference_path}: no PIN")
        print(f"LEF PINS FAIL: {candidate_path} against {reference_path}, the reference has no pins")
        return 1

    comparison = ResizedComparison(reference, candidate, cell) if cell else Comparison(reference, candidate)
    comparison.run()
    if comparison.faults:
        print(f"LEF PINS FAIL: {candidate_path} against {reference_path}, {comparison.faults} fault{'s' if comparison.faults != 1 else ''}")
        return 1
    if cell:
        print(comparison.summary())
        return 0
    size = statement_text(reference.macro_statements.get("SIZE"))
    shapes = sum(pin.shape_count() for pin in reference.pins)
    print(f"LEF PINS PASS: {candidate_path} keeps MACRO {reference.macro}, SIZE {size} and the other MACRO statements of {reference_path}, "
          f"and its {len(reference.pins)} pins in order with {shapes} shapes "
          f"(OBS not compared: {candidate.obstruction_shapes} shapes, reference {reference.obstruction_shapes})")
    return 0

if __name__ == "__main__":
    sys.exit(main())
