"""Finds nets of a routed database by their logic function, by simulating the cells on random register values."""

import random
import re
import sys

from eco_patch import OUTPUTS

WIDTH = 1024
ALL = (1 << WIDTH) - 1
STATE = re.compile(r'__(s?df|sdlclkp|dl|conb)')


def cell_functions(liberty):
    functions = {}
    cell = None
    for line in open(liberty):
        match = re.match(r'\s*cell \("(\w+)"\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin \("(\w+)"\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function : "(.*)";', line)
        if match and cell:
            functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


class Simulator:
    def __init__(self, database, liberty, seed=1):
        self.db = database
        self.functions = cell_functions(liberty)
        self.random = random.Random(seed)
        self.values = {}
        self.compiled = {}

    def random_word(self):
        return self.random.getrandbits(WIDTH)

    def set(self, net, value):
        self.values[net] = value & ALL

    def value(self, net):
        """The net's value on every pattern; register outputs and ports take random values unless set."""
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.db.drivers.get(current)
            master = self.db.master(driver[0]) if driver else ''
            if not driver or STATE.search(master) and not master.endswith('conb_1'):
                self.values[current] = self.random_word()
                stack.pop()
                continue
            cell, pin = driver
            if master.endswith('conb_1'):
                self.values[current] = ALL if pin == 'HI' else 0
                stack.pop()
                continue
            code, names = self.function(master, pin)
            inputs = [self.db.pins[cell][name] for name in names]
            missing = [input_net for input_net in inputs if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {name: self.values[input_net] for name, input_net in zip(names, inputs)}
            self.values[current] = eval(code, {}, scope) & ALL
            stack.pop()
        return self.values[net]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions[master][pin].replace('!', '~')
            names = sorted(set(re.findall(r'[A-Za-z_]\w*', text)))
            self.compiled[key] = (compile(text, master, 'eval'), names)
        return self.compiled[key]

    def evaluate(self, cell, changed):
        """The output of a cell with some of its inputs given other values."""
        master = self.db.master(cell)
        pin = [name for name in self.db.pins[cell] if name in OUTPUTS][0]
        code, names = self.function(master, pin)
        scope = {name: changed.get(name, self.value(self.db.pins[cell][name])) for name in names}
        return eval(code, {}, scope) & ALL

    def register(self, name):
        """Output net of a register by its RTL name."""
        cell = self.db.find(name)
        pins = self.db.pins[cell]
        return pins['Q'] if 'Q' in pins else pins['GCLK']

    def cone(self, net):
        """Nets in the logic cone behind a net, up to registers and ports."""
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in found:
                continue
            found.add(current)
            driver = self.db.drivers.get(current)
            if not driver or STATE.search(self.db.master(driver[0])):
                continue
            for pin, input_net in self.db.pins[driver[0]].items():
                if pin not in OUTPUTS:
                    stack.append(input_net)
        return found

    def find(self, target, nets):
        """Nets among these that carry the target function, with + for itself and - for its complement."""
        found = []
        for net in sorted(nets):
            value = self.value(net)
            if value == target:
                found.append((net, '+'))
            elif value == ~target & ALL:
                found.append((net, '-'))
        return found

    def one(self, target, nets, what):
        found = self.find(target, nets)
        if not found:
            sys.exit(f'no net carries {what}')
        return found[0]


def bits_equal(bits, value):
    """All patterns on which the bits read value."""
    result = ALL
    for index, bit in enumerate(bits):
        result &= bit if (value >> index) & 1 else ~bit & ALL
    return result
