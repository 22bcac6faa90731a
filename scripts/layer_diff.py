# ==============================================================================
# layer_diff.py : layers whose shapes differ between two GDS files
# ==============================================================================

# Run as klayout -zz -r layer_diff.py -rd before=GDS -rd after=GDS
# -rd report=FILE. Compares the flattened shapes of each layer of the two top
# cells by XOR and writes, for every layer, the area that differs in um2.
# Exits 1 when a file cannot be read or has no top cell.

import sys

import pya

before_path, after_path, report_path = (globals().get(name) for name in ('before', 'after', 'report'))
if not all((before_path, after_path, report_path)):
    sys.exit('layer_diff: needs before, after and report')

# Layer numbers of the kit's layout layers that a metal-only change can touch
# or must not touch
NAMES = {
    (1, 0): 'Activ', (5, 0): 'GatPoly', (6, 0): 'Cont', (8, 0): 'Metal1', (19, 0): 'Via1',
    (10, 0): 'Metal2', (29, 0): 'Via2', (30, 0): 'Metal3', (49, 0): 'Via3', (50, 0): 'Metal4',
    (66, 0): 'Via4', (67, 0): 'Metal5', (125, 0): 'TopVia1', (126, 0): 'TopMetal1',
    (133, 0): 'TopVia2', (134, 0): 'TopMetal2',
}


def load(path):
    layout = pya.Layout()
    layout.read(path)
    if layout.top_cell() is None:
        sys.exit(f'layer_diff: {path} has no top cell')
    return layout


before = load(before_path)
after = load(after_path)
store = pya.DeepShapeStore()
store.threads = 4

rows = []
layers = {(info.layer, info.datatype) for layout in (before, after)
          for info in (layout.get_info(index) for index in layout.layer_indexes())}
for key in sorted(layers):
    regions = []
    for layout in (before, after):
        index = layout.find_layer(*key)
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(layout.top_cell().begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    area = difference.area() * before.dbu * before.dbu
    rows.append((key, NAMES.get(key, ''), area, difference.count()))

with open(report_path, 'w') as report:
    report.write(f'before {before_path}\nafter  {after_path}\n\n')
    report.write(f'{"layer":10s} {"name":10s} {"differing um2":>14s} {"pieces":>8s}\n')
    for (layer, datatype), name, area, count in rows:
        report.write(f'{layer:>4d}/{datatype:<5d} {name:10s} {area:14.3f} {count:8d}\n')
    changed = [name or f'{key[0]}/{key[1]}' for key, name, area, count in rows if count]
    report.write(f'\nlayers that differ: {" ".join(changed) if changed else "none"}\n')
print(open(report_path).read())
