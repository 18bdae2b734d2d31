# One file of a hand-off that is not the block's view as it is: a copy with
# the cell renamed from the RTL's name to the grade's, and in a Liberty file
# the clk minimum_period set to the grade's period. make handoff runs it on
# each of the 15 files at 1.2 GHz and for revisions eco1 and lp
# (flow/handoff.mk); its outputs are build files and are not committed.
#
#   klayout -zz -r scripts/handoff_rename.py -rd src=FILE -rd out=FILE \
#     -rd old=pastelle_sa -rd new=pastelle_sa_1200 [-rd period=833.3]
#
# With new equal to old (eco1 and lp at 1.067 GHz) the cell keeps its name.
# Every token below must still be found, and only the minimum_period and the
# Liberty library name can change.
#
# The kind of file comes from its extension. Only these tokens change, and each
# must be found exactly as often as listed, or the script exits with 1 and
# writes nothing:
#   .gds   the top cell's STRNAME record (one); no cell refers to the top cell
#   .lef   MACRO, FOREIGN and END lines of the macro (one each)
#   .v     the module line, "module pastelle_sa (" (one)
#   .lib   cell ("pastelle_sa") (one), and the two values of the timing group
#          of pin clk with related_pin "clk" and timing_type minimum_period
#          (rise_constraint and fall_constraint, one group), set to period
#   .spef  *DESIGN "pastelle_sa" (one)
#   .sdc   current_design pastelle_sa (one)
# The Liberty library name is the source's rootname (library
# (pastelle_sa_eco1_ss) in the eco1 views, pastelle_sa_lp_ss in the lp views)
# and becomes the output's, which at the release is the same name. A file that names the old cell anywhere else,
# or named the new cell before the replacements, fails as well.
#
# The GDS is renamed record by record rather than read and written again by
# KLayout, whose writer puts the cells in another order than the merged GDS
# has; this way the renamed GDS differs from the block's GDS in that one
# record only, and keeps its zero time stamps. KLayout then reads the result
# to confirm its cells: the same as the source's, with the top cell renamed.
import os
import re
import struct
import sys

import pya

RECORD_BGNLIB = 0x01
RECORD_ENDLIB = 0x04
RECORD_BGNSTR = 0x05
RECORD_STRNAME = 0x06
RECORD_SNAME = 0x12
DATA_ASCII = 0x06


def fail(message):
    print(f"handoff_rename: FAIL {message}")
    sys.exit(1)


def setting(name, required=True):
    value = globals().get(name)
    if value is None or value == "":
        if required:
            fail(f"no -rd {name}=...")
        return None
    return value


src = setting("src")
out = setting("out")
old = setting("old")
new = setting("new")
period = setting("period", required=False)

for name, value in (("old", old), ("new", new)):
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", value):
        fail(f"{name}={value} is no plain cell name")
renaming = old != new
if not os.path.isfile(src) or os.path.getsize(src) == 0:
    fail(f"{src} is missing or empty")
kind = os.path.splitext(src)[1]
if kind != os.path.splitext(out)[1]:
    fail(f"{src} and {out} are not the same kind of file")


def token(name):
    # The name as a whole word: pastelle_sa_ss or pastelle_sa_1200 is no
    # pastelle_sa.
    return re.compile(rb"(?<![A-Za-z0-9_$])" + re.escape(name.encode()) + rb"(?![A-Za-z0-9_$])")


def write(data):
    # Written beside the target and moved in place, so that a failed run
    # leaves no partial file under the target's name.
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out + ".new", "wb") as handle:
        handle.write(data)
    os.replace(out + ".new", out)


# GDS
def gds_records(data):
    """Offset, record type and length of each record up to ENDLIB."""
    offset = 0
    size = len(data)
    while offset + 4 <= size:
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4 or length % 2 or offset + length > size:
            fail(f"{src}: GDS record at byte {offset} has length {length}")
        yield offset, record, length
        offset += length
        if record == RECORD_ENDLIB:
            return
    fail(f"{src}: GDS stream ends at byte {offset} without ENDLIB")


def gds_string(name):
    text = name.encode()
    if len(text) % 2:
        text += b"\0"
    return struct.pack(">HBB", 4 + len(text), RECORD_STRNAME, DATA_ASCII) + text


def gds_cell_names(path):
    layout = pya.Layout()
    layout.read(path)
    return layout, sorted(cell.name for cell in layout.each_cell())


def rename_gds():
    data = open(src, "rb").read()
    if data[:2] != b"\x00\x06" or data[2] != 0x00:
        fail(f"{src} does not start with a GDS HEADER record")
    renamed = []
    for offset, record, length in gds_records(data):
        if record in (RECORD_BGNLIB, RECORD_BGNSTR) and any(data[offset + 4:offset + length]):
            fail(f"{src}: time stamp in the record at byte {offset}; the block's GDS is written without them")
        if record in (RECORD_STRNAME, RECORD_SNAME):
            name = data[offset + 4:offset + length].rstrip(b"\0").decode("ascii", "replace")
            if renaming and name == new:
                fail(f"{src} already has a cell {new}")
            if name == old:
                if record == RECORD_SNAME:
                    fail(f"{src}: a cell places {old}, which must be the top cell")
                renamed.append((offset, length))
    if len(renamed) != 1:
        fail(f"{src}: {len(renamed)} cells named {old}, expected 1")
    offset, length = renamed[0]
    result = data[:offset] + gds_string(new) + data[offset + length:] if renaming else data
    write(result)

    # KLayout's reading of both: the same cells, the top cell renamed
    source_layout, source_names = gds_cell_names(src)
    result_layout, result_names = gds_cell_names(out)
    expected = sorted(new if name == old else name for name in source_names)
    tops = [cell.name for cell in result_layout.top_cells()]
    if result_names != expected or tops != [new]:
        os.remove(out)
        fail(f"{out}: KLayout reads top cells {tops} and {len(result_names)} cells, expected top cell {new} and {len(expected)} cells")
    action = f"renamed {new}" if renaming else "kept"
    print(f"{src} -> {out}: top cell {old} {action}, {len(result_names)} cells as KLayout reads it, {len(result) - len(data):+d} bytes")


# Text files: (what is replaced, pattern with the name as group 2, count)
TEXT_RULES = {
    ".lef": [
        ("MACRO line", rb"^(\s*MACRO\s+)(NAME)(\s*)$", 1),
        ("FOREIGN line", rb"^(\s*FOREIGN\s+)(NAME)(\s)", 1),
        ("END line", rb"^(\s*END\s+)(NAME)(\s*)$", 1),
    ],
    ".v": [("module line", rb"^(module\s+)(NAME)(\s*\()", 1)],
    ".lib": [("cell group", rb'^(\s*cell\s*\(\s*")(NAME)("\s*\)\s*\{)', 1)],
    ".spef": [("*DESIGN line", rb'^(\*DESIGN\s+")(NAME)(")', 1)],
    ".sdc": [("current_design line", rb"^(\s*current_design\s+)(NAME)(\s*)$", 1)],
}

# The timing group of pin clk that holds its minimum period, as the timer
# writes it: related_pin, timing_type, then a scalar rise and fall constraint.
MINIMUM_PERIOD = re.compile(
    rb'(timing\s*\(\s*\)\s*\{\s*related_pin\s*:\s*"clk"\s*;\s*timing_type\s*:\s*minimum_period\s*;\s*'
    rb'rise_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*")([-+0-9.eE]+)("\s*\)\s*;\s*\}\s*'
    rb'fall_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*")([-+0-9.eE]+)("\s*\)\s*;\s*\})'
)


def rename_text():
    data = open(src, "rb").read()
    if renaming and token(new).search(data):
        fail(f"{src} already names {new}")
    notes = []
    replaced = 0
    for what, pattern, count in TEXT_RULES[kind]:
        expression = re.compile(pattern.replace(b"NAME", re.escape(old.encode())), re.MULTILINE)
        data, found = expression.subn(lambda match: match.group(1) + new.encode() + match.group(3), data)
        if found != count:
            fail(f"{src}: {found} {what}s naming {old}, expected {count}")
        notes.append(f"{what} {found}")
        replaced += found
    left = len(token(old).findall(data)) - (0 if renaming else replaced)
    if left:
        fail(f"{src}: names {old} {left} more time{'s' if left != 1 else ''} besides the tokens replaced ({', '.join(notes)})")

    if kind == ".lib":
        source_library = os.path.splitext(os.path.basename(src))[0]
        library = os.path.splitext(os.path.basename(out))[0]
        if len(token(source_library).findall(data)) != 1:
            fail(f"{src}: names its library {source_library} {len(token(source_library).findall(data))} times, expected 1")
        if library != source_library and token(library).search(data):
            fail(f"{src} already names {library}")
        expression = re.compile(rb"^(library\s*\(\s*)" + re.escape(source_library.encode()) + rb"(\s*\)\s*\{)", re.MULTILINE)
        data, found = expression.subn(lambda match: match.group(1) + library.encode() + match.group(2), data)
        if found != 1:
            fail(f"{src}: {found} library groups named {source_library}, expected 1")
        notes.append(f"library {source_library}" + (f" -> {library}" if library != source_library else ""))

        if period is None:
            fail(f"{src}: no -rd period=... for the clk minimum_period")
        try:
            float(period)
        except ValueError:
            fail(f"period={period} is no number")
        groups = MINIMUM_PERIOD.findall(data)
        if len(groups) != 1:
            fail(f"{src}: {len(groups)} timing groups of clk with minimum_period, expected 1")
        before = groups[0][1].decode()
        data, found = MINIMUM_PERIOD.subn(
            lambda match: match.group(1) + period.encode() + match.group(3) + period.encode() + match.group(5), data)
        notes.append(f"clk minimum_period {before} -> {period} ps (rise and fall)")

    write(data)
    print(f"{src} -> {out}: {old} {f'renamed {new}' if renaming else 'kept'}: {', '.join(notes)}")


if kind == ".gds":
    rename_gds()
elif kind in TEXT_RULES:
    rename_text()
else:
    fail(f"{src}: no rule for files ending in {kind}")
sys.exit(0)
