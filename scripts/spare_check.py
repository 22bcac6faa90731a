#!/usr/bin/env python3
# ==============================================================================
# spare_check.py : spare cells' reach and wiring in a layout
# ==============================================================================

"""Measures, on a placed or routed DEF, the distance from every cell of the
late-change units in the synthesized netlist to the nearest spare of each
type, and checks that every spare is whole: inputs on its group's tie nets,
outputs open, flops on a clock, reset and scan enable. Buffers, hold cells
and other cells that the layout adds are measured too, but only reported,
because a change rewires the logic, not them. Prints PASS or FAIL and exits
1 on a failure."""

import argparse
import math
import re
import sys
from collections import defaultdict

SPARE = re.compile(r'^spare_([a-z]+)_(\d+)_([a-z0-9]+?)([a-z])?$')
TIE = re.compile(r'^spare_([a-z]+)_(\d+)_tie(\d+)$')
LOW = re.compile(r'^spare_([a-z]+)_(\d+)_low(\d+)$')


def fail(message):
    print(f'FAIL {message}')
    sys.exit(1)


def read_lef(path):
    sizes, pins = {}, defaultdict(dict)
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif words[0] == 'SIZE' and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                pins[macro][pin] = words[1].rstrip(';')
            elif words[0] == 'USE' and macro and pin and words[1].rstrip(';') in ('POWER', 'GROUND'):
                pins[macro].pop(pin, None)
                pin = None
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, pins


def read_def(path):
    text = open(path).read()
    units = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text)
    if not units:
        fail(f'no UNITS in {path}')
    scale = float(units.group(1))
    section = re.search(r'\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS', text, re.S)
    if not section:
        fail(f'no COMPONENTS in {path}')
    components = {}
    for entry in section.group(1).split(';'):
        if not entry.strip():
            continue
        match = re.match(r'\s*-\s+(\S+)\s+(\S+)', entry)
        place = re.search(r'\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', entry)
        if not match:
            fail(f'unparsed component: {entry.strip()[:80]}')
        if not place:
            fail(f'component {match.group(1)} is not placed')
        name = match.group(1).replace('\\', '')
        components[name] = (match.group(2), int(place.group(1)) / scale, int(place.group(2)) / scale)
    section = re.search(r'\nNETS\s+\d+\s*;(.*?)\nEND NETS', text, re.S)
    if not section:
        fail(f'no NETS in {path}')
    pin_net = {}
    net_pins = defaultdict(list)
    for entry in section.group(1).split(';'):
        match = re.match(r'\s*-\s+(\S+)', entry)
        if not match:
            continue
        net = match.group(1).replace('\\', '')
        head = entry.split('+')[0]
        for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head[match.end():]):
            inst = inst.replace('\\', '')
            pin_net[(inst, pin)] = net
            net_pins[net].append((inst, pin))
    return components, pin_net, net_pins


def unit_of(name):
    if '/' not in name:
        return 'top'
    return re.sub(r'\[.*$', '', name.split('/')[0])


def read_mix(path):
    text = open(path).read()
    mix = re.search(r'set spare_mix\s*\{(.*?)\}', text, re.S)
    flop = re.search(r'set spare_flop\s+(\S+)', text)
    if not mix or not flop:
        fail(f'no spare_mix or spare_flop in {path}')
    words = mix.group(1).split()
    masters = defaultdict(int)
    for master, count in zip(words[0::2], words[1::2]):
        masters[master] += int(count)
    masters[flop.group(1)] += 1
    extra = defaultdict(dict)
    more = re.search(r'set spare_mix_extra\s*\{(.*?)\}', text, re.S)
    if more:
        words = more.group(1).split()
        if len(words) % 3:
            fail(f'spare_mix_extra in {path} is not a list of tag, cell and count')
        for tag, master, count in zip(words[0::3], words[1::3], words[2::3]):
            extra[tag][master] = int(count)
    return dict(masters), flop.group(1), extra


CLOCK_PASS = re.compile(r'^sg13g2_(buf|inv|dlygate)')


def clock_source(net, components, lef_pins, pin_net, net_pins):
    """The clock gate or port behind a clock net, through the tree's buffers"""
    inverted = False
    for _ in range(64):
        drivers = [(inst, pin) for inst, pin in net_pins.get(net, ())
                   if inst == 'PIN' or lef_pins[components[inst][0]].get(pin) == 'OUTPUT']
        if len(drivers) != 1:
            return f'{len(drivers)} drivers on {net}', inverted
        inst, pin = drivers[0]
        if inst == 'PIN':
            return f'port {pin}', inverted
        master = components[inst][0]
        if 'GCLK' in lef_pins[master]:
            return f'gate {inst}', inverted
        if not CLOCK_PASS.match(master):
            return f'cell {inst} ({master})', inverted
        inverted ^= master.startswith('sg13g2_inv')
        net = pin_net.get((inst, 'A'))
        if net is None:
            return f'open input of {inst}', inverted
    return f'a loop behind {net}', inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--settings', required=True, help='settings file with spare_mix')
    parser.add_argument('--units', required=True, help='late-change units, comma separated')
    parser.add_argument('--goal', required=True,
                        help="largest distance in um, or 'none' to report the reach without holding it")
    parser.add_argument('--used', default='', help='spares that a change has taken, comma separated')
    parser.add_argument('--synth', required=True, help='flat netlist ahead of placement')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    sizes, lef_pins = read_lef(args.lef)
    components, pin_net, net_pins = read_def(args.def_file)
    mix, flop, extra = read_mix(args.settings)
    units = set(args.units.split(','))
    used = set(filter(None, args.used.split(',')))
    goal = None if args.goal == 'none' else float(args.goal)
    problems = []

    def centre(name):
        master, x, y = components[name]
        if master not in sizes:
            fail(f'no size of {master} in {args.lef}')
        width, height = sizes[master]
        return x + width / 2, y + height / 2

    # Groups and their spares
    groups = defaultdict(lambda: defaultdict(list))
    spares = defaultdict(list)
    for name, (master, x, y) in components.items():
        if not name.startswith('spare_') or TIE.match(name):
            continue
        if not SPARE.match(name):
            problems.append(f'{name}: not a spare name')
            continue
        group = '_'.join(name.split('_')[:3])
        groups[group][master].append(name)
        spares[master].append(name)
    if not groups:
        fail('no spare cells in the layout')
    for group, masters in sorted(groups.items()):
        counts = {master: len(names) for master, names in masters.items()}
        planned = dict(mix)
        for master, count in extra.get(group.split('_')[1], {}).items():
            planned[master] = planned.get(master, 0) + count
        if counts != planned:
            problems.append(f'{group}: mix {counts} differs from the plan {planned}')

    # Spare flops on the free clock, with a reset that a reset pin drives.
    # No clock gate of the design opens on every valid beat of its unit, so
    # a flop on any gate fails: it would be clocked only with one FIFO entry
    # or one load a row.
    flop_clocks = []
    for name in sorted(spares.get(flop, [])):
        clock_net = pin_net.get((name, 'CLK'))
        reset_net = pin_net.get((name, 'RESET_B'))
        if clock_net is None or reset_net is None:
            continue
        clock, inverted = clock_source(clock_net, components, lef_pins, pin_net, net_pins)
        reset, _ = clock_source(reset_net, components, lef_pins, pin_net, net_pins)
        flop_clocks.append((name, clock, reset))
        if clock != 'port clk' or inverted:
            problems.append(f'{name}: clocked by {clock}{" inverted" if inverted else ""}, not by the free clock clk')
        if not reset.startswith('cell ') or 'tie' in reset:
            problems.append(f'{name}: reset from {reset}, not from a reset synchronizer')

    # Wiring of every spare not taken by a change
    for master, names in spares.items():
        for name in names:
            if name in used:
                continue
            for pin, direction in lef_pins[master].items():
                net = pin_net.get((name, pin))
                if direction == 'INPUT':
                    if master == flop and pin in ('CLK', 'RESET_B', 'SCE'):
                        if net is None:
                            problems.append(f'{name}/{pin}: open')
                    elif master == flop and pin == 'SCD':
                        continue
                    elif net is None or not LOW.match(net):
                        problems.append(f'{name}/{pin}: on {net}, not on a tie net')
                elif direction == 'OUTPUT' and master != flop and net is not None:
                    problems.append(f'{name}/{pin}: drives {net}')
    for net, pins in net_pins.items():
        if LOW.match(net) and len(pins) > 9:
            problems.append(f'{net}: {len(pins) - 1} loads, over a fanout of 8')

    # Cells of the synthesized netlist, by instance name
    text = open(args.synth).read()
    synthesized = {name.replace('\\', '') for name in
                   re.findall(r'^\s*sg13g2_\w+\s+(\S+)\s*\(', text, re.M)}
    if not synthesized:
        fail(f'no cells in {args.synth}')

    # Reach
    logic, added = [], []
    for name, (master, x, y) in components.items():
        if unit_of(name) not in units or master.startswith(('sg13g2_fill', 'sg13g2_decap')):
            continue
        (logic if name in synthesized else added).append(centre(name))
    if not logic:
        fail(f'no synthesized cells of {args.units} in {args.def_file}')
    rows = []
    worst_all = 0.0
    worst_added = 0.0
    for master in sorted(mix):
        places = [centre(name) for name in spares.get(master, []) if name not in used]
        if not places:
            problems.append(f'no free spare {master}')
            continue
        bucket = 100.0
        grid = defaultdict(list)
        for x, y in places:
            grid[(int(x // bucket), int(y // bucket))].append((x, y))
        def nearest(x, y):
            best = math.inf
            ring = 0
            while True:
                bx, by = int(x // bucket), int(y // bucket)
                for i in range(-ring, ring + 1):
                    for j in range(-ring, ring + 1):
                        if max(abs(i), abs(j)) != ring:
                            continue
                        for px, py in grid.get((bx + i, by + j), ()):
                            best = min(best, math.hypot(px - x, py - y))
                if best <= ring * bucket or ring > 60:
                    return best
                ring += 1

        worst = (0.0, None)
        for x, y in logic:
            best = nearest(x, y)
            if best > worst[0]:
                worst = (best, (x, y))
        farthest_added = max((nearest(x, y) for x, y in added), default=0.0)
        worst_all = max(worst_all, worst[0])
        worst_added = max(worst_added, farthest_added)
        rows.append((master, len(places), worst[0], worst[1], farthest_added))
        if goal is not None and worst[0] > goal:
            problems.append(f'{master}: a cell at ({worst[1][0]:.1f}, {worst[1][1]:.1f}) lies {worst[0]:.1f} um from the nearest')

    with open(args.report, 'w') as report:
        report.write(f'layout {args.def_file}\n')
        report.write(f'groups {len(groups)}, spares {sum(len(n) for n in spares.values())}, used {len(used)}\n')
        report.write(f'cells of {args.units}: {len(logic)} synthesized, {len(added)} added by the layout; '
                     + (f'goal {goal:.0f} um for the synthesized cells\n\n' if goal is not None
                        else 'reach reported, no goal held\n\n'))
        report.write(f'{"type":24s} {"free":>5s} {"farthest um":>12s}  {"cell":22s} {"added cells um":>14s}\n')
        for master, count, distance, where, distance_added in rows:
            place = f'({where[0]:.1f}, {where[1]:.1f})'
            report.write(f'{master:24s} {count:5d} {distance:12.1f}  {place:22s} {distance_added:14.1f}\n')
        report.write('\n')
        report.write(f'{"spare flop":24s} {"clock":40s} reset\n')
        for name, clock, reset in flop_clocks:
            report.write(f'{name:24s} {clock:40s} {reset}\n')
        report.write('\n')
        for problem in problems:
            report.write(f'problem {problem}\n')
        verdict = 'FAIL' if problems else 'PASS'
        bound = f'of {goal:.0f}' if goal is not None else '(no goal held)'
        report.write(f'{verdict} spares: farthest {worst_all:.1f} um {bound} '
                     f'(cells added by the layout {worst_added:.1f} um), {len(problems)} problems\n')
    print(open(args.report).read(), end='')
    sys.exit(1 if problems else 0)


if __name__ == '__main__':
    main()
