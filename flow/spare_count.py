#!/usr/bin/env python3
"""Spare cells of a routed database by group and cell, free and taken, and the relays that a change's long nets need."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from eco_patch import FLOP, Database, spares

RELAY = 'buf_4'
MIXES = ['general', 'loader', 'control', 'lane', 'output']


def group_kind(group, cells):
    """A group's mix, from its name or, for a tile's own group, from what it holds."""
    if re.search(r'_lane\d+$', group):
        return 'lane'
    if re.search(r'_(regs|core)$', group) or cells['nand4b_1']:
        return 'control'
    if group.endswith('_output'):
        return 'output'
    if cells['xor2_1'] > 1:
        return 'loader'
    return 'general'


class Groups:
    def __init__(self, database):
        self.free = defaultdict(Counter)
        self.used = defaultdict(Counter)
        self.places = defaultdict(list)
        self.area = Counter()
        for name, (group, cell, clock, place, free) in spares(database).items():
            cell = database.master(name).split('__')[-1] + (f'_{clock}' if clock else '')
            (self.free if free else self.used)[group][cell] += 1
            self.places[group].append(place)
            self.area[group] += self.size(database, name)
        ties = [name for name in database.cells if re.fullmatch(r'spare_\w+_tie', name)]
        self.tie_area = sum(self.size(database, name) for name in ties)
        self.kind = {group: group_kind(group, self.free[group] + self.used[group]) for group in self.places}
        self.centre = {group: (sum(x for x, y in places) / len(places) / 1000,
                               sum(y for x, y in places) / len(places) / 1000)
                       for group, places in self.places.items()}

    @staticmethod
    def size(database, name):
        width, height = database.sizes[name]
        return width * height / 1e6

    def cells(self):
        total = Counter()
        for group in self.places:
            total.update(self.free[group] + self.used[group])
        return sorted(total, key=lambda cell: (cell.startswith('sdf'), cell))

    def write_table(self, path):
        with open(path, 'w') as out:
            out.write('group\tkind\tx_um\ty_um\tcell\tfree\ttaken\n')
            for group in sorted(self.places):
                x, y = self.centre[group]
                for cell in sorted(self.free[group] + self.used[group]):
                    out.write(f'{group}\t{self.kind[group]}\t{x:.0f}\t{y:.0f}\t{cell}'
                              f'\t{self.free[group][cell]}\t{self.used[group][cell]}\n')

    def by_mix(self):
        lines = [f'{"mix":8s} {"groups":>6s} {"spares":>6s} {"free":>6s} {"taken":>6s} {"um2":>8s}']
        for kind in MIXES:
            members = [group for group in self.places if self.kind[group] == kind]
            free = sum(sum(self.free[group].values()) for group in members)
            used = sum(sum(self.used[group].values()) for group in members)
            area = sum(self.area[group] for group in members)
            lines.append(f'{kind:8s} {len(members):6d} {free + used:6d} {free:6d} {used:6d} {area:8.0f}')
        return '\n'.join(lines)

    def by_cell(self, groups=None, free_only=False):
        """Spares of each cell by mix, for all groups or those given, with the free and taken totals, or free ones
        alone."""
        groups = list(self.places) if groups is None else groups
        lines = [f'{"cell":14s}' + ''.join(f' {kind:>7s}' for kind in MIXES)
                 + ('' if free_only else f' {"free":>6s} {"taken":>6s}')]
        for cell in self.cells():
            counts = Counter()
            free = used = 0
            for group in groups:
                free += self.free[group][cell]
                used += self.used[group][cell]
                counts[self.kind[group]] += self.free[group][cell] + (0 if free_only else self.used[group][cell])
            if sum(counts.values()):
                lines.append(f'{cell:14s}' + ''.join(f' {counts[kind]:7d}' for kind in MIXES)
                             + ('' if free_only else f' {free:6d} {used:6d}'))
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


def check_routes(database, groups, path, corridor, mixes):
    """Each route runs along the edges of the rectangle between its ends, along x first or y first, whichever holds
    more relays; the routes take relays in the order of the file, so none is counted twice."""
    left = {group: groups.free[group][RELAY] if groups.kind[group] in mixes else 0 for group in groups.places}
    failed = 0
    for number, line in enumerate(open(path), 1):
        line = line.split('#')[0].strip()
        if not line:
            continue
        try:
            name, source, target, nets, relays = line.split()
            start, end = point(database, source), point(database, target)
            nets, relays = int(nets), int(relays)
        except ValueError as error:
            sys.exit(f'{path}:{number}: {error}')
        options = []
        for corner in ((end[0], start[1]), (start[0], end[1])):
            trial = dict(left)
            length, taken, near = plan_route(groups, trial, [start, corner, end], nets, relays, corridor)
            options.append((sum(needed - found for needed, found in taken), corner, trial, length, taken, near))
        missing, corner, left, length, taken, near = min(options, key=lambda option: option[0])
        first = 'x' if corner[1] == start[1] else 'y'
        print(f'\nroute {name}: ({start[0]:.0f}, {start[1]:.0f}) to ({end[0]:.0f}, {end[1]:.0f}) um, {length:.0f} um'
              f' along {first} first, {nets} nets, {relays} relays ({relays / nets / length * 1000:.1f} per net and mm)')
        print('  relays found/needed in each stretch: ' + ' '.join(f'{found}/{needed}' for needed, found in taken))
        print(groups.by_cell(near, free_only=True))
        if missing:
            failed += 1
            print(f'  FAIL: {missing} of {relays} relays missing')
    print(f'\n{RELAY} left after every route: {sum(left.values())}')
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--database', required=True, help='cells and nets of the database, as the ECO stage dumps them')
    parser.add_argument('--table', required=True, help='spares by group and cell, free and taken, written here')
    parser.add_argument('--routes', help='long nets of a change, whose relays the groups along each route must hold')
    parser.add_argument('--corridor', type=float, default=240, help='groups this far from a route serve it, in um')
    parser.add_argument('--relay-mixes', default='general,loader',
                        help='mixes whose buffers may serve as relays; the other groups keep theirs')
    arguments = parser.parse_args()

    database = Database(arguments.database)
    groups = Groups(database)
    if not groups.places:
        sys.exit(f'{arguments.database} holds no spare cell')
    groups.write_table(arguments.table)
    free = sum(sum(cells.values()) for cells in groups.free.values())
    used = sum(sum(cells.values()) for cells in groups.used.values())
    print(f'spares: {free + used} in {len(groups.places)} groups, {free} free and {used} taken,'
          f' {sum(groups.area.values()):.0f} um2 and {groups.tie_area:.0f} um2 of ties ({arguments.table})')
    print(groups.by_mix())
    print(groups.by_cell())

    if arguments.routes:
        failed = check_routes(database, groups, arguments.routes, arguments.corridor,
                              arguments.relay_mixes.split(','))
        print('SPARE COUNT FAIL' if failed else 'SPARE COUNT PASS')
        return 1 if failed else 0
    return 0


if __name__ == '__main__':
    sys.exit(main())
