#!/usr/bin/env python3
"""Print the compare points that differ in an eqcheck report, one line per register."""

import json
import re
import sys
from collections import defaultdict


def ranges(numbers):
    numbers = sorted(numbers)
    spans = []
    start = previous = numbers[0]
    for number in numbers[1:]:
        if number != previous + 1:
            spans.append((start, previous))
            start = number
        previous = number
    spans.append((start, previous))
    return ",".join(str(a) if a == b else f"{a}..{b}" for a, b in spans)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: equiv_points.py report.json")
    report = json.load(open(sys.argv[1]))
    try:
        found = report["comparison"]["differences_found"]
        names = {d["golden"] for d in report["comparison"]["differences"]}
        names |= {d["golden"] for d in report.get("diagnosis", {}).get("failing", [])}
    except (KeyError, TypeError) as error:
        sys.exit(f"equiv_points.py: no list of differences in {sys.argv[1]} ({error})")
    if found and not names:
        sys.exit(f"equiv_points.py: {found} differences counted in {sys.argv[1]}, none named")

    # u_result.rc_out_data[3]$_DFF_P_:data is bit 3 of register u_result.rc_out_data, pin data
    bits = defaultdict(list)
    for name in names:
        match = re.fullmatch(r"(.+?)(?:\[(\d+)\])?(?:\$[^:]*)?(?::(\w+))?", name)
        register, bit, pin = match.groups()
        bits[(register, pin or "")].append(int(bit) if bit is not None else -1)

    print(f"points that differ: {max(found, len(names))}, named: {len(names)}")
    for (register, pin), numbers in sorted(bits.items()):
        indexes = [n for n in numbers if n >= 0]
        where = f"[{ranges(indexes)}]" if indexes else ""
        print(f"  {register}{where} {pin}, {len(numbers)} bits")


if __name__ == "__main__":
    main()
