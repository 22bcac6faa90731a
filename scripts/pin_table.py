# ==============================================================================
# pin_table.py : block pins by edge and layer, from the routed DEF
# ==============================================================================

import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


# ------------------------------------------------------------------------------
# DEF pins
# ------------------------------------------------------------------------------

def transform(box, location, orient):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    points = [turn(x, y) for x, y in corners]
    xs = [x + location[0] for x, _ in points]
    ys = [y + location[1] for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def def_pins(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    pins = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes = Counter()
        # Each PORT holds its layers and the place that moves them.
        for port in re.split(r"\+\s*PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                raise ValueError(f"{path}: pin {name} is not placed")
            location = (int(place.group(1)), int(place.group(2)))
            for layer, *box in re.findall(
                    r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                    r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                shapes[(layer, transform([int(value) for value in box], location, place.group(3)))] += 1
        pins[name] = {"direction": direction, "use": use, "shapes": shapes}
    if len(pins) != int(section.group(1)):
        raise ValueError(f"{path}: {len(pins)} pins read, the PINS section counts {section.group(1)}")
    return units, die, pins


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def edge_of(box, die):
    x0, y0, x1, y1 = box
    gaps = {"north": die[3] - y1, "south": y0 - die[1], "west": x0 - die[0], "east": die[2] - x1}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] == 0 else "inside"


def bits(names):
    numbers = sorted(int(re.search(r"\[(\d+)\]$", name).group(1)) for name in names)
    if numbers == list(range(numbers[0], numbers[-1] + 1)):
        return f"[{numbers[-1]}:{numbers[0]}]" if len(numbers) > 1 else f"[{numbers[0]}]"
    return "[" + ",".join(str(number) for number in reversed(numbers)) + "]"


def main():
    units, die, pins = def_pins(sys.argv[1])
    groups = defaultdict(list)
    supplies = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append((name, pin))
            continue
        (layer, box), = pin["shapes"]
        edge = edge_of(box, die)
        along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        base = re.sub(r"\[\d+\]$", "", name)
        groups[(base, pin["direction"], edge, layer)].append((name, along / units))

    rows = []
    order = {"north": 0, "west": 1, "east": 2, "south": 3, "inside": 4}
    for (base, direction, edge, layer), members in groups.items():
        names = [name for name, _ in members]
        label = base + (bits(names) if names[0] != base else "")
        places = [along for _, along in members]
        axis = "x" if edge in ("north", "south") else "y"
        span = f"{axis} {min(places):.2f}" + (f" to {max(places):.2f}" if len(places) > 1 else "")
        rows.append((order[edge], min(places), label, direction.lower(), edge, layer, span))
    rows.sort()

    header = ("Pins", "Dir", "Edge", "Layer", "Centres, um")
    table = [header] + [row[2:] for row in rows]
    for name, pin in sorted(supplies):
        boxes = sorted(box for _, box in pin["shapes"])
        layers = sorted({layer for layer, _ in pin["shapes"]})
        width = (boxes[0][2] - boxes[0][0]) / units
        first, last = boxes[0][0] / units + width / 2, boxes[-1][0] / units + width / 2
        table.append((name, pin["direction"].lower(), "stripes", " ".join(layers),
                      f"{len(boxes)} x {width:.2f} wide, x {first:.2f} to {last:.2f}"))

    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip())
    print(rule)
    for row in table[1:]:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
