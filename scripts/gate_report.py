#!/usr/bin/env python3
# ==============================================================================
# gate_report.py : clock gates against the registers behind them
# ==============================================================================

"""For every clock gate of a routed DEF: its unit, the registers behind it
(through the tree's buffers and inverters), and how far the gate lies from
their centre and from the farthest of them. Fails on a gate with no
register behind it or on an unparsed DEF."""

import argparse
import math
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from spare_check import read_def, read_lef  # noqa: E402

TREE = re.compile(r'^sg13g2_(buf|inv|dlygate)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    _, lef_pins = read_lef(args.lef)
    components, pin_net, net_pins = read_def(args.def_file)
    gates = sorted(name for name, (master, _, _) in components.items() if 'GCLK' in lef_pins.get(master, {}))
    if not gates:
        print(f'FAIL no clock gates in {args.def_file}')
        sys.exit(1)

    rows, problems = [], []
    for gate in gates:
        sinks, buffers = [], 0
        nets = [pin_net.get((gate, 'GCLK'))]
        while nets:
            net = nets.pop()
            for inst, pin in net_pins.get(net, ()):
                if inst == 'PIN' or inst == gate:
                    continue
                master = components[inst][0]
                if lef_pins[master].get(pin) != 'INPUT':
                    continue
                if TREE.match(master):
                    buffers += 1
                    out = [p for p, d in lef_pins[master].items() if d == 'OUTPUT']
                    nets.append(pin_net.get((inst, out[0])))
                else:
                    sinks.append(inst)
        if not sinks:
            problems.append(f'{gate}: no register behind it')
            continue
        _, gx, gy = components[gate]
        cx = sum(components[s][1] for s in sinks) / len(sinks)
        cy = sum(components[s][2] for s in sinks) / len(sinks)
        far = max(math.hypot(components[s][1] - gx, components[s][2] - gy) for s in sinks)
        unit = gate.split('/')[0]
        rows.append((unit, gate, len(sinks), buffers, math.hypot(cx - gx, cy - gy), far))

    with open(args.report, 'w') as report:
        report.write(f'layout {args.def_file}\n{len(gates)} clock gates\n\n')
        by_unit = defaultdict(list)
        for row in rows:
            by_unit[row[0]].append(row)
        report.write(f'{"unit":18s} {"gates":>5s} {"flops":>6s} {"buffers":>7s} {"centre um":>10s} {"farthest um":>12s}\n')
        for unit, unit_rows in sorted(by_unit.items()):
            report.write(f'{unit:18s} {len(unit_rows):5d} {sum(r[2] for r in unit_rows):6d} '
                         f'{sum(r[3] for r in unit_rows):7d} {max(r[4] for r in unit_rows):10.1f} '
                         f'{max(r[5] for r in unit_rows):12.1f}\n')
        report.write('\n')
        for unit, gate, count, buffers, centre, far in rows:
            report.write(f'{gate:60s} {count:5d} {buffers:3d} {centre:8.1f} {far:8.1f}\n')
        for problem in problems:
            report.write(f'problem {problem}\n')
        report.write(f'{"FAIL" if problems else "PASS"} gates: {len(rows)} with registers, {len(problems)} problems\n')
    print(open(args.report).read().split('\n\n')[1])
    sys.exit(1 if problems else 0)


if __name__ == '__main__':
    main()
