"""Known-bad abstract for the LEF pin check: a copy of a LEF with the first
RECT of one pin moved up by OFFSET microns, everything else kept
(make REVISION=lp check-handoff-lef-lp).

    python3 tests/cases/lef_pin_moved.py GOOD_LEF BAD_LEF PIN OFFSET
"""
import re
import sys
from decimal import Decimal

good, bad, pin, offset = sys.argv[1:5]
offset = Decimal(offset)

lines = open(good).read().split("\n")
starts = [index for index, line in enumerate(lines) if line.split() == ["PIN", pin]]
if len(starts) != 1:
    sys.exit(f"lef_pin_moved: {len(starts)} PIN {pin} lines in {good}, expected 1; the bad case is not made")

RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;\s*)$")
moved = None
for index in range(starts[0] + 1, len(lines)):
    if lines[index].split() == ["END", pin]:
        break
    match = RECT.match(lines[index])
    if match:
        x1, y1, x2, y2 = match.group(2, 3, 4, 5)
        lines[index] = f"{match.group(1)}{x1} {Decimal(y1) + offset} {x2} {Decimal(y2) + offset}{match.group(6)}"
        moved = (lines[index].strip(), index + 1)
        break
if moved is None:
    sys.exit(f"lef_pin_moved: no RECT in PIN {pin} of {good}; the bad case is not made")

with open(bad, "w") as handle:
    handle.write("\n".join(lines))
print(f"{bad}: PIN {pin} moved by {offset} um, line {moved[1]} now {moved[0]}")
