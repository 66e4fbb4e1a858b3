#!/usr/bin/env python3
"""Sign-off power of one or more runs by group, unit and cell kind, with the SRAM ports' duty and the registers' gating."""

import argparse
import json
import math
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

OUTPUT = 'runs/power_compact.rst'

GROUPS = [
    ('power_mw', 'total'),
    ('internal_power_mw', 'internal'),
    ('switching_power_mw', 'switching'),
    ('leakage_power_mw', 'leakage'),
    ('clock_power_mw', 'clock'),
    ('sequential_power_mw', 'sequential'),
    ('combinational_power_mw', 'combinational'),
    ('macro_power_mw', 'macro'),
]

KINDS = [
    ('trunk', 'trunk inverters (``clk_trunk_*``)'),
    ('tap', 'tap cells (``clk_tap_*``)'),
    ('pad_inverter', 'balance pads, inverters (``clk_pad_*``)'),
    ('pad_buffer', 'balance pads, buffers (``clk_pad_*``)'),
    ('pad_delay', 'balance pads, delay cells (``clk_pad_*``)'),
    ('tree_upper', 'tree builder\'s buffers (``clkbuf_*``)'),
    ('tree_leaf', 'tree builder\'s leaf buffers (``clkbuf_leaf_*``)'),
    ('gate', 'clock gates (``*dlclkp*``)'),
    ('gate_copy', 'clock gate copies (``*_copyN``)'),
    ('gate_leaf', 'leaf buffers behind gates (``*_leafN``)'),
    ('hit', 'hit port\'s leaf drivers (``clk_hit_*``)'),
    ('register', 'registers'),
    ('sram_pin', 'SRAM clock pins (macro rows)'),
    ('repair', 'repair cells'),
    ('spare_register', 'spare registers (``spare_*``)'),
    ('spare', 'other spares (``spare_*``)'),
    ('physical', 'fill, tap and antenna diode cells'),
    ('logic', 'rest of the logic'),
]
TREE = ['trunk', 'tap', 'pad_inverter', 'pad_buffer', 'pad_delay', 'tree_upper', 'tree_leaf', 'gate', 'gate_copy', 'gate_leaf', 'hit']

# Layout names, checked in this order on names outside the design's hierarchy
LAYOUT_PREFIXES = [
    ('clk_trunk_', 'trunk'),
    ('clk_tap_', 'tap'),
    ('clk_pad_', 'pad'),
    ('clk_hit_', 'hit'),
    ('clk_port_', 'pad'),
    ('clkbuf_leaf_', 'tree_leaf'),
    ('clkbuf_', 'tree_upper'),
]
REPAIR = re.compile(r'(rebuffer|hold|max_cap|load_slew|remap|input|output|antbuf)\d|.*split')
# Load-only buffers of the router's antenna repair: no listed prefix, so they join the repair cells by this rule.
REPAIR_UNLISTED = re.compile(r'antload\d')

SEQUENTIAL = re.compile(r'(sedf|sdf|edf|df|dlx|dlr)')
CLOCK_PINS = ['CLK', 'CLK_N', 'GATE', 'GATE_N']
PHYSICAL = re.compile(r'(fill|decap|tapvpwrvgnd|diode)_')
PASS_THROUGH = re.compile(r'(buf|bufbuf|bufinv|clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|inv)_\d+')
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'HI', 'LO', 'COUT', 'SUM'}
CLOCK_PORT = 'clk'

TSV_HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
ACTIVITY_TRAILER = [
    'foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] '
    'sta::set_power_input_port_activity] {',
    'foreach object $objects {',
    'set name [string map {\\\\ {} / .} [get_full_name $object]]',
    'if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }',
    '}',
    '}',
]

DUTY_BINS = [(0.0, 0.0), (0.0, 0.01), (0.01, 0.05), (0.05, 0.10), (0.10, 0.25), (0.25, 0.50), (0.50, 0.75),
             (0.75, 1.0)]

# Figures must add up to sign-off's own within this, in mW
TOLERANCE = 0.01


class Failure(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f'{where}: not a number: {text!r}')
    if not math.isfinite(value):
        raise Failure(f'{where}: not a finite number: {text!r}')
    return value


def base_cell(cell):
    return cell.split('__', 1)[1] if '__' in cell else cell


def read_report(path):
    if not path.is_file():
        raise Failure(f'missing file {path}')
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f'{path}: {error}')
    figures = report.get('figures')
    if not isinstance(figures, dict):
        raise Failure(f'{path}: no figures')
    needed = [key for key, _ in GROUPS]
    for key in needed:
        value = figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Failure(f'{path}: figure {key} not found')
    return report.get('name', '?'), {key: float(figures[key]) for key in needed}


def read_instances(path):
    if not path.is_file():
        raise Failure(f'missing file {path}')
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip('\n').split('\t')
        if header != TSV_HEADER:
            raise Failure(f'{path}:1: unexpected header {header}')
        for count, line in enumerate(table, 2):
            if not line.endswith('\n'):
                raise Failure(f'{path}:{count}: unparsed line (no line end): {line[:80]!r}')
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise Failure(f'{path}:{count}: unparsed line: {line[:80]!r}')
            name, cell = fields[:2]
            values = [number(text, f'{path}:{count}') for text in fields[2:]]
            if name in rows:
                raise Failure(f'{path}:{count}: instance {name} listed twice')
            rows[name] = (cell, values)
    if not rows:
        raise Failure(f'{path}: no instances')
    return rows


def read_activity(path):
    if not path.is_file():
        raise Failure(f'missing file {path}')
    activity = {}
    lines = path.read_text().split('\n')
    if lines and lines[-1] == '':
        lines.pop()
    trailer = None
    for count, line in enumerate(lines, 1):
        if trailer is not None:
            trailer.append((count, line.strip()))
            continue
        match = ACTIVITY_LINE.fullmatch(line)
        if match:
            key = re.sub(r'\\(.)', r'\1', match.group(1))
            activity[key] = (number(match.group(2), f'{path}:{count}'), number(match.group(3), f'{path}:{count}'))
        elif line.startswith('foreach '):
            trailer = [(count, line.strip())]
        else:
            raise Failure(f'{path}:{count}: unparsed line: {line[:80]!r}')
    found = [text for _, text in trailer or []]
    if found != ACTIVITY_TRAILER:
        for (count, text), expected in zip(trailer or [(len(lines), '')], ACTIVITY_TRAILER):
            if text != expected:
                raise Failure(f'{path}:{count}: unparsed line: {text[:80]!r}')
        raise Failure(f'{path}: the closing loop that applies the activity is cut short')
    return activity


TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|[().,{}\[\]:]|\d+|\S)")


def tokens(text, where):
    position = 0
    found = []
    text = text.rstrip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f'{where}: unparsed text {text[position:position + 60]!r}')
        found.append(match.group(1))
        position = match.end()
    return found


def net_name(token):
    if token.startswith('\\'):
        return token[1:]
    if re.fullmatch(r"\d+'[bhdBHD][0-9a-fA-FxzXZ_]+", token):
        return None
    if re.fullmatch(r'[A-Za-z_][\w$]*(\[\d+\])?', token):
        return token
    return False


class Netlist:
    """Instances with their cell and the net on each pin, the nets' drivers, and the input ports."""

    def __init__(self, path):
        if not path.is_file():
            raise Failure(f'missing file {path}')
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        text = re.sub(r'//[^\n]*', '', path.read_text())
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        line = 1
        modules = 0
        for statement in text.split(';'):
            where = f'{path}:{line}'
            line += statement.count('\n')
            body = statement.strip()
            while body.startswith('endmodule'):
                body = body[len('endmodule'):].strip()
            if not body:
                continue
            head = body.split(None, 1)[0]
            if head == 'module':
                modules += 1
                if modules > 1:
                    raise Failure(f'{where}: a second module; the netlist must be flat')
            elif head in ('input', 'output', 'inout', 'wire'):
                words = tokens(body, where)
                names = [net_name(word) for word in words[1:] if word not in ('[', ']', ':', ',')
                         and not word.isdigit()]
                if any(name in (None, False) for name in names):
                    raise Failure(f'{where}: unparsed declaration {body[:80]!r}')
                if head == 'input':
                    self.inputs.update(names)
            elif head == 'assign':
                raise Failure(f'{where}: assign statements are not followed: {body[:80]!r}')
            else:
                self.instance(body, where)
        if modules != 1:
            raise Failure(f'{path}: no module')
        self.driver = {}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if isinstance(net, str) and (pin in OUTPUT_PINS or pin.startswith('dout')):
                    self.driver[net] = (name, pin)

    def instance(self, body, where):
        words = tokens(body, where)
        if len(words) < 4 or words[2] != '(' or words[-1] != ')':
            raise Failure(f'{where}: unparsed statement {body[:80]!r}')
        cell, name = words[0], net_name(words[1])
        if not name or not re.fullmatch(r'[A-Za-z_]\w*', cell):
            raise Failure(f'{where}: unparsed statement {body[:80]!r}')
        pins = {}
        position = 3
        end = len(words) - 1
        while position < end:
            if words[position] != '.' or position + 2 >= end or words[position + 2] != '(':
                raise Failure(f'{where}: unparsed connection in {name}')
            pin = words[position + 1]
            position += 3
            nets = []
            if words[position] == '{':
                position += 1
                while words[position] != '}':
                    if words[position] != ',':
                        nets.append(net_name(words[position]))
                    position += 1
                position += 1
            elif words[position] != ')':
                nets.append(net_name(words[position]))
                position += 1
            if words[position] != ')' or False in nets:
                raise Failure(f'{where}: unparsed connection {pin} of {name}')
            position += 1
            if position < end:
                if words[position] != ',':
                    raise Failure(f'{where}: unparsed connection list of {name}')
                position += 1
            pins[pin] = nets[0] if len(nets) == 1 else nets
        if name in self.cells:
            raise Failure(f'{where}: instance {name} twice')
        self.cells[name] = cell
        self.pins[name] = pins

    def clock_source(self, name):
        """Follow a register's clock pin back through buffers and inverters to a clock gate, a port or another cell."""
        pins = self.pins[name]
        pin = next((pin for pin in CLOCK_PINS if pin in pins), None)
        if pin is None:
            raise Failure(f'register {name} has no clock pin')
        net = pins[pin]
        for _ in range(200):
            if not isinstance(net, str):
                return 'unconnected', None
            if net in self.inputs:
                return 'port', net
            if net not in self.driver:
                return 'undriven', net
            driver, _ = self.driver[net]
            cell = base_cell(self.cells[driver])
            if 'dlclkp' in cell:
                return 'gate', driver
            if not PASS_THROUGH.fullmatch(cell):
                return 'other', driver
            net = self.pins[driver].get('A')
        raise Failure(f'the clock of register {name} loops')

    def clock_root(self, gate):
        net = self.pins[gate].get('CLK')
        for _ in range(200):
            if not isinstance(net, str) or net in self.inputs or net not in self.driver:
                return net if isinstance(net, str) and net in self.inputs else '?'
            driver, _ = self.driver[net]
            if not PASS_THROUGH.fullmatch(base_cell(self.cells[driver])):
                return '?'
            net = self.pins[driver].get('A')
        return '?'


def classify(name, cell):
    """The cell kind of one instance, and the name rule that placed it."""
    kind_cell = base_cell(cell)
    top = '.' not in name
    if cell.startswith('sky130_sram'):
        return 'sram_pin', 'macro'
    if PHYSICAL.match(kind_cell):
        return 'physical', 'physical'
    if top and name.startswith('spare_'):
        return ('spare_register' if SEQUENTIAL.match(kind_cell) else 'spare'), 'spare_'
    if 'dlclkp' in kind_cell:
        return ('gate_copy' if re.search(r'_copy\d+$', name) else 'gate'), 'dlclkp'
    if re.search(r'_leaf\d+$', name) and kind_cell.startswith('clkbuf'):
        return 'gate_leaf', '_leafN'
    if top:
        for prefix, kind in LAYOUT_PREFIXES:
            if name.startswith(prefix):
                if kind == 'pad':
                    if kind_cell.startswith(('clkdlybuf', 'dlygate', 'dlymetal')):
                        kind = 'pad_delay'
                    elif 'inv' in kind_cell:
                        kind = 'pad_inverter'
                    else:
                        kind = 'pad_buffer'
                return kind, prefix
        if REPAIR.match(name):
            return 'repair', 'repair'
        if REPAIR_UNLISTED.match(name):
            return 'repair', 'unlisted'
    if SEQUENTIAL.match(kind_cell):
        return 'register', 'sequential'
    if top and re.fullmatch(r'_\d+_', name):
        return 'logic', 'anonymous'
    if top:
        return 'logic', 'unlisted'
    return 'logic', 'hierarchy'


def layout_unit(name):
    """The unit of a cell outside the design's hierarchy: its name with the numbers and what follows them cut."""
    if name.startswith('spare_'):
        return 'spare_*'
    for prefix, _ in LAYOUT_PREFIXES:
        if name.startswith(prefix):
            return prefix + '*'
    match = re.match(r'([A-Za-z_]*?[A-Za-z])_?\d', name)
    return (match.group(1) if match else name) + '*'


def commit_of(path):
    try:
        result = subprocess.run(['git', '-C', str(path.parent), 'rev-parse', '--short=7', 'HEAD'],
                                capture_output=True, text=True, timeout=30)
    except (OSError, subprocess.TimeoutExpired):
        return 'unknown'
    return result.stdout.strip() if result.returncode == 0 else 'not in a checkout'


class Run:
    def __init__(self, label, signoff, netlist_path):
        self.label = label
        self.title = label.replace('_', ' ')
        self.signoff = signoff
        self.netlist_path = netlist_path
        self.configuration, self.figures = read_report(signoff / 'report.json')
        self.rows = read_instances(signoff / 'power' / 'instances.tsv')
        self.activity = read_activity(signoff / 'activity' / 'activity.tcl')
        self.netlist = Netlist(netlist_path)
        self.commit = commit_of(netlist_path)
        self.check_sums()
        self.check_netlist()
        self.tally()
        self.sram_ports()
        self.gating()

    def check_sums(self):
        for index, key in enumerate(['internal_power_mw', 'switching_power_mw', 'leakage_power_mw']):
            total = sum(values[index] for _, values in self.rows.values()) * 1e3
            if abs(total - self.figures[key]) > TOLERANCE:
                raise Failure(f'{self.signoff}: the instances add up to {total:.3f} mW of {key}, the report gives '
                              f'{self.figures[key]:.3f} mW')

    def check_netlist(self):
        missing = [name for name in self.netlist.cells if name not in self.rows]
        if missing:
            raise Failure(f'{self.signoff}: {len(missing)} instances of {self.netlist_path} are not in the power table, '
                          f'for example {missing[0]}')
        for name, (cell, _) in self.rows.items():
            if name not in self.netlist.cells and not PHYSICAL.match(base_cell(cell)):
                raise Failure(f'{self.signoff}: instance {name} ({cell}) is not in {self.netlist_path}')
            if name in self.netlist.cells and self.netlist.cells[name] != cell:
                raise Failure(f'{self.signoff}: {name} is {cell} in the power table and {self.netlist.cells[name]} in '
                              f'the netlist')

    def tally(self):
        self.kinds = defaultdict(lambda: [0, 0.0])
        self.units = defaultdict(lambda: [0, 0.0])
        self.unlisted = Counter()
        self.anonymous = [0, 0.0]
        for name, (cell, values) in self.rows.items():
            kind, rule = classify(name, cell)
            power = values[3] * 1e3
            self.kinds[kind][0] += 1
            self.kinds[kind][1] += power
            if '.' in name:
                unit = name.split('.', 1)[0]
            elif rule == 'anonymous':
                unit = 'synthesis cells without a unit name (``_N_``)'
            else:
                unit = '``' + layout_unit(name) + '``'
            self.units[unit][0] += 1
            self.units[unit][1] += power
            if rule == 'unlisted':
                self.unlisted[(re.sub(r'\d+', 'N', name), kind)] += 1
        self.macros = sorted(name for name, (cell, _) in self.rows.items() if cell.startswith('sky130_sram'))
        if not self.macros:
            raise Failure(f'{self.signoff}: no SRAM macro in the power table')
        self.estimate = self.figures['macro_power_mw'] - self.kinds['sram_pin'][1]
        if self.estimate <= 0:
            raise Failure(f'{self.signoff}: macro_power_mw does not exceed the macros\' own rows')
        listed = sum(power for _, power in self.kinds.values()) + self.estimate
        if abs(listed - self.figures['power_mw']) > TOLERANCE:
            raise Failure(f'{self.signoff}: the kinds add up to {listed:.3f} mW against power_mw '
                          f'{self.figures["power_mw"]:.3f}')

    def pin_activity(self, key):
        if key not in self.activity:
            raise Failure(f'{self.signoff}: no activity for {key}')
        return self.activity[key]

    def sram_ports(self):
        cycle = 2 / self.pin_activity(CLOCK_PORT)[0]
        self.ports = []
        for macro in self.macros:
            if not re.match(r'u_[xs]bank\d+\.u_macro$', macro):
                raise Failure(f'{self.signoff}: macro {macro} is outside the x and stereo banks')
            internal = self.rows[macro][1][0] * 1e3
            clocks = [self.pin_activity(f'{macro}.clk{port}')[0] for port in (0, 1)]
            if sum(clocks) <= 0:
                raise Failure(f'{self.signoff}: the clock pins of {macro} never switch')
            for port in (0, 1):
                transitions, one = self.pin_activity(f'{macro}.csb{port}')
                selected = 1 - one
                bursts = transitions / 2 * cycle
                opened = min(1.0, selected + bursts)
                power = internal * clocks[port] / sum(clocks)
                self.ports.append((macro.split('.')[0], port, selected, bursts, opened, power, power * (1 - opened)))

    def gating(self):
        self.registers = Counter()
        self.gated = Counter()
        self.sources = Counter()
        behind = Counter()
        for name, cell in self.netlist.cells.items():
            kind, _ = classify(name, cell)
            if kind != 'register':
                continue
            source, driver = self.netlist.clock_source(name)
            if source == 'gate':
                root = self.netlist.clock_root(driver)
                behind[driver] += 1
                self.gated[root] += 1
            elif source == 'port':
                root = driver
            else:
                root = f'{source} driver'
                self.sources[(source, re.sub(r'\d+', 'N', driver or '-'))] += 1
            self.registers[root] += 1
        self.gates = []
        for name, cell in self.netlist.cells.items():
            if 'dlclkp' not in base_cell(cell):
                continue
            output = self.pin_activity(f'{name}.GCLK')[0]
            clock = self.pin_activity(f'{name}.CLK')[0]
            duty = output / clock if clock > 0 else 0.0
            self.gates.append((name, duty, behind[name]))


def mw(value):
    return f'{value:.2f}'


def table(header, rows, left=1):
    """A simple RST table, its first LEFT columns left-aligned and the rest right-aligned."""
    cells = [list(header)] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule]
    for number, row in enumerate(cells):
        text = []
        for index, cell in enumerate(row):
            text.append(cell.ljust(widths[index]) if index < left or number == 0 else cell.rjust(widths[index]))
        lines.append('  '.join(text).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return '\n'.join(lines) + '\n'


def signed(value):
    return '0.00' if abs(value) < 0.005 else f'{value:+.2f}'


def heading(text, mark):
    return f'{text}\n{mark * len(text)}\n'


def command_line(runs, base, output):
    entries = ' '.join(f'{run.label}={run.signoff},{run.netlist_path}' for run in runs)
    return (f'make power-table POWER_RUNS="{entries}"' + (f' POWER_BASE={base}' if base else '')
            + (f' POWER_TABLE={output}' if str(output) != OUTPUT else ''))


def kind_rows(runs):
    rows = []
    for key, title in KINDS:
        if not any(run.kinds[key][0] for run in runs):
            continue
        row = [title]
        for run in runs:
            row += [f'{run.kinds[key][0]:,}', mw(run.kinds[key][1])]
        rows.append(row)
    row = ['fixed SRAM estimate']
    for run in runs:
        row += [f'{len(run.macros)} x {run.estimate / len(run.macros):.2f}', mw(run.estimate)]
    rows.append(row)
    row = ['clock tree (trunk to hit drivers)']
    for run in runs:
        row += [f'{sum(run.kinds[key][0] for key in TREE):,}', mw(tree_power(run))]
    rows.append(row)
    row = ['all (sign-off\'s power_mw)']
    for run in runs:
        row += ['', mw(run.figures['power_mw'])]
    rows.append(row)
    return rows


def tree_power(run):
    return sum(run.kinds[key][1] for key in TREE)


def duty_label(low, high):
    if high == 0:
        return 'never open'
    return f'{low * 100:g} to {high * 100:g}%'


def account(base, run):
    """Sentences on the change from the base run, from the kind table alone."""
    change = run.figures['power_mw'] - base.figures['power_mw']
    tree = tree_power(run) - tree_power(base)
    groups = {key: run.figures[key] - base.figures[key] for key, _ in GROUPS}
    kinds = {key: run.kinds[key][1] - base.kinds[key][1] for key, _ in KINDS}
    kinds['estimate'] = run.estimate - base.estimate
    titles = dict(KINDS, estimate='fixed SRAM estimate')
    largest = sorted(kinds, key=lambda key: -abs(kinds[key]))[:4]
    parts = ', '.join(f'{titles[key].split(" (")[0]} {kinds[key]:+.2f}' for key in largest)
    text = [
        f'From {base.title} to {run.title} the power changes by {change:+.1f} mW '
        f'({base.figures["power_mw"]:.1f} to {run.figures["power_mw"]:.1f} mW). '
        f'Sign-off\'s clock group changes by {groups["clock_power_mw"]:+.1f} mW, its sequential group by '
        f'{groups["sequential_power_mw"]:+.1f}, its combinational group by {groups["combinational_power_mw"]:+.1f} '
        f'and its macro group by {groups["macro_power_mw"]:+.1f} mW.',
        f'By kind the clock tree changes by {tree:+.1f} mW ({tree_power(base):.1f} to {tree_power(run):.1f} mW, '
        f'{tree_power(base) / base.figures["power_mw"] * 100:.0f}% to '
        f'{tree_power(run) / run.figures["power_mw"] * 100:.0f}% of the total), so it carries '
        f'{tree / change * 100 if change else 0:.0f}% of the change. The largest changes by kind, in mW: {parts}.',
    ]
    return ' '.join(text)


def write(runs, base_label, output):
    out = []
    title = 'Power of the compact outline by unit and cell kind'
    out.append(heading(title, '='))
    out.append(f'This file is generated by ``flow/power_table.py`` with ``{command_line(runs, base_label, output)}``. '
               'It reads sign-off\'s power outputs of each run (``report.json``, ``power/instances.tsv`` and '
               '``activity/activity.tcl``) and the final netlist. Power is sign-off\'s, on the final netlist with '
               'extracted parasitics at tt, on the workload\'s activity. The SRAM figures rest on the kit\'s '
               'typical views and the fixed estimate, so they are estimates.\n')
    rows = [[run.title, run.configuration, run.commit, f'``{run.signoff}``', f'``{run.netlist_path}``']
            for run in runs]
    out.append(table(['run', 'configuration', 'commit', 'sign-off outputs', 'netlist'], rows, left=5))

    out.append(heading('Power groups', '-'))
    out.append('Sign-off\'s groups in mW. The macro group holds the SRAM rows of the table below and the fixed '
               'estimate.\n')
    rows = [[name] + [mw(run.figures[key]) for run in runs] for key, name in GROUPS]
    out.append(table(['group'] + [run.title for run in runs], rows))

    out.append(heading('By cell kind', '-'))
    out.append('Count and mW of each kind. The clock tree row adds trunk, taps, pads, the tree builder\'s buffers, '
               'the clock gates and their copies, and the hit port\'s leaf drivers. The tree builder\'s buffers '
               'include those of ``pclk``. Every instance of the netlist stands in sign-off\'s table with the same '
               'cell, and the table\'s other rows are fill and tap cells.\n')
    header = ['kind']
    for run in runs:
        header += [f'{run.title} count', 'mW']
    out.append(table(header, kind_rows(runs)))
    notes = []
    for run in runs:
        unlisted = ', '.join(f'``{pattern}`` ({count}, counted as {dict(KINDS)[kind].split(" (")[0]})'
                             for (pattern, kind), count in sorted(run.unlisted.items()))
        anonymous = run.units['synthesis cells without a unit name (``_N_``)']
        text = (f'In {run.title}, {anonymous[0]:,} synthesis cells named ``_N_`` carry no unit name and count as '
                f'logic ({mw(anonymous[1])} mW)')
        text += f', and these names fit no prefix: {unlisted}.' if unlisted else ', and every other name fits a prefix.'
        notes.append(text)
    out.append(' '.join(notes) + '\n')

    out.append(heading('By unit', '-'))
    out.append('Cells of the design are summed by their top-level instance, and cells that the layout added by '
               'their name\'s prefix. Synthesis names the combinational cells ``_N_`` without their unit, so a '
               'unit\'s row holds its registers, clock gates, macros and tie cells.\n')
    units = sorted({unit for run in runs for unit in run.units},
                   key=lambda unit: (not unit.startswith('u_'), unit.startswith('synthesis'), unit))
    header = ['unit']
    for run in runs:
        header += [f'{run.title} count', 'mW']
    rows = []
    for unit in units:
        row = [unit]
        for run in runs:
            count, power = run.units.get(unit, (0, 0.0))
            row += [f'{count:,}', mw(power)]
        rows.append(row)
    out.append(table(header, rows))

    out.append(heading('SRAM ports', '-'))
    out.append('A port is selected in the share of cycles where its chip select is low (one less its probability of '
               'one), and its bursts per cycle are half its chip select\'s transitions times the clock period. A gate '
               'that is open in each selected cycle and the cycle after stays open for their sum (at most 1). '
               'Each port\'s clock pin carries its macro row\'s internal power in proportion to its clock\'s '
               'transitions, and the saving is the share that the gate keeps closed.\n')
    tables = {}
    for run in runs:
        rows = [[f'{bank} port {port}', f'{selected:.3f}', f'{bursts:.3f}', f'{opened:.3f}', mw(power), mw(saving)]
                for bank, port, selected, bursts, opened, power, saving in run.ports]
        total = sum(port[5] for port in run.ports)
        saving = sum(port[6] for port in run.ports)
        rows.append(['all ports', '', '', '', mw(total), mw(saving)])
        text = table(['port', 'selected', 'bursts', 'open', 'clock pin mW', 'saving mW'], rows)
        tables.setdefault(text, []).append(run.title)
    for text, titles in tables.items():
        if len(tables) > 1:
            out.append(f'{" and ".join(titles)}:\n')
        elif len(titles) > 1:
            out.append(f'The same in {" and ".join(titles)}:\n')
        out.append(text)

    out.append(heading('Register clock gating', '-'))
    out.append('A register is gated when its clock pin is reached from a clock gate\'s output through buffers and '
               'inverters only. Spare registers are left out. A gate\'s duty is its output\'s transitions over '
               'those of its own clock pin (2e8/s on ``clk``).\n')
    roots = sorted({root for run in runs for root in run.registers})
    rows = []
    for root in roots:
        row = [f'on ``{root}``' if 'driver' not in root else root]
        for run in runs:
            count = run.registers.get(root, 0)
            gated = run.gated.get(root, 0)
            row += [f'{count:,}', f'{gated:,}', f'{gated / count * 100:.1f}%' if count else '']
        rows.append(row)
    row = ['all registers']
    for run in runs:
        count = sum(run.registers.values())
        gated = sum(run.gated.values())
        row += [f'{count:,}', f'{gated:,}', f'{gated / count * 100:.1f}%']
    rows.append(row)
    header = ['clock']
    for run in runs:
        header += [f'{run.title} registers', 'gated', 'share']
    out.append(table(header, rows))
    rows = []
    for low, high in DUTY_BINS:
        row = [duty_label(low, high)]
        for run in runs:
            inside = [gate for gate in run.gates if (gate[1] == 0 if high == 0 else low < gate[1] <= high)]
            row += [f'{len(inside):,}', f'{sum(gate[2] for gate in inside):,}']
        rows.append(row)
    row = ['mean duty']
    for run in runs:
        weight = sum(gate[2] for gate in run.gates)
        mean = sum(gate[1] for gate in run.gates) / len(run.gates) if run.gates else 0
        weighted = sum(gate[1] * gate[2] for gate in run.gates) / weight if weight else 0
        row += [f'{mean * 100:.1f}%', f'{weighted * 100:.1f}%']
    rows.append(row)
    header = ['duty']
    for run in runs:
        header += [f'{run.title} gates', 'registers behind']
    out.append('Gates by duty, with the registers behind them (the mean duty is per gate and per register):\n')
    out.append(table(header, rows))
    others = [f'{run.title}: ' + ', '.join(f'{count} behind {source} ``{driver}``'
                                           for (source, driver), count in sorted(run.sources.items()))
              for run in runs if run.sources]
    if others:
        out.append('Registers whose clock reaches neither a gate nor a port: ' + '; '.join(others) + '.\n')

    out.append(heading('Change against the base run', '-'))
    base = next((run for run in runs if run.label == base_label), None)
    if base_label and base is None:
        out.append(f'There is no run {base_label.replace("_", " ")} in this table, so no change is given.\n')
    elif base is not None:
        for run in runs:
            if run is base:
                continue
            out.append(account(base, run) + '\n')
        rows = []
        for key, title in KINDS + [('estimate', 'fixed SRAM estimate'), ('tree', 'clock tree')]:
            def value(item):
                if key == 'estimate':
                    return item.estimate
                if key == 'tree':
                    return tree_power(item)
                return item.kinds[key][1]
            if not any(run.kinds[key][0] for run in runs) and key not in ('estimate', 'tree'):
                continue
            rows.append([title] + [signed(value(run) - value(base)) for run in runs if run is not base])
        rows.append(['all'] + [f'{run.figures["power_mw"] - base.figures["power_mw"]:+.2f}'
                               for run in runs if run is not base])
        out.append(table(['kind'] + [f'{run.title} less {base.title} (mW)' for run in runs if run is not base],
                         rows))
    output.write_text('\n'.join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--run', action='append', required=True, metavar='LABEL=SIGNOFF_DIR,NETLIST',
                        help='a run; an underscore in the label prints as a space')
    parser.add_argument('--base', help='label of the run that the others are compared with')
    parser.add_argument('--output', default=OUTPUT)
    args = parser.parse_args()
    try:
        runs = []
        for text in args.run:
            match = re.fullmatch(r'([^=,\s]+)=([^,]+),([^,]+)', text)
            if not match:
                raise Failure(f'--run {text!r}: expected LABEL=SIGNOFF_DIR,NETLIST')
            runs.append(Run(match.group(1), Path(match.group(2)), Path(match.group(3))))
        if len({run.label for run in runs}) != len(runs):
            raise Failure('two runs share a label')
        write(runs, args.base, Path(args.output))
    except Failure as error:
        print(f'power_table: error: {error}', file=sys.stderr)
        sys.exit(1)
    except OSError as error:
        print(f'power_table: error: {error}', file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()
