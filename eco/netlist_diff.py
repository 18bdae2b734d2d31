#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of the block.

Every compare point of the new netlist (register D and clock enable, macro
input, clock-gate enable, output port) is given a structural signature of its
fan-in cone, cut at registers, ports and macro outputs, which are named alike
in both netlists. A point whose signature has no match in the old netlist
differs. The cone of each differing point is walked back until it meets a net
whose signature the old netlist also has and whose driver the routed block
still holds; those nets are reused, and the cells above them are the patch.
The result is a Tcl file of lists that eco/patch.tcl applies to the routed
database.

usage: netlist_diff.py --old OLD.v --new NEW.v --routed ROUTED.v --lef "LEFS"
         --liberty "LIBERTY FILES" --work DIR --out PATCH.tcl [--jobs N]
"""

import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

REGISTER = re.compile(r'^DFFHQNx\d+_ASAP7_75t_\w+$')
CLOCK_GATE = re.compile(r'^ICGx\d+_ASAP7_75t_\w+$')
TIE = {'TIEHIx1_ASAP7_75t_L': '1', 'TIELOx1_ASAP7_75t_L': '0'}


def read_directions(lefs):
    """Pin directions of every cell and macro, from the LEFs."""
    directions = {}
    for path in lefs:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                directions[macro] = {}
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def split_top(text, separator):
    """Split on a separator outside braces and parentheses."""
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in '({':
            depth += 1
        elif char in ')}':
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def net_bits(expression):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith('{'):
        bits = []
        for part in split_top(expression[1:-1], ','):
            bits.extend(net_bits(part))
        return bits
    match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F]+)", expression)
    if match:
        width = int(match.group(1))
        value = int(match.group(3), 2 if match.group(2) == 'b' else 16)
        return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]
    if expression.startswith('\\'):
        return [expression[1:].strip()]
    return [expression]


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        self.ports = {}
        self.cells = {}          # name -> (master, {pin: [bits]})
        self.driver = {}         # net -> (cell, pin)
        self.loads = defaultdict(list)
        widths = {}
        for statement in split_top(body, ';'):
            words = statement.split(None, 1)
            if words[0] in ('input', 'output', 'inout', 'wire'):
                match = re.match(r'(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$', statement, re.S)
                for name in split_top(match.group(5), ','):
                    name = name.lstrip('\\').strip()
                    if match.group(1) == 'wire':
                        continue
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        self.ports[name] = (match.group(1), high, low)
                    else:
                        self.ports[name] = (match.group(1), None, None)
                continue
            match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
            if not match:
                raise SystemExit('netlist_diff: unparsed statement in %s: %s' % (path, statement[:120]))
            master, name, connections = match.group(1), match.group(2).lstrip('\\'), match.group(3)
            if master not in directions:
                raise SystemExit('netlist_diff: no LEF for %s (%s)' % (master, name))
            pins = {}
            for connection in split_top(connections, ','):
                pin_match = re.fullmatch(r'\.(\w+)\s*\((.*)\)', connection, re.S)
                if not pin_match:
                    raise SystemExit('netlist_diff: unparsed connection of %s: %s' % (name, connection[:80]))
                pins[pin_match.group(1)] = net_bits(pin_match.group(2))
            self.cells[name] = (master, pins)
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else '%s[%d]' % (pin, len(bits) - 1 - index)
                    direction = self.pin_direction(directions, master, pin, len(bits))
                    if direction == 'OUTPUT':
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
        for name, (direction, high, low) in self.ports.items():
            bits = [name] if high is None else ['%s[%d]' % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                if direction == 'input':
                    self.driver[bit] = ('PORT', bit)
                else:
                    self.loads[bit].append(('PORT', bit))
        self.signatures = {}

    @staticmethod
    def pin_direction(directions, master, pin, width):
        pins = directions[master]
        if pin in pins:
            return pins[pin]
        if width > 1 or '%s[0]' % pin in pins:
            return pins.get('%s[0]' % pin, 'INPUT')
        raise SystemExit('netlist_diff: %s has no pin %s' % (master, pin))

    def pin_net(self, cell, pin):
        bits = self.cells[cell][1].get(pin)
        return bits[0] if bits else None

    def is_cut(self, cell):
        master = self.cells[cell][0]
        return bool(REGISTER.match(master) or CLOCK_GATE.match(master)) or master not in COMBINATIONAL

    def signature(self, net):
        """Structural signature of the function on a net."""
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if re.fullmatch(r"1'b[01]", current):
                self.signatures[current] = 'const:' + current[-1]
                stack.pop()
                continue
            if current not in self.driver:
                raise SystemExit('netlist_diff: net %s has no driver' % current)
            cell, pin = self.driver[current]
            if cell == 'PORT':
                self.signatures[current] = 'port:' + current
                stack.pop()
                continue
            master, pins = self.cells[cell]
            if master in TIE:
                self.signatures[current] = 'const:' + TIE[master]
                stack.pop()
                continue
            if self.is_cut(cell):
                self.signatures[current] = 'cut:%s/%s' % (cell, pin)
                stack.pop()
                continue
            inputs = [(input_pin, bits[0]) for input_pin, bits in sorted(pins.items())
                      if COMBINATIONAL[master].get(input_pin) == 'INPUT']
            missing = [input_net for _, input_net in inputs if input_net not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            text = '%s.%s(%s)' % (master, pin, ','.join('%s=%s' % (input_pin, self.signatures[input_net])
                                                         for input_pin, input_net in inputs))
            self.signatures[current] = 'h:' + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[net]

    def clock_enable(self, register):
        """Signature of the enable that gates a register's clock, or 'clk'."""
        clock_net = self.pin_net(register, 'CLK')
        cell, pin = self.driver[clock_net]
        if cell == 'PORT':
            return 'port:' + clock_net
        if CLOCK_GATE.match(self.cells[cell][0]):
            return 'gate:' + self.signature(self.pin_net(cell, 'ENA'))
        raise SystemExit('netlist_diff: clock of %s comes from %s' % (register, cell))

    def compare_points(self):
        """Points and the nets whose functions they take."""
        points = {}
        for cell, (master, pins) in self.cells.items():
            if REGISTER.match(master):
                points['reg:%s/D' % cell] = pins['D'][0]
            elif CLOCK_GATE.match(master):
                continue
            elif master not in COMBINATIONAL:
                for pin, bits in pins.items():
                    if self.pin_direction(DIRECTIONS, master, pin, len(bits)) != 'INPUT' or pin == 'clk':
                        continue
                    for index, net in enumerate(bits):
                        pin_bit = pin if len(bits) == 1 else '%s[%d]' % (pin, len(bits) - 1 - index)
                        points['macro:%s/%s' % (cell, pin_bit)] = net
        for name, (direction, high, low) in self.ports.items():
            if direction != 'output':
                continue
            bits = [name] if high is None else ['%s[%d]' % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                points['port:%s' % bit] = bit
        return points


def cone_view(netlist, prefix):
    """The netlist with registers, clock gates and macros cut out: their
    outputs become inputs and the compare points outputs, named alike in both
    views, so that each point can be proven against its twin."""
    inputs, outputs, lines = set(), {}, []

    def name(net):
        if re.fullmatch(r"1'b[01]", net):
            return net
        cell, pin = netlist.driver[net]
        if cell == 'PORT':
            return 'port__' + legal(net)
        master = netlist.cells[cell][0]
        if master in TIE:
            return "1'b" + TIE[master]
        if master not in COMBINATIONAL:
            cut = 'cut__' + legal('%s/%s' % (cell, pin))
            inputs.add(cut)
            return cut
        return prefix + legal(net)

    for cell, (master, pins) in netlist.cells.items():
        if master in COMBINATIONAL and master not in TIE:
            connections = ', '.join('.%s(%s)' % (pin, name(bits[0])) for pin, bits in sorted(pins.items()))
            lines.append('  %s %s (%s);' % (master, prefix + 'cell_' + legal(cell), connections))
    for point, net in netlist.compare_points().items():
        outputs['pt__' + legal(point)] = name(net)
    for cell, (master, pins) in netlist.cells.items():
        if REGISTER.match(master):
            driver, _ = netlist.driver[pins['CLK'][0]]
            if driver == 'PORT':
                outputs['en__' + legal(cell)] = "1'b1"
            else:
                outputs['en__' + legal(cell)] = name(netlist.pin_net(driver, 'ENA'))
    for net in netlist.driver:
        if netlist.driver[net][0] == 'PORT':
            inputs.add('port__' + legal(net))
    return inputs, outputs, lines


def write_view(path, module, prefix, view, inputs, outputs):
    _, assigns, lines = view
    with open(path, 'w') as out:
        out.write('module %s (%s);\n' % (module, ', '.join(sorted(inputs) + sorted(outputs))))
        for port in sorted(inputs):
            out.write('  input %s;\n' % port)
        for port in sorted(outputs):
            out.write('  output %s;\n' % port)
        wires = set()
        for line in lines:
            wires.update(re.findall(r'\((%s\w+)\)' % prefix, line))
        for wire in sorted(wires):
            out.write('  wire %s;\n' % wire)
        out.write('\n'.join(lines) + '\n')
        for port in sorted(outputs):
            out.write('  assign %s = %s;\n' % (port, assigns[port]))
        out.write('endmodule\n')


def legal(name):
    return re.sub(r'[^A-Za-z0-9_]', lambda match: '_%02x_' % ord(match.group(0)), name)


FAMILY = re.compile(r'x\d+(p\d+)?_ASAP7_75t_\w+$')


def family(master):
    return FAMILY.sub('', master)


def prove(old, new, points, work, jobs):
    """Points of both netlists whose cones differ in structure, proven one by
    one with yosys in a few jobs side by side; returns those that the SAT
    solver shows to differ, and the number of points proven."""
    old_view = cone_view(old, 'o_')
    new_view = cone_view(new, 'n_')
    inputs = old_view[0] | new_view[0]
    outputs = sorted(set(points) & set(old_view[1]) & set(new_view[1]))
    libraries = ''.join('read_liberty -ignore_miss_func %s\n' % lib for lib in LIBERTY)
    runs = []
    for job in range(jobs):
        share = set(outputs[job::jobs])
        folder = os.path.join(work, 'job%d' % job)
        os.makedirs(folder, exist_ok=True)
        write_view(os.path.join(folder, 'old_view.v'), 'old_view', 'o_', old_view, inputs, share)
        write_view(os.path.join(folder, 'new_view.v'), 'new_view', 'n_', new_view, inputs, share)
        with open(os.path.join(folder, 'prove.ys'), 'w') as script:
            script.write(libraries + 'read_verilog old_view.v\nread_verilog new_view.v\nhierarchy -check\n'
                         'flatten\nopt_clean\nequiv_make old_view new_view equiv\nhierarchy -top equiv\n'
                         'equiv_simple\nequiv_status\n')
        process = subprocess.Popen(['yosys', '-q', '-l', 'prove.log', 'prove.ys'], cwd=folder,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        runs.append((folder, share, process))
    unproven = set()
    for folder, share, process in runs:
        output = process.communicate()[0]
        if process.returncode != 0:
            raise SystemExit('netlist_diff: the proof in %s stopped:\n%s' % (folder, output[-2000:]))
        log = open(os.path.join(folder, 'prove.log')).read()
        status = re.search(r'Found (\d+) \$equiv cells in equiv:\s+Of those cells (\d+) are proven and (\d+) are unproven', log)
        if not status or int(status.group(1)) != len(share):
            raise SystemExit('netlist_diff: no equivalence status for the %d points in %s/prove.log' % (len(share), folder))
        failed = set(re.findall(r'Trying to prove \$equiv for \\(\S+?):ezsat\s+failed\.', log))
        left = set(re.findall(r'Unproven \$equiv \S+ \\(\S+)_gold ', log))
        if failed != left or len(left) != int(status.group(3)):
            raise SystemExit('netlist_diff: %d unproven points in %s, of which %d with a counterexample' % (
                len(left), folder, len(failed)))
        unproven |= left
    return unproven, len(outputs)


def main():
    global COMBINATIONAL, DIRECTIONS, LIBERTY
    arguments = dict(zip(sys.argv[1::2], sys.argv[2::2]))
    DIRECTIONS = read_directions(arguments['--lef'].split())
    LIBERTY = arguments['--liberty'].split()
    COMBINATIONAL = {master: pins for master, pins in DIRECTIONS.items()
                     if 'ASAP7' in master and not REGISTER.match(master) and not CLOCK_GATE.match(master)
                     and not master.startswith(('SDF', 'DFF', 'DHL', 'DLL', 'ICG'))}
    work = arguments['--work']
    os.makedirs(work, exist_ok=True)
    old = Netlist(arguments['--old'], DIRECTIONS)
    new = Netlist(arguments['--new'], DIRECTIONS)
    routed = Netlist(arguments['--routed'], DIRECTIONS)
    report = []

    # Registers of each netlist
    old_registers = {cell for cell, (master, _) in old.cells.items() if REGISTER.match(master)}
    new_registers = {cell for cell, (master, _) in new.cells.items() if REGISTER.match(master)}
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    if removed:
        raise SystemExit('netlist_diff: registers removed, which this patch does not handle: ' + ' '.join(removed))

    # Points whose cones differ in structure, then in function
    old_points = old.compare_points()
    new_points = new.compare_points()
    candidates = []
    for point, net in sorted(new_points.items()):
        if point not in old_points or old.signature(old_points[point]) != new.signature(net):
            candidates.append('pt__' + legal(point))
    for register in sorted(new_registers & old_registers):
        if old.clock_enable(register) != new.clock_enable(register):
            candidates.append('en__' + legal(register))
    differing_names, proven_count = prove(old, new, candidates, work, int(arguments.get('--jobs', '1')))
    by_name = {'pt__' + legal(point): point for point in new_points}
    changed_enables = sorted(name for name in differing_names if name.startswith('en__'))
    if changed_enables:
        raise SystemExit('netlist_diff: clock enables changed, which this patch does not handle: ' + ' '.join(changed_enables))
    differing = sorted(by_name[name] for name in differing_names)
    differing += sorted(point for point in new_points if point not in old_points)
    report.append('compare points %d, differing in structure %d, proven equal %d, differing %d' % (
        len(new_points) + len(new_registers), len(candidates), proven_count - len(differing_names), len(differing)))

    # Old nets by signature, for reuse where the routed block still has their driver
    for net in list(old.driver):
        old.signature(net)
    reusable = {}
    for net, signature in old.signatures.items():
        if not signature.startswith('h:') or signature in reusable:
            continue
        cell, pin = old.driver[net]
        if cell in routed.cells and family(routed.cells[cell][0]) == family(old.cells[cell][0]) \
                and pin in routed.cells[cell][1]:
            reusable[signature] = routed.cells[cell][1][pin][0]

    def port_net(port):
        """The routed net of an input port, behind its input buffer."""
        loads = routed.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] != 'PORT' and family(routed.cells[loads[0][0]][0]).startswith('BUF'):
            buffer = loads[0][0]
            return routed.cells[buffer][1]['Y'][0]
        return port

    cells, nets, connections = {}, {}, []

    def new_net(net):
        if net not in nets:
            nets[net] = 'eco1_net_' + legal(net)
        return nets[net]

    def resolve(net):
        """The routed net that carries a net of the new netlist, or a new one."""
        signature = new.signature(net)
        if signature.startswith('port:'):
            return port_net(signature[5:])
        if signature.startswith('cut:'):
            cell, pin = signature[4:].rsplit('/', 1)
            if cell in added:
                return new_net(net)
            return routed.cells[cell][1][pin][0]
        if signature in reusable:
            return reusable[signature]
        cell, _ = new.driver[net]
        if cell not in cells:
            master, pins = new.cells[cell]
            cells[cell] = master
            for pin, bits in sorted(pins.items()):
                direction = COMBINATIONAL[master].get(pin)
                if direction == 'OUTPUT':
                    if bits[0] in new.loads or bits[0] == net:
                        connections.append(('eco1_' + legal(cell), pin, new_net(bits[0])))
                elif direction == 'INPUT':
                    connections.append(('eco1_' + legal(cell), pin, resolve(bits[0])))
        return new_net(net)

    points = []
    for point in differing:
        kind, where = point.split(':', 1)
        cell, pin = where.rsplit('/', 1)
        net = new_points[point]
        if kind == 'reg' and cell in added:
            continue
        if kind not in ('reg', 'macro'):
            raise SystemExit('netlist_diff: point %s is of a kind that this patch does not handle' % point)
        points.append((cell, pin, resolve(net)))
    flops = []
    for register in added:
        master, pins = new.cells[register]
        match = re.match(r'^DFFHQNx(\d+)_ASAP7_75t_(\w+)$', master)
        flops.append((register, 'SDFHx%s_ASAP7_75t_%s' % match.groups(), resolve(pins['D'][0]),
                      new_net(pins['QN'][0])))

    # Loads of the new nets that lie outside the patch: only the points
    used = {net for _, _, net in connections} | {net for _, _, net in points} | {flop[2] for flop in flops}
    dead = [net for net in nets.values() if net not in used]
    if dead:
        report.append('new nets without a load: %d' % len(dead))

    report.append('cells copied %d, new nets %d, reused nets %d, points reconnected %d, flops added %d' % (
        len(cells), len(nets), len({net for _, _, net in connections if not net.startswith('eco1_net_')}),
        len(points), len(flops)))
    report.append('differing points: ' + ' '.join(differing))
    with open(arguments['--out'], 'w') as out:
        out.write('# Generated by eco/netlist_diff.py from %s, %s and %s\n' % (
            arguments['--old'], arguments['--new'], arguments['--routed']))
        for line in report:
            out.write('# %s\n' % line)
        out.write('set eco_nets {\n%s}\n' % ''.join('  {%s}\n' % net for net in sorted(nets.values())))
        out.write('set eco_cells {\n%s}\n' % ''.join('  {eco1_%s %s}\n' % (legal(cell), master)
                                                    for cell, master in sorted(cells.items())))
        out.write('set eco_connections {\n%s}\n' % ''.join('  {%s %s {%s}}\n' % connection for connection in connections))
        out.write('set eco_points {\n%s}\n' % ''.join('  {{%s} %s {%s}}\n' % point for point in points))
        out.write('set eco_flops {\n%s}\n' % ''.join('  {{%s} %s {%s} {%s}}\n' % flop for flop in flops))
    print('\n'.join(report[:-1]))


if __name__ == '__main__':
    main()
