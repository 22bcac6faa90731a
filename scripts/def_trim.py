#!/usr/bin/env python3
# ==============================================================================
# def_trim.py : cut a routed net's wiring back from the pins it lost
# ==============================================================================

"""Takes the DEF of a metal-only change with the old wiring (eco3.tcl) and
the pins that some nets lost, and writes a DEF in which those nets keep
every wire and via that still serves a pin they keep. The via on a lost pin
goes, and then every wire or via that touches nothing else of the net, and
every via that the rest meets on one of its layers only, until none is
left. Wiring above Metal3 must not change, nor may a kept pin lose
its way to the others: where the cut reaches a piece above Metal3, that
piece stays, with the Metal3 pieces that land its vias, and the rest of
the branch is cut back to them, so the net keeps an open stub there. Exits
1 on anything it cannot read or check."""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from def_splice import nets_section, split_entries  # noqa: E402

HELD_ABOVE = 3


def fail(message):
    print(f'def_trim: {message}', file=sys.stderr)
    sys.exit(1)


def metal(layer):
    match = re.match(r'Metal(\d)$', layer)
    return int(match.group(1)) if match else 9


def elements(routing):
    """Wires, pads and vias of a routing text: (kind, layers, points, text)"""
    result = []
    for index, statement in enumerate(re.split(r'\+ ROUTED |\n\s*NEW ', routing)[1:]):
        layer = statement.split()[0]
        points, x, y = [], None, None
        for px, py in re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)', statement):
            if 'RECT' in statement and points:
                break
            x = x if px == '*' else int(px)
            y = y if py == '*' else int(py)
            points.append((x, y))
        via = re.search(r'\)\s+(Via\d\w*)\s*$', statement.strip())
        level = metal(layer)
        if 'RECT' in statement:
            result.append(('pad', {level}, points[:1], index))
        elif via:
            cut = int(re.match(r'Via(\d)', via.group(1)).group(1))
            if len(points) > 1:
                result.append(('wire', {level}, points, index))
            result.append(('via', {cut, cut + 1}, points[-1:], index))
        else:
            result.append(('wire', {level}, points, index))
    return result


def on_path(point, path):
    px, py = point
    if len(path) == 1:
        return path[0] == point
    for (x1, y1), (x2, y2) in zip(path, path[1:]):
        if min(x1, x2) <= px <= max(x1, x2) and min(y1, y2) <= py <= max(y1, y2) and (x1 == x2 or y1 == y2):
            return True
    return False


def touch(a, b):
    if not (a[1] & b[1]):
        return False
    return any(on_path(p, b[2]) for p in a[2]) or any(on_path(p, a[2]) for p in b[2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lost', required=True, help='lines of NET INSTANCE/PIN')
    parser.add_argument('--lef', required=True, nargs='+')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    start, end = nets_section(text, args.def_file)
    nets, order = split_entries(text[start:end], args.def_file)
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))

    sizes = {}
    for lef in args.lef:
        for macro, width, height in re.findall(r'MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)', open(lef).read(), re.S):
            sizes[macro] = (float(width) * units, float(height) * units)
    boxes = {}
    for name, master, x, y in re.findall(r'^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)',
                                         text, re.M):
        if master in sizes:
            boxes[name] = (int(x), int(y), int(x) + sizes[master][0], int(y) + sizes[master][1])

    lost = {}
    for line in open(args.lost):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or '/' not in fields[1]:
            fail(f'unreadable line in {args.lost}: {line.strip()}')
        lost.setdefault(fields[0], []).append(fields[1].rsplit('/', 1)[0])

    report = []
    for name, instances in sorted(lost.items()):
        if name not in nets:
            fail(f'net {name} is not in {args.def_file}')
        header, routing = nets[name]
        if not routing:
            fail(f'net {name} has no wiring to trim')
        parts = elements(routing)
        kept_pins = [inst for inst, _ in re.findall(r'\( (\S+) (\S+) \)', header) if inst != 'PIN']

        def inside(element, inst):
            if inst not in boxes:
                fail(f'instance {inst} of net {name} is not placed in {args.def_file}')
            x1, y1, x2, y2 = boxes[inst]
            return element[0] == 'via' and 1 in element[1] and all(
                x1 <= x <= x2 and y1 <= y <= y2 for x, y in element[2])

        alive = list(range(len(parts)))
        for inst in sorted(set(instances)):
            if inst in kept_pins:
                fail(f'{inst} still lies on net {name}')
            vias = [i for i in alive if inside(parts[i], inst)]
            if len(vias) != instances.count(inst):
                fail(f'net {name} has {len(vias)} first vias on {inst}, where {instances.count(inst)} were expected')
            for i in vias:
                alive.remove(i)
        # Pins that the change gave the net are spares' and have no wiring yet
        anchors = set()
        for inst in kept_pins:
            found = {i for i in alive if inside(parts[i], inst)}
            if not found and not inst.startswith('spare_'):
                fail(f'net {name}: its pin on {inst} has no first via')
            anchors |= found
        if len(anchors) < 2:
            fail(f'net {name}: fewer than two of its wired pins are kept')

        # Cut back every piece that touches one other piece or none, and every
        # via that the wiring left meets on one of its two layers only: at a
        # junction of two Metal3 wires, a Via2 whose Metal2 wire went keeps
        # only its Metal2 landing, a shape under the layer's minimum area.
        def dangling(i):
            if parts[i][0] != 'via':
                return False
            met = set()
            for j in alive:
                if j != i and touch(parts[i], parts[j]):
                    met |= parts[i][1] & parts[j][1]
            return len(met) < 2

        # Pieces above Metal3 stay, and so do the Metal3 pieces on which their
        # vias land, so that no via keeps only its landing
        held = {i for i in alive if max(parts[i][1]) > HELD_ABOVE}
        held |= {i for i in alive if parts[i][1] == {HELD_ABOVE}
                 and any(touch(parts[i], parts[j]) for j in held)}

        while True:
            leaves = [i for i in alive if i not in anchors and i not in held
                      and (sum(touch(parts[i], parts[j]) for j in alive if j != i) <= 1 or dangling(i))]
            if not leaves:
                break
            for i in leaves:
                alive.remove(i)

        # The pins kept must still be joined
        reached, frontier = set(), [next(iter(anchors))]
        while frontier:
            i = frontier.pop()
            if i in reached:
                continue
            reached.add(i)
            frontier.extend(j for j in alive if j not in reached and touch(parts[i], parts[j]))
        if not anchors <= reached:
            fail(f'net {name}: the wiring left does not join its {len(kept_pins)} pins')
        gone = [parts[i] for i in range(len(parts)) if i not in alive]

        # The routing text again, without the statements that went
        statements = re.split(r'(\+ ROUTED |\n\s*NEW )', routing)
        keep_index = {parts[i][3] for i in alive}
        body = [s for k, s in enumerate(statements[2::2]) if k in keep_index]
        if not body:
            fail(f'net {name}: nothing of its wiring is left')
        # The statement before the closing semicolon keeps its space
        nets[name] = (header, '\n      + ROUTED ' + '\n      NEW '.join(b.rstrip() for b in body) + ' ')
        stub = [i for i in held if i not in anchors
                and sum(touch(parts[i], parts[j]) for j in alive if j != i) <= 1]
        report.append(f'{name}: {len(gone)} of {len(parts)} pieces cut back from {" ".join(instances)}, '
                      f'layers {" ".join(sorted({str(l) for p in gone for l in p[1]}))}'
                      + (f', an open stub kept on Metal{HELD_ABOVE} and above ({len(stub)} end pieces)' if stub else ''))

    section = '\n'.join(nets[n][0] + nets[n][1] + ';' for n in order) + '\n'
    with open(args.out, 'w') as out:
        out.write(text[:start] + section + text[end:])
    with open(args.report, 'w') as out:
        out.write('\n'.join(report) + '\n')
    print('\n'.join(f'def_trim: {line}' for line in report))


if __name__ == '__main__':
    main()
