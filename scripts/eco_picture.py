# ==============================================================================
# eco_picture.py : layout picture with a change's routes drawn over it
# ==============================================================================

# Run as klayout -zz -r eco_picture.py -rd gds=FILE -rd routes=DEF
# -rd nets=FILE -rd cells=FILE -rd png=FILE -rd box=X1,Y1,X2,Y2 (um).
# Draws the GDS dimmed, the routes of the listed nets from the DEF in red and
# the listed cells in yellow, over the box.

import re
import sys

import pya

gds, routes, nets_file, cells_file, png, box = (globals().get(name) for name in
                                                ('gds', 'routes', 'nets', 'cells', 'png', 'box'))
if not all((gds, routes, nets_file, cells_file, png, box)):
    sys.exit('eco_picture: needs gds, routes, nets, cells, png and box')

wanted = {line.split()[1] for line in open(nets_file) if line.strip()}
used = {line.split()[0] for line in open(cells_file) if line.strip()}

view = pya.LayoutView()
view.load_layout(gds, 0)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
dbu = layout.dbu
route_layer = layout.layer(1000, 0)
cell_layer = layout.layer(1001, 0)

text = open(routes).read()
units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
section = text[text.index('\nNETS '):text.index('\nEND NETS')]
drawn = 0
for entry in section.split('\n    - ')[1:]:
    name = entry.split()[0]
    if name not in wanted or '+ ROUTED' not in entry:
        continue
    for statement in re.split(r'\+ ROUTED|\n\s*NEW', entry.split('+ ROUTED', 1)[1]):
        points = re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)', statement)
        x = y = None
        corners = []
        for px, py in points:
            x = x if px == '*' else int(px)
            y = y if py == '*' else int(py)
            corners.append((x, y))
        if 'RECT' in statement:
            corners = corners[:1]
        width = 0.6 * units
        if len(corners) == 2:
            (x1, y1), (x2, y2) = corners
            shape = pya.DBox(min(x1, x2) / units - 0.3, min(y1, y2) / units - 0.3,
                             max(x1, x2) / units + 0.3, max(y1, y2) / units + 0.3)
        elif len(corners) == 1:
            x1, y1 = corners[0]
            shape = pya.DBox(x1 / units - 0.5, y1 / units - 0.5, x1 / units + 0.5, y1 / units + 0.5)
        else:
            continue
        top.shapes(route_layer).insert(shape.to_itype(dbu))
        drawn += 1

section = text[text.index('\nCOMPONENTS '):text.index('\nEND COMPONENTS')]
for line in section.split('\n'):
    match = re.match(r'\s*-\s+(\S+)\s+\S+\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
    if match and match.group(1) in used:
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        top.shapes(cell_layer).insert(pya.DBox(x - 1, y - 1, x + 8, y + 4.8).to_itype(dbu))

if not drawn:
    sys.exit('eco_picture: no route of the listed nets in ' + routes)

# Every layer dimmed, the routes and cells bright on top
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    props = pya.LayerPropertiesNode()
    props.source = f'{info.layer}/{info.datatype}@1'
    if index == route_layer:
        props.fill_color = props.frame_color = 0xff2020
        props.dither_pattern = 0
        props.width = 2
    elif index == cell_layer:
        props.fill_color = props.frame_color = 0xffe000
        props.dither_pattern = 0
    else:
        props.fill_color = props.frame_color = 0x606060
        props.dither_pattern = 1
        props.transparent = True
    view.insert_layer(view.end_layers(), props)

x1, y1, x2, y2 = (float(value) for value in box.split(','))
view.set_config('background-color', '#000000')
view.max_hier()
view.save_image_with_options(png, 1600, int(1600 * (y2 - y1) / (x2 - x1)), 0, 0, 0,
                             pya.DBox(x1, y1, x2, y2), False)
print(f'eco_picture: {drawn} route shapes, {len(used)} cells drawn')
