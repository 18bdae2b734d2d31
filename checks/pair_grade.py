"""Speed grade of the block views under a pair: fails when the pair's sign-off
configuration or the pair's flow takes a block of the other grade
(make check-pair-grade).

    python3 checks/pair_grade.py GRADE CONFIG VIEW_LIB...

GRADE is the pair's grade, 1067 or 1200 as in flow/grades.mk, and the
environment's CHECK_REVISION its revision (empty, eco1, lp or compact, whose
folders end in _eco1, _lp or _compact; lp and compact exist at 1067 only);
CONFIG its
sign-off configuration (signoff/pastelle_pair.toml, signoff/pastelle_pair_1200.toml);
VIEW_LIB the block's Liberty files that the pair's flow reads
(build/<block>/views/<block>_{ss,tt,ff}.lib, PAIR_BLOCK_LIBS in flow/pair/pair.mk).

  paths     every view of the configuration's [[macro]] named pastelle_sa
            (lef, gds, lib slow/typical/fast), and each VIEW_LIB, lies under
            build/pastelle_pair/ or build/pastelle_sa/ at 1067, and under
            build/pastelle_pair_1200/ or build/pastelle_sa_1200/ at 1200, with
            the revision's suffix (build/pastelle_pair_lp/); any
            other path of the entry (the block's sign-off report) lies in no
            folder named after the other grade's block or pair
  period    the clk minimum_period of each of those Liberty files, the timer's
            own figure in the build's views, fits the grade, with the periods
            from designs/<block>.json: at 1200 at most the 1.2 GHz period
            (833.3 ps) at every corner, for a block closed at that period; at
            1067 at most the 1.067 GHz period (937.5 ps) at every corner and
            above 833.3 ps at SS (906.9 ps in release 1.0.1), since TT and FF
            are faster corners with smaller figures
  corner    the slow, typical and fast Liberty files of the configuration
            are the block's _ss, _tt and _ff files
  power     [power] macro_mw.pastelle_sa equals block_power_mw as the pair's
            flow reads it from flow/pair/settings.tcl (1067) or
            flow/pair/settings_1200.tcl (1200), or flow/pair/settings_lp.tcl or
            settings_compact.tcl in revisions lp and compact, which source
            settings.tcl and must set block_power_mw
            again, or they would keep the 1.067 GHz release figure

A missing file, section or value, or a Liberty file that cannot be parsed, is
a FAULT as well. Prints one FAULT line for each finding, and exits with 1 if
there was any.
"""
import os
import re
import subprocess
import sys
import tomllib

# The shared Liberty reader is imported without leaving compiled files in checks/
sys.dont_write_bytecode = True
from handoff_grade import REPOSITORY, HANDOFF_REVISIONS as REVISIONS, CheckError, GRADE_CELLS, clk_minimum_period, grade_period, liberty_corner, read_liberty

# The block's cell, the same at both grades (TOP in flow/grades.mk)
MACRO = "pastelle_sa"
# Grade to pair name and pair settings, as flow/grades.mk gives PAIR and PAIR_SETTINGS
GRADE_PAIRS = {"1067": "pastelle_pair", "1200": "pastelle_pair_1200"}
GRADE_SETTINGS = {"1067": "flow/pair/settings.tcl", "1200": "flow/pair/settings_1200.tcl"}
# A revision whose block power differs has pair settings of its own
REVISION_SETTINGS = {"lp": "flow/pair/settings_lp.tcl", "compact": "flow/pair/settings_compact.tcl"}
CONFIG_CORNERS = {"slow": "ss", "typical": "tt", "fast": "ff"}
REVISION = os.environ.get("CHECK_REVISION", "")
if REVISION in REVISION_SETTINGS:
    GRADE_SETTINGS = dict(GRADE_SETTINGS, **{grade: REVISION_SETTINGS[REVISION] for grade in GRADE_SETTINGS})


class PairCheck:
    def __init__(self, grade, config, view_libs):
        self.grade = grade
        self.config = config
        self.view_libs = view_libs
        # A revision (CHECK_REVISION, eco1) has build folders of its own
        suffix = f"_{REVISION}" if REVISION else ""
        self.roots = [f"build/{GRADE_PAIRS[grade]}{suffix}/", f"build/{GRADE_CELLS[grade]}{suffix}/"]
        other = "1200" if grade == "1067" else "1067"
        self.other_names = [GRADE_PAIRS[other], GRADE_CELLS[other]]
        self.faults = 0

    def fault(self, where, message):
        self.faults += 1
        print(f"FAULT {where}: {message}")

    def check_path(self, where, path):
        normal = os.path.normpath(path)
        if not any(normal.startswith(root) for root in self.roots):
            self.fault(where, f"{path} is not under {' or '.join(self.roots)}, the grade {self.grade} builds")
            return False
        return True

    def check_liberty(self, where, path, corner, periods):
        """The clk minimum_period of one Liberty file against the grade's window."""
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            self.fault(where, f"{path} is missing or empty")
            return
        try:
            if liberty_corner(path) != corner:
                self.fault(where, f"{path} is the {liberty_corner(path)} view, expected {corner}")
            values, line = clk_minimum_period(path, read_liberty(path))
        except CheckError as error:
            self.fault(where, str(error))
            return
        fast, slow = periods["1200"], periods["1067"]
        figures = f"clk minimum_period {'/'.join(str(value) for value in values)} ps at {corner} (rise/fall, line {line})"
        if self.grade == "1200":
            fits, expected = all(0 < value <= fast for value in values), f"at most {fast} ps"
        elif corner == "ss":
            fits, expected = all(fast < value <= slow for value in values), f"above {fast} and at most {slow} ps"
        else:
            fits, expected = all(0 < value <= slow for value in values), f"at most {slow} ps"
        if fits:
            print(f"{where}: {path}, {figures}")
        else:
            self.fault(where, f"{path}: {figures}, expected {expected}")

    def block_power(self):
        """block_power_mw as the pair's flow reads it, or None with a fault."""
        settings = GRADE_SETTINGS[self.grade]
        if not os.path.isfile(settings):
            self.fault(settings, "missing: the pair of this grade has no settings of its own, and so no block power")
            return None
        with open(settings) as handle:
            text = handle.read()
        if not re.search(r"(?m)^\s*set\s+block_power_mw\s", text):
            self.fault(settings, "sets no block_power_mw" + (
                "; the pair would keep the 1.067 GHz block's figure of flow/pair/settings.tcl" if self.grade != "1067" else ""))
            return None
        # The value that the flow gets: the settings sourced as the pair's flow
        # sources them (flow/pair/list.tcl prints one setting for make)
        environment = dict(os.environ, FLOW_SETTINGS=settings, STAGE_LIST="block_power_mw")
        try:
            result = subprocess.run(["tclsh", "flow/pair/list.tcl"], env=environment, capture_output=True, text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            self.fault(settings, f"tclsh flow/pair/list.tcl did not run ({error})")
            return None
        if result.returncode != 0:
            self.fault(settings, f"tclsh flow/pair/list.tcl failed: {(result.stderr or result.stdout).strip()[:200]}")
            return None
        try:
            return float(result.stdout.strip())
        except ValueError:
            self.fault(settings, f"block_power_mw is {result.stdout.strip()!r}, not a number")
            return None

    def run(self):
        periods = {grade: grade_period(grade) for grade in GRADE_CELLS}
        try:
            with open(self.config, "rb") as handle:
                config = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            self.fault(self.config, f"cannot read ({error})")
            return

        # The block's macro entry
        macros = [macro for macro in config.get("macro", []) if macro.get("name") == MACRO]
        if len(macros) != 1:
            self.fault(self.config, f"{len(macros)} [[macro]] entries named {MACRO}, expected 1")
        else:
            macro = macros[0]
            for key in ("lef", "gds"):
                if not isinstance(macro.get(key), str):
                    self.fault(self.config, f"[[macro]] {MACRO} has no {key} path")
                elif self.check_path(f"{self.config} [[macro]] {MACRO} {key}", macro[key]):
                    print(f"{self.config} [[macro]] {MACRO} {key}: {macro[key]}")
            libs = macro.get("lib")
            if not isinstance(libs, dict) or sorted(libs) != sorted(CONFIG_CORNERS):
                self.fault(self.config, f"[[macro]] {MACRO} lib is {libs!r}, expected slow, typical and fast paths")
            else:
                for key, corner in CONFIG_CORNERS.items():
                    where = f"{self.config} [[macro]] {MACRO} lib {key}"
                    self.check_path(where, libs[key])
                    self.check_liberty(where, libs[key], corner, periods)
            # Other files of the entry, such as the block's sign-off report
            # under build/signoff/, are no views and may lie elsewhere, but
            # no folder on their path may be the other grade's block or pair.
            for key, value in macro.items():
                if key in ("name", "lef", "gds", "lib"):
                    continue
                for path in value if isinstance(value, list) else [value]:
                    if not isinstance(path, str):
                        self.fault(self.config, f"[[macro]] {MACRO} {key} is {path!r}, not a path")
                    elif set(os.path.normpath(path).split(os.sep)[:-1]) & set(self.other_names):
                        self.fault(f"{self.config} [[macro]] {MACRO} {key}", f"{path} is in a folder of the other grade ({' or '.join(self.other_names)})")
                    else:
                        print(f"{self.config} [[macro]] {MACRO} {key}: {path}, in no folder of the other grade")

        # The views that the pair's flow reads
        if len(self.view_libs) != 3:
            self.fault("views", f"{len(self.view_libs)} Liberty files given, expected ss, tt and ff")
        for path in self.view_libs:
            try:
                corner = liberty_corner(path)
            except CheckError as error:
                self.fault("views", str(error))
                continue
            self.check_path(f"views {corner}", path)
            self.check_liberty(f"views {corner}", path, corner, periods)

        # Power
        power = config.get("power", {}).get("macro_mw", {}).get(MACRO)
        if not isinstance(power, (int, float)) or isinstance(power, bool):
            self.fault(self.config, f"[power] macro_mw.{MACRO} is {power!r}, not a number")
            return
        settings_power = self.block_power()
        if settings_power is None:
            return
        if float(power) != settings_power:
            self.fault(self.config, f"[power] macro_mw.{MACRO} is {power} mW, {GRADE_SETTINGS[self.grade]} gives block_power_mw {settings_power:g} mW")
        else:
            print(f"{self.config} [power] macro_mw.{MACRO}: {power} mW, as {GRADE_SETTINGS[self.grade]}")


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in GRADE_PAIRS:
        print(f"usage: pair_grade.py {'|'.join(GRADE_PAIRS)} CONFIG VIEW_LIB...")
        print("PAIR GRADE FAIL: no grade and configuration")
        return 1
    if sys.argv[1] not in REVISIONS.get(REVISION, ()):
        print(f"PAIR GRADE FAIL: CHECK_REVISION={REVISION} is no revision of grade {sys.argv[1]} "
              f"({', '.join(name or 'empty' for name, grades in REVISIONS.items() if sys.argv[1] in grades)})")
        return 1
    # Paths in the configuration and the flow's settings are relative to the
    # repository's top folder, and so are the given files from here on.
    config, *view_libs = [os.path.relpath(os.path.abspath(path), REPOSITORY) for path in sys.argv[2:]]
    os.chdir(REPOSITORY)
    check = PairCheck(sys.argv[1], config, view_libs)
    try:
        check.run()
    except CheckError as error:
        check.fault(check.config, str(error))
    if check.faults:
        print(f"PAIR GRADE FAIL: {check.config} at grade {check.grade}, {check.faults} fault{'s' if check.faults != 1 else ''}")
        return 1
    print(f"PAIR GRADE PASS: {check.config} and the pair's views take the grade {check.grade} block "
          f"from {' and '.join(check.roots)}, and its power as {GRADE_SETTINGS[check.grade]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
