"""Known-bad layout for the spare check: a DEF with one spare group taken out.

    python3 tests/cases/remove_spare_group.py GOOD_DEF BAD_DEF GROUP

GROUP is a name prefix such as spare_9_1. Its cells leave COMPONENTS, their
pins leave every net, and nets left with no pin go too.
"""
import re
import sys

source, target, group = sys.argv[1:4]
text = open(source).read()
cell = re.compile(r"^%s_[a-z0-9]+$" % re.escape(group))


def rewrite(text, name, keep):
    match = re.search(r"^(%s\s+)(\d+)(\s*;)(.*?)(^END %s)" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit("no %s section in %s" % (name, source))
    statements = [s for s in match.group(4).split(";") if s.strip()]
    kept = [s for s in (keep(s) for s in statements) if s is not None]
    body = "".join(s + ";" for s in kept) + "\n"
    return (text[:match.start()] + match.group(1) + str(len(kept)) + match.group(3) + body
            + text[match.start(5):]), len(statements) - len(kept)


def keep_component(statement):
    return None if cell.match(statement.split()[1]) else statement


def keep_net(statement):
    pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", statement.split("+")[0])
    if not any(cell.match(pin) for pin in pins):
        return statement
    head, plus, rest = statement.partition("+")
    head = re.sub(r"\(\s*(\S+)\s+\S+\s*\)", lambda m: "" if cell.match(m.group(1)) else m.group(0), head)
    if not re.search(r"\(\s*\S+\s+\S+\s*\)", head):
        return None
    return head + plus + rest


text, cells = rewrite(text, "COMPONENTS", keep_component)
if not cells:
    sys.exit("no cells of %s in %s" % (group, source))
text, nets = rewrite(text, "NETS", keep_net)
open(target, "w").write(text)
print("took %d cells of %s out of %s, and %d nets" % (cells, group, target, nets))
