#!/usr/bin/env python3
"""Free spare cells of a routed database by group and cell, and the relays that a change's long nets need."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from eco_patch import FLOP, Database
from eco_spares import free_spares

RELAY = 'buf_4'
SUMMARY_CELLS = ['buf_4', 'buf_2', 'mux2_1', 'or4_1', 'or3_1', 'or2_1', 'nand4_1', 'and3_1', 'a21o_1', 'o21a_1',
                 'nand2_1', 'nor2_1', 'inv_1', 'sdfxtp_1', 'sdfrtp_1']


def group_kind(group, cells):
    """A group's mix, from its name or, for a tile's own group, from what it holds."""
    if re.search(r'_lane\d+$', group):
        return 'lane'
    if re.search(r'_(regs|core)$', group) or cells['nand4b_1']:
        return 'control'
    if cells['xor2_1'] > 1:
        return 'loader'
    return 'general'


class Groups:
    def __init__(self, database):
        self.cells = defaultdict(Counter)
        self.places = defaultdict(list)
        for name, (group, cell, clock, place) in free_spares(database).items():
            cell = database.master(name).split('__')[-1]
            self.cells[group][cell + (f'_{clock}' if clock else '')] += 1
            self.places[group].append(place)
        self.kind = {group: group_kind(group, cells) for group, cells in self.cells.items()}
        self.centre = {group: (sum(x for x, y in places) / len(places) / 1000,
                               sum(y for x, y in places) / len(places) / 1000)
                       for group, places in self.places.items()}

    def columns(self):
        total = Counter()
        for cells in self.cells.values():
            total.update(cells)
        return [cell for cell, count in total.most_common()]

    def write_table(self, path):
        columns = self.columns()
        with open(path, 'w') as out:
            out.write('\t'.join(['group', 'kind', 'x_um', 'y_um'] + columns) + '\n')
            for group in sorted(self.cells):
                x, y = self.centre[group]
                out.write('\t'.join([group, self.kind[group], f'{x:.0f}', f'{y:.0f}']
                                    + [str(self.cells[group][cell]) for cell in columns]) + '\n')

    def summary(self, groups=None):
        """Free cells of the main kinds by mix, for all groups or those given."""
        by_kind = defaultdict(Counter)
        count = Counter()
        for group in groups if groups is not None else self.cells:
            kind = self.kind[group]
            count[kind] += 1
            for cell, number in self.cells[group].items():
                by_kind[kind][cell.replace('_pclk', '').replace('_clk', '')] += number
        lines = ['mix      groups  ' + ' '.join(f'{cell:>8s}' for cell in SUMMARY_CELLS)]
        for kind in sorted(by_kind):
            lines.append(f'{kind:8s} {count[kind]:6d}  '
                         + ' '.join(f'{by_kind[kind][cell]:8d}' for cell in SUMMARY_CELLS))
        return '\n'.join(lines)


def glob(pattern):
    return re.compile('^' + re.escape(pattern).replace(r'\*', '.*') + '$')


def point(database, text):
    """Centre in um of the registers that a comma-separated list of names matches (* is a wildcard)."""
    patterns = [glob(item) for item in text.split(',')]
    places = [database.place(cell) for cell in database.cells
              if FLOP.search(database.master(cell)) and any(p.match(cell.split('$')[0]) for p in patterns)]
    if not places:
        raise ValueError(f'{text} matches no register')
    return (sum(x for x, y in places) / len(places) / 1000, sum(y for x, y in places) / len(places) / 1000)


def along(path, place):
    """Distance of a place along a path of straight legs, and its distance from the path."""
    best = None
    start = 0.0
    for (x0, y0), (x1, y1) in zip(path, path[1:]):
        length = abs(x1 - x0) + abs(y1 - y0)
        if length == 0:
            continue
        share = ((place[0] - x0) * (x1 - x0) + (place[1] - y0) * (y1 - y0)) / length ** 2
        share = min(1.0, max(0.0, share))
        foot = (x0 + share * (x1 - x0), y0 + share * (y1 - y0))
        aside = math.hypot(place[0] - foot[0], place[1] - foot[1])
        if best is None or aside < best[1]:
            best = (start + share * length, aside)
        start += length
    return best


def plan_route(groups, left, path, nets, relays, corridor):
    """Relays of a route taken from the groups within the corridor, in equal stretches of the route, each of which
    must hold one relay for every net. Returns the length, the stretches (needed, found) and the groups along the
    route, and takes the relays found out of left, the relays that each group has left."""
    length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(path, path[1:]))
    near = {}
    for group, centre in groups.centre.items():
        position, aside = along(path, centre)
        if aside <= corridor:
            near[group] = (position, aside)
    stretches = max(1, math.ceil(relays / nets))
    taken = []
    for index in range(stretches):
        low, high = index * length / stretches, (index + 1) * length / stretches
        inside = sorted((group for group, (position, aside) in near.items() if low <= position <= high),
                        key=lambda group: near[group][1])
        needed = min(nets, relays - index * nets)
        found = 0
        for group in inside:
            take = min(left[group], needed - found)
            left[group] -= take
            found += take
        taken.append((needed, found))
    return length, taken, list(near)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--database', required=True, help='cells and nets of the start database, as the ECO stage dumps them')
    parser.add_argument('--routes', required=True)
    parser.add_argument('--table', required=True, help='free spares by group and cell, written here')
    parser.add_argument('--corridor', type=float, default=240, help='groups this far from a route serve it, in um')
    parser.add_argument('--relay-mixes', default='general,loader',
                        help='mixes whose buffers may serve as relays; the lane and control groups keep theirs')
    arguments = parser.parse_args()

    database = Database(arguments.database)
    groups = Groups(database)
    groups.write_table(arguments.table)
    print(f'free spares: {sum(sum(cells.values()) for cells in groups.cells.values())} in {len(groups.cells)} groups'
          f' ({arguments.table})')
    print(groups.summary())

    # Each route runs along the edges of the rectangle between its ends, along x first or y first, whichever holds
    # more relays; the routes take relays in the order of the file, so none is counted twice.
    mixes = arguments.relay_mixes.split(',')
    left = {group: cells[RELAY] if groups.kind[group] in mixes else 0 for group, cells in groups.cells.items()}
    failed = 0
    for number, line in enumerate(open(arguments.routes), 1):
        line = line.split('#')[0].strip()
        if not line:
            continue
        try:
            name, source, target, nets, relays = line.split()
            start, end = point(database, source), point(database, target)
            nets, relays = int(nets), int(relays)
        except ValueError as error:
            sys.exit(f'{arguments.routes}:{number}: {error}')
        options = []
        for corner in ((end[0], start[1]), (start[0], end[1])):
            trial = dict(left)
            length, taken, near = plan_route(groups, trial, [start, corner, end], nets, relays, arguments.corridor)
            options.append((sum(needed - found for needed, found in taken), corner, trial, length, taken, near))
        missing, corner, left, length, taken, near = min(options, key=lambda option: option[0])
        first = 'x' if corner[1] == start[1] else 'y'
        print(f'\nroute {name}: ({start[0]:.0f}, {start[1]:.0f}) to ({end[0]:.0f}, {end[1]:.0f}) um, {length:.0f} um'
              f' along {first} first, {nets} nets, {relays} relays ({relays / nets / length * 1000:.1f} per net and mm)')
        print('  relays found/needed in each stretch: ' + ' '.join(f'{found}/{needed}' for needed, found in taken))
        print(groups.summary(near))
        if missing:
            failed += 1
            print(f'  FAIL: {missing} of {relays} relays missing')
    print(f'\n{RELAY} left after every route: {sum(left.values())}')
    print('SPARE COUNT FAIL' if failed else 'SPARE COUNT PASS')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
