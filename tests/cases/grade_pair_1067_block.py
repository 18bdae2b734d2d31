"""Known-bad pair configuration for the pair grade check: the 1.2 GHz pair's
sign-off configuration with the block's views taken from the 1.067 GHz build
again, and a 1.067 GHz SS Liberty where the pair's flow reads the 1.2 GHz one
(make check-pair-grade-bad).

    python3 tests/cases/grade_pair_1067_block.py GOOD_TOML LIB_1067 BAD_FOLDER

Writes BAD_FOLDER/pastelle_pair_1200.toml, GOOD_TOML with build/pastelle_sa_1200/
and build/pastelle_pair_1200/ turned into build/pastelle_sa/ and
build/pastelle_pair/ and the view files named pastelle_sa_<corner>.lib, and
BAD_FOLDER/views/pastelle_sa_1200_ss.lib, a copy of LIB_1067.
"""
import os
import re
import shutil
import sys
import tomllib

good_toml, lib_1067, bad = sys.argv[1:4]
text = open(good_toml).read()
counts = []
for pattern, replacement in ((r"build/pastelle_sa_1200/", "build/pastelle_sa/"),
                             (r"build/pastelle_pair_1200/", "build/pastelle_pair/"),
                             (r"/pastelle_sa_1200_(ss|tt|ff)\.lib", r"/pastelle_sa_\1.lib")):
    text, found = re.subn(pattern, replacement, text)
    counts.append(found)

# The block's views must now all come from the 1.067 GHz build
macro = [entry for entry in tomllib.loads(text).get("macro", []) if entry.get("name") == "pastelle_sa"]
paths = [macro[0].get("lef"), macro[0].get("gds")] + list(macro[0].get("lib", {}).values()) if len(macro) == 1 else []
if len(paths) != 5 or not all(isinstance(path, str) and path.startswith(("build/pastelle_sa/", "build/pastelle_pair/")) for path in paths):
    sys.exit(f"grade_pair_1067_block: the views of pastelle_sa in {good_toml} are not all turned to the 1.067 GHz build: {paths}")

os.makedirs(os.path.join(bad, "views"), exist_ok=True)
with open(os.path.join(bad, "pastelle_pair_1200.toml"), "w") as handle:
    handle.write(text)
shutil.copyfile(lib_1067, os.path.join(bad, "views", "pastelle_sa_1200_ss.lib"))
print(f"{bad}/pastelle_pair_1200.toml: {sum(counts)} paths turned to the 1.067 GHz build; "
      f"{bad}/views/pastelle_sa_1200_ss.lib: a copy of {lib_1067}")
