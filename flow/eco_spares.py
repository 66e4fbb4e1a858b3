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


class Plan:
    def __init__(self, database):
        self.db = database
        self.patch = Patch(database, 1000)
        self.free = {}
        for name, (master, x, y) in database.cells.items():
            match = SPARE.match(name)
            if not match:
                continue
            group = match.group(1)
            inputs = [net for pin, net in database.pins[name].items()
                      if pin not in OUTPUTS and pin not in ('CLK', 'SCD', 'SCE')]
            if all(net in (group + '_low', group + '_high') for net in inputs):
                self.free[name] = (match.group(2), match.group(3), (x, y))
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
        worst = max(self.gates, key=lambda gate: self.cost(gate, gate.place))
        print(f'{len(self.gates)} spares; the worst connection of {worst.spare} is'
              f' {self.cost(worst, worst.place):.2f} of what its driver reaches')


def eco1(plan):
    database = plan.db

    # Tolerance bits that two lanes share on the net of a weak driver get a buffer, since each lane adds two mux
    # inputs to the net
    shared_copy = {}
    for bit in range(12):
        users = {}
        for lane in range(3):
            reference = f'u_search_core.g_lane[{lane}].u_lane.pred_tol[{bit}]/D>/B2'
            users.setdefault(plan.patch.net(reference, (0, 0), ''), []).append((lane, reference))
        for net, lanes in users.items():
            if len(lanes) > 1 and drive(database.master(database.drivers[net][0])) <= 200:
                if not shared_copy:
                    plan.comment('Tolerance bits on a weak net that two lanes share, buffered for the muxes of both')
                name = f'eco1_tol_{bit}_lanes' + ''.join(str(lane) for lane, reference in lanes)
                anchor = plan.at(f'u_search_core.g_lane[{lanes[0][0]}].u_lane.pred_tol[{bit}]')
                plan.gate('buf_4', [('A', '~' + lanes[0][1]), ('X', name)], anchor)
                for lane, reference in lanes:
                    shared_copy[(lane, bit)] = name

    for lane in range(3):
        prefix = f'u_search_core.g_lane[{lane}].u_lane.'
        curvature = [plan.at(prefix + f'pred_c[{bit}]') for bit in range(18)]
        compare = (sum(x for x, y in curvature) / 18, sum(y for x, y in curvature) / 18)
        tolerance = [plan.at(prefix + f'pred_tol[{bit}]') for bit in range(13)]
        load = (sum(x for x, y in tolerance) / 13, sum(y for x, y in tolerance) / 13)

        def c(bit):
            return f'~{prefix}pred_c[{bit}]/Q'

        def net(name):
            return f'eco1_lane{lane}_{name}'

        def gate_input(bit):
            return f'{prefix}pred_tol[{bit}]/D>/B2'

        def tol(bit):
            return shared_copy.get((lane, bit), '~' + gate_input(bit))

        plan.comment(f'Lane {lane}: curvature above +32 (a bit of 16..6 set, or bit 5 and a bit of 4..0), '
                     'or below -32 (bits 16..5 not all set)')
        plan.gate('nand4_1', [('A', c(5)), ('B', c(6)), ('C', c(7)), ('D', c(8)), ('Y', net('clear_5_8'))], compare)
        plan.gate('nand4_1', [('A', c(9)), ('B', c(10)), ('C', c(11)), ('D', c(12)), ('Y', net('clear_9_12'))], compare)
        plan.gate('nand4_1', [('A', c(13)), ('B', c(14)), ('C', c(15)), ('D', c(16)), ('Y', net('clear_13_16'))],
                  compare)
        plan.gate('or3_1', [('A', net('clear_5_8')), ('B', net('clear_9_12')), ('C', net('clear_13_16')),
                            ('X', net('below_32'))], compare)
        plan.gate('or4_1', [('A', c(6)), ('B', c(7)), ('C', c(8)), ('D', c(9)), ('X', net('set_6_9'))], compare)
        plan.gate('or4_1', [('A', c(10)), ('B', c(11)), ('C', c(12)), ('D', c(13)), ('X', net('set_10_13'))], compare)
        plan.gate('or3_1', [('A', c(14)), ('B', c(15)), ('C', c(16)), ('X', net('set_14_16'))], compare)
        plan.gate('or4_1', [('A', c(0)), ('B', c(1)), ('C', c(2)), ('D', c(3)), ('X', net('set_0_3'))], compare)
        plan.gate('o21a_1', [('A1', net('set_0_3')), ('A2', c(4)), ('B1', c(5)), ('X', net('above_32_low'))], compare)
        plan.gate('or4_1', [('A', net('set_6_9')), ('B', net('set_10_13')), ('C', net('set_14_16')),
                            ('D', net('above_32_low')), ('X', net('above_32'))], compare)
        plan.gate('mux2_1', [('A0', net('above_32')), ('A1', net('below_32')), ('S', c(17)), ('X', net('wide_0'))],
                  compare)

        plan.comment('wide, buffered to the tolerance register')
        middle = ((compare[0] + load[0]) / 2, (compare[1] + load[1]) / 2)
        plan.gate('buf_4', [('A', net('wide_0')), ('X', net('wide_1'))], compare)
        plan.gate('buf_4', [('A', net('wide_1')), ('X', net('wide_2'))], middle, radius=400)
        plan.gate('buf_4', [('A', net('wide_2')), ('X', net('wide'))], load)

        plan.comment('bit 12, which loads 0 in the base, is set while wide and tol[11] are at the load')
        plan.gate('and3_1', [('A', f'~{prefix}pred_tol[11]/D>/B1'), ('B', net('wide')), ('C', tol(11)),
                             ('X', net('tol_12_set'))], tolerance[12])
        plan.gate('mux2_1', [('A0', f'{prefix}pred_tol[12]/D'), ('A1', 'tie1'), ('S', net('tol_12_set')),
                             ('X', net('tol_12'))], tolerance[12])

        plan.comment("twice the tolerance: each bit's load gate takes the next lower bit while wide is set")
        for bit in range(12):
            plan.gate('mux2_1', [('A0', tol(bit)), ('A1', tol(bit - 1) if bit else 'tie0'), ('S', net('wide')),
                                 ('X', net(f'tol_{bit}'))], tolerance[bit])
        for bit in range(12):
            plan.move(gate_input(bit), net(f'tol_{bit}'))
        plan.move(prefix + 'pred_tol[12]/D', net('tol_12'))
    return '''# ECO 1, metal-only on the base: a candidate whose curvature lies beyond +-32 gets twice the search tolerance.
# In each lane a compare on the curvature register pred_c drives wide, which three buffers carry to the tolerance
# register pred_tol about 1 mm away. There the tolerance input of each bit's load gate (B2 of the a22o ahead of
# pred_tol[i]) passes a mux that takes the next lower bit while wide is set.'''


def eco2(plan):
    acknowledge = plan.at('u_core_ctrl.cmd_ack')
    command = plan.at('u_apb_regs.command')
    read_data = plan.at('u_apb_regs.apb_prdata[0]')

    plan.comment('Core: hits_dropped is set by the overflow strobe and cleared by a command with bit 1, the set winning')
    plan.gate('sdfrtp_1', [('D', 'eco2_dropped_next'), ('RESET_B', '~u_core_ctrl.cmd_ack/RESET_B'),
                           ('Q', 'eco2_hits_dropped')], acknowledge, clock='clk')
    plan.gate('nand4b_1', [('A_N', '~u_core_ctrl.cmd_ack/Q'), ('B', '~u_core_ctrl.u_cmd_req_sync.q/Q'),
                           ('C', '~u_core_ctrl.core_live/Q'), ('D', 'eco2_command_dropped'), ('Y', 'eco2_keep')],
              acknowledge)
    plan.gate('a21o_1', [('A1', 'eco2_hits_dropped'), ('A2', 'eco2_keep'), ('B1', '~u_hit_loader.cnt_hits_overflow/Q'),
                         ('X', 'eco2_dropped_next')], acknowledge)

    plan.comment('Register file: command bit 1, loaded with CLEAR_DROPPED when the command starts')
    plan.gate('sdfxtp_1', [('D', 'eco2_command_dropped_next'), ('Q', 'eco2_command_dropped')], command, clock='pclk')
    plan.gate('mux2_1', [('A0', 'eco2_command_dropped'), ('A1', '~port:apb_pwdata[2]'),
                         ('S', 'u_apb_regs.command/D>/B2'), ('X', 'eco2_command_dropped_next')], command)

    plan.comment('A write with CLEAR or CLEAR_DROPPED asks for the command')
    plan.gate('or2_1', [('A', '~port:apb_pwdata[1]'), ('B', '~port:apb_pwdata[2]'), ('X', 'eco2_clear_request')],
              plan.at('u_apb_regs.state[0]'), radius=100)
    plan.move_loads('port:apb_pwdata[1] - u_apb_regs.command/D>', 'eco2_clear_request')

    plan.comment('Status synchronizer, without reset like the core state synchronizers')
    plan.gate('sdfxtp_1', [('D', 'eco2_hits_dropped'), ('Q', 'eco2_dropped_meta')], acknowledge, clock='pclk',
              radius=400)
    plan.gate('sdfxtp_1', [('D', 'eco2_dropped_meta'), ('Q', 'eco2_dropped_sync')], read_data, clock='pclk')

    # The upper address bits reach only the decode beside the address buffers, so word 41 is decoded there, in the
    # nearest group that holds the gates, and carried to the read data by three buffers
    plan.comment('Read of LOAD_STATUS (word 41: paddr bits 2, 5 and 7 set, 3, 4, 6 and 8 to 11 clear), decoded beside')
    plan.comment('the address buffers and carried to read data bit 0, where it counts in the idle state')
    buffers = plan.db.place(plan.db.drivers[plan.patch.net('port:apb_paddr[9]', (0, 0), '')][0])
    needed = {'or4_1': 2, 'nand4_1': 1, 'or3_1': 1, 'buf_4': 1}
    groups = {}
    for name, (cell, clock, place) in plan.free.items():
        groups.setdefault(SPARE.match(name).group(1), {}).setdefault(cell, []).append(place)
    holding = [group for group, cells in groups.items() if all(len(cells.get(cell, [])) >= count
                                                               for cell, count in needed.items())]
    decode = min((groups[group]['or4_1'][0] for group in holding), key=lambda place: distance(place, buffers))

    def address(bit):
        return f'~port:apb_paddr[{bit}]'

    plan.gate('or4_1', [('A', address(3)), ('B', address(4)), ('C', address(6)), ('D', address(8)),
                        ('X', 'eco2_word_other_a')], decode, radius=40)
    plan.gate('or4_1', [('A', address(9)), ('B', address(10)), ('C', address(11)), ('D', '~port:apb_pwrite'),
                        ('X', 'eco2_word_other_b')], decode, radius=40)
    plan.gate('nand4_1', [('A', address(2)), ('B', address(5)), ('C', address(7)), ('D', '~port:apb_psel'),
                          ('Y', 'eco2_word_41_n')], decode, radius=40)
    plan.gate('or3_1', [('A', 'eco2_word_other_a'), ('B', 'eco2_word_other_b'), ('C', 'eco2_word_41_n'),
                        ('X', 'eco2_word_miss_0')], decode, radius=40)
    plan.gate('buf_4', [('A', 'eco2_word_miss_0'), ('X', 'eco2_word_miss_1')], decode, radius=40)

    def along(share):
        return (decode[0] + (read_data[0] - decode[0]) * share, decode[1] + (read_data[1] - decode[1]) * share)

    plan.gate('buf_4', [('A', 'eco2_word_miss_1'), ('X', 'eco2_word_miss_2')], along(0.35), radius=250)
    plan.gate('buf_4', [('A', 'eco2_word_miss_2'), ('X', 'eco2_word_miss')], along(0.7), radius=250)
    plan.gate('or3_1', [('A', '~u_apb_regs.state[0]/Q'), ('B', '~u_apb_regs.state[1]/Q'),
                        ('C', '~u_apb_regs.state[2]/Q'), ('X', 'eco2_busy')], read_data)
    plan.gate('nor2_1', [('A', 'eco2_word_miss'), ('B', 'eco2_busy'), ('Y', 'eco2_status_read')], read_data)
    plan.gate('a21o_1', [('A1', 'eco2_status_read'), ('A2', 'eco2_dropped_sync'), ('B1', 'u_apb_regs.apb_prdata[0]/D'),
                         ('X', 'eco2_read_data_0')], read_data, radius=120)
    plan.move('u_apb_regs.apb_prdata[0]/D', 'eco2_read_data_0')
    return '''# ECO 2, metal-only on the ECO 1 revision: the sticky HITS_DROPPED bit, its clear through the command request and
# its read through a synchronizer. The core keeps the bit on a clk spare flop beside the command acknowledge. The
# register file gains command bit 1 on a pclk spare flop, the two flops of the status synchronizer, a clear request
# that is CLEAR or CLEAR_DROPPED wherever the transfer sequencing read CLEAR, and an and-or term that puts the
# synchronized bit into read data bit 0 for a read of LOAD_STATUS in the idle state.'''


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('change', choices=['eco1', 'eco2'])
    parser.add_argument('--database', required=True, help='cells and nets of the start database, as the stage dumps them')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    plan = Plan(Database(arguments.database))
    title = {'eco1': eco1, 'eco2': eco2}[arguments.change](plan)
    plan.assign()
    plan.write(arguments.out, title)


if __name__ == '__main__':
    sys.exit(main())
