#!/usr/bin/env python3
# ==============================================================================
# frozen_except.py : start cells that an ECO moved or removed
# ==============================================================================

"""Prints the except list of a level's [frozen] table, in TOML, from the
cells report of its ECO stage (build/ecoN/flow/reports/eco.cells.rpt): every
start cell that the stage moved or removed, named as the frozen check of the
sign-off command names it (dots in place of the slashes of the hierarchy),
three to a line. Exits 1 on a line it cannot read, and on a report with no
such cell."""

import sys


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: frozen_except.py ECO_CELLS_REPORT')
    names = []
    for number, line in enumerate(open(sys.argv[1]), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] not in ('added', 'resized', 'moved', 'removed') or len(fields) < 3:
            sys.exit(f'frozen_except: unreadable line {number} of {sys.argv[1]}: {line.rstrip()}')
        if fields[0] in ('moved', 'removed') and fields[1] not in names:
            names.append(fields[1])
    if not names:
        sys.exit(f'frozen_except: no moved or removed cell in {sys.argv[1]}')
    quoted = ['"' + name.replace('/', '.') + '"' for name in names]
    lines = [', '.join(quoted[i:i + 3]) for i in range(0, len(quoted), 3)]
    print('except = [\n    ' + ',\n    '.join(lines) + '\n]')


if __name__ == '__main__':
    main()
