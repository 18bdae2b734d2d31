"""Known-bad hand-off for the grade check of revision eco1: one Liberty file
with another clk minimum_period, the rest of the files linked from the good
folder (make REVISION=eco1 check-handoff-grade-bad).

    python3 tests/cases/handoff_liberty_period.py GOOD_FOLDER BAD_FOLDER LIBERTY PERIOD

The check-handoff-grade-bad target gives the TT Liberty release 1.0.1's TT
figure, 649.64856 ps, which is what the timer writes and which the release
rule of the 1.067 GHz grade accepts at TT.
"""
import os
import re
import shutil
import sys

good, bad, liberty, period = sys.argv[1:5]

MINIMUM_PERIOD = re.compile(
    r'(related_pin\s*:\s*"clk"\s*;\s*timing_type\s*:\s*minimum_period\s*;\s*rise_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*")[^"]*'
    r'("\s*\)\s*;\s*\}\s*fall_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*")[^"]*(")')

text = open(os.path.join(good, liberty)).read()
text, found = MINIMUM_PERIOD.subn(r"\g<1>" + period + r"\g<2>" + period + r"\g<3>", text)
if found != 1:
    sys.exit(f"handoff_liberty_period: {found} clk minimum_period groups in {good}/{liberty}, expected 1; the bad case is not made")

shutil.rmtree(bad, ignore_errors=True)
for folder, _, names in os.walk(good):
    for name in names:
        relative = os.path.relpath(os.path.join(folder, name), good)
        target = os.path.join(bad, relative)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if relative == liberty:
            with open(target, "w") as handle:
                handle.write(text)
        else:
            os.symlink(os.path.abspath(os.path.join(folder, name)), target)
print(f"{bad}: {liberty} with clk minimum_period {period} ps, the other files linked from {good}")
