"""Known-bad abstract for the resized LEF pin check: a copy of a LEF in
which pairs of pins trade places, each pin taking the RECT lines of the
other, everything else kept (make REVISION=compact
check-handoff-lef-compact). Swapping two west pins and their two east
partners keeps every pin on its side, at its distance from the edge and at
its partner's offset, so only the order along the edge changes.

    python3 tests/cases/lef_pins_swapped.py GOOD_LEF BAD_LEF PIN OTHER [PIN OTHER ...]
"""
import sys

good, bad, names = sys.argv[1], sys.argv[2], sys.argv[3:]
if not names or len(names) % 2:
    sys.exit("lef_pins_swapped: give pins in pairs; the bad case is not made")

lines = open(good).read().split("\n")


def rect_lines(pin):
    """Indexes of the RECT lines of one PIN."""
    starts = [index for index, line in enumerate(lines) if line.split() == ["PIN", pin]]
    if len(starts) != 1:
        sys.exit(f"lef_pins_swapped: {len(starts)} PIN {pin} lines in {good}, expected 1; the bad case is not made")
    found = []
    for index in range(starts[0] + 1, len(lines)):
        if lines[index].split() == ["END", pin]:
            return found
        if lines[index].split()[:1] == ["RECT"]:
            found.append(index)
    sys.exit(f"lef_pins_swapped: PIN {pin} of {good} is not closed; the bad case is not made")


swapped = []
for pin, other in zip(names[0::2], names[1::2]):
    first, second = rect_lines(pin), rect_lines(other)
    if not first or len(first) != len(second):
        sys.exit(f"lef_pins_swapped: PIN {pin} has {len(first)} RECT lines and PIN {other} {len(second)}; the bad case is not made")
    for a, b in zip(first, second):
        if lines[a] == lines[b]:
            sys.exit(f"lef_pins_swapped: PIN {pin} and PIN {other} have the same RECT; the bad case is not made")
        lines[a], lines[b] = lines[b], lines[a]
    swapped.append(f"{pin} and {other}")

with open(bad, "w") as handle:
    handle.write("\n".join(lines))
print(f"{bad}: {', '.join(swapped)} trade places")
