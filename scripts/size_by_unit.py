#!/usr/bin/env python3
# ==============================================================================
# size_by_unit.py : synthesized size by unit and the three-lane estimate
# ==============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--report", default="build/synth/reports/cells_by_unit.rpt")
parser.add_argument("--netlist", default="build/synth/mirandela.v")
parser.add_argument("--liberty", default=None)
parser.add_argument("--target", type=int, default=37200)
args = parser.parse_args()

lanes = 4
new_lanes = 3


def fail(message):
    print(f"size_by_unit: {message}", file=sys.stderr)
    sys.exit(1)


def is_flop(master):
    return re.match(r"sg13g2_\w*df", master) is not None


# ------------------------------------------------------------------------------
# Report of the synthesis
# ------------------------------------------------------------------------------

units = {}
with open(args.report) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 5 or fields[0] == "unit":
            continue
        units[fields[0]] = {"cells": int(fields[1]), "flops": int(fields[2]), "area": float(fields[3])}
if "total" not in units:
    fail(f"{args.report} has no total line")
total = units.pop("total")

# ------------------------------------------------------------------------------
# Liberty: cell areas and output pins
# ------------------------------------------------------------------------------

liberty = args.liberty
if liberty is None:
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    found = glob.glob(f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    if not found:
        fail("no typical Liberty file of the standard cells")
    liberty = found[0]

cell_area = {}
output_pins = defaultdict(set)
with open(liberty) as handle:
    text = handle.read()
for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
    name = match.group(1)
    end = text.find("\n  cell", match.end())
    body = text[match.end():end if end > 0 else len(text)]
    area = re.search(r"\barea\s*:\s*([\d.]+)", body)
    cell_area[name] = float(area.group(1)) if area else 0.0
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*(?:[^{}]*?)direction\s*:\s*\"?(\w+)", body):
        if pin.group(2) == "output":
            output_pins[name].add(pin.group(1))

# ------------------------------------------------------------------------------
# Netlist, flattened
# ------------------------------------------------------------------------------

token_pattern = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|/\*.*?\*/|[()\[\]{},;.:]", re.S)

with open(args.netlist) as handle:
    tokens = [token for token in token_pattern.findall(handle.read()) if not token.startswith("/*")]


def bare(name):
    return name[1:] if name.startswith("\\") else name


modules = {}
position = 0
while position < len(tokens):
    if tokens[position] != "module":
        position += 1
        continue
    module = {"ports": [], "width": {}, "instances": []}
    modules[bare(tokens[position + 1])] = module
    position = tokens.index(";", position) + 1
    while tokens[position] != "endmodule":
        keyword = tokens[position]
        if keyword in ("input", "output", "inout", "wire"):
            position += 1
            msb = lsb = None
            if tokens[position] == "[":
                msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = bare(tokens[position])
                    module["width"][name] = (msb, lsb)
                    if keyword != "wire":
                        module["ports"].append(name)
                position += 1
            position += 1
            continue
        master, name = bare(keyword), bare(tokens[position + 1])
        position += 3
        connections = {}
        while tokens[position] != ")":
            if tokens[position] == ".":
                pin = bare(tokens[position + 1])
                depth, start = 0, position + 3
                position += 2
                while True:
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    position += 1
                connections[pin] = tokens[start:position]
            position += 1
        module["instances"].append((master, name, connections))
        position = tokens.index(";", position) + 1
    position += 1


def expand(expression, width):
    bits = []
    index = 0
    while index < len(expression):
        token = expression[index]
        if token in ("{", "}", ","):
            index += 1
        elif re.match(r"\d+'", token):
            size, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            bits += [f"1'b{digit}" for digit in digits.zfill(int(size))[-int(size):]]
            index += 1
        elif index + 1 < len(expression) and expression[index + 1] == "[":
            bits.append(f"{bare(token)}[{expression[index + 2]}]")
            index += 4
        else:
            name = bare(token)
            msb, lsb = width.get(name, (None, None))
            if msb is None:
                bits.append(name)
            else:
                step = -1 if msb >= lsb else 1
                bits += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            index += 1
    return bits


cells = []


def flatten(module_name, prefix, port_nets):
    module = modules[module_name]
    for master, name, connections in module["instances"]:
        nets = {}
        for pin, expression in connections.items():
            local = expand(expression, module["width"])
            nets[pin] = [bit if bit.startswith("1'b") else port_nets.get(bit, prefix + bit) for bit in local]
        if master in modules:
            child = modules[master]
            child_nets = {}
            for pin, bits in nets.items():
                msb, lsb = child["width"].get(pin, (None, None))
                names = [pin] if msb is None else [f"{pin}[{bit}]" for bit in
                                                   range(msb, lsb + (-1 if msb >= lsb else 1), -1 if msb >= lsb else 1)]
                child_nets.update(zip(names, bits))
            flatten(master, f"{prefix}{name}/", child_nets)
        else:
            cells.append((prefix + name, master, {pin: bits[0] for pin, bits in nets.items() if bits}))


top = "mirandela"
if top not in modules:
    fail(f"{args.netlist} has no module {top}")
flatten(top, "", {})

# ------------------------------------------------------------------------------
# Lane of each register
# ------------------------------------------------------------------------------

# Registers that the RTL repeats per lane or per pixel of a beat, with the
# bits of one lane in the flattened index. An unpacked array that leaves its
# module as a port is flattened with element 0 in its top bits, so its lanes
# count down. The interpolators are whole lanes. The ping-pong read capture
# keeps the SRAM's 64 bits at any lane count, so only the byte selection
# behind it is a lane's.
lane_registers = {
    "u_coord_gen": [(r"lane_[xy]\[(\d+)\]$", 32, "down")],
    "u_fetch_arbiter": [(r"c1_(?:fx|fy|tap_x0|tap_x1)\[(\d+)\]$", 8, "down"),
                        (r"c1_tap_y[01]_odd\[(\d+)\]$", 1, "down"),
                        (r"(?:c1_served|c1_infield|served_q)\[(\d+)\]$", 1, "up")],
    "u_bank_crossbar": [(r"c3_(?:p00|p01|p10|p11|fx|fy)\[(\d+)\]$", 8, "down"),
                        (r"c2_(?:fx|fy|col0|col1)\[(\d+)\]\[\d+\]$", 1, "up"),
                        (r"(?:c2_row0_odd|c2_row1_odd|c2_served|c2_infield|c3_infield)\[(\d+)\]$", 1, "up")],
    "u_norm_compare": [(r"p[23]_(?:product|norm)\[(\d+)\]\[\d+\]$", 1, "up"),
                       (r"(?:out_data|p2_carry|p3_carry)\[(\d+)\]$", 16, "up"),
                       (r"p[23]_oof\[(\d+)\]$", 1, "up")],
    "u_pingpong": [(r"(?:p1_tol|rd_tol)\[(\d+)\]$", 16, "up"),
                   (r"rd_oof\[(\d+)\]$", 1, "up")],
}


def unit_of(path):
    return path.split("/")[0] if "/" in path else "(top)"


def register_lane(path):
    unit = unit_of(path)
    interp = re.match(r"g_lane\[(\d+)\]\.u_interp$", unit)
    if interp:
        return int(interp.group(1))
    register = re.sub(r"\$.*$", "", path.split("/")[-1])
    for pattern, bits, order in lane_registers.get(unit, []):
        match = re.match(pattern, register)
        if match:
            lane = int(match.group(1)) // bits
            return lanes - 1 - lane if order == "down" else lane
    return None


# ------------------------------------------------------------------------------
# Lane cones
# ------------------------------------------------------------------------------

# A gate belongs to a lane when it feeds registers of that lane alone, or
# when it is computed from that lane's registers alone and feeds lane
# registers, as the tap clamps feed both their own C1 registers and the
# window. Gates that join lanes, such as the window multiplexers, count as
# shared, and so do gates that feed shared registers only, such as the
# release row taken from lane 0.
driver = {}
readers = defaultdict(list)
for index, (path, master, pins) in enumerate(cells):
    outputs = output_pins.get(master) or {pin for pin in pins if "DOUT" in pin}
    for pin, net in pins.items():
        if pin in outputs:
            driver[net] = index
        else:
            readers[net].append(index)


def stops(master):
    return is_flop(master) or master.startswith("RM_") or "lgcp" in master or "dll" in master


warp_units = [unit for unit in units if unit.startswith("g_lane[")] + \
             ["u_coord_gen", "u_fetch_arbiter", "u_bank_crossbar"]
readout_units = ["u_pingpong", "u_norm_compare"]

register_lanes = {}
for index, (path, master, _) in enumerate(cells):
    if is_flop(master) or unit_of(path).startswith("g_lane["):
        lane = register_lane(path)
        if lane is not None:
            register_lanes[index] = lane


def part_of(index):
    return "warp" if unit_of(cells[index][0]) in warp_units else "readout"


def spread(forward):
    reach = defaultdict(set)
    parts = defaultdict(set)
    for lane in range(lanes):
        stack = []
        for index, value in register_lanes.items():
            if value != lane:
                continue
            path, master, pins = cells[index]
            outputs = output_pins.get(master, set())
            stack += [(net, part_of(index)) for pin, net in pins.items() if (pin in outputs) == forward]
        seen = set()
        while stack:
            net, part = stack.pop()
            if (net, part) in seen:
                continue
            seen.add((net, part))
            nexts = readers.get(net, []) if forward else ([driver[net]] if net in driver else [])
            for index in nexts:
                path, master, pins = cells[index]
                if stops(master):
                    continue
                reach[index].add(lane)
                parts[index].add(part)
                outputs = output_pins.get(master, set())
                stack += [(other, part) for pin, other in pins.items() if (pin in outputs) == forward]
    return reach, parts


sinks, sink_parts = spread(forward=False)
sources, _ = spread(forward=True)

measured = defaultdict(lambda: {"cells": 0, "flops": 0})
by_part = defaultdict(lambda: {"cells": 0, "flops": 0, "joined": 0})
for index, (path, master, pins) in enumerate(cells):
    if master.startswith("RM_"):
        continue
    if index in register_lanes:
        part = part_of(index)
    else:
        lane_sinks = sinks.get(index, set())
        lane_sources = sources.get(index, set())
        part = next(iter(sink_parts[index])) if len(sink_parts.get(index, ())) == 1 else None
        own = len(lane_sinks) == 1 or (len(lane_sources) == 1 and lane_sources <= lane_sinks)
        if not own:
            if len(lane_sinks) > 1 and part:
                by_part[part]["joined"] += 1
            continue
    for entry in (measured[unit_of(path)], by_part[part]):
        entry["cells"] += 1
        entry["flops"] += is_flop(master)

standard = [master for _, master, _ in cells if not master.startswith("RM_")]
if len(standard) != total["cells"]:
    fail(f"the netlist holds {len(standard)} cells and the report {total['cells']}")
area = sum(cell_area.get(master, 0.0) for master in standard)
if abs(area - total["area"]) > 1e-3 * total["area"]:
    fail(f"the netlist's cell area is {area:.1f} um2 and the report's {total['area']:.1f} um2")

# ------------------------------------------------------------------------------
# Regrouping for three lanes
# ------------------------------------------------------------------------------

# Each entry gives flops and gates from the widths of the RTL. An enabled
# flop costs a flop and a multiplexer, and an n-to-1 choice costs n - 1
# two-input multiplexers per bit.


def regroup(flops, enabled, mux_bits, control):
    return {"flops": flops, "cells": flops + enabled + mux_bits + control}


pixel_field = 8 + 1
tolerance_field = 16
result_field = 16
group_descriptor = 4 + 6 + 1 + 1

warp_regroup = [
    ("Row as 85 groups of three and one single pixel",
     regroup(flops=1 + 5 + 3 * 4, enabled=0, mux_bits=0, control=30)),
    ("Groups of four pixels after C5",
     regroup(flops=3 * pixel_field + 4 * pixel_field + group_descriptor + 2,
             enabled=3 * pixel_field,
             mux_bits=3 * pixel_field * 2 + 4 * pixel_field * 3,
             control=12 + 10)),
]

readout_regroup = [
    ("Tolerance beat, four fields to three",
     regroup(flops=3 * tolerance_field + 2, enabled=3 * tolerance_field,
             mux_bits=3 * tolerance_field * 2 + 3 * tolerance_field * 3, control=10)),
    ("Ping-pong word, eight pixels to three",
     regroup(flops=64 + 3, enabled=64, mux_bits=3 * 8 * 7, control=10)),
    ("Result beat, three fields to four",
     regroup(flops=3 * result_field + 2, enabled=3 * result_field,
             mux_bits=3 * result_field * 2 + 4 * result_field * 3, control=10)),
]

def saving(part, key):
    return by_part[part][key] * (lanes - new_lanes) / lanes


def added(entries, key):
    return sum(entry[key] for _, entry in entries)


warp_cells = total["cells"] - saving("warp", "cells") + added(warp_regroup, "cells")
warp_flops = total["flops"] - saving("warp", "flops") + added(warp_regroup, "flops")
readout_change = -saving("readout", "cells") + added(readout_regroup, "cells")
readout_flops = -saving("readout", "flops") + added(readout_regroup, "flops")
joined = by_part["warp"]["joined"]
floor_cells = warp_cells - joined * (lanes - new_lanes) / lanes
best_cells = warp_cells + min(0, readout_change)
best_flops = warp_flops + (readout_flops if readout_change < 0 else 0)

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------


def table(header, rows, align):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(str(value).rjust(width) if side == "r" else str(value).ljust(width)
                        for value, width, side in zip(row, widths, align)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def number(value):
    return f"{value:,.0f}"


source = f".. Generated by scripts/size_by_unit.py from {args.report} and {args.netlist}"

print(source + ", by unit")
print()
rows = []
for unit, entry in units.items():
    lane = measured.get(unit)
    rows.append([unit, number(entry["cells"]), number(entry["flops"]), number(entry["area"]),
                 number(lane["cells"]) if lane else "", number(lane["flops"]) if lane else ""])
rows.append(["Total", number(total["cells"]), number(total["flops"]), number(total["area"]),
             number(sum(entry["cells"] for entry in measured.values())),
             number(sum(entry["flops"] for entry in measured.values()))])
print(table(["Unit", "Cells", "Flip-flops", "Area (um2)", "Lane cells", "Lane flops"], rows,
            ["l", "r", "r", "r", "r", "r"]))
print()

print(source + ", three-lane warp")
print()
rows = [["Synthesis at LANES = 4", number(total["cells"]), number(total["flops"])],
        ["Warp lanes, one in four", "-" + number(saving("warp", "cells")),
         "-" + number(saving("warp", "flops"))]]
for text, entry in warp_regroup:
    rows.append([text, "+" + number(entry["cells"]), "+" + number(entry["flops"])])
rows.append(["LANES = 3, readout of four pixels", number(warp_cells), number(warp_flops)])
print(table(["Part", "Cells", "Flip-flops"], rows, ["l", "r", "r"]))
print()

print(source + ", three-pixel readout")
print()
rows = [["Readout lanes, one in four", "-" + number(saving("readout", "cells")),
         "-" + number(saving("readout", "flops"))]]
for text, entry in readout_regroup:
    rows.append([text, "+" + number(entry["cells"]), "+" + number(entry["flops"])])
rows.append(["Readout of three pixels instead", f"{readout_change:+,.0f}", f"{readout_flops:+,.0f}"])
print(table(["Part", "Cells", "Flip-flops"], rows, ["l", "r", "r"]))
print()

print(f".. Lowest estimate at LANES = 3: {number(best_cells)} cells, {number(best_flops)} flip-flops; "
      f"{number(floor_cells + min(0, readout_change))} if the {number(joined)} gates that join warp lanes "
      f"shrank by a quarter too; target {number(args.target)}")
