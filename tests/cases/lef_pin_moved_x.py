"""Known-bad abstract for the resized LEF pin check: a copy of a LEF with
every RECT of one pin moved east by OFFSET microns (west if negative),
everything else kept (make REVISION=compact check-handoff-lef-compact).

    python3 tests/cases/lef_pin_moved_x.py GOOD_LEF BAD_LEF PIN OFFSET
"""
import re
import sys
from decimal import Decimal

good, bad, pin, offset = sys.argv[1:5]
offset = Decimal(offset)

lines = open(good).read().split("\n")
starts = [index for index, line in enumerate(lines) if line.split() == ["PIN", pin]]
if len(starts) != 1:
    sys.exit(f"lef_pin_moved_x: {len(starts)} PIN {pin} lines in {good}, expected 1; the bad case is not made")

RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;\s*)$")
moved = []
for index in range(starts[0] + 1, len(lines)):
    if lines[index].split() == ["END", pin]:
        break
    match = RECT.match(lines[index])
    if match:
        x1, y1, x2, y2 = match.group(2, 3, 4, 5)
        lines[index] = f"{match.group(1)}{Decimal(x1) + offset} {y1} {Decimal(x2) + offset} {y2}{match.group(6)}"
        moved.append(f"line {index + 1} {lines[index].strip()}")
else:
    sys.exit(f"lef_pin_moved_x: PIN {pin} of {good} is not closed; the bad case is not made")
if not moved:
    sys.exit(f"lef_pin_moved_x: no RECT in PIN {pin} of {good}; the bad case is not made")

with open(bad, "w") as handle:
    handle.write("\n".join(lines))
print(f"{bad}: PIN {pin} moved east by {offset} um, {', '.join(moved)}")
