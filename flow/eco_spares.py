#!/usr/bin/env python3
"""Writes an ECO's layout patch: the change's logic, written here by hand, on spares chosen by reach, or with
--all-layer on new cells placed among the pins they connect and on spare flops."""

import argparse
import re
import sys

from eco_nets import ALL, Simulator, bits_equal
from eco_patch import BUFFER, INVERTER, OUTPUTS, Database, Patch, distance, drive, free_spares

# Wire in um that each spare drives within the slew limit at the slow corner (make spare-reach), with some margin
# for the inverting gates of several inputs in series
REACH = {'sdfxtp_1': 200, 'sdfrtp_1': 250, 'or4_1': 200, 'or3_1': 200, 'or2_1': 200, 'and2_1': 200,
         'and3_1': 200, 'o21a_1': 200, 'a21o_1': 250, 'mux2_1': 250, 'nand4_1': 60, 'nand4b_1': 60, 'nor2_1': 80,
         'nor3_1': 60, 'nor4_1': 60, 'nand2_1': 100, 'nand3_1': 80, 'nor3b_1': 100, 'and3b_1': 150, 'a22o_1': 250,
         'mux4_1': 250, 'and2b_1': 200, 'or2b_1': 200, 'and4_1': 150, 'inv_1': 150, 'buf_2': 450, 'buf_4': 850}

HEADER = '''#
# cell SPARE PIN=NET...   takes a spare into use; an output pin names the net it drives
# pin CELL/PIN NET        moves an input pin onto a net
# pins NET - CELL... NET  moves the logic inputs that NET feeds through buffers and pairs of inverters, but for
#                         those of the cells named
# A net is a pin of the start database (a register by its RTL name, and PIN> for the cell that drives that pin's
# net), net:NAME for a net of the start database by its name, a net that this file names, tie0 or tie1 of the spare's
# group, or port:NAME behind its input buffer. A ~ in
# front takes the copy of that net, behind buffers or pairs of inverters, whose driver reaches the spare best.
# Written by flow/eco_spares.py, which holds the logic and chose the spares on the start database.
'''


def reduced(cell, pins):
    """The same function on a cell without tied inputs, for a new cell of an all-layer change."""
    inputs = [(pin, net) for pin, net in pins if pin not in OUTPUTS]
    outputs = [(pin, net) for pin, net in pins if pin in OUTPUTS]
    kind = cell.rsplit('_', 1)[0]
    letters = 'ABCD'
    for family, tie in (('or', 'tie0'), ('nor', 'tie0'), ('and', 'tie1'), ('nand', 'tie1')):
        if re.fullmatch(family + r'\d', kind):
            kept = [net for pin, net in inputs if net != tie]
            return f'{family}{len(kept)}_1', [(letters[index], net) for index, net in enumerate(kept)] + outputs
    given = dict(inputs)
    if kind == 'mux2' and 'tie0' in (given['A0'], given['A1']) or kind == 'mux2' and 'tie1' in (given['A0'], given['A1']):
        output = outputs[0][1]
        if given['A0'] == 'tie0':
            return 'and2_1', [('A', given['A1']), ('B', given['S']), ('X', output)]
        if given['A1'] == 'tie0':
            return 'and2b_1', [('A_N', given['S']), ('B', given['A0']), ('X', output)]
        if given['A1'] == 'tie1':
            return 'or2_1', [('A', given['A0']), ('B', given['S']), ('X', output)]
        return 'or2b_1', [('A', given['A1']), ('B_N', given['S']), ('X', output)]
    if kind == 'a21o' and given['B1'] == 'tie0':
        return 'and2_1', [('A', given['A1']), ('B', given['A2']), ('X', outputs[0][1])]
    return cell, pins


# New cells are taken a size up from the spares', which are of the smallest size
NEW_SIZE = {'inv_1': 'inv_2', 'buf_2': 'buf_4', 'buf_4': 'buf_4'}


def new_master(cell, size=2):
    if size != 2:
        return 'sky130_fd_sc_hd__' + re.sub(r'_\d$', f'_{size}', cell)
    return 'sky130_fd_sc_hd__' + NEW_SIZE.get(cell, re.sub(r'_1$', '_2', cell))


class Gate:
    """A gate of the change, with one way to build it (a cell and its pins) or a list of such pairs."""

    def __init__(self, cell, pins, anchor, clock=None, radius=200, fixed=False, size=2, near=None):
        self.options = cell if isinstance(cell, list) else [(cell, pins)]
        self.fixed = fixed
        self.near = near
        self.size = size
        self.cell, self.pins = self.options[0]
        self.anchor = anchor
        self.clock = clock
        self.radius = radius
        self.spare = None
        self.place = None


class Plan:
    def __init__(self, database, new_cells=False, netlist=False):
        self.db = database
        self.new_cells = new_cells or netlist
        self.netlist = netlist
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

    def place_new(self, rounds=6):
        """New cells go to the median of the pins they connect, found in a few rounds."""
        for gate in self.gates:
            if not gate.clock:
                gate.cell, gate.pins = reduced(*gate.options[0])
                gate.place = gate.anchor
        for _ in range(rounds):
            for gate in self.gates:
                # a gate next to a flop goes where the flop is
                if gate.near and not gate.clock:
                    gate.place = self.driver_of(gate.near).place
                    continue
                # relays stay where their chain put them, and a fixed gate where its anchor is
                if gate.clock or gate.fixed or gate.cell.startswith('buf'):
                    continue
                points = list(self.sinks(gate))
                for pin, reference in gate.pins:
                    if pin in OUTPUTS or reference in ('tie0', 'tie1'):
                        continue
                    driver = self.driver_of(reference)
                    if driver:
                        points.append(driver.place)
                    else:
                        points.append(min((p for pins, left in self.sources(reference) for p in pins),
                                          key=lambda p: distance(p, gate.place)))
                if points:
                    xs = sorted(x for x, y in points)
                    ys = sorted(y for x, y in points)
                    gate.place = (xs[len(xs) // 2], ys[len(ys) // 2])

    def assign(self, rounds=3):
        # On a netlist without layout every gate is a new cell, the flops too, clocked from their port
        if self.netlist:
            for gate in self.gates:
                if gate.clock:
                    cell, pins = gate.options[0]
                    gate.options = [(cell[1:], pins + [('CLK', f'port:{gate.clock}')])]
                    gate.clock = None
            for gate in self.gates:
                gate.cell, gate.pins = reduced(*gate.options[0])
                gate.place = gate.anchor
            return
        if self.new_cells:
            for gate in self.gates:
                if gate.clock:
                    gate.place = gate.anchor
            self.place_new()
            self.assign_spares(rounds, [gate for gate in self.gates if gate.clock])
            self.place_new()
            return
        self.assign_spares(rounds, self.gates)

    def assign_spares(self, rounds, gates):
        for _ in range(rounds):
            for gate in gates:
                if gate.spare:
                    self.free[gate.spare] = (gate.cell, gate.clock, gate.place)
                near = gate.place or gate.anchor
                choices = []
                for option in gate.options:
                    fitting = [(name, place, option) for name, (cell, clock, place) in self.free.items()
                               if cell == option[0] and (not gate.clock or clock == gate.clock)]
                    choices += [item for item in fitting if distance(item[1], gate.anchor) <= gate.radius * 1000]
                if not choices:
                    fitting = [(name, place, option) for option in gate.options
                               for name, (cell, clock, place) in self.free.items()
                               if cell == option[0] and (not gate.clock or clock == gate.clock)]
                    choices = sorted(fitting, key=lambda item: distance(item[1], gate.anchor))[:3]
                    print(f'{"/".join(option[0] for option in gate.options)} for {gate.pins[-1][1]}: no spare within'
                          f' {gate.radius} um of its anchor')
                choices = sorted(choices, key=lambda item: distance(item[1], near))[:60]

                # later options of a gate are taken only where they save wire
                def cost(item):
                    gate.cell, gate.pins = item[2]
                    return self.cost(gate, item[1]) + 0.2 * gate.options.index(item[2])

                gate.spare, gate.place, option = min(choices, key=cost)
                gate.cell, gate.pins = option
                del self.free[gate.spare]

    def connection(self, gate, place):
        """Wire of a gate at a place, over what the drivers reach: the spans of the nets it drives and reads."""
        total = 0
        outputs = {net for pin, net in gate.pins if pin in OUTPUTS}
        for net in outputs:
            points = [place] + [end for end in self.sinks(gate)]
            total += self.span(points) / 1000 / REACH[gate.cell]
        for pin, reference in gate.pins:
            if pin in OUTPUTS or reference in ('tie0', 'tie1'):
                continue
            driver = self.driver_of(reference)
            if driver and driver.place:
                points = [driver.place] + [other.place if other is not gate else place for other in self.gates
                                           if other.place and any(p not in OUTPUTS and n == reference
                                                                  for p, n in other.pins)]
                total += self.span(points) / 1000 / REACH[driver.cell]
            elif not driver:
                total += min(min(distance(place, p) for p in pins) / 1000 / left
                             for pins, left in self.sources(reference))
        return total

    @staticmethod
    def span(points):
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def improve(self, rounds=4, radius=300):
        """Moves and swaps of spares of one cell that shorten the wires of the gates involved."""
        for _ in range(rounds):
            changed = 0
            for gate in self.gates:
                if not gate.spare:
                    continue
                best = (self.connection(gate, gate.place), None)
                for name, (cell, clock, place) in self.free.items():
                    if cell == gate.cell and (not gate.clock or clock == gate.clock) \
                            and distance(place, gate.place) <= radius * 1000:
                        cost = self.connection(gate, place)
                        if cost < best[0] - 1e-6:
                            best = (cost, ('free', name, place))
                for other in self.gates:
                    if other is gate or not other.spare or other.cell != gate.cell or other.clock != gate.clock \
                            or distance(other.place, gate.place) > radius * 1000:
                        continue
                    before = best[0] + self.connection(other, other.place)
                    mine, theirs = gate.place, other.place
                    gate.place, other.place = theirs, mine
                    after = self.connection(gate, theirs) + self.connection(other, mine)
                    gate.place, other.place = mine, theirs
                    if after < before - 1e-6 and after - self.connection(other, other.place) < best[0]:
                        best = (after - self.connection(other, other.place), ('swap', other))
                if best[1] is None:
                    continue
                changed += 1
                if best[1][0] == 'free':
                    self.free[gate.spare] = (gate.cell, gate.clock, gate.place)
                    gate.spare, gate.place = best[1][1], best[1][2]
                    del self.free[gate.spare]
                else:
                    other = best[1][1]
                    gate.spare, other.spare = other.spare, gate.spare
                    gate.place, other.place = other.place, gate.place
            print(f'placement round: {changed} gates moved')
            if not changed:
                return

    def prune(self):
        """Drops gates whose output no gate or pin move reads, as left by the options not taken."""
        while True:
            read = {net for gate in self.gates for pin, net in gate.pins if pin not in OUTPUTS}
            read |= {net for target, net in self.moves}
            unread = [gate for gate in self.gates if not any(net in read for pin, net in gate.pins if pin in OUTPUTS)]
            if not unread:
                return
            for gate in unread:
                if gate.spare:
                    self.free[gate.spare] = (gate.cell, gate.clock, gate.place)
                self.gates.remove(gate)
                self.items.remove(('gate', gate))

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
                pins = ' '.join(f'{pin}={net}' for pin, net in gate.pins)
                if gate.spare:
                    lines.append(f'cell {gate.spare:34s} {pins}')
                else:
                    number = sum(1 for other in self.gates[:self.gates.index(gate)] if not other.spare)
                    lines.append(f'new eco3_cell_{number} {new_master(gate.cell, gate.size)} {gate.place[0] / 1000:.3f}'
                                 f' {gate.place[1] / 1000:.3f} {pins}')
            else:
                lines.append(f'{item[0]} {item[1]} {item[2]}')
            previous = item[0]
        with open(path, 'w') as out:
            out.write('\n'.join(lines) + '\n')
        if not self.gates:
            print('no spares taken')
            return
        spares = [gate for gate in self.gates if gate.spare]
        print(f'{len(spares)} spares and {len(self.gates) - len(spares)} new cells')
        if spares:
            worst = max(spares, key=lambda gate: self.cost(gate, gate.place))
            print(f'the worst connection of {worst.spare} is {self.cost(worst, worst.place):.2f} of what its driver'
                  f' reaches')


def eco3(plan, liberty):
    database = plan.db
    simulator = Simulator(database, liberty)

    def value(register):
        return simulator.value(simulator.register(register))

    def net(name):
        return name if name.startswith('eco3_') else 'net:' + name

    # A tap of a net of the start database takes the copy, behind buffers or pairs of inverters, that reaches best
    def read(name):
        return name if name.startswith('eco3_') else '~net:' + name

    inverters = set()
    flops = set()

    def pin_net(cell, pin):
        return database.pins[database.find(cell)][pin]

    def cone_of(cell, pin):
        return simulator.cone(pin_net(cell, pin))

    def copy(function, nets, what, polarity='+'):
        """The first net, nearest the logic that makes it, that carries a function in the polarity asked for."""
        copies = [name for name, sign in simulator.find(function, nets) if sign == polarity]
        if not copies and polarity == '+':
            inverted = copy(function, nets, what, '-')
            name = f'eco3_{inverted}_n'
            if name not in inverters:
                inverters.add(name)
                plan.gate('inv_1', [('A', net(inverted)), ('Y', name)], database.place(database.drivers[inverted][0]),
                          radius=200)
            return name
        for name in copies:
            driver = database.drivers.get(name)
            master = database.master(driver[0]) if driver else ''
            inputs = {pin_net for pin, pin_net in database.pins[driver[0]].items() if pin not in OUTPUTS} \
                if driver else set()
            if not (BUFFER.search(master) or INVERTER.search(master)) or not inputs & set(copies):
                return name
        raise ValueError(f'no net carries {what} ({polarity})')

    def relay(source, start, end, name, offset=0):
        """Carries a net from start to end on buf_4 relays about every 450 um, on a path set off by offset in x."""
        length = abs(end[0] - start[0]) + abs(end[1] - start[1])
        stages = max(1, round(length / 450000))
        current = source
        for stage in range(1, stages + 1):
            share = stage / (stages + 1)
            point = (start[0] + (end[0] - start[0]) * share + offset, start[1] + (end[1] - start[1]) * share)
            output = f'{name}_relay_{stage}'
            plan.gate([('buf_4', [('A', current), ('X', output)]), ('buf_2', [('A', current), ('X', output)])], None,
                      point, radius=260, near=current if stage == 1 and current in flops else None)
            current = output
        return current

    # ---------------------------------------------------------------------------------------------------------------
    # Register file
    registers = 'u_apb_regs.'
    state = [value(registers + f'state[{bit}]') for bit in range(3)]
    select = simulator.value(database.ports['apb_psel'])
    write = simulator.value(database.ports['apb_pwrite'])
    stage_write_n = copy(bits_equal(state, 0) & select & write, cone_of(registers + 'u_seed_gate.u_cell', 'GATE'),
                         'the staging write', '-')
    transfer_load = pin_net(registers + 'u_xfer_gate.u_cell', 'GATE')
    decode = plan.at(registers + 'state[0]')
    buffers = [plan.patch.source(plan.patch.net(f'port:apb_paddr[{bit}]', (0, 0), '')) for bit in range(2, 12)]
    address_area = (sum(x for x, y in buffers) / len(buffers), sum(y for x, y in buffers) / len(buffers))

    def address(bit):
        return f'~port:apb_paddr[{bit}]'

    plan.comment('Register file: word 42 (paddr bits 3, 5 and 7 set, 2, 4, 6 and 8 to 11 clear) decoded for writes')
    plan.comment('and reads; X_DEAD on presetn flops, and its transfer copy loaded with the transfer register')
    plan.gate('or4_1', [('A', address(2)), ('B', address(4)), ('C', address(6)), ('D', address(8)),
                        ('X', 'eco3_word_other_a')], address_area, radius=300)
    plan.gate('or4_1', [('A', address(9)), ('B', address(10)), ('C', address(11)), ('D', 'tie0'),
                        ('X', 'eco3_word_other_b')], address_area, radius=300)
    plan.gate('nand4_1', [('A', address(3)), ('B', address(5)), ('C', address(7)), ('D', 'tie1'),
                          ('Y', 'eco3_word_42_n')], address_area, radius=300)
    plan.gate('or3_1', [('A', 'eco3_word_other_a'), ('B', 'eco3_word_other_b'), ('C', 'eco3_word_42_n'),
                        ('X', 'eco3_word_miss')], address_area, radius=300)
    word_miss = relay('eco3_word_miss', address_area, decode, 'eco3_word_miss')
    plan.gate('or2_1', [('A', word_miss), ('B', read(stage_write_n)), ('X', 'eco3_write_n')], decode, radius=300)
    plan.gate('or4_1', [('A', f'~{registers}state[0]/Q'), ('B', f'~{registers}state[1]/Q'),
                        ('C', f'~{registers}state[2]/Q'), ('D', '~port:apb_pwrite'), ('X', 'eco3_busy_or_write')],
              decode, radius=300)
    plan.gate('inv_1', [('A', '~port:apb_psel'), ('Y', 'eco3_select_n')], decode, radius=300)
    plan.gate('or3_1', [('A', word_miss), ('B', 'eco3_busy_or_write'), ('C', 'eco3_select_n'),
                        ('X', 'eco3_read_n')], decode, radius=300)
    plan.gate([('buf_4', [('A', read(transfer_load)), ('X', 'eco3_transfer_load')]),
               ('buf_2', [('A', read(transfer_load)), ('X', 'eco3_transfer_load')])], None, decode, radius=300)
    for bit in range(6):
        flops.update({f'eco3_x_dead_{bit}', f'eco3_transfer_{bit}', f'eco3_applied_{bit}'})
        plan.gate('sdfrtp_1', [('D', f'eco3_x_dead_next_{bit}'), ('RESET_B', f'~{registers}state[0]/RESET_B'),
                               ('Q', f'eco3_x_dead_{bit}')], decode, clock='pclk', radius=500)
        plan.gate('mux2_1', [('A0', f'~port:apb_pwdata[{bit}]'), ('A1', f'eco3_x_dead_{bit}'),
                             ('S', 'eco3_write_n'), ('X', f'eco3_x_dead_next_{bit}')], decode, radius=500,
                  near=f'eco3_x_dead_{bit}')
        plan.gate('sdfxtp_1', [('D', f'eco3_transfer_next_{bit}'), ('Q', f'eco3_transfer_{bit}')], decode,
                  clock='pclk', radius=500)
        plan.gate([('buf_4', [('A', f'eco3_x_dead_{bit}'), ('X', f'eco3_x_dead_{bit}_copy')]),
                   ('buf_2', [('A', f'eco3_x_dead_{bit}'), ('X', f'eco3_x_dead_{bit}_copy')])], None, decode, radius=500,
                  near=f'eco3_x_dead_{bit}')
        plan.gate('mux2_1', [('A0', f'eco3_transfer_{bit}'), ('A1', f'eco3_x_dead_{bit}_copy'),
                             ('S', 'eco3_transfer_load'), ('X', f'eco3_transfer_next_{bit}')], decode, radius=500,
                  near=f'eco3_transfer_{bit}')
        plan.gate('mux2_1', [('A0', f'eco3_x_dead_{bit}_copy'), ('A1', f'{registers}apb_prdata[{bit}]/D'),
                             ('S', 'eco3_read_n'), ('X', f'eco3_read_data_{bit}')],
                  plan.at(registers + f'apb_prdata[{bit}]'), radius=300, fixed=True)
        plan.move(f'{registers}apb_prdata[{bit}]/D', f'eco3_read_data_{bit}')

    # ---------------------------------------------------------------------------------------------------------------
    # Core control: the gate of the applied configuration opens on apply or in reset, through a nand of the core
    # reset and apply inverted
    core = 'u_core_ctrl.'
    gate = database.drivers[pin_net(core + 'u_cfg_gate.u_cell', 'GATE')][0]
    while BUFFER.search(database.master(gate)) or INVERTER.search(database.master(gate)):
        gate = database.drivers[database.pins[gate]['A']][0]
    if not database.master(gate).split('__')[1].startswith('nand2'):
        raise ValueError('the configuration gate is not driven as expected')
    reset = simulator.value(pin_net(core + 'cfg_ack', 'RESET_B'))
    apply_n = [database.pins[gate][pin] for pin in ('A', 'B') if simulator.value(database.pins[gate][pin]) != reset]
    if len(apply_n) != 1:
        raise ValueError('apply is not found at the configuration gate')
    applied = database.place(database.drivers[apply_n[0]][0])
    plan.comment('Core control: the applied X_DEAD, loaded with the configuration and reset with the core')
    transfer = [relay(f'eco3_transfer_{bit}', decode, applied, f'eco3_transfer_{bit}', offset=(bit - 2.5) * 80000)
                for bit in range(6)]
    plan.gate([('buf_4', [('A', f'~{core}cfg_ack/RESET_B'), ('X', 'eco3_core_reset')]),
               ('buf_2', [('A', f'~{core}cfg_ack/RESET_B'), ('X', 'eco3_core_reset')])], None, applied, radius=150,
              size=8)
    plan.gate([('buf_4', [('A', read(apply_n[0])), ('X', 'eco3_apply_n')]),
               ('buf_2', [('A', read(apply_n[0])), ('X', 'eco3_apply_n')])], None, applied, radius=150, size=8)
    for bit in range(6):
        plan.gate('sdfrtp_1', [('D', f'eco3_applied_next_{bit}'), ('RESET_B', 'eco3_core_reset'),
                               ('Q', f'eco3_applied_{bit}')], applied, clock='clk', radius=500)
        plan.gate('mux2_1', [('A0', transfer[bit]), ('A1', f'eco3_applied_{bit}'), ('S', 'eco3_apply_n'),
                             ('X', f'eco3_applied_next_{bit}')], applied, radius=300, near=f'eco3_applied_{bit}')

    # ---------------------------------------------------------------------------------------------------------------
    # Dead bits north to the lanes and the former
    lanes = [f'u_search_core.g_lane[{lane}].u_lane.' for lane in range(3)]
    hub = tuple(sum(plan.at(lane + 'track_case')[axis] for lane in lanes) / 3 for axis in (0, 1))
    plan.comment('Dead bits to the lanes and the triplet former, on relays')
    dead = [relay(f'eco3_applied_{bit}', applied, hub, f'eco3_dead_{bit}', offset=(bit - 2.5) * 120000)
            for bit in range(6)]

    # ---------------------------------------------------------------------------------------------------------------
    # Lanes
    for lane, prefix in enumerate(lanes):
        decision = [plan.at(prefix + name) for name in ['track_case', 'out_data[103]', 'out_data[104]', 'out_data[105]']
                    + [f'g_layer[{k}].layer_found' for k in range(3)]]
        area = (sum(x for x, y in decision) / len(decision), sum(y for x, y in decision) / len(decision))

        def name(text):
            return f'eco3_lane{lane}_{text}'

        found = [f'~{prefix}g_layer[{k}].layer_found/Q' for k in range(3)]
        found_values = [value(prefix + f'g_layer[{k}].layer_found') for k in range(3)]
        case = value(prefix + 'track_case')
        case_n = copy(~case & ALL, simulator.cone(pin_net(prefix + f'out_data[{60}]', 'D')), 'track_case inverted')
        plan.comment(f'Lane {lane}: the dead bits of the decided case, registered beside the decision')
        for k in range(3):
            plan.gate('mux2_1', [('A0', dead[2 * k + 1]), ('A1', dead[2 * k]), ('S', f'~{prefix}track_case/Q'),
                                 ('X', name(f'dead_next_{k}'))], area, radius=280, near=name(f'dead_{k}'))
            plan.gate('sdfxtp_1', [('D', name(f'dead_next_{k}')), ('Q', name(f'dead_{k}'))], area, clock='clk',
                      radius=280)
        plan.comment(f'Lane {lane}: accept on two counted layers and one found hit')
        for k in range(3):
            plan.gate('or4_1', [('A', found[k]), ('B', name(f'dead_{k}')), ('C', 'tie0'), ('D', 'tie0'),
                                ('X', name(f'counted_{k}'))], area, radius=280)
        for first, second in ((0, 1), (0, 2), (1, 2)):
            plan.gate('nand4_1', [('A', name(f'counted_{first}')), ('B', name(f'counted_{second}')), ('C', 'tie1'),
                                  ('D', 'tie1'), ('Y', name(f'pair_{first}{second}_n'))], area, radius=280)
        plan.gate('nand4_1', [('A', name('pair_01_n')), ('B', name('pair_02_n')), ('C', name('pair_12_n')),
                              ('D', 'tie1'), ('Y', name('two_counted'))], area, radius=280)
        plan.gate('or3_1', [('A', found[0]), ('B', found[1]), ('C', found[2]), ('X', name('any_found'))], area,
                  radius=280)
        plan.gate('and3_1', [('A', name('two_counted')), ('B', name('any_found')), ('C', 'tie1'),
                             ('X', name('accept'))], area, radius=280)
        accept = (found_values[0] & found_values[1]) | (found_values[0] & found_values[2]) | \
                 (found_values[1] & found_values[2])
        keep_gates = [cell for cell in {database.drivers[n][0] for n in
                                        cone_of(prefix + 'u_out_gate.u_cell', 'GATE') if n in database.drivers}
                      if {'A1', 'A2', 'B1'} <= set(database.pins[cell]) and
                      simulator.value(database.pins[cell]['A1']) | simulator.value(database.pins[cell]['A2']) == accept]
        if len(keep_gates) != 1 or not database.master(keep_gates[0]).split('__')[1].startswith('o21ai'):
            raise ValueError(f'lane {lane}: the accept term of the output gate is not found')
        plan.move(f'{keep_gates[0]}/A1', name('accept'))

        plan.comment(f'Lane {lane}: a live layer without a hit is named first')
        plan.gate('nand4_1', [('A', name('counted_0')), ('B', name('counted_1')), ('C', name('counted_2')),
                              ('D', 'tie1'), ('Y', name('live_miss'))], area, radius=280)
        plan.gate('mux2_1', [('A0', name('counted_0')), ('A1', 'tie0'), ('S', name('counted_1')),
                             ('X', name('live_first_1'))], area, radius=280)
        plan.gate('inv_1', [('A', name('pair_01_n')), ('Y', name('live_first_2'))], area, radius=280)
        for bit, live in ((1, 'live_first_1'), (2, 'live_first_2')):
            register = f'{prefix}out_data[{103 + bit}]'
            plan.gate('mux2_1', [('A0', register + '/D'), ('A1', name(live)), ('S', name('live_miss')),
                                 ('X', name(f'missing_{bit}'))], plan.at(register), radius=280, fixed=True)
            plan.move(register + '/D', name(f'missing_{bit}'))
        plan.gate('inv_1', [('A', name('missing_1')), ('Y', name('missing_1_n'))], area, radius=280)
        plan.gate('inv_1', [('A', name('missing_2')), ('Y', name('missing_2_n'))], area, radius=280)

        plan.comment(f'Lane {lane}: the named layer\'s index field flags the other searched layer without a hit')
        for k in range(3):
            plan.gate('mux2_1', [('A0', name(f'dead_{k}')), ('A1', 'tie0'), ('S', found[k]), ('X', name(f'flag_{k}'))],
                      area, radius=280)
        for layer in range(6):
            k = layer // 2
            high = name('missing_2_n') if k == 2 else name('missing_2')
            low = name('missing_1_n') if k == 1 else name('missing_1')
            parity = read(case_n) if layer % 2 == 0 else f'~{prefix}track_case/Q'
            plan.gate('or4_1', [('A', high), ('B', low), ('C', parity), ('D', 'tie0'),
                                ('X', name(f'named_{layer}_n'))], area, radius=280)
            for position in range(3):
                if position == k:
                    continue
                register = f'{prefix}out_data[{60 + 7 * layer + position}]'
                plan.gate('mux2_1', [('A0', name(f'flag_{position}')), ('A1', register + '/D'),
                                     ('S', name(f'named_{layer}_n')), ('X', name(f'index_{layer}_{position}'))],
                          plan.at(register), radius=280, fixed=True)
                plan.move(register + '/D', name(f'index_{layer}_{position}'))

    # ---------------------------------------------------------------------------------------------------------------
    # Triplet former
    former = 'u_triplet_former.'
    start_point = plan.at(former + 'state[0]')
    launch_point = plan.at(former + 'rd_limit[0]')
    plan.comment('Former: dead odd layers alone make case 0 seed every tag-0 entry and case 1 none at the launch, dead')
    plan.comment('even layers alone make the start behave as for an empty tag-0 layer')
    plan.gate('or3_1', [('A', dead[1]), ('B', dead[3]), ('C', dead[5]), ('X', 'eco3_dead_odd')], start_point,
              radius=300)
    plan.gate('or3_1', [('A', dead[0]), ('B', dead[2]), ('C', dead[4]), ('X', 'eco3_dead_even')], start_point,
              radius=300)
    plan.gate('mux2_1', [('A0', 'eco3_dead_even'), ('A1', 'tie0'), ('S', 'eco3_dead_odd'), ('X', 'eco3_case0_off')],
              start_point, radius=300, size=4)
    plan.gate('mux2_1', [('A0', 'eco3_dead_odd'), ('A1', 'tie0'), ('S', 'eco3_dead_even'), ('X', 'eco3_case1_off')],
              launch_point, radius=300, size=4)

    # median[0] loads tag0_count[1] through an and-or of the start and the hold
    half = value(former + 'event_half')
    tag0 = [(half & value(f'u_event_ctrl.counts[{96 + bit}]')) | (~half & ALL & value(f'u_event_ctrl.counts[{bit}]'))
            for bit in range(8)]
    median_gate = database.drivers[pin_net(former + 'median[0]', 'D')][0]
    pins = database.pins[median_gate]
    start = [pins[select] for select, data in (('A1', 'A2'), ('A2', 'A1'), ('B1', 'B2'), ('B2', 'B1'))
             if select in pins and data in pins and simulator.value(pins[data]) == tag0[1]]
    if not database.master(median_gate).endswith('a22o_1') or len(start) != 1:
        raise ValueError('the event start is not found at median[0]')
    former_state = [value(former + f'state[{bit}]') for bit in range(2)]
    launch_cone = cone_of(former + 'rd_limit[0]', 'D') | cone_of(former + 'rd_limit[24]', 'D')
    launch = copy(bits_equal(former_state, 2), launch_cone, 'the launch')
    tag0_cone = launch_cone | cone_of(former + 'median[0]', 'D') | cone_of(former + 'below_valid', 'D')
    tag0_nets = []
    for bit in range(8):
        try:
            tag0_nets.append(copy(tag0[bit], tag0_cone, f'tag0_count[{bit}]'))
        except ValueError:
            plan.gate('mux2_1', [('A0', f'~u_event_ctrl.counts[{bit}]/Q'), ('A1', f'~u_event_ctrl.counts[{96 + bit}]/Q'),
                                 ('S', f'~{former}event_half/Q'), ('X', f'eco3_tag0_count_{bit}')],
                      plan.at(former + f'rd_limit[{bit}]'), radius=300)
            tag0_nets.append(f'eco3_tag0_count_{bit}')
    overrides = [(f'median[{bit}]', 'tie0', 'start') for bit in range(7)]
    overrides += [('below_valid', 'tie0', 'start'), ('state[0]', 'tie0', 'start'), ('state[1]', 'tie1', 'start')]
    overrides += [(f'rd_limit[{bit}]', read(tag0_nets[bit]), 'launch') for bit in range(8)]
    overrides += [(f'rd_limit[{24 + bit}]', 'tie0', 'launch') for bit in range(8)]

    # each select is made twice, west and east of its registers' middle, to keep its wires short
    selects = {'start': (read(start[0]), 'eco3_case0_off'), 'launch': (read(launch), 'eco3_case1_off')}
    chosen = []
    for kind, (event, off) in selects.items():
        places = [(plan.at(former + register), register) for register, forced, when in overrides if when == kind]
        middle = sorted(x for (x, y), register in places)[len(places) // 2]
        for side, members in (('west', [item for item in places if item[0][0] < middle]),
                              ('east', [item for item in places if item[0][0] >= middle])):
            if not members:
                continue
            centre = (sum(x for (x, y), r in members) / len(members), sum(y for (x, y), r in members) / len(members))
            plan.gate('and2_1', [('A', event), ('B', off), ('X', f'eco3_{kind}_{side}')], centre, radius=300)
            plan.gate([('nand2_1', [('A', event), ('B', off), ('Y', f'eco3_{kind}_{side}_n')]),
                       ('nand3_1', [('A', event), ('B', off), ('C', 'tie1'), ('Y', f'eco3_{kind}_{side}_n')]),
                       ('nand4_1', [('A', event), ('B', off), ('C', 'tie1'), ('D', 'tie1'),
                                    ('Y', f'eco3_{kind}_{side}_n')])], None, centre, radius=300)
            chosen += [(register, f'eco3_{kind}_{side}') for place, register in members]
    chosen = dict(chosen)
    # a forced 0 or 1 is an and or an or with the select, where the groups near run short of muxes
    for register, forced, when in overrides:
        when = chosen[register]
        old = former + register + '/D'
        result = f'eco3_former_{register}'
        options = [('mux2_1', [('A0', old), ('A1', forced), ('S', when), ('X', result)])]
        if forced == 'tie0':
            options += [('and2_1', [('A', old), ('B', when + '_n'), ('X', result)]),
                        ('and3_1', [('A', old), ('B', when + '_n'), ('C', 'tie1'), ('X', result)])]
        elif forced == 'tie1':
            options += [('or2_1', [('A', old), ('B', when), ('X', result)]),
                        ('or3_1', [('A', old), ('B', when), ('C', 'tie0'), ('X', result)]),
                        ('or4_1', [('A', old), ('B', when), ('C', 'tie0'), ('D', 'tie0'), ('X', result)])]
        plan.gate(options, None, plan.at(former + register), radius=300, fixed=True)
        plan.move(former + register + '/D', f'eco3_former_{register}')

    # ---------------------------------------------------------------------------------------------------------------
    # Track output
    output = 'u_back_core.u_trk_out.'
    record = 'u_back_core.u_stereo_proj.track_record'
    entry = output + 'g_list[{}].{}[{}]'
    scan = [value(output + f'scan_index[{bit}]') for bit in range(4)]

    # Equal indices are rare in random patterns, so each listed layer copies the new track's on half of them
    for index in range(16):
        for layer in range(6):
            same = simulator.random_word()
            for bit in range(7):
                own = value(f'{record}[{20 + 7 * layer + bit}]')
                listed_net = simulator.register(entry.format(index, 'idx', 7 * layer + bit))
                simulator.set(listed_net, (own & same) | (simulator.random_word() & ~same))

    def listed(field, bit):
        result = 0
        for index in range(16):
            result |= bits_equal(scan, index) & value(entry.format(index, field, bit))
        return result

    clone_cone = cone_of(output + 'g_list[0].u_entry_gate.u_cell', 'GATE')
    track_area = plan.at(output + 'scan_index[0]')
    reach = 450

    def signal(function, what):
        """A net of the clone filter's cone that carries a function, and whether it is inverted."""
        found = simulator.find(function, clone_cone)
        for polarity in ('+', '-'):
            for name, sign in found:
                if sign == polarity:
                    return read(name), polarity == '-'
        raise ValueError(f'no net carries {what}')

    inverted_copies = {}

    def positive(item):
        reference, inverted = item
        if not inverted:
            return reference
        if reference not in inverted_copies:
            inverted_copies[reference] = f'eco3_{reference.split(":")[-1].strip("~").replace("/", "_")}_n'
            plan.gate('inv_1', [('A', reference), ('Y', inverted_copies[reference])], track_area, radius=reach)
        return inverted_copies[reference]

    def negative(item):
        return positive((item[0], not item[1])) if not item[1] else item[0]

    def and_gate(first, second, result, second_inverted=False, anchor=None):
        if second_inverted:
            options = [('mux2_1', [('A0', first), ('A1', 'tie0'), ('S', second), ('X', result)])]
        else:
            options = [('and2_1', [('A', first), ('B', second), ('X', result)]),
                       ('mux2_1', [('A0', 'tie0'), ('A1', first), ('S', second), ('X', result)]),
                       ('a21o_1', [('A1', first), ('A2', second), ('B1', 'tie0'), ('X', result)]),
                       ('and3_1', [('A', first), ('B', second), ('C', 'tie1'), ('X', result)])]
        plan.gate(options, None, anchor or track_area, radius=reach)

    def or_gate(first, second, result, anchor=None):
        plan.gate([('or2_1', [('A', first), ('B', second), ('X', result)]),
                   ('or3_1', [('A', first), ('B', second), ('C', 'tie0'), ('X', result)]),
                   ('or4_1', [('A', first), ('B', second), ('C', 'tie0'), ('D', 'tie0'), ('X', result)])],
                  None, anchor or track_area, radius=reach)

    def nor_gate(first, second, result, anchor=None):
        plan.gate([('nor2_1', [('A', first), ('B', second), ('Y', result)]),
                   ('nor3_1', [('A', first), ('B', second), ('C', 'tie0'), ('Y', result)]),
                   ('nor4_1', [('A', first), ('B', second), ('C', 'tie0'), ('D', 'tie0'), ('Y', result)])],
                  None, anchor or track_area, radius=reach)

    def named(missing_bits, layer):
        return bits_equal(missing_bits, layer)

    def marks(layer):
        """Patterns on which the layer is marked without a hit in the new track or the listed one."""
        result = 0
        position = layer // 2
        for other in range(layer % 2, 6, 2):
            if other == layer:
                continue
            result |= named(a_missing, other) & value(f'{record}[{20 + 7 * other + position}]')
            result |= named(b_missing, other) & listed('idx', 7 * other + position)
        return result

    plan.comment('Track output: a layer counts as shared only where both tracks have a hit')
    a_missing = [value(f'{record}[{63 + bit}]') for bit in range(3)]
    b_missing = [listed('missing', bit) for bit in range(3)]
    for layer in range(6):
        equal = ALL
        for bit in range(7):
            equal &= ~(value(f'{record}[{20 + 7 * layer + bit}]') ^ listed('idx', 7 * layer + bit)) & ALL
        term = equal & ~bits_equal(a_missing, layer) & ~bits_equal(b_missing, layer) & ALL
        found = simulator.find(term, clone_cone)
        names = {name for name, sign in found}
        roots = []
        for candidate, sign in found:
            driver = database.drivers[candidate][0]
            master = database.master(driver)
            inputs = {pin_net for pin, pin_net in database.pins[driver].items() if pin not in OUTPUTS}
            if not (BUFFER.search(master) or INVERTER.search(master)) or not inputs & names:
                roots.append((candidate, sign))
        if len(roots) != 1:
            raise ValueError(f'the shared term of layer {layer} has {len(roots)} roots')
        root, sign = roots[0]
        point = database.place(database.drivers[root][0])
        if plan.new_cells:
            # The marks join the term's last gate at an input that no listed index reaches, where they cost the
            # list's compare nothing: an and with both tracks' hit for an input that the term rises with, an or with
            # either's mark for one that it falls with. The simulation checks that the gate then makes the new term.
            gate = database.drivers[root][0]
            marked = marks(layer)
            late = {simulator.register(entry.format(index, 'idx', bit)) for index in range(16) for bit in range(42)}
            late |= {simulator.register(output + f'scan_index[{bit}]') for bit in range(4)}
            wanted = term & ~marked & ALL
            wanted = wanted if sign == '+' else ~wanted & ALL
            choices = []
            for pin, pin_net in sorted(database.pins[gate].items()):
                if pin in OUTPUTS:
                    continue
                for form, changed in (('and', simulator.value(pin_net) & ~marked & ALL),
                                      ('or', simulator.value(pin_net) | marked)):
                    if simulator.evaluate(gate, {pin: changed}) == wanted:
                        choices.append((len(simulator.cone(pin_net) & late), pin, pin_net, form))
            if not choices:
                raise ValueError(f'the marks of layer {layer} fit no input of {gate}')
            reached, pin, pin_net, form = min(choices)
            plan.gate('inv_1', [('A', f'eco3_a_marked_{layer}'), ('Y', f'eco3_a_unmarked_{layer}')], point, fixed=True,
                      size=4)
            if form == 'and':
                plan.gate('and3_1', [('A', net(pin_net)), ('B', f'eco3_a_unmarked_{layer}'),
                                     ('C', f'eco3_b_unmarked_{layer}'), ('X', f'eco3_shared_{layer}')], point, fixed=True)
            else:
                plan.gate('inv_1', [('A', net(pin_net)), ('Y', f'eco3_shared_{layer}_input_n')], point, fixed=True)
                plan.gate('nand3_1', [('A', f'eco3_shared_{layer}_input_n'), ('B', f'eco3_a_unmarked_{layer}'),
                                      ('C', f'eco3_b_unmarked_{layer}'), ('Y', f'eco3_shared_{layer}')], point, fixed=True)
            plan.move(f'{gate}/{pin}', f'eco3_shared_{layer}')
            continue
        nor_gate(f'eco3_a_marked_{layer}', f'eco3_b_marked_{layer}', f'eco3_both_hit_{layer}')
        plan.gate('mux2_1', [('A0', 'tie0' if sign == '+' else 'tie1'), ('A1', net(root)),
                             ('S', f'eco3_both_hit_{layer}'), ('X', f'eco3_shared_{layer}')], point, radius=250,
                  fixed=True, size=4)
        for cell, pin in list(database.loads[root]):
            plan.move(f'{cell}/{pin}', f'eco3_shared_{layer}')

    sides = {
        'a': ([(f'~{record}[{63 + bit}]/Q', False) for bit in range(3)],
              lambda layer, bit: (f'~{record}[{20 + 7 * layer + bit}]/Q', False)),
        'b': ([signal(listed('missing', bit), f'listed missing[{bit}]') for bit in range(3)],
              lambda layer, bit: signal(listed('idx', 7 * layer + bit), f'listed idx[{layer}][{bit}]')),
    }
    record_area = tuple(sum(plan.at(f'{record}[{20 + bit}]')[axis] for bit in range(42)) / 42 for axis in (0, 1))
    if plan.new_cells:
        # An all-layer change marks every listed entry from its own flops and selects the marks beside the indices,
        # so that they reach the shared terms no later than the indices do
        del sides['b']
        plan.comment('Track output: the marks of each listed entry, selected by scan_index')
        for index in range(16):
            registers = [plan.at(entry.format(index, 'idx', bit)) for bit in range(42)]
            place = (sum(x for x, y in registers) / 42, sum(y for x, y in registers) / 42)
            # the entry's missing bits also drive the list's own select, so the decode hangs on buffers of its own
            bits = []
            for bit in range(3):
                register = entry.format(index, 'missing', bit)
                plan.gate('buf_2', [('A', f'~{register}/Q'), ('X', f'eco3_entry_{index}_missing_{bit}')],
                          plan.at(register), fixed=True)
                bits.append(f'eco3_entry_{index}_missing_{bit}')
            decode = {0: ('nor3_1', [('A', bits[0]), ('B', bits[1]), ('C', bits[2])]),
                      1: ('nor3b_1', [('A', bits[1]), ('B', bits[2]), ('C_N', bits[0])]),
                      2: ('nor3b_1', [('A', bits[0]), ('B', bits[2]), ('C_N', bits[1])]),
                      3: ('and3b_1', [('A_N', bits[2]), ('B', bits[0]), ('C', bits[1])]),
                      4: ('nor3b_1', [('A', bits[0]), ('B', bits[1]), ('C_N', bits[2])]),
                      5: ('and3b_1', [('A_N', bits[1]), ('B', bits[0]), ('C', bits[2])])}
            for layer, (cell, pins) in decode.items():
                result = 'Y' if cell.startswith('nor') else 'X'
                plan.gate(cell, pins + [(result, f'eco3_entry_{index}_named_{layer}')], place)
            for layer in range(6):
                position = layer // 2
                first, second = [other for other in range(layer % 2, 6, 2) if other != layer]
                # beside the two index flops, which drive the list's select too; a flop farther than a short hop gets a
                # buffer of its own, so that the list's select keeps its slew
                index_flops = [plan.at(entry.format(index, 'idx', 7 * other + position)) for other in (first, second)]
                middle = ((index_flops[0][0] + index_flops[1][0]) / 2, (index_flops[0][1] + index_flops[1][1]) / 2)
                taps = []
                for other, flop in zip((first, second), index_flops):
                    register = entry.format(index, 'idx', 7 * other + position)
                    if distance(flop, middle) > 30000:
                        plan.gate('buf_2', [('A', f'~{register}/Q'), ('X', f'eco3_entry_{index}_index_{other}_{position}')],
                                  flop, fixed=True)
                        taps.append(f'eco3_entry_{index}_index_{other}_{position}')
                    else:
                        taps.append(f'~{register}/Q')
                plan.gate('a22o_1', [('A1', f'eco3_entry_{index}_named_{first}'),
                                     ('A2', taps[0]),
                                     ('B1', f'eco3_entry_{index}_named_{second}'),
                                     ('B2', taps[1]),
                                     ('X', f'eco3_entry_{index}_marked_{layer}')],
                          ((index_flops[0][0] + index_flops[1][0]) / 2, (index_flops[0][1] + index_flops[1][1]) / 2),
                          fixed=True)

        # The entry that scan_index selects is decoded once, and each entry's marks are taken with its select and
        # gathered by an or of sixteen, two gates deep
        literals = {}
        for bit in range(4):
            plan.gate('buf_4', [('A', f'~{output}scan_index[{bit}]/Q'), ('X', f'eco3_scan_index_{bit}')],
                      plan.at(output + f'scan_index[{bit}]'), fixed=True)
            plan.gate('inv_1', [('A', f'eco3_scan_index_{bit}'), ('Y', f'eco3_scan_index_{bit}_n')],
                      plan.at(output + f'scan_index[{bit}]'), fixed=True, size=4)
            literals[bit] = (f'eco3_scan_index_{bit}_n', f'eco3_scan_index_{bit}')
        for index in range(16):
            registers = [plan.at(entry.format(index, 'idx', bit)) for bit in range(42)]
            place = (sum(x for x, y in registers) / 42, sum(y for x, y in registers) / 42)
            plan.gate('and4_1', [(pin, literals[bit][(index >> bit) & 1]) for bit, pin in enumerate('ABCD')]
                      + [('X', f'eco3_entry_{index}_selected')], place)
            for layer in range(6):
                plan.gate('nand2_1', [('A', f'eco3_entry_{index}_marked_{layer}'), ('B', f'eco3_entry_{index}_selected'),
                                      ('Y', f'eco3_entry_{index}_unselected_{layer}')], place)
        # four-input ors are slow at the slow corner, so the or of sixteen is made of nands and ands
        for layer in range(6):
            for quarter in range(4):
                plan.gate('and4_1', [(pin, f'eco3_entry_{4 * quarter + slot}_unselected_{layer}')
                                     for slot, pin in enumerate('ABCD')]
                          + [('X', f'eco3_b_clear_{layer}_{quarter}')], track_area)
            plan.gate('and4_1', [(pin, f'eco3_b_clear_{layer}_{quarter}') for quarter, pin in enumerate('ABCD')]
                      + [('X', f'eco3_b_unmarked_{layer}')], track_area)

    for side, (missing, index) in sides.items():
        area = record_area if side == 'a' else track_area

        def name(text):
            return f'eco3_{side}_{text}'

        plan.comment(f'Track output: layers marked without a hit in the {"new" if side == "a" else "listed"} track')
        nor_gate(positive(missing[2]), positive(missing[1]), name('position_0'), anchor=area)
        and_gate(positive(missing[1]), missing[2][0], name('position_1'), second_inverted=not missing[2][1], anchor=area)
        if missing[2][1]:
            raise ValueError('inverted missing[2] is not handled')
        and_gate(positive(missing[2]), missing[1][0], name('position_2'), second_inverted=not missing[1][1], anchor=area)
        if missing[1][1]:
            raise ValueError('inverted missing[1] is not handled')
        for layer in range(6):
            parity = layer % 2
            if parity:
                and_gate(name(f'position_{layer // 2}'), positive(missing[0]), name(f'named_{layer}'), anchor=area)
            else:
                and_gate(name(f'position_{layer // 2}'), positive(missing[0]), name(f'named_{layer}'),
                         second_inverted=True, anchor=area)
        for layer in range(6):
            position = layer // 2
            first, second = [other for other in range(layer % 2, 6, 2) if other != layer]
            first_index = index(first, position)
            second_index = index(second, position)
            if first_index[1] and not second_index[1]:
                first, second = second, first
                first_index, second_index = second_index, first_index
            and_gate(name(f'named_{second}'), second_index[0], name(f'marked_{layer}_part'),
                     second_inverted=second_index[1], anchor=area)
            plan.gate([('a21o_1', [('A1', name(f'named_{first}')), ('A2', positive(first_index)),
                                   ('B1', name(f'marked_{layer}_part')), ('X', name(f'marked_{layer}'))]),
                       ('mux2_1', [('A0', name(f'marked_{layer}_part')), ('A1', positive(first_index)),
                                   ('S', name(f'named_{first}')), ('X', name(f'marked_{layer}'))])],
                      None, area, radius=reach)

    plan.comment('Track output: word bits 42 and 43 mark the lower and the higher other searched layer without a hit')
    plan.comment('(of a track record; the trailer keeps its candidate count there)')
    for position in range(3):
        or_gate(f'eco3_a_marked_{2 * position}', f'eco3_a_marked_{2 * position + 1}', f'eco3_mark_position_{position}',
                anchor=record_area)
    # the named position's own mark is 0, so an and-or serves as well as a mux
    for low, mark in ((0, 'eco3_mark_low'), (2, 'eco3_mark_high')):
        plan.gate([('mux2_1', [('A0', f'eco3_mark_position_{low}'), ('A1', 'eco3_mark_position_1'),
                               ('S', f'eco3_a_position_{low}'), ('X', mark)]),
                   ('a21o_1', [('A1', 'eco3_mark_position_1'), ('A2', f'eco3_a_position_{low}'),
                               ('B1', f'eco3_mark_position_{low}'), ('X', mark)])], None, record_area, radius=reach)
    end = f'~{record}[72]/Q'
    plan.gate('inv_1', [('A', end), ('Y', 'eco3_record_end_n')], record_area, radius=reach)
    for bit, mark in ((42, 'eco3_mark_low'), (43, 'eco3_mark_high')):
        register = output + f'g_queue[0].word[{bit}]'
        plan.gate([('mux2_1', [('A0', mark), ('A1', register + '/D'), ('S', end), ('X', f'eco3_word_{bit}')]),
                   ('a21o_1', [('A1', 'eco3_record_end_n'), ('A2', mark), ('B1', register + '/D'),
                               ('X', f'eco3_word_{bit}')])], None, plan.at(register), radius=400, fixed=True)
        plan.move(register + '/D', f'eco3_word_{bit}')
        plan.move(output + f'g_queue[1].word[{bit}]/D', f'eco3_word_{bit}')
    return '''# Late change 3, metal-only on the 100 MHz grade: dead x layers. The register file gains X_DEAD at word 42 and
# its transfer copy, the core control the applied copy; six dead-bit nets cross to the lanes and the former on
# relays. The former forces the start of an empty tag-0 layer, or the launch of case 0 alone; each lane registers the
# dead bits of its decided case, accepts on two counted layers and one found hit, names a live missing layer first
# and flags the other layer without a hit in the named layer's index field; the track output drops marked layers
# from the clone filter's count and puts the marks into bits 43:42 of the track word.'''


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('change', choices=['eco3'])
    parser.add_argument('--database', required=True, help='cells and nets of the start database, as the stage dumps them')
    parser.add_argument('--liberty', required=True, help='the slow corner, whose cell functions locate nets by logic')
    parser.add_argument('--out', required=True)
    parser.add_argument('--all-layer', action='store_true', help='new cells for the logic, spare flops for the flops')
    parser.add_argument('--netlist', action='store_true', help='new cells for everything, on a netlist without layout')
    arguments = parser.parse_args()

    plan = Plan(Database(arguments.database), new_cells=arguments.all_layer, netlist=arguments.netlist)
    title = {'eco3': eco3}[arguments.change](plan, arguments.liberty)
    plan.assign()
    plan.prune()
    if not (arguments.all_layer or arguments.netlist):
        plan.improve()
    plan.write(arguments.out, title)


if __name__ == '__main__':
    sys.exit(main())
