"""Known-bad hand-off for the grade check: the netlist's module and the SS
Liberty's clk minimum_period of the other grade, the rest of the files linked
from the good folder (make check-handoff-grade-bad).

    python3 tests/cases/handoff_grade_other.py GRADE GOOD_FOLDER BAD_FOLDER

At grade 1200 the module becomes pastelle_sa again and the minimum_period
906.87158 ps, release 1.0.1's figure at SS; at grade 1067 the module becomes
pastelle_sa_1200 and the minimum_period 833.3 ps, the 1.2 GHz hand-off's.
"""
import os
import re
import shutil
import sys

CELLS = {"1067": "pastelle_sa", "1200": "pastelle_sa_1200"}
OTHER_PERIOD = {"1067": "833.3", "1200": "906.87158"}

grade, good, bad = sys.argv[1:4]
cell = CELLS[grade]
other = CELLS["1200" if grade == "1067" else "1067"]


def changed(name, pattern, replacement):
    """The good file with exactly the expected number of matches replaced."""
    text = open(os.path.join(good, name)).read()
    expression, count = pattern
    text, found = re.subn(expression, replacement, text, flags=re.MULTILINE)
    if found != count:
        sys.exit(f"handoff_grade_other: {found} matches in {good}/{name}, expected {count}; the bad case is not made")
    return text


changes = {
    f"{cell}.v": changed(f"{cell}.v", (r"^(module\s+)" + cell + r"(\s*\()", 1), r"\g<1>" + other + r"\g<2>"),
    f"{cell}_ss.lib": changed(
        f"{cell}_ss.lib",
        (r'(related_pin\s*:\s*"clk"\s*;\s*timing_type\s*:\s*minimum_period\s*;\s*rise_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*")[^"]*'
         r'("\s*\)\s*;\s*\}\s*fall_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*")[^"]*(")', 1),
        r"\g<1>" + OTHER_PERIOD[grade] + r"\g<2>" + OTHER_PERIOD[grade] + r"\g<3>"),
}

shutil.rmtree(bad, ignore_errors=True)
for folder, _, names in os.walk(good):
    for name in names:
        relative = os.path.relpath(os.path.join(folder, name), good)
        target = os.path.join(bad, relative)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if relative in changes:
            with open(target, "w") as handle:
                handle.write(changes[relative])
        else:
            os.symlink(os.path.abspath(os.path.join(folder, name)), target)
print(f"{bad}: {cell}.v with module {other}, {cell}_ss.lib with clk minimum_period {OTHER_PERIOD[grade]} ps, "
      f"the other files linked from {good}")
