"""Power breakdown of a signed-off block, written as reStructuredText tables.

    python3 lp/power_table.py --signoff DIR --netlist FINAL_V --out FILE
                              [--limits TOML] [--command TEXT]

DIR is the block's sign-off folder (report.json, power/instances.tsv,
power/macro*.lib, activity/activity.tcl) and FINAL_V the routed netlist that
sign-off read. We split the per-instance power of power/instances.tsv by unit
and by cell class, trace every flop's clock back to its clock gate or clock
port, and take the enabled share of gates and memories from the workload's
activity. Cells that the netlist names without hierarchy are given the unit
of the nearest flop or macro that their output reaches.

Any missing file, figure or pin, any line that does not parse, and any sum
that does not come back to the report's figure ends the run with a message
and exit code 1, before the output is written.
"""
import argparse
import collections
import json
import os
import re
import sys
import tomllib

REPORT_FIGURES = [
    ("power_mw", "total"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
]
OTHER_FIGURES = ["workload_ns", "period_clk_ns", "period_ring_clk_ns"]

OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
INPUT_PINS = {
    "A", "B", "C", "D", "E", "A1", "A2", "A3", "B1", "B2", "B3", "C1", "C2",
    "CI", "CLK", "SE", "SI", "ENA",
    "clk", "rclk", "wclk", "ce_in", "we_in", "addr_in", "wd_in",
    "ren_in", "wen_in", "raddr_in", "waddr_in", "wdata_in", "wmask_in",
}
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}
SPARE = re.compile(r"spare_[0-9]+_[0-9]+_")
MACRO_ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP", "TIEHI", "TIELO")

# Sums are compared after rounding to 1 uW
TOLERANCE_MW = 0.001


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def base_cell(cell):
    return cell.split("_ASAP7")[0]


def is_standard_cell(cell):
    return "_ASAP7_75t_" in cell


def is_spare(name):
    """A spare cell of revision lp: inputs tied, outputs open, clock pin tied off."""
    return SPARE.match(name) is not None


def is_flop(cell):
    return base_cell(cell).startswith(("SDFH", "SDFL", "DFFH", "DFFL", "DHL", "DLL"))


def is_gate(cell):
    return base_cell(cell).startswith("ICG")


def is_buffer(cell):
    return base_cell(cell).startswith(("BUF", "HB"))


def is_inverter(cell):
    return base_cell(cell).startswith(("INV", "CKINV"))


def is_physical(cell):
    return base_cell(cell).startswith(PHYSICAL_CELLS)


def vt_of(cell):
    suffix = cell.rsplit("_", 1)[-1]
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(suffix)


def mw(value):
    return f"{0.0 if abs(value) < 0.0005 else value:,.3f}"


# Inputs

def read_report(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path}: no figures")
    found = {}
    for key in [key for key, _ in REPORT_FIGURES] + OTHER_FIGURES:
        value = figures.get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            fail(f"{path}: figure {key} is missing or not a number")
        found[key] = float(value)
    power_check = report.get("checks", {}).get("power", {})
    if power_check.get("status") != "pass":
        fail(f"{path}: the power check did not pass (status {power_check.get('status')!r})")
    found["name"] = report.get("name", "")
    found["notes"] = power_check.get("notes", [])
    return found


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}:1: unexpected header {header!r}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                fail(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power figure is not a number")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: total is not internal + switching + leakage")
            rows.append((fields[0], fields[1], *[value * 1e3 for value in values]))
    if not rows:
        fail(f"{path}: no instances")
    names = [row[0] for row in rows]
    if len(set(names)) != len(names):
        fail(f"{path}: an instance is listed twice")
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def tcl_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_activity(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    activity = {}
    loader = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if loader:
                continue
            match = ACTIVITY_LINE.match(line)
            if match:
                try:
                    toggles, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    fail(f"{path}:{number}: activity is not a number")
                activity[tcl_unescape(match.group(1))] = (toggles, duty)
            elif line.startswith("foreach {objects setter}"):
                # The closing loop that applies the table to pins and ports
                loader = True
            else:
                fail(f"{path}:{number}: line not understood: {line[:80]!r}")
    if not activity or not loader:
        fail(f"{path}: no activity table, or its loader is missing")
    return activity


CLOCK_ENERGY = re.compile(
    r"pin\((\w+)\)\s*\{[^{}]*clock\s*:\s*true\s*;[^{}]*internal_power\(\)\s*\{\s*"
    r"rise_power\(\w+\)\s*\{[^{}]*values\s*\(\"([^\"]+)\"\)\s*\}\s*"
    r"fall_power\(\w+\)\s*\{[^{}]*values\s*\(\"([^\"]+)\"\)\s*\}")


def read_macro_views(folder):
    """Clock-pin energy per toggle in pJ, by macro cell and pin."""
    views = sorted(name for name in os.listdir(folder) if re.fullmatch(r"macro\d+\.lib", name))
    if not views:
        fail(f"{folder}: no macro views (macro*.lib)")
    energy = {}
    for view in views:
        path = os.path.join(folder, view)
        text = open(path).read()
        cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
        if not cell:
            fail(f"{path}: no cell")
        pins = {}
        for match in CLOCK_ENERGY.finditer(text):
            rise = [float(value) for value in match.group(2).split(",")]
            fall = [float(value) for value in match.group(3).split(",")]
            if max(rise + fall) != min(rise + fall):
                fail(f"{path}: clock pin {match.group(1)} energy depends on slew")
            pins[match.group(1)] = (rise[0] + fall[0]) / 2
        clocks = re.findall(r"clock\s*:\s*true", text)
        if not pins or len(pins) != len(clocks):
            fail(f"{path}: a clock pin's internal power could not be read")
        energy[cell.group(1)] = pins
    return energy


NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+|\S")


def read_netlist(path):
    """Top ports and leaf instances of a flat structural netlist."""
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    tokens = NETLIST_TOKEN.findall(open(path).read())
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: ends early")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            fail(f"{path}: expected {expected!r}, found {token!r} (token {position})")
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    take("module")
    top = take()
    while take() != ";":
        pass
    ports = {}
    instances = {}
    while True:
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            statement = []
            while (token := take()) != ";":
                statement.append(token)
            if word != "wire":
                if "[" in statement:
                    ports[name(statement[-1])] = (word, True)
                else:
                    for token in statement:
                        if token != ",":
                            ports[name(token)] = (word, False)
            continue
        if word == "assign":
            fail(f"{path}: assign statements are not supported")
        cell, instance = word, name(take())
        take("(")
        pins = {}
        while True:
            token = take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                fail(f"{path}: instance {instance}: expected a pin, found {token!r}")
            pin = take()
            if pin not in OUTPUT_PINS and pin not in INPUT_PINS:
                fail(f"{path}: instance {instance} ({cell}): unknown pin {pin}")
            take("(")
            nets = []
            token = take()
            if token == "{":
                while (token := take()) != "}":
                    if token != ",":
                        nets.append(name(token))
                take(")")
            elif token != ")":
                nets.append(name(token))
                take(")")
            pins[pin] = nets
        take(";")
        if instance in instances:
            fail(f"{path}: instance {instance} appears twice")
        instances[instance] = (cell, pins)
    return top, ports, instances


# Netlist graph

class Design:
    def __init__(self, ports, instances):
        self.ports = ports
        self.instances = instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, (direction, _) in ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for instance, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    if pin in OUTPUT_PINS:
                        if net in self.driver:
                            fail(f"net {net} has two drivers")
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
        for net in self.loads:
            port = net.split("[")[0]
            if net not in self.driver and ports.get(port, ("",))[0] == "input":
                self.driver[net] = ("port", net)

    def port_of(self, net):
        port = net.split("[")[0]
        return port if port in self.ports else None

    def cell(self, instance):
        return self.instances[instance][0]

    def input_net(self, instance, pin="A"):
        nets = self.instances[instance][1].get(pin)
        if not nets or len(nets) != 1:
            fail(f"instance {instance}: no single net on pin {pin}")
        return nets[0]

    def output_nets(self, instance):
        return [net for pin, nets in self.instances[instance][1].items()
                if pin in OUTPUT_PINS for net in nets]


def hierarchy(name):
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)
    return parts


def unit_of(name):
    """u_gather, u_mlp.u_pool, u_mlp.g_weights, or None for flat names."""
    parts = hierarchy(name)
    if len(parts) < 2:
        return None
    scopes = [re.sub(r"\[\d+\]$", "", part) for part in parts[:-1]]
    if scopes[0] == "u_mlp" and len(scopes) >= 2:
        return "u_mlp." + scopes[1]
    return scopes[0]


def trace_clock(design, net, cache):
    """Walk back from a clock net to its source: (kind, name, tree cells)."""
    path = []
    seen = set()
    while True:
        if net in cache:
            result = cache[net]
            break
        if net in seen:
            fail(f"clock net {net} is part of a loop")
        seen.add(net)
        source = design.driver.get(net)
        if source is None:
            fail(f"clock net {net} has no driver")
        instance, pin = source
        if instance == "port":
            result = ("port", pin)
            break
        cell = design.cell(instance)
        if is_gate(cell) and pin == "GCLK":
            result = ("gate", instance)
            break
        if is_buffer(cell) or is_inverter(cell):
            path.append((net, instance))
            net = design.input_net(instance)
            continue
        fail(f"clock net {net} is driven by {instance} ({cell}), neither a buffer, a gate nor a port")
    for step_net, _ in path:
        cache[step_net] = result
    cache[net] = result
    return result, [instance for _, instance in path]


def attribute_units(design, unit_by_instance, candidates):
    """Give each candidate cell the unit of the nearest named cell it drives,
    then, for cells that reach none, of the nearest one that drives it."""
    assigned = {}

    def spread(neighbours, reverse):
        distance = {name: 0 for name in unit_by_instance}
        order = []
        frontier = list(unit_by_instance)
        level = 0
        while frontier:
            level += 1
            following = []
            for name in frontier:
                for other in neighbours(name):
                    if other in candidates and other not in distance and other not in assigned:
                        distance[other] = level
                        following.append(other)
                        order.append(other)
            frontier = following
        for name in order:
            votes = collections.Counter()
            for other in reverse(name):
                if distance.get(other, level + 1) < distance[name]:
                    unit = unit_by_instance.get(other) or assigned.get(other)
                    if unit:
                        votes[unit] += 1
            if votes:
                best = max(votes.values())
                assigned[name] = sorted(unit for unit, count in votes.items() if count == best)[0]

    def drivers_of_inputs(name):
        cell, pins = design.instances[name]
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets:
                source = design.driver.get(net)
                if source and source[0] != "port":
                    yield source[0]

    def loads_of_outputs(name):
        for net in design.output_nets(name):
            for instance, _ in design.loads.get(net, []):
                yield instance

    spread(drivers_of_inputs, loads_of_outputs)
    spread(loads_of_outputs, drivers_of_inputs)
    return assigned


def hold_endpoints(design, instance, units):
    """First pins past the chain of buffers that a hold buffer heads."""
    found = []
    stack = [instance]
    seen = set()
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        for net in design.output_nets(name):
            port = design.port_of(net)
            if port and design.ports[port][0] == "output":
                found.append(("ports", "output port"))
            for load, pin in design.loads.get(net, []):
                cell = design.cell(load)
                if is_buffer(cell):
                    stack.append(load)
                elif is_flop(cell):
                    kind = {"SI": "scan input SI", "D": "functional D",
                            "SE": "scan enable SE"}.get(pin, f"flop pin {pin}")
                    found.append((units.get(load) or "unattributed", kind))
                elif not is_standard_cell(cell):
                    found.append((units.get(load) or "unattributed", "macro pin"))
                elif is_gate(cell):
                    found.append((units.get(load) or "unattributed", f"clock gate {pin}"))
                else:
                    found.append((units.get(load) or "unattributed", "logic input"))
    if not found:
        fail(f"hold buffer {instance} reaches no pin")
    return found


def start_kind(design, net, hold):
    """What drives a hold chain, looking back through other buffers."""
    seen = set()
    while True:
        source = design.driver.get(net)
        if source is None:
            fail(f"net {net} has no driver")
        instance, pin = source
        if instance == "port":
            return "input port"
        cell = design.cell(instance)
        if is_buffer(cell) and instance not in seen:
            seen.add(instance)
            net = design.input_net(instance)
            continue
        if is_flop(cell):
            return "flop"
        if not is_standard_cell(cell):
            return "macro output"
        return "logic"


# Tables

def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(value)) for value in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    lines.append("  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def percent(value):
    return f"{100 * value:.1f} %"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limits", help="the block's locked limits, for the assumed macro power")
    parser.add_argument("--label", default="input",
                        help="names paths outside the working folder in the output, e.g. 'run 032'")
    arguments = parser.parse_args()
    try:
        text = breakdown(arguments)
    except InputError as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


def breakdown(arguments):
    folder = arguments.signoff
    if not os.path.isdir(folder):
        fail(f"{folder}: no such folder")
    report = read_report(os.path.join(folder, "report.json"))
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    views = read_macro_views(os.path.join(folder, "power"))
    top, ports, instances = read_netlist(arguments.netlist)
    design = Design(ports, instances)

    power = {row[0]: row for row in rows}
    cells = {row[0]: row[1] for row in rows}
    for instance, (cell, _) in instances.items():
        if instance not in power:
            fail(f"{instance} of the netlist has no row in instances.tsv")
        if cells[instance] != cell:
            fail(f"{instance} is {cell} in the netlist and {cells[instance]} in instances.tsv")
    for name, cell in cells.items():
        if name not in instances and not is_physical(cell):
            fail(f"{name} ({cell}) of instances.tsv is not in the netlist")

    def activity_of(key):
        if key not in activity:
            fail(f"no activity for {key}")
        return activity[key]

    # Report figures against the table's sums
    total = {key: sum(row[index] for row in rows)
             for index, key in [(2, "internal"), (3, "switching"), (4, "leakage"), (5, "total")]}
    for key, figure in [("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                        ("leakage", "leakage_power_mw")]:
        if abs(total[key] - report[figure]) > TOLERANCE_MW:
            fail(f"instances.tsv {key} sums to {total[key]:.4f} mW, report.json {figure} is {report[figure]:.4f}")
    macros = sorted(name for name, cell in cells.items() if not is_standard_cell(cell))
    if not macros:
        fail("no macros in instances.tsv")
    macro_rows = sum(power[name][5] for name in macros)
    assumed = report["macro_power_mw"] - macro_rows
    beyond_rows = report["power_mw"] - total["total"]
    if abs(assumed - beyond_rows) > TOLERANCE_MW:
        fail(f"macro figure less the macro rows ({assumed:.4f} mW) differs from the total "
             f"less the table's sum ({beyond_rows:.4f} mW)")
    assumed_each = assumed / len(macros)
    limits_each = None
    if arguments.limits:
        if not os.path.isfile(arguments.limits):
            fail(f"{arguments.limits}: no such file")
        with open(arguments.limits, "rb") as handle:
            try:
                limits = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                fail(f"{arguments.limits}: {error}")
        table_mw = limits.get("power", {}).get("macro_mw", {})
        for name in macros:
            if cells[name] not in table_mw:
                fail(f"{arguments.limits}: no power.macro_mw.{cells[name]}")
        limits_each = {cells[name]: float(table_mw[cells[name]]) for name in macros}
        if abs(sum(limits_each[cells[name]] for name in macros) - assumed) > TOLERANCE_MW:
            fail(f"{arguments.limits}: power.macro_mw sums to "
                 f"{sum(limits_each[cells[name]] for name in macros):.3f} mW over the macros, "
                 f"the report adds {assumed:.3f} mW")
    clock_rate = activity_of("clk")[0]
    expected_rate = 2e9 / report["period_clk_ns"]
    if abs(clock_rate / expected_rate - 1) > 0.01:
        fail(f"clk toggles {clock_rate:.4g} /s, the period gives {expected_rate:.4g} /s")

    # Clock network
    clock_cache = {}
    tree_cells = set()
    source_of = {}
    for instance, (cell, pins) in instances.items():
        if is_spare(instance):
            continue
        if is_flop(cell):
            clock_pins = ["CLK"]
        elif is_gate(cell):
            clock_pins = ["CLK"]
        elif not is_standard_cell(cell):
            clock_pins = sorted(pin for pin in pins if pin in MACRO_CLOCK_PINS)
            if not clock_pins:
                fail(f"macro {instance} has no clock pin")
        else:
            continue
        for pin in clock_pins:
            source, path = trace_clock(design, design.input_net(instance, pin), clock_cache)
            tree_cells.update(path)
            source_of[(instance, pin)] = source
    for name in tree_cells:
        for net in design.output_nets(name):
            for load, pin in design.loads.get(net, []):
                cell = design.cell(load)
                if not (pin in ("CLK", "A") or pin in MACRO_CLOCK_PINS):
                    fail(f"clock tree cell {name} also drives {load}.{pin}")
    # Gates may sit behind other gates, and the share is taken from the port
    root_of_gate = {}
    for (instance, pin), source in source_of.items():
        if not is_gate(design.cell(instance)):
            continue
        seen = {instance}
        while source[0] == "gate":
            if source[1] in seen:
                fail(f"clock gate {source[1]} is part of a loop of gates")
            seen.add(source[1])
            source = source_of[(source[1], "CLK")]
        root_of_gate[instance] = source[1]

    # Clock tree by what it feeds: macros alone, a gate's branch, or the clock port's
    tree_groups = collections.defaultdict(lambda: [0, 0.0])
    for name in tree_cells:
        loads = [load for net in design.output_nets(name) for load, _ in design.loads.get(net, [])]
        source = clock_cache[design.output_nets(name)[0]]
        if loads and all(not is_standard_cell(design.cell(load)) for load in loads):
            group = "memory clock buffers"
        elif source[0] == "gate":
            group = "behind clock gates"
        else:
            group = f"free-running {source[1]}"
        tree_groups[group][0] += 1
        tree_groups[group][1] += power[name][5]

    # Units of named cells, and of the flat ones by their loads
    units = {}
    for name in instances:
        unit = unit_of(name)
        if unit is not None and not is_physical(cells[name]):
            units[name] = unit
    gate_flops = collections.defaultdict(list)
    for (instance, pin), source in source_of.items():
        if is_flop(design.cell(instance)) and source[0] == "gate":
            gate_flops[source[1]].append(instance)
    for gate, flops in gate_flops.items():
        if gate not in units:
            counts = collections.Counter(units.get(flop, "unattributed") for flop in flops)
            best = max(counts.values())
            units[gate] = sorted(unit for unit, count in counts.items() if count == best)[0]
    named_anchor = {name: unit for name, unit in units.items()
                    if is_flop(cells[name]) or is_gate(cells[name]) or not is_standard_cell(cells[name])}
    flat = {name for name in instances
            if name not in units and name not in tree_cells and not is_physical(cells[name])}
    units.update(attribute_units(design, named_anchor, flat))

    # Cell classes
    hold = {name for name in instances if re.fullmatch(r"hold\d+", name)}
    for name in hold:
        if not is_buffer(cells[name]):
            fail(f"hold cell {name} is {cells[name]}, not a buffer")
    port_buffers = set()
    for name, (cell, pins) in instances.items():
        if name in hold or name in tree_cells or not is_buffer(cell):
            continue
        input_port = design.port_of(design.input_net(name))
        outputs = design.output_nets(name)
        output_port = all(design.port_of(net) for net in outputs)
        if input_port or output_port:
            port_buffers.add(name)

    classes = collections.OrderedDict()

    def add(group, name):
        row = power[name]
        entry = classes.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += row[index + 2]

    for name in macros:
        add(f"macro {name}", name)
    for name, cell in cells.items():
        if name in macros:
            continue
        if is_spare(name) and is_flop(cell):
            group = "spare flops"
        elif is_spare(name):
            group = "spare gates and ties"
        elif name in tree_cells:
            group = "clock tree buffers and inverters"
        elif is_gate(cell):
            group = "clock gates (ICG)"
        elif is_flop(cell):
            group = "flops"
        elif name in hold:
            group = "hold buffers"
        elif name in port_buffers:
            group = "port buffers"
        elif is_physical(cell):
            group = "tie, tap, fill and decap cells"
        elif units.get(name) == "u_mlp.u_mac_array":
            group = "MAC array datapath (u_mlp.u_mac_array)"
        else:
            group = "other combinational logic"
        add(group, name)

    # The report's clock, sequential, combinational and macro groups
    groups = {
        "clock_power_mw": ["clock tree buffers and inverters", "clock gates (ICG)"],
        "sequential_power_mw": ["flops", "spare flops"],
        "combinational_power_mw": ["other combinational logic", "MAC array datapath (u_mlp.u_mac_array)",
                                   "port buffers", "hold buffers", "tie, tap, fill and decap cells",
                                   "spare gates and ties"],
        "macro_power_mw": [f"macro {name}" for name in macros],
    }
    for figure, members in groups.items():
        found = sum(classes[member][4] for member in members if member in classes)
        if figure == "macro_power_mw":
            found += assumed
        if abs(found - report[figure]) > TOLERANCE_MW:
            fail(f"classes {', '.join(members)} sum to {found:.4f} mW, report.json {figure} "
                 f"is {report[figure]:.4f}")

    # Memory clocks and enables
    memory_rows = []
    saving_total = 0.0
    for name in macros:
        cell = cells[name]
        if cell not in views:
            fail(f"no view of {cell} among power/macro*.lib")
        pin_list = sorted(pin for pin in instances[name][1] if pin in MACRO_CLOCK_PINS)
        clock_power = 0.0
        saving = 0.0
        for pin in pin_list:
            if pin not in views[cell]:
                fail(f"the view of {cell} gives no clock energy for {pin}")
            toggles, _ = activity_of(f"{name}.{pin}")
            enable = MACRO_ENABLES[pin]
            _, duty = activity_of(f"{name}.{enable}")
            pin_power = views[cell][pin] * toggles * 1e-9
            clock_power += pin_power
            saving += pin_power * (1 - duty)
            memory_rows.append([name if pin == pin_list[0] else "", pin,
                                f"{toggles / clock_rate:.3f}", enable, percent(duty),
                                mw(pin_power), mw(pin_power * (1 - duty))])
        internal = power[name][2]
        if clock_power > internal * 1.001:
            fail(f"{name}: clock-pin power from the view ({clock_power:.4f} mW) exceeds "
                 f"its internal power ({internal:.4f} mW)")
        saving_total += saving
    memory_rows.append(["all macros", "", "", "", "", "", mw(saving_total)])

    # Flops by unit and clock source
    flop_groups = collections.defaultdict(lambda: [0, 0.0, set(), 0.0])
    ungated = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    gate_share = {}
    gate_enable = {}
    for gate, root in root_of_gate.items():
        root_rate = activity_of(root)[0]
        gate_share[gate] = activity_of(f"{gate}.GCLK")[0] / root_rate
        gate_enable[gate] = activity_of(f"{gate}.ENA")[1]
    gate_rows = []
    for gate, flops in gate_flops.items():
        gate_rows.append((sum(power[flop][5] for flop in flops), gate, len(flops)))
    gate_rows.sort(key=lambda item: (-item[0], item[1]))
    top_gates = [[gate, units.get(gate, "unattributed"), root_of_gate[gate], f"{count:,}",
                  percent(gate_share[gate]), percent(gate_enable[gate]), mw(flop_power)]
                 for flop_power, gate, count in gate_rows[:12]]
    for (instance, pin), source in source_of.items():
        cell = design.cell(instance)
        if not is_flop(cell):
            continue
        unit = units.get(instance, "unattributed")
        if source[0] == "gate":
            key = (unit, "behind a clock gate")
            flop_groups[key][2].add(source[1])
            flop_groups[key][3] += gate_share[source[1]]
        else:
            key = (unit, f"free-running {source[1]}")
            root_rate = activity_of(source[1])[0]
            output = activity_of(f"{instance}.QN")[0] / root_rate
            group = ungated[(unit, source[1])]
            group[0] += 1
            conditional = "$_DFFE_" in instance
            group[1] += conditional
            group[2] += power[instance][5]
            group[3] += output
            group[4] += power[instance][5] if conditional else 0.0
        flop_groups[key][0] += 1
        flop_groups[key][1] += power[instance][5]
    if sum(group[0] for group in flop_groups.values()) != classes["flops"][0]:
        fail("not every flop was traced to a clock source")

    # Hold buffers by the endpoint they serve
    hold_groups = collections.defaultdict(lambda: [0.0, 0.0])
    for name in sorted(hold):
        upstream = design.driver.get(design.input_net(name))
        if upstream and upstream[0] in hold:
            continue
        chain = [name]
        stack = [name]
        while stack:
            for net in design.output_nets(stack.pop()):
                for load, _ in design.loads.get(net, []):
                    if load in hold and load not in chain:
                        chain.append(load)
                        stack.append(load)
        endpoints = hold_endpoints(design, name, units)
        share = 1.0 / len(endpoints)
        chain_power = sum(power[member][5] for member in chain)
        start = start_kind(design, design.input_net(name), hold)
        for unit, kind in endpoints:
            hold_groups[(unit, kind, start)][0] += len(chain) * share
            hold_groups[(unit, kind, start)][1] += chain_power * share
    counted = sum(group[0] for group in hold_groups.values())
    if abs(counted - len(hold)) > 1e-6:
        fail(f"hold chains cover {counted:.1f} of {len(hold)} hold buffers")

    # Units
    unit_groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, cell in cells.items():
        if is_physical(cell):
            unit = "(tie, tap, fill and decap cells)"
        elif name in tree_cells:
            unit = "(clock tree)"
        else:
            unit = units.get(name, "(unattributed)")
        group = unit_groups[unit]
        group[0] += 1
        for index in range(4):
            group[index + 1] += power[name][index + 2]

    # Threshold voltage
    vt_groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, cell in cells.items():
        if not is_standard_cell(cell) or is_physical(cell):
            continue
        vt = vt_of(cell)
        if vt is None:
            fail(f"{name}: cannot tell the threshold voltage of {cell}")
        vt_groups[vt][0] += 1
        vt_groups[vt][1] += power[name][4]
        vt_groups[vt][2] += power[name][5]

    return write(arguments, report, rows, total, macros, cells, power, assumed, assumed_each,
                 limits_each, classes, memory_rows, flop_groups, ungated, hold_groups,
                 unit_groups, vt_groups, clock_rate, gate_share, root_of_gate,
                 tree_cells, hold, port_buffers, saving_total, top_gates, tree_groups)


def shown_arguments(arguments):
    here = os.path.abspath(os.getcwd())
    shown = []
    for option, value, what in [("--signoff", arguments.signoff, "sign-off folder"),
                                ("--netlist", arguments.netlist, "routed netlist"),
                                ("--limits", arguments.limits, None),
                                ("--out", arguments.out, "output")]:
        if value is None:
            continue
        path = os.path.abspath(value)
        if os.path.commonpath([here, path]) == here:
            shown += [option, os.path.relpath(path, here)]
        else:
            shown += [option, f"<{arguments.label} {what or 'limits'}>"]
    return shown


def write(arguments, report, rows, total, macros, cells, power, assumed, assumed_each,
          limits_each, classes, memory_rows, flop_groups, ungated, hold_groups,
          unit_groups, vt_groups, clock_rate, gate_share, root_of_gate,
          tree_cells, hold, port_buffers, saving_total, top_gates, tree_groups):
    power_mw = report["power_mw"]
    out = []
    command = " ".join(["python3", "lp/power_table.py"] + shown_arguments(arguments))
    out.append(f".. Written by lp/power_table.py: {command}")
    out.append("")

    # Sign-off figures
    figure_rows = [[label, f"{report[key]:.2f}"] for key, label in REPORT_FIGURES]
    figure_rows.append(["workload time (ns)", f"{report['workload_ns']:,.2f}"])
    figure_rows.append(["clk / ring_clk period (ns)",
                        f"{report['period_clk_ns']:g} / {report['period_ring_clk_ns']:g}"])
    out.append(f"Sign-off figures of {report['name']} (mW unless stated):")
    out.append("")
    out.append(table(["figure", "value"], figure_rows))
    out.append("")
    assumed_text = (f"The instance table sums to {total['total']:.2f} mW (internal "
                    f"{total['internal']:.2f}, switching {total['switching']:.2f}, leakage "
                    f"{total['leakage']:.2f}), the three figures of the report. Its "
                    f"{len(macros)} macro rows hold {report['macro_power_mw'] - assumed:.2f} mW, "
                    f"and the report's macro figure adds {assumed:.2f} mW, "
                    f"{assumed_each:.2f} mW for each macro, which appears in the total and "
                    f"the macro figure alone.")
    if limits_each is not None:
        assumed_text += (" That is the power.macro_mw of the limits, "
                         + ", ".join(f"{value:g} mW for {cell}" for cell, value in sorted(limits_each.items()))
                         + ".")
    out.append(assumed_text)
    out.append("")

    # Units
    unit_rows = []
    order = sorted((unit for unit in unit_groups if not unit.startswith("(")),
                   key=lambda unit: -unit_groups[unit][4])
    order += sorted(unit for unit in unit_groups if unit.startswith("("))
    for unit in order:
        count, internal, switching, leakage, unit_total = unit_groups[unit]
        unit_rows.append([unit, f"{count:,}", mw(internal), mw(switching), mw(leakage),
                          mw(unit_total), percent(unit_total / power_mw)])
    unit_rows.append(["assumed macro power", "", "", "", "", mw(assumed), percent(assumed / power_mw)])
    unit_sum = sum(group[4] for group in unit_groups.values()) + assumed
    unit_rows.append(["remainder", "", "", "", "", mw(power_mw - unit_sum), ""])
    unit_rows.append(["total", f"{len(rows):,}", mw(total["internal"]), mw(total["switching"]),
                      mw(total["leakage"]), mw(unit_sum), percent(unit_sum / power_mw)])
    out.append("Power by unit (mW). Cells without hierarchy in their names take the unit "
               "of the nearest flop, gate or macro that they drive, or else of the nearest "
               "that drives them:")
    out.append("")
    out.append(table(["unit", "cells", "internal", "switching", "leakage", "total", "share"], unit_rows))
    out.append("")

    # Classes
    class_rows = []
    for group, (count, internal, switching, leakage, group_total) in classes.items():
        class_rows.append([group, f"{count:,}", mw(internal), mw(switching), mw(leakage),
                           mw(group_total), percent(group_total / power_mw)])
    class_rows.append([f"assumed macro power ({len(macros)} x {assumed_each:.2f})", "", "", "", "",
                       mw(assumed), percent(assumed / power_mw)])
    class_sum = sum(entry[4] for entry in classes.values()) + assumed
    class_rows.append(["remainder", "", "", "", "", mw(power_mw - class_sum), ""])
    class_rows.append(["total", f"{len(rows):,}", "", "", "", mw(class_sum), percent(class_sum / power_mw)])
    out.append("Power by cell class (mW):")
    out.append("")
    out.append(table(["class", "cells", "internal", "switching", "leakage", "total", "share"], class_rows))
    out.append("")
    out.append("The clock tree and clock gates make up the report's clock figure, the flops "
               "its sequential figure, the macros with the assumed power its macro figure, and "
               "the other classes its combinational figure, each within 1 uW.")
    out.append("")
    out.append(f"Clock tree cells are the buffers and inverters between a clock port and the "
               f"clock pins of flops, gates and macros ({len(tree_cells)} cells). Hold buffers are "
               f"the cells named hold<n> ({len(hold)}), and port buffers the other buffers "
               f"whose input is an input port or whose outputs are output ports "
               f"({len(port_buffers)}).")
    out.append("")

    tree_rows = [[group, f"{count:,}", mw(group_power)]
                 for group, (count, group_power) in sorted(tree_groups.items(), key=lambda item: -item[1][1])]
    tree_rows.append(["total", f"{sum(group[0] for group in tree_groups.values()):,}",
                      mw(sum(group[1] for group in tree_groups.values()))])
    out.append("Clock tree cells by the part of the tree they drive (mW):")
    out.append("")
    out.append(table(["part", "cells", "power"], tree_rows))
    out.append("")

    # Memories
    out.append("Memory clock pins, with each pin's toggles per clk cycle, the duty of its "
               "enable, its power from the view's clock-pin energy, and the estimated saving "
               "if it were clocked in enabled cycles alone (mW):")
    out.append("")
    out.append(table(["macro", "clock pin", "toggles per cycle", "enable", "enable duty",
                      "clock pin power", "saving (estimate)"], memory_rows))
    out.append("")

    # Flops
    flop_rows = []
    for (unit, clocking) in sorted(flop_groups, key=lambda key: (-sum(
            group[1] for other, group in flop_groups.items() if other[0] == key[0]), key)):
        count, flop_power, gates, shares = flop_groups[(unit, clocking)]
        gated = clocking == "behind a clock gate"
        flop_rows.append([unit, clocking, f"{count:,}", f"{len(gates):,}" if gated else "",
                          percent(shares / count) if gated else "100.0 %", mw(flop_power)])
    flop_rows.append(["total", "", f"{sum(group[0] for group in flop_groups.values()):,}",
                      f"{len(gate_share):,}", "", mw(sum(group[1] for group in flop_groups.values()))])
    out.append("Flops by unit and clock. The enabled share is the gate's GCLK toggles over "
               "its clock's toggles in the workload, averaged over the flops:")
    out.append("")
    out.append(table(["unit", "clock", "flops", "gates", "enabled share", "power"], flop_rows))
    out.append("")

    out.append("The twelve clock gates whose flops draw the most power, with the share of "
               "cycles that pass the gate (GCLK) and the duty of its enable pin (ENA):")
    out.append("")
    out.append(table(["gate", "unit", "clock", "flops", "enabled share", "ENA duty",
                      "flop power"], top_gates))
    out.append("")

    ungated_rows = []
    for (unit, root), (count, conditional, flop_power, output, conditional_power) in sorted(
            ungated.items(), key=lambda item: -item[1][2]):
        ungated_rows.append([unit, root, f"{count:,}", mw(flop_power), f"{conditional:,}",
                             mw(conditional_power), f"{output / count:.3f}"])
    ungated_rows.append(["total", "", f"{sum(group[0] for group in ungated.values()):,}",
                         mw(sum(group[2] for group in ungated.values())),
                         f"{sum(group[1] for group in ungated.values()):,}",
                         mw(sum(group[4] for group in ungated.values())), ""])
    out.append("Flops on a free-running clock (mW). A flop synthesized from a register with "
               "an enable (``$_DFFE_`` in its name) loads on a condition, and its output "
               "toggles are given per cycle of its clock:")
    out.append("")
    out.append(table(["unit", "clock", "flops", "power", "with enable", "their power",
                      "output toggles per cycle"], ungated_rows))
    out.append("")

    # Hold buffers
    hold_rows = []
    small = [0, 0.0, 0]
    for (unit, kind, start), (count, hold_power) in sorted(
            hold_groups.items(), key=lambda item: (-item[1][0], item[0])):
        if count < 20:
            small[0] += count
            small[1] += hold_power
            small[2] += 1
            continue
        hold_rows.append([unit, kind, start, f"{count:,.0f}", mw(hold_power)])
    if small[2]:
        hold_rows.append([f"{small[2]} other groups of fewer than 20", "", "",
                          f"{small[0]:,.0f}", mw(small[1])])
    hold_rows.append(["total", "", "", f"{len(hold):,}",
                      mw(sum(group[1] for group in hold_groups.values()))])
    out.append("Hold buffers by the first pin past their chain of buffers, and by what drives "
               "the chain (mW):")
    out.append("")
    out.append(table(["endpoint unit", "endpoint", "driven by", "buffers", "power"], hold_rows))
    out.append("")

    # Vt
    vt_rows = []
    for vt in ("SLVT", "LVT", "RVT"):
        if vt not in vt_groups:
            continue
        count, leakage, vt_total = vt_groups[vt]
        vt_rows.append([vt, f"{count:,}", mw(leakage), mw(vt_total)])
    vt_rows.append(["total", f"{sum(group[0] for group in vt_groups.values()):,}",
                    mw(sum(group[1] for group in vt_groups.values())),
                    mw(sum(group[2] for group in vt_groups.values()))])
    out.append("Standard cells by threshold voltage, tie, tap, fill and decap cells left out (mW):")
    out.append("")
    out.append(table(["Vt", "cells", "leakage", "total"], vt_rows))
    out.append("")
    out.append(f".. End of the part written by lp/power_table.py")
    out.append("")
    return "\n".join(out)


if __name__ == "__main__":
    sys.exit(main())
