"""Speed grade of a hand-off folder: each file names the grade's cell and
never the other grade's, and each Liberty file's clk minimum_period fits the
grade (make check-handoff-grade).

    python3 checks/handoff_grade.py GRADE FOLDER [REVISION]

GRADE is 1067 or 1200, as in flow/grades.mk; the cell is pastelle_sa at
1.067 GHz and pastelle_sa_1200 at 1.2 GHz in the release, eco1 and lp, and
pastelle_sa_compact in revision compact, which is handed off as a cell of
its own (HANDOFF_CELL in flow/grades.mk). The files are the 15 that
flow/handoff.mk writes, named after that cell, with manifest.txt. REVISION
is empty for the release, eco1, lp (release 1.3) or compact (release 1.4),
the last two at 1.067 GHz only. Each file must name the hand-off's cell where
its kind names a cell, and nowhere the other grade's cell, the revision's
level (pastelle_sa_eco1, pastelle_sa_1200_eco1, pastelle_sa_lp) or, in
compact, the RTL's top pastelle_sa that the hand-off renames:
  .gds   the one top cell (STRNAME records less those that SREF/AREF place)
  .lef   the one MACRO, its FOREIGN and END lines
  .v     the one module
  .lib   the one cell group; the library is the file's rootname
  .spef  *DESIGN
  .sdc   current_design
  manifest.txt  its design line, a revision line for a revision only, and
                the 15 names
The clk minimum_period (rise and fall constraint of the timing group of pin
clk with timing_type minimum_period) in ps, with the periods of both grades
from designs/<cell>.json:
  eco1  exactly the grade's period (937.5 or 833.3) in every Liberty file,
        which the hand-off sets (scripts/handoff_rename.py)
  lp    exactly 937.5 in every Liberty file, as for eco1
  compact  exactly 937.5 in every Liberty file, as for eco1
  1200  exactly the 1.2 GHz period (833.3) in every Liberty file, as for eco1
  1067  at SS above the 1.2 GHz period and at most the 1.067 GHz period
        (937.5); release 1.0.1 keeps the timer's 906.9 ps. TT and FF are
        faster corners with smaller figures (649.6 and 526.0 ps in 1.0.1), so
        there only the upper bound holds.
A file that is missing, cannot be parsed or lacks what is looked for is a
FAULT as well. Prints one FAULT line for each finding, and exits with 1 if
there was any.

pair_grade.py reads Liberty files with the same functions.
"""
import json
import os
import re
import struct
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Grade to cell and design name, as flow/grades.mk gives DESIGN
GRADE_CELLS = {"1067": "pastelle_sa", "1200": "pastelle_sa_1200"}
CORNERS = ("ss", "tt", "ff")
# Revision to the grades it exists at, as flow/grades.mk allows them
REVISIONS = {"": ("1067", "1200"), "eco1": ("1067", "1200"), "lp": ("1067",)}
# Revisions handed off as a cell of their own, by grade. The pair check
# (pair_grade.py) takes the revisions above only.
OWN_CELLS = {"compact": {"1067": "pastelle_sa_compact"}}
HANDOFF_REVISIONS = dict(REVISIONS, **{revision: tuple(cells) for revision, cells in OWN_CELLS.items()})


class CheckError(Exception):
    """A file that the check cannot read as it must."""


def grade_period(grade):
    """clk period of a grade in ps from its design file, rounded as flow/grades.mk does."""
    path = os.path.join(REPOSITORY, "designs", GRADE_CELLS[grade] + ".json")
    try:
        with open(path) as handle:
            clocks = [clock for clock in json.load(handle)["clocks"] if clock["port"] == "clk"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: no clk period ({error})")
    if len(clocks) != 1:
        raise CheckError(f"{path}: {len(clocks)} clocks on port clk, expected 1")
    return round(float(clocks[0]["period_ns"]) * 1000, 3)


def handoff_names(cell):
    """The 15 files of a hand-off, as HANDOFF_NAMES in flow/handoff.mk."""
    names = [f"{cell}.gds", f"{cell}.v", f"{cell}.lef"]
    for corner in CORNERS:
        names += [f"{cell}_{corner}.lib", f"{cell}_{corner}.spef"]
    for mode in ("func", "shift"):
        names += [f"sdc/{mode}_{corner}.sdc" for corner in CORNERS]
    return names


def token(name):
    """The name as a whole word: pastelle_sa_ss or pastelle_sa_1200 is no pastelle_sa."""
    return re.compile(rb"(?<![A-Za-z0-9_$])" + re.escape(name.encode()) + rb"(?![A-Za-z0-9_$])")


# Liberty

class Group:
    def __init__(self, kind, argument, line, parent):
        self.kind = kind
        self.argument = argument
        self.line = line
        self.parent = parent
        self.attributes = {}
        self.children = []

    def groups(self, kind, argument=None):
        return [child for child in self.children
                if child.kind == kind and (argument is None or child.argument == argument)]


LIBERTY_GROUP = re.compile(r"^\s*(\w+)\s*\(([^()]*)\)\s*\{\s*$")
LIBERTY_CLOSE = re.compile(r"^\s*\}\s*$")
LIBERTY_SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
LIBERTY_COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;?\s*$")


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == text[-1] == '"':
        return text[1:-1]
    return text


def read_liberty(path):
    """The library group of a Liberty file, with its groups and attributes.
    Every line must be a group's head or end, an attribute, a comment or
    blank; anything else raises CheckError."""
    try:
        with open(path, encoding="ascii") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"{path}: cannot read ({error})")
    # Comments out, keeping the line count
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    if "/*" in text or "*/" in text:
        raise CheckError(f"{path}: a comment is not closed")

    root = Group("root", "", 0, None)
    current = root
    pending = ""
    start = 0
    for number, line in enumerate(text.split("\n"), 1):
        if not pending:
            start = number
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1]
            continue
        line = pending + line
        pending = ""
        if not line.strip():
            continue
        match = LIBERTY_GROUP.match(line)
        if match:
            group = Group(match.group(1), unquote(match.group(2)), start, current)
            current.children.append(group)
            current = group
            continue
        if LIBERTY_CLOSE.match(line):
            if current is root:
                raise CheckError(f"{path}:{start}: closes a group that was not opened")
            current = current.parent
            continue
        match = LIBERTY_SIMPLE.match(line) or LIBERTY_COMPLEX.match(line)
        if match and "{" not in line and "}" not in line:
            current.attributes.setdefault(match.group(1), []).append(match.group(2))
            continue
        raise CheckError(f"{path}:{start}: unparsed line: {line.strip()[:100]}")
    if pending:
        raise CheckError(f"{path}: ends in a continued line")
    if current is not root:
        raise CheckError(f"{path}: group {current.kind} from line {current.line} is not closed")
    libraries = root.groups("library")
    if len(libraries) != 1 or len(root.children) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups in {len(root.children)} top groups, expected 1")
    return libraries[0]


def clk_minimum_period(path, library):
    """The rise and fall values of clk's minimum_period in the one cell of the
    library, with the line of the timing group."""
    cells = library.groups("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cell groups, expected 1")
    pins = cells[0].groups("pin", "clk")
    if len(pins) != 1:
        raise CheckError(f"{path}: {len(pins)} pin groups of clk, expected 1")
    timings = [timing for timing in pins[0].groups("timing")
               if [unquote(value) for value in timing.attributes.get("timing_type", [])] == ["minimum_period"]]
    if len(timings) != 1:
        raise CheckError(f"{path}: {len(timings)} timing groups of pin clk with timing_type minimum_period, expected 1")
    timing = timings[0]
    related = [unquote(value) for value in timing.attributes.get("related_pin", [])]
    if related != ["clk"]:
        raise CheckError(f"{path}:{timing.line}: clk's minimum_period is related to {related}, not clk")
    values = []
    for kind in ("rise_constraint", "fall_constraint"):
        groups = timing.groups(kind)
        if len(groups) != 1 or len(groups[0].attributes.get("values", [])) != 1:
            raise CheckError(f"{path}:{timing.line}: clk's minimum_period has no single {kind} with one values line")
        text = unquote(groups[0].attributes["values"][0])
        try:
            values.append(float(text))
        except ValueError:
            raise CheckError(f"{path}:{groups[0].line}: clk's minimum_period {kind} is {text}, not one number")
    return values, timing.line


def liberty_corner(path):
    """Corner of a Liberty file from its name, <cell>_<corner>.lib."""
    match = re.search(r"_(ss|tt|ff)\.lib$", path)
    if not match:
        raise CheckError(f"{path}: no _ss, _tt or _ff before .lib in the name")
    return match.group(1)


# GDS

def gds_cells(path):
    """Names of the cells that the GDS defines and those that it places."""
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        raise CheckError(f"{path}: cannot read ({error})")
    if data[:4] != b"\x00\x06\x00\x02":
        raise CheckError(f"{path}: does not start with a GDS HEADER record")
    defined = []
    placed = set()
    offset = 0
    size = len(data)
    unpack = struct.unpack_from
    while True:
        if offset + 4 > size:
            raise CheckError(f"{path}: ends at byte {offset} without ENDLIB")
        length, record = unpack(">HB", data, offset)
        if length < 4 or offset + length > size:
            raise CheckError(f"{path}: record at byte {offset} has length {length}")
        if record == 0x06 or record == 0x12:
            name = data[offset + 4:offset + length].rstrip(b"\0").decode("ascii", "replace")
            if record == 0x06:
                defined.append(name)
            else:
                placed.add(name)
        elif record == 0x04:
            break
        offset += length
    return defined, placed


class HandoffCheck:
    def __init__(self, grade, folder, revision):
        self.grade = grade
        self.folder = folder
        self.revision = revision
        self.cell = OWN_CELLS.get(revision, GRADE_CELLS)[grade]
        self.other = GRADE_CELLS["1200" if grade == "1067" else "1067"]
        # Level names of the revision, which stay inside the build folders,
        # and the RTL's top that a revision with a cell of its own renames
        own = revision in OWN_CELLS
        self.levels = [f"{GRADE_CELLS[level_grade]}_{revision}" for level_grade in REVISIONS[revision]] if revision and not own else []
        self.renamed = [GRADE_CELLS[grade]] if own else []
        self.faults = 0

    def fault(self, name, message):
        self.faults += 1
        print(f"FAULT {name}: {message}")

    def names_other(self, name, data):
        count = len(token(self.other).findall(data))
        if count:
            self.fault(name, f"names {self.other}, the other grade's cell ({count} occurrence{'s' if count != 1 else ''})")
        for level in self.levels:
            count = len(token(level).findall(data))
            if count:
                self.fault(name, f"names {level}, a level of revision {self.revision} ({count} occurrence{'s' if count != 1 else ''})")
        for renamed in self.renamed:
            count = len(token(renamed).findall(data))
            if count:
                self.fault(name, f"names {renamed}, the RTL's top that revision {self.revision} hands off as {self.cell} "
                                 f"({count} occurrence{'s' if count != 1 else ''})")

    def one_name(self, name, what, found):
        """found: the names that the file gives where its kind names the cell."""
        if found != [self.cell]:
            self.fault(name, f"{what} {', '.join(found) if found else 'none'}, expected {self.cell}")
            return False
        return True

    def check_gds(self, name, path):
        defined, placed = gds_cells(path)
        tops = [cell for cell in defined if cell not in placed]
        if self.one_name(name, "top cell", tops):
            empty = sorted(placed - set(defined))
            print(f"{name}: top cell {self.cell}, {len(defined)} cells with a layout"
                  + (f", {len(empty)} placed without one ({' '.join(empty)})" if empty else ""))
        if self.other in defined or self.other in placed:
            self.fault(name, f"has a cell {self.other}, the other grade's cell")
        for renamed in self.renamed:
            if renamed in defined or renamed in placed:
                self.fault(name, f"has a cell {renamed}, the RTL's top that revision {self.revision} hands off as {self.cell}")

    def check_text(self, name, path):
        with open(path, "rb") as handle:
            data = handle.read()
        self.names_other(name, data)
        text = data.decode("ascii", "replace")
        kind = os.path.splitext(name)[1]
        if kind == ".v":
            if self.one_name(name, "module", re.findall(r"(?m)^\s*module\s+([^\s(;]+)", text)):
                print(f"{name}: module {self.cell}")
        elif kind == ".lef":
            macros = re.findall(r"(?m)^\s*MACRO\s+(\S+)\s*$", text)
            foreign = re.findall(r"(?m)^\s*FOREIGN\s+(\S+)", text)
            ends = [end for end in re.findall(r"(?m)^\s*END\s+(\S+)\s*$", text) if end in macros or end in [self.cell, self.other] + self.renamed]
            good = self.one_name(name, "MACRO", macros)
            good = self.one_name(name, "FOREIGN", foreign) and good
            good = self.one_name(name, "END of the macro", ends) and good
            if good:
                print(f"{name}: MACRO, FOREIGN and END {self.cell}")
        elif kind == ".spef":
            if self.one_name(name, "*DESIGN", re.findall(r'(?m)^\*DESIGN\s+"([^"]*)"', text)):
                print(f"{name}: *DESIGN {self.cell}")
        elif kind == ".sdc":
            if self.one_name(name, "current_design", re.findall(r"(?m)^\s*current_design\s+(\S+)", text)):
                print(f"{name}: current_design {self.cell}")
        else:
            raise CheckError(f"{path}: no rule for this kind of file")

    def check_liberty(self, name, path, periods):
        with open(path, "rb") as handle:
            self.names_other(name, handle.read())
        library = read_liberty(path)
        cells = [cell.argument for cell in library.groups("cell")]
        good = self.one_name(name, "cell", cells)
        rootname = os.path.splitext(os.path.basename(path))[0]
        if library.argument != rootname:
            self.fault(name, f"library {library.argument}, expected {rootname}, the file's rootname")
            good = False
        values, line = clk_minimum_period(path, library)
        corner = liberty_corner(path)
        fast, slow = periods["1200"], periods["1067"]
        figures = f"clk minimum_period {'/'.join(str(value) for value in values)} ps (rise/fall, line {line})"
        if self.revision:
            period = periods[self.grade]
            fits, expected = all(value == period for value in values), f"the grade's period {period} ps in revision {self.revision}"
        elif self.grade == "1200":
            fits, expected = all(value == fast for value in values), f"the grade's period {fast} ps"
        elif corner == "ss":
            fits, expected = all(fast < value <= slow for value in values), f"above {fast} and at most {slow} ps at ss"
        else:
            fits, expected = all(0 < value <= slow for value in values), f"at most {slow} ps at {corner}"
        if not fits:
            self.fault(name, f"{figures}, expected {expected}")
        elif good:
            print(f"{name}: cell {self.cell}, library {rootname}, {figures}")

    def check_manifest(self, names):
        path = os.path.join(self.folder, "manifest.txt")
        with open(path) as handle:
            lines = handle.read().split("\n")
        designs = [line.split()[1] for line in lines if re.match(r"design \S+$", line)]
        good = self.one_name("manifest.txt", "design line", designs)
        revisions = [line.split()[1] for line in lines if re.match(r"revision \S+$", line)]
        if revisions != ([self.revision] if self.revision else []):
            self.fault("manifest.txt", f"revision lines {' '.join(revisions) or 'none'}, expected {self.revision or 'none'}")
            good = False
        if "file bytes sha256" not in lines:
            raise CheckError(f"{path}: no file list")
        listed = [line.split()[0] for line in lines[lines.index("file bytes sha256") + 1:] if line.strip()]
        if listed != names:
            self.fault("manifest.txt", f"lists {' '.join(listed)}, expected {' '.join(names)}")
            good = False
        self.names_other("manifest.txt", "\n".join(lines).encode())
        if good:
            print(f"manifest.txt: design {self.cell}{f', revision {self.revision}' if self.revision else ''}, {len(listed)} files")

    def run(self):
        periods = {grade: grade_period(grade) for grade in GRADE_CELLS}
        if not os.path.isdir(self.folder):
            self.fault(self.folder, "no such folder")
            return
        names = handoff_names(self.cell)
        for name in names + ["manifest.txt"]:
            path = os.path.join(self.folder, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                self.fault(name, "missing or empty")
                continue
            try:
                if name == "manifest.txt":
                    self.check_manifest(names)
                elif name.endswith(".gds"):
                    self.check_gds(name, path)
                elif name.endswith(".lib"):
                    self.check_liberty(name, path, periods)
                else:
                    self.check_text(name, path)
            except CheckError as error:
                self.fault(name, str(error))
        # Files of the other grade beside them
        for name in handoff_names(self.other):
            if name not in names and os.path.exists(os.path.join(self.folder, name)):
                self.fault(name, f"a file of the other grade's cell {self.other} is in the folder")
        for renamed in self.renamed:
            for name in handoff_names(renamed):
                if name not in names and os.path.exists(os.path.join(self.folder, name)):
                    self.fault(name, f"a file named after {renamed}, the RTL's top, is in the folder")


def main():
    if (len(sys.argv) not in (3, 4) or sys.argv[1] not in GRADE_CELLS
            or sys.argv[1] not in HANDOFF_REVISIONS.get((sys.argv[3:] or [""])[0], ())):
        print(f"usage: handoff_grade.py {'|'.join(GRADE_CELLS)} FOLDER [{'|'.join(name for name in HANDOFF_REVISIONS if name)}]")
        print("HANDOFF GRADE FAIL: no grade and folder, or a revision that the grade does not have")
        return 1
    grade, folder = sys.argv[1], sys.argv[2]
    revision = sys.argv[3] if len(sys.argv) == 4 else ""
    check = HandoffCheck(grade, folder, revision)
    try:
        check.run()
    except CheckError as error:
        check.fault(folder, str(error))
    if check.faults:
        print(f"HANDOFF GRADE FAIL: {folder} at grade {grade}, {check.faults} fault{'s' if check.faults != 1 else ''}")
        return 1
    print(f"HANDOFF GRADE PASS: {folder} names {check.cell} in all 16 files and never {' or '.join([check.other] + check.levels + check.renamed)}, "
          f"and its clk minimum_period fits grade {grade}{f' in revision {revision}' if revision else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
