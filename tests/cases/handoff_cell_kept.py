"""Known-bad hand-off for the grade check of a revision with a cell of its
own: the netlist's module left at the RTL's top, as a hand-off that kept the
grade's cell would have it, and the SS Liberty's clk minimum_period set to
another period, the rest of the files linked from the good folder
(make REVISION=compact check-handoff-grade-bad).

    python3 tests/cases/handoff_cell_kept.py GOOD_FOLDER BAD_FOLDER CELL MODULE PERIOD

The check-handoff-grade-bad target gives pastelle_sa_compact, the RTL's top
pastelle_sa and the 1.2 GHz grade's 833.3 ps.
"""
import os
import re
import shutil
import sys

good, bad, cell, module, period = sys.argv[1:6]


def changed(name, expression, replacement):
    """The good file with exactly one match replaced."""
    text = open(os.path.join(good, name)).read()
    text, found = re.subn(expression, replacement, text, flags=re.MULTILINE)
    if found != 1:
        sys.exit(f"handoff_cell_kept: {found} matches in {good}/{name}, expected 1; the bad case is not made")
    return text


changes = {
    f"{cell}.v": changed(f"{cell}.v", r"^(module\s+)" + re.escape(cell) + r"(\s*\()", r"\g<1>" + module + r"\g<2>"),
    f"{cell}_ss.lib": changed(
        f"{cell}_ss.lib",
        r'(related_pin\s*:\s*"clk"\s*;\s*timing_type\s*:\s*minimum_period\s*;\s*rise_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*")[^"]*'
        r'("\s*\)\s*;\s*\}\s*fall_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*")[^"]*(")',
        r"\g<1>" + period + r"\g<2>" + period + r"\g<3>"),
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
print(f"{bad}: {cell}.v with module {module}, {cell}_ss.lib with clk minimum_period {period} ps, "
      f"the other files linked from {good}")
