"""Known-bad netlist for the equivalence check: one AND2 turned into an OR2."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
instance = sys.argv[3] if len(sys.argv) > 3 else None

text = open(source).read()
pattern = r"\bAND2x2_ASAP7_75t_L(\s+)(%s)(\s*\()" % (re.escape(instance) if instance else r"\S+")
match = re.search(pattern, text)
if not match:
    sys.exit("no AND2x2 gate %sin %s" % (instance + " " if instance else "", source))

changed = text[:match.start()] + "OR2x2_ASAP7_75t_L" + text[match.start() + len("AND2x2_ASAP7_75t_L"):]
open(target, "w").write(changed)
print("changed %s from AND2x2 to OR2x2 in %s" % (match.group(2), target))
