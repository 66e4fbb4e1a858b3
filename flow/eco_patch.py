#!/usr/bin/env python3
"""Functional patch of a routed database: the changed registers' input cones from a new netlist."""

import argparse
import fnmatch
import re
import statistics
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r'__(s?e?df\w+|dl[xr]\w+|s?dlclkp)_\d+$')
BUFFER = re.compile(r'__(buf|clkbuf|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$')
REPEATER = re.compile(r'__(buf|clkbuf|bufbuf)_\d+$')
INVERTER = re.compile(r'__(clk)?inv_\d+$|__bufinv_\d+$')
CLOCK_GATE = re.compile(r'__s?dlclkp_\d+$')
FLOP = re.compile(r'__s?e?df\w+_\d+$')


def clock_pins(master):
    """The pins that clock a register; a clock gate's GATE is its enable, a latch's is its clock."""
    return {'CLK'} if CLOCK_GATE.search(master) else {'CLK', 'CLK_N', 'GATE', 'GATE_N'}


def family(master):
    return re.sub(r'_\d+$', '', master)


# Inputs that a gate treats alike, in groups whose order does not matter
def input_key(master, pins, sources):
    kind = family(master).split('__')[-1]
    if re.match(r'(and|or|nand|nor|xor|xnor)[2-4]$', kind):
        return (kind, tuple(sorted(sources)))
    if re.match(r'[ao]\d+[ao]i?$', kind):
        groups = defaultdict(list)
        for pin, source in zip(pins, sources):
            groups[pin[0]].append(source)
        return (kind, tuple((letter, tuple(sorted(group))) for letter, group in sorted(groups.items())))
    return (kind, tuple(sources))


def plain(name):
    return name.replace('\\', '')


def read_lef_pins(paths):
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                pins[macro][pin] = words[1].rstrip(';').lower()
            elif words[0] == 'USE' and macro and pin and words[1] in ('POWER', 'GROUND'):
                pins[macro].pop(pin, None)
                pin = None
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def read_lef_sizes(paths, dbu):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) > 1 and words[0] == 'MACRO':
                macro = words[1]
            elif len(words) > 3 and words[0] == 'SIZE' and macro and macro not in sizes:
                sizes[macro] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
    return sizes


class Netlist:
    """A flat gate-level netlist as synthesis writes it."""

    def __init__(self, path, lef_pins):
        text = open(path).read()
        body = text[text.index(');', text.index('module')) + 2:text.rindex('endmodule')]
        self.ports = {}
        for kind, width, names in re.findall(r'^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
            for name in names.split(','):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(':'))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f'{name}[{bit}]'] = kind
                else:
                    self.ports[name] = kind
        self.cells = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        cell_pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
        pin_pattern = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)')
        for master, name, pins in cell_pattern.findall(body):
            if master in ('input', 'output', 'inout', 'wire', 'assign'):
                continue
            name = plain(name.strip())
            connections = {}
            for pin, net in pin_pattern.findall(pins):
                net = plain(net.strip())
                if net:
                    connections[pin] = net
            self.cells[name] = (master, connections)
            directions = lef_pins.get(master)
            if directions is None:
                sys.exit(f'no LEF view of {master}')
            for pin, net in connections.items():
                if directions.get(pin) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))


class Database:
    """The routed database's cells and nets, from the layout tool's dump."""

    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        cell = None
        for line in open(path):
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'inst':
                name, master, status, x, y, width, height, fixed = fields[1:]
                cell = name
                self.cells[name] = dict(master=master, status=status, x=int(x) + int(width) // 2,
                                        y=int(y) + int(height) // 2, width=int(width), height=int(height),
                                        dont_touch=fixed == '1')
                self.pins[name] = {}
            elif fields[0] == 'pin':
                pin, net, direction = fields[1:]
                self.pins[cell][pin] = net
                if direction == 'OUTPUT':
                    self.driver[net] = (cell, pin)
                else:
                    self.sinks[net].append((cell, pin))
            elif fields[0] == 'core':
                self.core = tuple(int(value) for value in fields[1:5])
            elif fields[0] == 'port':
                name, net, direction = fields[1:]
                self.ports[plain(name)] = (name, net, direction)
                if net and direction == 'INPUT':
                    self.driver[net] = (None, name)
                elif net:
                    self.sinks[net].append((None, name))
        self.by_plain = {plain(name): name for name in self.cells}
        self.by_base = {plain(name).split('$')[0]: name for name, cell in self.cells.items()
                        if SEQUENTIAL.search(cell['master'])}
        self.copies = {}

    def find(self, name):
        """A cell of the netlist in the database: by name, else a register by its name without the synthesis
        suffix, where a one-bit vector may have lost or gained its index."""
        if name in self.by_plain:
            return self.by_plain[name]
        base = name.split('$')[0]
        for other in (base, base[:-3] if base.endswith('[0]') else None, base + '[0]'):
            if other and other in self.by_base:
                return self.by_base[other]
        return None

    def root(self, net):
        """The net ahead of any repair buffers and inverter pairs."""
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            cell, pin = self.driver[net]
            if cell is None:
                break
            if BUFFER.search(self.cells[cell]['master']):
                net = self.pins[cell].get('A', net)
                continue
            if not INVERTER.search(self.cells[cell]['master']) or self.pins[cell].get('A') not in self.driver:
                break
            first, _ = self.driver[self.pins[cell]['A']]
            if first is None or not INVERTER.search(self.cells[first]['master']):
                break
            net = self.pins[first].get('A', net)
        return net


class Patch:
    def __init__(self, netlist, database, lef_pins, registers, prefix, reach):
        self.netlist = netlist
        self.db = database
        self.lef_pins = lef_pins
        self.prefix = prefix
        self.reach = reach
        self.macro_margin = 0
        self.mapped = {}
        self.gates = {}
        self.gate_index = {}
        self.new_nets = set()
        self.connections = []
        self.registers = registers
        self.new_registers = [name for name in registers if database.find(name) is None]
        self.db_index = self.index_database()

    def outputs(self, master):
        return [pin for pin, direction in self.lef_pins[master].items() if direction == 'output']

    def inputs(self, master):
        return sorted(pin for pin, direction in self.lef_pins[master].items() if direction != 'output')

    def index_database(self):
        index = {}
        for name, cell in self.db.cells.items():
            master = cell['master']
            if name.startswith('spare_') or SEQUENTIAL.search(master) or BUFFER.search(master):
                continue
            if not master.startswith('sky130_fd_sc_hd__') or master not in self.lef_pins:
                continue
            pins = self.db.pins[name]
            inputs = self.inputs(master)
            if not inputs or any(pin not in pins for pin in inputs):
                continue
            key = input_key(master, inputs, [self.db.root(pins[pin]) for pin in inputs])
            index.setdefault(key, name)
        return index

    def new_net(self):
        name = f'{self.prefix}net_{len(self.new_nets)}'
        self.new_nets.add(name)
        return name

    def map_net(self, net):
        """The database net that carries the netlist's net, found or built."""
        if net in self.mapped:
            return self.mapped[net]
        if net in ("1'b0", "1'b1"):
            result = ('const', net[-1])
        elif net in self.netlist.ports and net not in self.netlist.driver:
            port = self.db.ports.get(net)
            if port is None or not port[1]:
                sys.exit(f'port {net} has no net in the database')
            result = ('db', self.db.root(port[1]))
        elif net not in self.netlist.driver:
            sys.exit(f'netlist net {net} has no driver')
        else:
            cell, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[cell]
            if family(master).endswith('conb'):
                result = ('const', '1' if pin == 'HI' else '0')
            elif SEQUENTIAL.search(master) or not master.startswith('sky130_fd_sc_hd__'):
                result = self.map_boundary(cell, pin)
            else:
                result = self.map_gate(cell, pin)
        self.mapped[net] = result
        return result

    def map_boundary(self, cell, pin):
        if cell in self.new_registers:
            return ('register', cell, pin)
        name = self.db.find(cell)
        if name is None:
            sys.exit(f'{cell} drives the changed logic but is neither in the database nor a changed register')
        net = self.db.pins[name].get(pin)
        if net is None:
            net = self.new_net()
            self.connections.append((name, pin, net))
        return ('db', self.db.root(net))

    def map_gate(self, cell, pin):
        master, pins = self.netlist.cells[cell]
        inputs = self.inputs(master)
        sources = [self.map_net(pins[input_pin]) for input_pin in inputs]
        # Buffers are copied one for one, so that a copied net keeps the buffer tree that synthesis gave it
        key = ('buffer', cell) if BUFFER.search(master) else input_key(master, inputs, sources)
        if key[0] != 'buffer' and all(source[0] == 'db' for source in sources):
            found = self.db_index.get(input_key(master, inputs, [source[1] for source in sources]))
            if found:
                net = self.db.pins[found].get(pin)
                if net:
                    return ('db', self.db.root(net))
        gate = self.gate_index.get(key)
        if gate is None:
            gate = f'{self.prefix}{len(self.gates)}'
            self.gates[gate] = dict(master=master, inputs=dict(zip(inputs, sources)), outputs={}, source=cell)
            self.gate_index[key] = gate
        outputs = self.gates[gate]['outputs']
        if pin not in outputs:
            outputs[pin] = ('new', self.new_net())
        return outputs[pin]


def read_patterns(path):
    patterns = []
    for line in open(path):
        line = line.split('#', 1)[0].strip()
        if line:
            patterns.append(line)
    return patterns


def matches(name, pattern):
    """Register names match without the suffix that synthesis gives a flop ($_DFFE_PP_ and the like)."""
    return fnmatch.fnmatchcase(name.split('$')[0], pattern.replace('[', '[[]'))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--database', required=True, help='cells and nets written by the ECO script')
    parser.add_argument('--registers', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--reach', type=float, default=250.0, help='farthest spare from a gate, in um')
    parser.add_argument('--leaf-reach', type=float, default=60.0,
                        help='farthest spare flop from a register on the clock leaf it joins, in um')
    parser.add_argument('--macro-margin', type=float, default=20.0, help='room kept round macros, in um')
    parser.add_argument('--density', type=float, default=0.5, help='most cell area in a bin of the core')
    parser.add_argument('--bin', type=float, default=20.0, help='bin size for new cells, in um')
    parser.add_argument('--dbu', type=int, default=1000)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    lef_pins = read_lef_pins(args.lef)
    netlist = Netlist(args.netlist, lef_pins)
    database = Database(args.database)
    patterns = read_patterns(args.registers)
    registers = sorted(name for name, (master, _) in netlist.cells.items()
                       if SEQUENTIAL.search(master) and any(matches(name, p) for p in patterns))
    for pattern in patterns:
        if not any(matches(name, pattern) for name in registers):
            sys.exit(f'no register of the netlist matches {pattern}')
    patch = Patch(netlist, database, lef_pins, registers, args.prefix, args.reach * args.dbu)
    patch.macro_margin = int(args.macro_margin * args.dbu)
    patch.dbu = args.dbu
    patch.sizes = read_lef_sizes(args.lef, args.dbu)
    patch.density = args.density
    patch.bin_size = int(args.bin * args.dbu)
    patch.leaf_reach = int(args.leaf_reach * args.dbu)
    build(patch)
    relax = place(patch)
    assign_spares(patch, relax)
    write(patch, args.out)


def build(patch):
    netlist, db = patch.netlist, patch.db
    patch.register_pins = {}
    patch.clock_of = {}
    for register in patch.registers:
        master, pins = netlist.cells[register]
        wanted = {}
        for pin, net in pins.items():
            if pin in clock_pins(master):
                patch.clock_of[register] = (pin, net)
            elif patch.lef_pins[master].get(pin) != 'output':
                wanted[pin] = patch.map_net(net)
        patch.register_pins[register] = wanted


def copies(db, root):
    """The root net and the nets that repair buffers made of it, each with the place of its driver."""
    if root not in db.copies:
        found = []
        queue = [root]
        while queue:
            net = queue.pop()
            driver = db.driver.get(net)
            if driver and driver[0] is not None:
                cell = db.cells[driver[0]]
                found.append((net, (cell['x'], cell['y'])))
            for cell, pin in db.sinks[net]:
                if cell and pin == 'A' and REPEATER.search(db.cells[cell]['master']) and 'X' in db.pins[cell]:
                    queue.append(db.pins[cell]['X'])
        db.copies[root] = found
    return db.copies[root]


def nearest_copy(db, root, point):
    """The copy of a net whose driver stands nearest the point; the root itself where none has a place."""
    found = copies(db, root)
    if not found or point is None:
        return (root, None)
    return min(found, key=lambda copy: abs(copy[1][0] - point[0]) + abs(copy[1][1] - point[1]))


def place(patch):
    """Places for the new gates and flops between the cells that they join."""
    db = patch.db
    neighbours = defaultdict(list)
    fixed = defaultdict(list)
    items = list(patch.gates) + patch.new_registers

    sources = defaultdict(list)
    members = defaultdict(list)

    def link(item, source):
        members[source[:2]].append(item)
        if source[0] == 'db':
            sources[item].append(source[1])
        elif source[0] == 'new':
            neighbours[item].append(patch.net_driver[source[1]])
            neighbours[patch.net_driver[source[1]]].append(item)
        elif source[0] == 'register':
            neighbours[item].append(source[1])
            neighbours[source[1]].append(item)

    patch.net_driver = {}
    for gate, data in patch.gates.items():
        for pin, source in data['outputs'].items():
            patch.net_driver[source[1]] = gate
            members[source].append(gate)
    for register in patch.new_registers:
        members[('register', register)].append(register)
    for gate, data in patch.gates.items():
        for source in data['inputs'].values():
            link(gate, source)
    for register, wanted in patch.register_pins.items():
        name = db.find(register)
        for source in wanted.values():
            if name:
                members[source[:2]].append((db.cells[name]['x'], db.cells[name]['y']))
                if source[0] == 'new':
                    fixed[patch.net_driver[source[1]]].append((db.cells[name]['x'], db.cells[name]['y']))
                elif source[0] == 'register':
                    fixed[source[1]].append((db.cells[name]['x'], db.cells[name]['y']))
            else:
                link(register, source)

    # Each item goes to the median of what it joins, which gathers a chain of gates at one of its ends, or to the mean,
    # which spreads a tree of gates over its sources. The placement with the shorter wires is kept.
    def median(points):
        return (statistics.median_low(x for x, _ in points), statistics.median_low(y for _, y in points))

    def mean(points):
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def anchors(item, point):
        found = list(fixed[item])
        for root in sources[item]:
            copy = nearest_copy(db, root, point)[1]
            if copy:
                found.append(copy)
        return found

    every = [point for item in items for point in anchors(item, None)] or [(0, 0)]
    position = {item: median(anchors(item, None) or every) for item in items}
    macros = [(cell['x'] - cell['width'] // 2 - patch.macro_margin, cell['y'] - cell['height'] // 2 - patch.macro_margin,
               cell['x'] + cell['width'] // 2 + patch.macro_margin, cell['y'] + cell['height'] // 2 + patch.macro_margin)
              for cell in db.cells.values() if not cell['master'].startswith('sky130_fd_sc_hd__')]

    def outside_macros(point):
        x, y = point
        for left, bottom, right, top in macros:
            if left < x < right and bottom < y < top:
                x, y = min(((left, y), (right, y), (x, bottom), (x, top)),
                           key=lambda edge: abs(edge[0] - x) + abs(edge[1] - y))
        return (x, y)

    def relax(held, centre):
        for _ in range(50):
            for item in items:
                if item in held:
                    continue
                points = anchors(item, position[item]) + [position[other] for other in neighbours[item]]
                if points:
                    position[item] = centre(points)
        for item in items:
            if item not in held:
                position[item] = outside_macros(position[item])

    def wire():
        length = 0
        for source, joined in members.items():
            points = [position[member] if member in position else member for member in joined]
            if source[0] == 'db':
                points += [nearest_copy(db, source[1], position[member])[1] for member in joined
                           if member in position]
            points = [point for point in points if point]
            if points:
                length += max(x for x, _ in points) - min(x for x, _ in points) + \
                    max(y for _, y in points) - min(y for _, y in points)
        return length

    start = dict(position)
    results = []
    for centre in (median, mean):
        position.update(start)
        relax(set(), centre)
        results.append((wire(), centre.__name__, dict(position)))
    length, chosen, best = min(results, key=lambda result: result[0])
    position.update(best)
    print(f'placement by the {chosen}: {length / patch.dbu:.0f} um of wire to the new cells')
    patch.position = position
    return lambda held: relax(held, median if chosen == 'median' else mean)


def assign_spares(patch, relax):
    db = patch.db
    free = defaultdict(list)
    for name, cell in db.cells.items():
        if not name.startswith('spare_') or name.endswith('_tie'):
            continue
        outputs = [pin for pin in patch.outputs(cell['master']) if pin in db.pins[name]]
        if SEQUENTIAL.search(cell['master']) or not outputs:
            free[family(cell['master'])].append(name)

    def domain(item):
        """The clock port behind a new register, or behind a spare flop, as the database names its net."""
        if item in db.cells:
            net = db.pins[item].get('CLK')
            while net in db.driver and db.driver[net][0] is not None:
                cell = db.driver[net][0]
                master = db.cells[cell]['master']
                pin = 'CLK' if re.search(r'__s?dlclkp_', master) else 'A'
                if not re.search(r'__(clk)?(buf|inv)_|__s?dlclkp_', master) or pin not in db.pins[cell]:
                    break
                net = db.pins[cell][pin]
            return net
        netlist = patch.netlist
        net = patch.clock_of[item][1]
        while net in netlist.driver:
            cell = netlist.driver[net][0]
            master, pins = netlist.cells[cell]
            pin = 'CLK' if re.search(r'__s?dlclkp_', master) else 'A'
            if not re.search(r'__(clk)?(buf|inv)_|__s?dlclkp_', master) or pin not in pins:
                break
            net = pins[pin]
        port = db.ports.get(net)
        return port[1] if port else net

    # A spare flop serves only on its own clock and next to a register on the new flop's clock leaf
    def serves(item, spare):
        if item in patch.gates:
            return True
        if domain(item) != domain(spare):
            return False
        if ungated(patch, item):
            return True
        place = (db.cells[spare]['x'], db.cells[spare]['y'])
        sibling = nearest(db, clock_siblings(patch, item), place)
        return abs(db.cells[sibling]['x'] - place[0]) + abs(db.cells[sibling]['y'] - place[1]) <= patch.leaf_reach

    def wanted_family(item):
        if item in patch.gates:
            return family(patch.gates[item]['master'])
        master = patch.netlist.cells[item][0]
        return family(master).replace('__df', '__sdf')

    def distance(item, spare):
        x, y = patch.position[item]
        cell = db.cells[spare]
        return abs(x - cell['x']) + abs(y - cell['y'])

    patch.spare_of = {}
    pending = set(patch.new_registers) | set(patch.gates)
    while pending:
        best = None
        for item in pending:
            for spare in free[wanted_family(item)]:
                gap = distance(item, spare)
                if gap <= patch.reach and (best is None or gap < best[0]) and serves(item, spare):
                    best = (gap, item, spare)
        if best is None:
            break
        _, item, spare = best
        patch.spare_of[item] = spare
        free[wanted_family(item)].remove(spare)
        pending.discard(item)
        patch.position[item] = (db.cells[spare]['x'], db.cells[spare]['y'])
    # A new flop stands beside the nearest register of its clock, so that the leaf it joins stays short
    for register in patch.new_registers:
        if register not in patch.spare_of:
            sibling = nearest(db, clock_siblings(patch, register), patch.position[register])
            patch.position[register] = (db.cells[sibling]['x'], db.cells[sibling]['y'])
    relax(set(patch.spare_of) | set(patch.new_registers))
    pending = [item for item in list(patch.new_registers) + list(patch.gates) if item not in patch.spare_of]
    spread(patch, pending, patch.density, patch.bin_size)


def spread(patch, items, density, size):
    """Moves each item's place to the nearest bin of the core that still has room for it at the given density."""
    db = patch.db
    left, bottom, right, top = db.core
    columns = max(1, (right - left) // size)
    rows = max(1, (top - bottom) // size)
    room = {}
    for column in range(columns):
        for row in range(rows):
            room[column, row] = density * size * size
    for cell in db.cells.values():
        x0, y0 = cell['x'] - cell['width'] // 2, cell['y'] - cell['height'] // 2
        x1, y1 = x0 + cell['width'], y0 + cell['height']
        for column in range(max(0, (x0 - left) // size), min(columns, (x1 - left) // size + 1)):
            for row in range(max(0, (y0 - bottom) // size), min(rows, (y1 - bottom) // size + 1)):
                overlap = (min(x1, left + (column + 1) * size) - max(x0, left + column * size)) * \
                          (min(y1, bottom + (row + 1) * size) - max(y0, bottom + row * size))
                if overlap > 0:
                    room[column, row] -= overlap
    for item in items:
        master = patch.gates[item]['master'] if item in patch.gates else \
            patch.netlist.cells[item][0].replace('__df', '__sdf')
        width, height = patch.sizes[master]
        area = width * height
        x, y = patch.position[item]
        home = (min(columns - 1, max(0, int(x - left) // size)), min(rows - 1, max(0, int(y - bottom) // size)))
        for reach in range(max(columns, rows)):
            ring = [(home[0] + dx, home[1] + dy) for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
                    if max(abs(dx), abs(dy)) == reach and (home[0] + dx, home[1] + dy) in room]
            ring = [bin for bin in ring if room[bin] >= area]
            if ring:
                bin = min(ring, key=lambda bin: abs(bin[0] - home[0]) + abs(bin[1] - home[1]))
                room[bin] -= area
                if bin != home:
                    patch.position[item] = (left + bin[0] * size + size // 2, bottom + bin[1] * size + size // 2)
                break


def ungated(patch, register):
    """A register clocked straight from a port, which a spare flop on that clock's tree already serves."""
    clock = patch.clock_of[register][1]
    return clock in patch.netlist.ports and clock not in patch.netlist.driver


def clock_siblings(patch, register):
    """Flip-flops of the database on the new register's clock net of the netlist."""
    netlist, db = patch.netlist, patch.db
    clock = patch.clock_of[register][1]
    # A clock gate or a latch on that net hangs on a leaf balanced for its own branch, not for flops
    siblings = [db.find(cell) for cell, _ in netlist.sinks[clock]
                if FLOP.search(netlist.cells[cell][0]) and db.find(cell)]
    if not siblings:
        sys.exit(f'no register of the database shares the clock of {register}')
    return siblings


def nearest(db, names, point):
    return min(names, key=lambda name: abs(db.cells[name]['x'] - point[0]) + abs(db.cells[name]['y'] - point[1]))


def clock_root(db, net):
    seen = set()
    while net in db.driver and net not in seen:
        seen.add(net)
        cell, pin = db.driver[net]
        if cell is None or not re.search(r'__(clk)?buf|__clkinv', db.cells[cell]['master']):
            break
        net = db.pins[cell].get('A', net)
    return net


def write(patch, path):
    db, netlist = patch.db, patch.netlist
    lines = []
    nets = set(patch.new_nets)
    ties = [name for name in db.cells if name.startswith('spare_') and name.endswith('_tie')]
    added = defaultdict(list)

    def net_of(source, point):
        if source[0] == 'db':
            return nearest_copy(db, source[1], point)[0]
        if source[0] == 'new':
            return source[1]
        if source[0] == 'const':
            group = nearest(db, ties, point)[:-len('_tie')]
            return f'{group}_{"high" if source[1] == "1" else "low"}'
        return register_output[(source[1], source[2])]

    def db_name(plain_name):
        return plain_name.replace('[', '\\[').replace(']', '\\]')

    # New flops: a spare flop of the scan twin, or a new scan flop spliced into the chain of its nearest neighbour
    register_output = {}
    names = {}
    splices = []
    for register in patch.new_registers:
        master, pins = netlist.cells[register]
        name = db_name(register)
        names[register] = name
        spare = patch.spare_of.get(register)
        if spare:
            lines.append(('reuse', spare, name))
            register_output[(register, 'Q')] = db.pins[spare]['Q']
        else:
            scan_master = master.replace('__df', '__sdf')
            x, y = patch.position[register]
            lines.append(('cell', name, scan_master, str(int(x)), str(int(y))))
            output = f'{patch.prefix}net_{len(nets)}'
            nets.add(output)
            register_output[(register, 'Q')] = output
            splices.append((register, name, output))
    for register in patch.new_registers:
        pin = patch.clock_of[register][0]
        sibling = nearest(db, clock_siblings(patch, register), patch.position[register])
        spare = patch.spare_of.get(register)
        if not spare or not ungated(patch, register) and db.pins[spare].get(pin) != db.pins[sibling][pin]:
            added[names[register]].append((pin, db.pins[sibling][pin]))
    spliced = set()
    for register, name, output in splices:
        domain = clock_root(db, dict(added[name])[patch.clock_of[register][0]])
        flops = [cell for cell in db.cells if 'SCD' in db.pins[cell] and 'Q' in db.pins[cell]
                 and clock_root(db, db.pins[cell].get('CLK', '')) == domain]
        flops = [flop for flop in flops if flop not in spliced] or flops
        previous = nearest(db, flops, patch.position[register])
        spliced.add(previous)
        chain_net = db.pins[previous]['Q']
        following = [(cell, pin) for cell, pin in db.sinks[chain_net] if pin == 'SCD']
        if not following:
            sys.exit(f'the scan chain after {previous} passes a buffer: splice {register} by hand')
        added[name].append(('SCD', chain_net))
        added[name].append(('SCE', db.pins[previous]['SCE']))
        added[name].append(('Q', output))
        for cell, pin in following:
            lines.append(('connect', cell, pin, output))

    # Gates: spares where one serves, else new cells
    gate_name = {}
    for gate, data in patch.gates.items():
        spare = patch.spare_of.get(gate)
        if spare:
            gate_name[gate] = spare
            lines.append(('reuse', spare, ''))
        else:
            gate_name[gate] = gate
            x, y = patch.position[gate]
            lines.append(('cell', gate, data['master'], str(int(x)), str(int(y))))
    for gate, data in patch.gates.items():
        point = patch.position[gate]
        for pin, source in list(data['inputs'].items()) + list(data['outputs'].items()):
            added[gate_name[gate]].append((pin, net_of(source, point)))

    # Changed pins of the registers, and what the old nets leave without a load
    lost = defaultdict(int)
    changed_pins = 0
    for register, wanted in patch.register_pins.items():
        name = db.find(register) or names.get(register)
        current_pins = db.pins.get(name, {})
        for pin, source in wanted.items():
            current = current_pins.get(pin)
            if source[0] == 'db' and current and db.root(current) == source[1]:
                continue
            point = (db.cells[name]['x'], db.cells[name]['y']) if name in db.cells else patch.position[register]
            added[name].append((pin, net_of(source, point)))
            changed_pins += 1
            if current:
                lost[current] += 1
    for name, pin, net in patch.connections:
        added[name].append((pin, net))
    for name, pins in added.items():
        for pin, net in pins:
            lines.append(('connect', name, pin, net))

    # Sweep of the gates whose outputs no longer drive anything
    gained = defaultdict(int)
    for pins in added.values():
        for pin, net in pins:
            gained[net] += 1
    loads = {}

    def load_count(net):
        if net not in loads:
            loads[net] = sum(1 for cell, pin in db.sinks[net]
                             if cell is None or not db.cells[cell]['master'].endswith('__diode_2')) + gained[net]
        return loads[net]

    work = list(lost.items())
    dead = set()
    while work:
        net, count = work.pop()
        loads[net] = load_count(net) - count
        if loads[net] > 0 or net not in db.driver:
            continue
        cell, _ = db.driver[net]
        if cell is None or cell in dead or cell.startswith('spare_'):
            continue
        master = db.cells[cell]['master']
        if SEQUENTIAL.search(master) or db.cells[cell]['dont_touch'] or not master.startswith('sky130_fd_sc_hd__'):
            continue
        outputs = [db.pins[cell][pin] for pin in patch.outputs(master) if pin in db.pins[cell]]
        if any(load_count(other) > 0 for other in outputs):
            continue
        dead.add(cell)
        for other in outputs:
            for diode, pin in db.sinks[other]:
                if diode and db.cells[diode]['master'].endswith('__diode_2'):
                    dead.add(diode)
        for pin, other in db.pins[cell].items():
            if other not in outputs:
                work.append((other, 1))
    for cell in sorted(dead):
        lines.append(('remove', cell))

    order = {'net': 0, 'cell': 1, 'reuse': 2, 'connect': 3, 'remove': 4}
    with open(path, 'w') as out:
        for net in sorted(nets):
            out.write(f'net\t{net}\n')
        for line in sorted(lines, key=lambda line: order[line[0]]):
            out.write('\t'.join(line) + '\n')

    reused = len(patch.spare_of)
    print(f'changed registers {len(patch.registers)}, of which new {len(patch.new_registers)}')
    print(f'register pins changed {changed_pins}')
    print(f'gates {len(patch.gates)}: {reused} on spares, {len(patch.gates) + len(patch.new_registers) - reused} new cells')
    print(f'swept {len(dead)}')


if __name__ == '__main__':
    main()
