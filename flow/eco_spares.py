#!/usr/bin/env python3
"""Writes a metal-only ECO's layout patch: the change's logic, written here by hand, on spares chosen by reach."""

import argparse
import re
import sys

from eco_patch import OUTPUTS, Database, Patch, distance, drive

# Wire in um that each spare drives within the slew limit at the slow corner (make spare-reach), with some margin
# for the inverting gates of several inputs in series
REACH = {'sdfxtp_1': 200, 'sdfrtp_1': 250, 'or4_1': 200, 'or3_1': 200, 'or2_1': 200, 'and3_1': 200,
         'o21a_1': 200, 'a21o_1': 250, 'mux2_1': 250, 'nand4_1': 60, 'nand4b_1': 60, 'nor2_1': 80,
         'buf_2': 450, 'buf_4': 850}
SPARE = re.compile(r'(spare_r\d+c\d+(?:_lane\d|_regs|_core)?)_(\w+?_\d)(?:_(p?clk))?_\d+$')

HEADER = '''#
# cell SPARE PIN=NET...   takes a spare into use; an output pin names the net it drives
# pin CELL/PIN NET        moves an input pin onto a net
# pins NET - CELL... NET  moves the logic inputs that NET feeds through buffers and pairs of inverters, but for
#                         those of the cells named
# A net is a pin of the start database (a register by its RTL name, and PIN> for the cell that drives that pin's
# net), a net that this file names, tie0 or tie1 of the spare's group, or port:NAME behind its input buffer. A ~ in
# front takes the copy of that net, behind buffers or pairs of inverters, whose driver reaches the spare best.
# Written by flow/eco_spares.py, which holds the logic and chose the spares on the start database.
'''


class Gate:
    def __init__(self, cell, pins, anchor, clock=None, radius=200):
        self.cell = cell
        self.pins = pins
        self.anchor = anchor
        self.clock = clock
        self.radius = radius
        self.spare = None
        self.place = None


def free_spares(database):
    """Spares whose inputs are all still on their group's ties: name to group, cell, clock and place."""
    free = {}
    for name, (master, x, y) in database.cells.items():
        match = SPARE.match(name)
        if not match:
            continue
        group = match.group(1)
        inputs = [net for pin, net in database.pins[name].items()
                  if pin not in OUTPUTS and pin not in ('CLK', 'SCD', 'SCE')]
        if all(net in (group + '_low', group + '_high') for net in inputs):
            free[name] = (group, match.group(2), match.group(3), (x, y))
    return free


class Plan:
    def __init__(self, database):
        self.db = database
        self.patch = Patch(database, 1000)
        self.free = {name: spare[1:] for name, spare in free_spares(database).items()}
        self.gates = []
        self.moves = []
        self.items = []
        self.options = {}

    def gate(self, *args, **keywords):
        self.gates.append(Gate(*args, **keywords))
        self.items.append(('gate', self.gates[-1]))

    def comment(self, text):
        self.items.append(('comment', text))

    def move(self, target, net):
        self.moves.append((target, net))
        self.items.append(('pin', target, net))

    def move_loads(self, selection, net):
        source, _, exclude = selection.partition(' - ')
        excluded = {self.patch.walk(item)[0] for item in exclude.split()}
        for cell, pin in self.db.logic_loads(self.patch.net(source, (0, 0), '')):
            if cell not in excluded:
                self.moves.append((f'{cell}/{pin}', net))
        self.items.append(('pins', selection, net))

    def at(self, name):
        return self.db.place(self.db.find(name))

    # Nets that may serve a reference: their pins and what their driver has left to drive
    def sources(self, reference):
        if reference not in self.options:
            net = self.patch.net(reference.lstrip('~'), (0, 0), '')
            nets = self.db.copies(net) if reference.startswith('~') else [net]
            found = []
            for copy in nets:
                if copy not in self.db.drivers:
                    continue
                driver = self.db.drivers[copy][0]
                pins = [self.db.place(driver)] + [self.db.place(cell) for cell, pin in self.db.loads.get(copy, [])]
                span = max(p[0] for p in pins) - min(p[0] for p in pins) + max(p[1] for p in pins) - min(p[1] for p in pins)
                left = drive(self.db.master(driver)) - span / 1000 - 20 * (len(pins) - 1)
                found.append((pins, max(30, 0.9 * left)))
            self.options[reference] = found
        return self.options[reference]

    def driver_of(self, reference):
        for gate in self.gates:
            for pin, net in gate.pins:
                if pin in OUTPUTS and net == reference:
                    return gate
        return None

    # Each connection costs its length over what its driver can drive; a gate goes where its worst one is least
    def cost(self, gate, place):
        costs = []
        for pin, reference in gate.pins:
            if pin in OUTPUTS or reference in ('tie0', 'tie1'):
                continue
            driver = self.driver_of(reference)
            if driver:
                if driver.place:
                    costs.append(distance(place, driver.place) / 1000 / REACH[driver.cell])
                continue
            best = min(min(distance(place, p) for p in pins) / 1000 / left for pins, left in self.sources(reference))
            costs.append(best)
        for end in self.sinks(gate):
            costs.append(distance(place, end) / 1000 / REACH[gate.cell])
        return max(costs, default=0) + 0.1 * sum(costs)

    def sinks(self, gate):
        outputs = {net for pin, net in gate.pins if pin in OUTPUTS}
        ends = [other.place for other in self.gates if other.place
                for pin, net in other.pins if pin not in OUTPUTS and net in outputs]
        for target, net in self.moves:
            if net in outputs:
                ends.append(self.db.place(self.patch.walk(target)[0]))
        return ends

    def assign(self, rounds=3):
        for _ in range(rounds):
            for gate in self.gates:
                if gate.spare:
                    self.free[gate.spare] = (gate.cell, gate.clock, gate.place)
                near = gate.place or gate.anchor
                fitting = [(name, place) for name, (cell, clock, place) in self.free.items()
                           if cell == gate.cell and (not gate.clock or clock == gate.clock)]
                within = [item for item in fitting if distance(item[1], gate.anchor) <= gate.radius * 1000]
                if not within:
                    within = sorted(fitting, key=lambda item: distance(item[1], gate.anchor))[:3]
                    print(f'{gate.cell} for {gate.pins[-1][1]}: no spare within {gate.radius} um of its anchor')
                within = sorted(within, key=lambda item: distance(item[1], near))[:60]
                gate.spare, gate.place = min(within, key=lambda item: self.cost(gate, item[1]))
                del self.free[gate.spare]

    def write(self, path, title):
        lines = [title.rstrip('\n'), HEADER.rstrip('\n')]
        previous = None
        for item in self.items:
            if item[0] == 'comment':
                if previous != 'comment':
                    lines.append('')
                lines.append('# ' + item[1])
            elif item[0] == 'gate':
                gate = item[1]
                lines.append(f'cell {gate.spare:34s} ' + ' '.join(f'{pin}={net}' for pin, net in gate.pins))
            else:
                lines.append(f'{item[0]} {item[1]} {item[2]}')
            previous = item[0]
        with open(path, 'w') as out:
            out.write('\n'.join(lines) + '\n')
        if not self.gates:
            print('no spares taken')
            return
        worst = max(self.gates, key=lambda gate: self.cost(gate, gate.place))
        print(f'{len(self.gates)} spares; the worst connection of {worst.spare} is'
              f' {self.cost(worst, worst.place):.2f} of what its driver reaches')


def eco3(plan):
    return '''# Late change 3, metal-only on the grade: no spare is taken yet, so the stage routes the start database as it is.'''


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('change', choices=['eco3'])
    parser.add_argument('--database', required=True, help='cells and nets of the start database, as the stage dumps them')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    plan = Plan(Database(arguments.database))
    title = {'eco3': eco3}[arguments.change](plan)
    plan.assign()
    plan.write(arguments.out, title)


if __name__ == '__main__':
    sys.exit(main())
