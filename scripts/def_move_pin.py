#!/usr/bin/env python3
# ==============================================================================
# def_move_pin.py : move one cell pin to another pin's net in a DEF
# ==============================================================================

"""Writes a copy of a DEF in which PIN of INST leaves its net and joins the
net of another cell pin. Used to make broken copies for the project's own
checks. Fails unless both pins are found exactly once."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--move', required=True, help='INST/PIN to move, e.g. spare_pack_05_flop/CLK')
    parser.add_argument('--to', required=True, help='INST/PIN whose net it joins, names as in the DEF')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    pins = {}
    for role, spec in (('move', args.move), ('to', args.to)):
        inst, pin = spec.rsplit('/', 1)
        pattern = re.compile(r'\(\s*' + re.escape(inst) + r'\s+' + re.escape(pin) + r'\s*\)')
        found = pattern.findall(text)
        if len(found) != 1:
            print(f'FAIL {spec}: found {len(found)} times in {args.def_file}')
            sys.exit(1)
        pins[role] = (pattern, found[0])
    pattern, moved = pins['move']
    text = pattern.sub('', text)
    pattern, target = pins['to']
    text = pattern.sub(lambda match: f'{target} {moved}', text)
    open(args.out, 'w').write(text)
    print(f'moved {args.move} to the net of {args.to}')


if __name__ == '__main__':
    main()
