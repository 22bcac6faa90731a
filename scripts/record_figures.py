#!/usr/bin/env python3
# ==============================================================================
# record_figures.py : recorded figures of sign-off runs
# ==============================================================================

"""Rewrites the rows of runs/signoff.csv for each level named, from the
figures of its sign-off run (build/signoff/LEVEL/report.json). A level keeps
the set of figures that it already has in the file; a new level takes the
set of the level named by --like. Values are written with six significant
digits. Exits 1 when a run, its report or one of its figures is missing."""

import argparse
import csv
import json
import sys
from pathlib import Path


def fail(message):
    print(f'record_figures: {message}', file=sys.stderr)
    sys.exit(1)


def text(value):
    if isinstance(value, float) and value.is_integer() and abs(value) < 1e6:
        return str(int(value))
    return format(value, 'g')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('levels', nargs='+')
    parser.add_argument('--runs', default='build/signoff', help='folder of the sign-off runs')
    parser.add_argument('--record', default='runs/signoff.csv')
    parser.add_argument('--like', help='level whose figure set a new level takes')
    args = parser.parse_args()

    with open(args.record, newline='') as file:
        rows = list(csv.reader(file))
    if not rows or rows[0] != ['name', 'figure', 'value']:
        fail(f'{args.record} does not start with name,figure,value')
    body = rows[1:]

    for level in args.levels:
        report = Path(args.runs) / level / 'report.json'
        if not report.is_file():
            fail(f'no report {report}')
        figures = json.loads(report.read_text()).get('figures')
        if not figures:
            fail(f'{report} holds no figures')
        names = [row[1] for row in body if row[0] == level]
        if not names:
            names = [row[1] for row in body if row[0] == args.like]
        if not names:
            fail(f'{level} has no recorded figures and no --like level that has')
        missing = [name for name in names if name not in figures]
        if missing:
            fail(f'{report} lacks {", ".join(missing)}')
        new = [[level, name, text(figures[name])] for name in names]
        kept = [row for row in body if row[0] != level]
        place = next((index for index, row in enumerate(body) if row[0] == level), len(kept))
        place = sum(1 for row in body[:place] if row[0] != level)
        body = kept[:place] + new + kept[place:]
        print(f'record_figures: {level}, {len(new)} figures from {report}')

    with open(args.record, 'w', newline='') as file:
        writer = csv.writer(file, lineterminator='\n')
        writer.writerow(['name', 'figure', 'value'])
        writer.writerows(body)


if __name__ == '__main__':
    main()
