#!/usr/bin/env python3
"""Metal-only ECO: resolves a layout patch of eco/ against the cells and nets of the start database."""

import argparse
import re
import sys
from collections import defaultdict

FLOP = re.compile(r'__s?df\w+_\d+$')
BUFFER = re.compile(r'__(buf|clkbuf|bufbuf|dlygate\w+|dlymetal\w+)_\d+$')
INVERTER = re.compile(r'__(clk)?inv_\d+$|__bufinv_\d+$')
OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'HI', 'LO'}
# spare_<tile>[_<owner>]_<cell>[_<clock>]_<n>, tied to <group>_low and <group>_high
SPARE = re.compile(r'(spare_r\d+c\d+(?:_lane\d+|_regs|_core|_output)?)_(\w+?_\d)(?:_(p?clk))?_\d+$')


class Database:
    def __init__(self, path):
        self.cells = {}
        self.sizes = {}
        self.pins = defaultdict(dict)
        self.drivers = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.real = {}
        cell = None
        for line in open(path):
            fields = [self.plain(field) for field in line.rstrip('\n').split('\t')]
            if fields[0] == 'inst':
                name, master, status, x, y, width, height = fields[1:8]
                cell = name
                self.cells[name] = (master, int(x) + int(width) // 2, int(y) + int(height) // 2)
                self.sizes[name] = (int(width), int(height))
            elif fields[0] == 'pin':
                pin, net, direction = fields[1:4]
                self.pins[cell][pin] = net
                if direction == 'OUTPUT':
                    self.drivers[net] = (cell, pin)
                else:
                    self.loads[net].append((cell, pin))
            elif fields[0] == 'port':
                self.ports[fields[1]] = fields[2]

    # The database escapes the brackets of names; the patch and the resolver use them plain
    def plain(self, name):
        plain = name.replace('\\', '')
        self.real[plain] = name
        return plain

    def place(self, cell):
        return self.cells[cell][1:]

    def master(self, cell):
        return self.cells[cell][0]

    def find(self, name):
        """A cell by its name, or a register by its name in the RTL."""
        if name in self.cells:
            return name
        found = [cell for cell in self.cells if cell.startswith(name + '$')]
        if len(found) != 1:
            raise ValueError(f'{name} names {len(found)} cells')
        return found[0]

    def copies(self, net, inverted=False):
        """The net and every copy of it behind buffers and pairs of inverters."""
        found = [] if inverted else [net]
        for cell, pin in self.loads.get(net, []):
            if BUFFER.search(self.master(cell)):
                found += self.copies(self.pins[cell]['X'], inverted)
            elif INVERTER.search(self.master(cell)):
                found += self.copies(self.pins[cell]['Y'], not inverted)
        return found

    def logic_loads(self, net, inverted=False):
        """Inputs fed by the net through buffers and pairs of inverters, other than register data and scan pins."""
        found = []
        for cell, pin in self.loads.get(net, []):
            master = self.master(cell)
            if BUFFER.search(master):
                found += self.logic_loads(self.pins[cell]['X'], inverted)
            elif INVERTER.search(master):
                found += self.logic_loads(self.pins[cell]['Y'], not inverted)
            elif FLOP.search(master) and pin in ('D', 'SCD'):
                continue
            elif inverted:
                raise ValueError(f'{net} reaches {cell} inverted')
            else:
                found.append((cell, pin))
        return found


def spares(database):
    """Every spare cell: name to group, cell, clock, place, and whether its inputs are all still on the group's ties."""
    found = {}
    for name, (master, x, y) in database.cells.items():
        match = SPARE.match(name)
        if not match:
            continue
        group = match.group(1)
        inputs = [net for pin, net in database.pins[name].items()
                  if pin not in OUTPUTS and pin not in ('CLK', 'SCD', 'SCE')]
        free = all(net in (group + '_low', group + '_high') for net in inputs)
        found[name] = (group, match.group(2), match.group(3), (x, y), free)
    return found


def free_spares(database):
    """Spares whose inputs are all still on their group's ties: name to group, cell, clock and place."""
    return {name: spare[:4] for name, spare in spares(database).items() if spare[4]}


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def drive(master):
    """Wire in um that a cell of this size drives within the slew limit at the slow corner, roughly."""
    size = re.search(r'_(\d+)$', master)
    size = int(size.group(1)) if size else 4
    if FLOP.search(master):
        return {1: 200, 2: 350}.get(size, 550)
    return {0: 100, 1: 200, 2: 400, 4: 800}.get(size, 1000)


class Patch:
    def __init__(self, database, dbu):
        self.db = database
        self.dbu = dbu
        self.new_nets = {}
        self.connects = []
        self.spares = {}
        self.added = {}

    # CELL/PIN>/PIN...: each PIN> steps to the driver of the net on that pin
    def walk(self, text):
        steps = text.split('/')
        cell = self.db.find(steps[0])
        pin = None
        for number, step in enumerate(steps[1:], 2):
            if not step.endswith('>'):
                if number != len(steps):
                    raise ValueError(f'{text}: only the last step names a pin')
                pin = step
                break
            net = self.db.pins[cell].get(step[:-1])
            if net not in self.db.drivers:
                raise ValueError(f'{text}: {step[:-1]} of {cell} has no driver')
            cell = self.db.drivers[net][0]
        return cell, pin

    def net(self, text, at, spare):
        if text in ('tie0', 'tie1'):
            group = SPARE.match(spare).group(1)
            return f'{group}_{"low" if text == "tie0" else "high"}'
        if text in self.new_nets:
            return self.new_nets[text]
        nearest = text.startswith('~')
        text = text.lstrip('~')
        if text.startswith('port:'):
            net = self.db.ports[text[5:]]
            loads = self.db.loads.get(net, [])
            if len(loads) == 1 and BUFFER.search(self.db.master(loads[0][0])):
                net = self.db.pins[loads[0][0]]['X']
        elif text.startswith('net:'):
            net = text[4:]
            if net not in self.db.drivers and net not in self.db.loads:
                raise ValueError(f'{text} is no net of the database')
        elif '/' in text:
            cell, pin = self.walk(text)
            net = self.db.pins[cell].get(pin)
            if net is None:
                raise ValueError(f'{text}: {pin} of {cell} is not connected')
        else:
            raise ValueError(f'{text} is no net of the database or the patch')
        if nearest:
            net = min(self.db.copies(net), key=lambda copy: self.branch(copy, at) / self.drive(copy))
        return net

    def branch(self, net, at):
        """Length of a new branch from the net's nearest pin to the point."""
        pins = [self.db.drivers[net][0]] if net in self.db.drivers else []
        pins += [cell for cell, pin in self.db.loads.get(net, [])]
        return min(distance(self.db.place(cell), at) for cell in pins)

    def drive(self, net):
        return drive(self.db.master(self.db.drivers[net][0])) if net in self.db.drivers else 1000

    def source(self, net):
        if net in self.db.drivers:
            return self.db.place(self.db.drivers[net][0])
        return (0, 0)

    def add(self, name, master, x, y, assignments):
        """A new cell of an all-layer change, placed at x, y and then wired like a spare."""
        if name in self.db.cells:
            raise ValueError(f'{name} is a cell of the database already')
        self.db.cells[name] = (master, x, y)
        self.db.pins[name] = {}
        self.added[name] = (master, x, y)
        self.take(name, assignments)

    def take(self, spare, assignments):
        match = SPARE.match(spare)
        if spare not in self.added and (not match or spare not in self.db.cells):
            raise ValueError(f'{spare} is no spare cell of the database')
        if spare in self.spares:
            raise ValueError(f'{spare} is taken twice')
        group = None if spare in self.added else match.group(1)
        for pin, net in self.db.pins[spare].items():
            if pin in OUTPUTS or pin in ('CLK', 'SCD', 'SCE'):
                continue
            if net not in (group + '_low', group + '_high'):
                raise ValueError(f'{spare} is in use: {pin} is on {net}')
        self.spares[spare] = assignments
        for pin, text in assignments:
            if pin in OUTPUTS:
                existing = self.db.pins[spare].get(pin)
                if text in self.new_nets:
                    raise ValueError(f'{text} is driven twice')
                if not existing and (text in self.db.drivers or text in self.db.loads):
                    raise ValueError(f'{text} is a net of the database already')
                self.new_nets[text] = existing or text
                if not existing:
                    self.connects.append(('net', text))
                    self.connects.append(('connect', spare, pin, text))

    def wire_inputs(self):
        for spare, assignments in self.spares.items():
            for pin, text in assignments:
                if pin not in OUTPUTS:
                    net = self.net(text, self.db.place(spare), spare)
                    self.connects.append(('connect', spare, pin, net))

    def move(self, target, text):
        cell, pin = self.walk(target)
        self.connects.append(('connect', cell, pin, self.net(text, self.db.place(cell), '')))

    def move_loads(self, selection, text):
        source, _, exclude = selection.partition(' - ')
        excluded = {self.walk(item)[0] for item in exclude.split()} if exclude else set()
        found = [load for load in self.db.logic_loads(self.net(source, (0, 0), '')) if load[0] not in excluded]
        if not found:
            raise ValueError(f'{selection} selects no pin')
        for cell, pin in found:
            self.connects.append(('connect', cell, pin, self.net(text, self.db.place(cell), '')))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patch', required=True)
    parser.add_argument('--database', required=True)
    parser.add_argument('--dbu', type=int, required=True)
    parser.add_argument('--reach', type=float, required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    database = Database(arguments.database)
    patch = Patch(database, arguments.dbu)
    moves = []
    for number, line in enumerate(open(arguments.patch), 1):
        line = line.split('#')[0].strip()
        if not line:
            continue
        words = line.split()
        try:
            if words[0] == 'cell':
                patch.take(words[1], [tuple(word.split('=', 1)) for word in words[2:]])
            elif words[0] == 'new':
                x, y = (round(float(value) * arguments.dbu) for value in words[3:5])
                patch.add(words[1], words[2], x, y, [tuple(word.split('=', 1)) for word in words[5:]])
            elif words[0] == 'pin':
                moves.append((patch.move, words[1], words[2]))
            elif words[0] == 'pins':
                moves.append((patch.move_loads, ' '.join(words[1:-1]), words[-1]))
            else:
                raise ValueError(f'unknown command {words[0]}')
        except (ValueError, KeyError) as error:
            sys.exit(f'{arguments.patch}:{number}: {error}')
    try:
        patch.wire_inputs()
        for step, target, text in moves:
            step(target, text)
    except (ValueError, KeyError) as error:
        sys.exit(f'{arguments.patch}: {error}')

    # Every new net is driven once and read somewhere
    read = {entry[3] for entry in patch.connects if entry[0] == 'connect' and entry[2] not in OUTPUTS}
    for name, net in patch.new_nets.items():
        if net not in read and net == name:
            sys.exit(f'{arguments.patch}: {name} is read nowhere')

    # The distance from each spare to the pins its output drives and to the drivers of its inputs
    places = dict(database.cells)
    scale = arguments.dbu
    far = 0
    print('spare\tcell\tx_um\ty_um\tfarthest_pin_um')
    for spare in patch.spares:
        at = database.place(spare)
        ends = [database.place(entry[1]) for entry in patch.connects
                if entry[0] == 'connect' and entry[1] != spare
                and entry[3] in {patch.new_nets.get(text) for pin, text in patch.spares[spare] if pin in OUTPUTS}]
        ends += [patch.source(entry[3]) for entry in patch.connects
                 if entry[0] == 'connect' and entry[1] == spare and entry[2] not in OUTPUTS
                 and entry[3] in database.drivers]
        longest = max((distance(at, end) for end in ends), default=0) / scale
        far = max(far, longest)
        print(f'{spare}\t{places[spare][0].split("__")[-1]}\t{at[0] / scale:.1f}\t{at[1] / scale:.1f}\t{longest:.0f}')
    print(f'patch: {len(patch.spares)} spares, {sum(1 for entry in patch.connects if entry[0] == "connect")} pins,'
          f' farthest pin {far:.0f} um from its spare (reach {arguments.reach:.0f} um)')

    with open(arguments.out, 'w') as out:
        for name, (master, x, y) in patch.added.items():
            out.write(f'add\t{name}\t{master}\t{x}\t{y}\n')
        for spare in patch.spares:
            if spare not in patch.added:
                out.write(f'use\t{database.real[spare]}\n')
        for entry in patch.connects:
            out.write('\t'.join(database.real.get(field, field) for field in entry) + '\n')


if __name__ == '__main__':
    main()
