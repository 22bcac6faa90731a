#!/usr/bin/env python3
# ==============================================================================
# def_splice.py : changed nets' routes spliced into a routed DEF
# ==============================================================================

"""Takes the DEF of a metal-only change with the old wiring (eco3.tcl) and
the scratch DEF in which only the changed nets were routed (eco3_route.tcl),
and writes a DEF in which every other line is the old one. New nets and nets
that lost pins take their new routes; nets that only gained pins, or were
cut back from a lost pin (def_trim.py), keep their old wiring and get the
routed branch after it. Exits 1 on anything it cannot
read or place."""

import argparse
import re
import sys


def fail(message):
    print(f'def_splice: {message}', file=sys.stderr)
    sys.exit(1)


def nets_section(text, path):
    start = re.search(r'^NETS \d+ ;\n', text, re.M)
    end = re.search(r'^END NETS\n', text, re.M)
    if not start or not end:
        fail(f'no NETS section in {path}')
    return start.end(), end.start()


def split_entries(section, path):
    """Entries of a NETS section, by net name, as (header, routing)."""
    entries = {}
    order = []
    for entry in re.split(r'\n(?=    - )', section.rstrip('\n')):
        if not entry.strip():
            continue
        match = re.match(r'    - (\S+) ', entry)
        if not match or not entry.endswith(';'):
            fail(f'unreadable net entry in {path}: {entry[:80]}')
        name = match.group(1)
        routed = entry.find('\n      + ROUTED ')
        if routed < 0:
            header, routing = entry[:-1], ''
        else:
            header, routing = entry[:routed], entry[routed:-1]
        entries[name] = (header, routing)
        order.append(name)
    return entries, order


def route_length(routing, units):
    """Wire length of a routing text in um, and its layers and vias."""
    length = 0
    layers, cuts = set(), set()
    for statement in re.split(r'\+ ROUTED |\n\s*NEW ', routing)[1:]:
        layer = statement.split()[0]
        points = re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)', statement)
        if 'RECT' in statement:
            points = points[:1]
        corners, x, y = [], None, None
        for px, py in points:
            x = x if px == '*' else int(px)
            y = y if py == '*' else int(py)
            corners.append((x, y))
        if len(corners) == 2:
            length += abs(corners[1][0] - corners[0][0]) + abs(corners[1][1] - corners[0][1])
            layers.add(layer)
        via = re.search(r'\)\s+(\w+)\s*$', statement.strip())
        if via and len(corners) == 1 and 'RECT' not in statement:
            cuts.add(via.group(1))
        elif len(corners) == 1:
            layers.add(layer)
    return length / units, sorted(layers), sorted(cuts)


def vias(text):
    match = re.search(r'^VIAS \d+ ;\n(.*?)^END VIAS', text, re.M | re.S)
    return set(re.findall(r'^\s*- (\S+)', match.group(1), re.M)) if match else set()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='DEF with the change and the old wiring')
    parser.add_argument('--routes', required=True, help='scratch DEF with the changed nets routed')
    parser.add_argument('--changed', required=True, help='KIND NET [PINS] per line')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    base_text = open(args.base).read()
    routes_text = open(args.routes).read()
    base_start, base_end = nets_section(base_text, args.base)
    routes_start, routes_end = nets_section(routes_text, args.routes)
    base, order = split_entries(base_text[base_start:base_end], args.base)
    routes, _ = split_entries(routes_text[routes_start:routes_end], args.routes)

    # The section must come back unchanged from its entries
    def joined():
        return '\n'.join(base[name][0] + base[name][1] + ';' for name in order) + '\n'
    if joined() != base_text[base_start:base_end]:
        fail(f'the NETS section of {args.base} does not come back from its entries')

    # Vias that the new routes use must be the kit's or the base DEF's
    known = vias(base_text)
    for name in vias(routes_text) - known:
        fail(f'the routes define via {name}, which the base DEF lacks')

    changed = {}
    for line in open(args.changed):
        fields = line.split()
        if len(fields) < 2 or fields[0] not in ('new', 'gain', 'trim', 'lose'):
            fail(f'unreadable line in {args.changed}: {line.strip()}')
        changed[fields[1]] = fields[0]

    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', base_text).group(1))
    report = [f'{"kind":5s} {"net":34s} {"new wire":>11s}  layers  vias']
    for name, kind in sorted(changed.items()):
        if name not in base:
            fail(f'net {name} is not in {args.base}')
        header, old = base[name]
        if name not in routes or not routes[name][1]:
            # A tie net left with its tie cell alone loses its wiring
            if kind == 'lose' and len(re.findall(r'\( \S+ \S+ \)', header)) < 2:
                base[name] = (header, ' ')
                report.append(f'{kind:5s} {name:34s} {0.0:8.1f} um  one pin left, wiring removed')
                continue
            fail(f'net {name} has no route in {args.routes}')
        new = routes[name][1]
        if kind in ('gain', 'trim'):
            if not old:
                fail(f'net {name} gained pins but had no wiring')
            routing = old + new.replace('\n      + ROUTED ', '\n      NEW ', 1)
        else:
            routing = new
        base[name] = (header, routing)
        length, layers, cuts = route_length(new, units)
        report.append(f'{kind:5s} {name:34s} {length:8.1f} um  {" ".join(layers)}  {" ".join(cuts)}')

    section = joined()
    with open(args.out, 'w') as out:
        out.write(base_text[:base_start] + section + base_text[base_end:])
    with open(args.report, 'w') as out:
        out.write('\n'.join(report) + '\n')
    print(f'def_splice: {len(changed)} nets spliced into {args.out}')


if __name__ == '__main__':
    main()
