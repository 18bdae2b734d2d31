"""Pins and outline of a block abstract against a reference abstract of the
same cell (make REVISION=lp check-handoff-lef-lp).

    python3 checks/lef_pins.py REFERENCE_LEF LEF

A block laid out anew gets new obstructions, so its LEF cannot equal the
released one byte for byte, but a drop-in replacement must keep everything
that the chip's floorplan and routing rest on. We compare the header
statements (VERSION, BUSBITCHARS, DIVIDERCHAR, UNITS), the MACRO name and
its CLASS, FOREIGN, ORIGIN, SIZE, SYMMETRY and SITE statements, and every
PIN: the same names in the same order, the same DIRECTION, USE and SHAPE,
and in each PORT the same layers with the same RECT and POLYGON shapes in
the same order, coordinates compared as exact decimals. The OBS section is
read but not compared.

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

        # Names and their order first, then each pin that both have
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

        found_pins = {pin.name: pin for pin in candidate.pins}
        for expected in reference.pins:
            found = found_pins.get(expected.name)
            if found is None:
                continue
            self.statements(f"PIN {expected.name}", PIN_COMPARED, expected.statements, found.statements)
            self.ports(expected.name, expected.ports, found.ports)


def main():
    if len(sys.argv) != 3:
        print("usage: lef_pins.py REFERENCE_LEF LEF")
        print("LEF PINS FAIL: no reference and LEF")
        return 1
    reference_path, candidate_path = sys.argv[1:3]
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

    comparison = Comparison(reference, candidate)
    comparison.run()
    if comparison.faults:
        print(f"LEF PINS FAIL: {candidate_path} against {reference_path}, {comparison.faults} fault{'s' if comparison.faults != 1 else ''}")
        return 1
    size = statement_text(reference.macro_statements.get("SIZE"))
    shapes = sum(pin.shape_count() for pin in reference.pins)
    print(f"LEF PINS PASS: {candidate_path} keeps MACRO {reference.macro}, SIZE {size} and the other MACRO statements of {reference_path}, "
          f"and its {len(reference.pins)} pins in order with {shapes} shapes "
          f"(OBS not compared: {candidate.obstruction_shapes} shapes, reference {reference.obstruction_shapes})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
