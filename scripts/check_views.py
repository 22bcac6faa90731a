# ==============================================================================
# check_views.py : hand-off views against the routed layout
# ==============================================================================

import argparse
import bisect
import re
import sys
from collections import Counter
from pathlib import Path

from pin_table import def_pins

ARC_TOLERANCE_NS = 0.010
ARC_TOLERANCE_SHARE = 0.02
SLACK_TOLERANCE_NS = 0.001
OUTPUT_LOAD_PF = 0.010

failures = 0


def verdict(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures += 1


# ------------------------------------------------------------------------------
# LEF and DEF pins
# ------------------------------------------------------------------------------

def lef_macro(path):
    text = Path(path).read_text()
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    dbu = int(units.group(1)) if units else 1000
    macros = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", text, re.S | re.M)
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} macros, one expected")
    name, body = macros[0]
    size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    origin = re.search(r"\bORIGIN\s+(\S+)\s+(\S+)\s*;", body)
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
        direction = re.search(r"\bDIRECTION\s+(\S+)", pin_body)
        use = re.search(r"\bUSE\s+(\S+)", pin_body)
        shapes = Counter()
        for port in re.findall(r"\bPORT\b(.*?)\bEND\b", pin_body, re.S):
            layer = None
            for statement in port.split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    box = [round(float(value) * dbu) for value in words[1:5]]
                    shapes[(layer, tuple(box))] += 1
                else:
                    raise ValueError(f"{path}: pin {pin} has a {words[0]} shape, which is not compared")
        pins[pin] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    return {
        "name": name,
        "size": tuple(round(float(value) * dbu) for value in size.groups()) if size else None,
        "origin": tuple(round(float(value) * dbu) for value in origin.groups()) if origin else (0, 0),
        "pins": pins,
    }


def check_lef(lef_path, def_path):
    units, die, placed = def_pins(def_path)
    macro = lef_macro(lef_path)
    width, height = die[2] - die[0], die[3] - die[1]
    verdict("lef.size", macro["size"] == (width, height),
            f"SIZE {macro['size'][0] / units} x {macro['size'][1] / units} um, "
            f"die {width / units} x {height / units} um")
    verdict("lef.origin", macro["origin"] == (0, 0) and die[:2] == [0, 0],
            f"macro origin {macro['origin']}, die corner {die[:2]}")

    names = set(placed) | set(macro["pins"])
    missing = sorted(set(placed) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(placed))
    verdict("lef.pins", not missing and not extra,
            f"{len(macro['pins'])} pins in the LEF, {len(placed)} in the DEF"
            + (f", missing {' '.join(missing)}" if missing else "")
            + (f", not in the DEF {' '.join(extra)}" if extra else ""))

    wrong = []
    for name in sorted(names & set(macro["pins"]) & set(placed)):
        ours, theirs = macro["pins"][name], placed[name]
        if ours["direction"] != theirs["direction"] or ours["use"] != theirs["use"]:
            wrong.append(f"{name} {ours['direction']}/{ours['use']} against {theirs['direction']}/{theirs['use']}")
            continue
        if ours["shapes"] != theirs["shapes"]:
            lost = theirs["shapes"] - ours["shapes"]
            added = ours["shapes"] - theirs["shapes"]
            detail = "; ".join(
                [f"DEF {layer} {tuple(v / units for v in box)}" for (layer, box) in list(lost)[:2]]
                + [f"LEF {layer} {tuple(v / units for v in box)}" for (layer, box) in list(added)[:2]])
            wrong.append(f"{name}: {detail}")
    shapes = sum(sum(pin["shapes"].values()) for pin in placed.values())
    verdict("lef.shapes", not wrong,
            f"{shapes} pin shapes compared by layer and rectangle"
            + (f", {len(wrong)} pins differ: " + " | ".join(wrong[:5]) if wrong else ""))


def check_same_pins(lef_path, label, base_path):
    ours, base = lef_macro(lef_path), lef_macro(base_path)
    differ = []
    for key in ("name", "size", "origin"):
        if ours[key] != base[key]:
            differ.append(f"{key} {ours[key]} against {base[key]}")
    for name in sorted(set(ours["pins"]) | set(base["pins"])):
        if name not in ours["pins"] or name not in base["pins"]:
            differ.append(f"pin {name} only in {'the ' + label if name in base['pins'] else 'this view'}")
        elif ours["pins"][name] != base["pins"][name]:
            differ.append(f"pin {name}")
    shapes = sum(sum(pin["shapes"].values()) for pin in base["pins"].values())
    verdict(f"lef.{label}", not differ,
            f"{len(ours['pins'])} pins and {shapes} shapes against {base_path}"
            + (f", {len(differ)} differ: " + " | ".join(differ[:5]) if differ else ""))


def pin_edges(macro):
    """Each signal pin's edge (by the side nearest its first shape's centre) and
    the pins of each edge in order along it."""
    width, height = macro["size"]
    edges = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        _, box = min(pin["shapes"])
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        side = min((x, "west"), (width - x, "east"), (y, "south"), (height - y, "north"))[1]
        edges.setdefault(side, []).append((y if side in ("west", "east") else x, name))
    return {side: [name for _, name in sorted(pins)] for side, pins in edges.items()}


def check_same_ports(lef_path, label, base_path):
    """Same macro name and ports, each with its direction and use, and the
    same pins on each edge in the same order; outline and shapes may differ."""
    ours, base = lef_macro(lef_path), lef_macro(base_path)
    differ = []
    if ours["name"] != base["name"]:
        differ.append(f"name {ours['name']} against {base['name']}")
    for name in sorted(set(ours["pins"]) | set(base["pins"])):
        if name not in ours["pins"] or name not in base["pins"]:
            differ.append(f"pin {name} only in {'the ' + label if name in base['pins'] else 'this view'}")
        elif (ours["pins"][name]["direction"], ours["pins"][name]["use"]) != \
                (base["pins"][name]["direction"], base["pins"][name]["use"]):
            differ.append(f"pin {name} direction or use")
    our_edges, base_edges = pin_edges(ours), pin_edges(base)
    for side in sorted(set(our_edges) | set(base_edges)):
        mine, theirs = our_edges.get(side, []), base_edges.get(side, [])
        if mine != theirs:
            first = next((i for i, (a, b) in enumerate(zip(mine, theirs)) if a != b), min(len(mine), len(theirs)))
            differ.append(f"{side} edge: {len(mine)} pins against {len(theirs)}, first difference at place {first + 1}")
    counts = ", ".join(f"{side} {len(pins)}" for side, pins in sorted(base_edges.items()))
    verdict(f"lef.ports.{label}", not differ,
            f"{len(ours['pins'])} ports, edges and order against {base_path} ({counts})"
            + (f", {len(differ)} differ: " + " | ".join(differ[:5]) if differ else ""))


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\\]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    position = 0
    found = []
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(1) is not None:
            found.append(match.group(1)[1:-1])
        elif match.group(2) is not None:
            found.append(("symbol", match.group(2)))
        elif match.group(3) is not None:
            found.append(match.group(3))
    if text[position:].strip():
        raise ValueError(f"liberty: cannot read past {text[position:position + 40]!r}")
    return found


def read_liberty(path):
    found = liberty_tokens(Path(path).read_text())
    index = 0

    def body(group):
        nonlocal index
        while index < len(found):
            name = found[index]
            if name == ("symbol", "}"):
                index += 1
                return
            index += 1
            mark = found[index]
            index += 1
            if mark == ("symbol", ":"):
                group.attributes[name] = found[index]
                index += 1
                if found[index] == ("symbol", ";"):
                    index += 1
            elif mark == ("symbol", "("):
                args = []
                while found[index] != ("symbol", ")"):
                    if found[index] != ("symbol", ","):
                        args.append(found[index])
                    index += 1
                index += 1
                if index < len(found) and found[index] == ("symbol", "{"):
                    index += 1
                    child = Group(name, args)
                    group.groups.append(child)
                    body(child)
                else:
                    if index < len(found) and found[index] == ("symbol", ";"):
                        index += 1
                    group.attributes.setdefault(name, []).append(args)
            else:
                raise ValueError(f"{path}: {mark} after {name}")

    root = Group("file", [])
    body(root)
    return root.groups[0]


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def interpolate(axis, values, at):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, at), 1), len(axis) - 1)
    lower = upper - 1
    share = (at - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def table_value(table, templates, at):
    if table.args == ["scalar"]:
        return numbers(table.attributes["values"][0][0])[0]
    template = templates[table.args[0]]
    variables = [template.attributes[f"variable_{n}"] for n in (1, 2) if f"variable_{n}" in template.attributes]
    axes = [numbers((table.attributes.get(f"index_{n}") or template.attributes[f"index_{n}"])[0][0])
            for n in range(1, len(variables) + 1)]
    rows = [numbers(row) for row in table.attributes["values"][0]]
    point = [at[variable] for variable in variables]
    if len(axes) == 1:
        return interpolate(axes[0], rows[0] if len(rows) == 1 else [row[0] for row in rows], point[0])
    return interpolate(axes[0], [interpolate(axes[1], row, point[1]) for row in rows], point[0])


# Rows keyed by (check, port, clock, edge). Constraints are read at ideal
# transitions on both pins, delays at an ideal clock and the constraints'
# output load. An output pin's own capacitance is its wire inside the block,
# which the timer adds to the load that the table is read at.
def liberty_arcs(path):
    library = read_liberty(path)
    templates = {group.args[0]: group for group in library.groups if group.kind.endswith("_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, one expected")
    at = {
        "related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
        "input_net_transition": 0.0, "total_output_net_capacitance": OUTPUT_LOAD_PF,
    }
    arcs = {}
    others = []
    pins = []
    for group in cells[0].groups:
        pins += [group] if group.kind == "pin" else group.children("pin") if group.kind == "bus" else []
    for pin in pins:
        port = pin.args[0]
        at["total_output_net_capacitance"] = OUTPUT_LOAD_PF + float(pin.attributes.get("capacitance", 0.0))
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            tables = {table.kind: table for table in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in tables:
                        arcs[(check, port, clock, edge)] = table_value(tables[f"{edge}_constraint"], templates, at)
            elif kind == "rising_edge":
                check = "early" if "sdf_cond" in timing.attributes else "late"
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" in tables:
                        arcs[(check, port, clock, edge)] = table_value(tables[f"cell_{edge}"], templates, at)
            elif kind not in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                others.append(f"{port} {kind} {clock}")
    return arcs, others


def block_arcs(path):
    arcs, exceptions, through = {}, set(), []
    for line in Path(path).read_text().splitlines():
        check, port, clock, edge, value, note = (line.split("\t") + [""])[:6]
        if check == "through":
            through.append(f"{port} to {note}")
            continue
        arcs[(check, port, clock, edge)] = float(value)
        if note == "exception":
            exceptions.add((check, port, clock, edge))
    return arcs, exceptions, through


# The view's clock-to-output delays are nominal, for the top to derate as it
# derates its own cells, and its setup and hold constraints hold the derates
# but no clock uncertainty. Both are read from the constraints that the view
# was written from.
def sdc_margins(path):
    derate = {"early": 1.0, "late": 1.0}
    uncertainty = {}
    for line in Path(path).read_text().splitlines():
        words = line.replace("[", " ").replace("]", " ").replace("{", " ").replace("}", " ").split()
        if words[:1] == ["set_timing_derate"] and "-cell_delay" in words:
            for side in ("early", "late"):
                if f"-{side}" in words:
                    derate[side] = float(words[words.index(f"-{side}") + 1])
        elif words[:1] == ["set_clock_uncertainty"] and "get_clocks" in words:
            for check in ("setup", "hold"):
                if f"-{check}" in words:
                    value = float(words[words.index(f"-{check}") + 1])
                    for clock in words[words.index("get_clocks") + 1:]:
                        uncertainty[(check, clock)] = value
    return derate, uncertainty


def check_liberty(corner, lib_path, arcs_path, sdc_path):
    view, others = liberty_arcs(lib_path)
    block, exceptions, through = block_arcs(arcs_path)
    derate, uncertainty = sdc_margins(sdc_path)
    verdict(f"lib.{corner}.combinational", not others and not through,
            f"{len(others)} other arcs in the view, {len(through)} port-to-port paths in the block"
            + (": " + ", ".join((others + through)[:4]) if others or through else ""))

    far, unmatched, compared = [], [], 0
    worst = (0.0, None)
    for key in sorted(set(view) | set(block)):
        if key in exceptions:
            continue
        if key not in view or key not in block:
            unmatched.append(f"{' '.join(key)} only in the {'view' if key in view else 'block'}")
            continue
        check, port, clock, edge = key
        seen = view[key] * derate.get(check, 1.0) + uncertainty.get((check, clock), 0.0)
        compared += 1
        gap = seen - block[key]
        if abs(gap) > abs(worst[0]):
            worst = (gap, key)
        if abs(gap) > max(ARC_TOLERANCE_NS, ARC_TOLERANCE_SHARE * abs(block[key])):
            far.append(f"{' '.join(key)} view {seen:.4f} block {block[key]:.4f}")
    verdict(f"lib.{corner}.arcs", not unmatched,
            f"{compared} arcs in both, {len(exceptions)} reset paths under a max delay left out"
            + (f", {len(unmatched)} unmatched: " + "; ".join(unmatched[:4]) if unmatched else ""))
    detail = (f"{compared} arcs within {ARC_TOLERANCE_NS * 1000:.0f} ps or {ARC_TOLERANCE_SHARE:.0%}"
              f" (delays derated {derate['early']}/{derate['late']}, checks with uncertainty)")
    if worst[1]:
        detail += f", largest gap {worst[0] * 1000:+.1f} ps at {' '.join(worst[1])}"
    verdict(f"lib.{corner}.values", not far,
            detail + (f", {len(far)} beyond: " + "; ".join(far[:4]) if far else ""))


# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

def slacks(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        kind, name, check, value = line.split("\t")
        rows[(kind, name, check)] = value
    return rows


def check_sdc(name, expected_path, written_path):
    expected, written = slacks(expected_path), slacks(written_path)
    differ = []
    for key in sorted(set(expected) | set(written)):
        ours, theirs = written.get(key, "missing"), expected.get(key, "missing")
        if "missing" in (ours, theirs) or ("none" in (ours, theirs) and ours != theirs):
            differ.append(f"{' '.join(key)} {ours} against {theirs}")
        elif ours != "none" and abs(float(ours) - float(theirs)) > SLACK_TOLERANCE_NS:
            differ.append(f"{' '.join(key)} {ours} against {theirs}")
    ports = len({key[1] for key in expected if key[0] == "port"})
    verdict(f"sdc.{name}", not differ,
            f"worst setup and hold slack of {ports} ports and of each path group equal to the project's constraints"
            + (f", {len(differ)} differ: " + "; ".join(differ[:4]) if differ else ""))


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--same-pins-as", action="append", default=[], metavar="LABEL=LEF",
                        help="a LEF whose name, outline and pins this one must equal; may repeat")
    parser.add_argument("--same-ports-as", action="append", default=[], metavar="LABEL=LEF",
                        help="a LEF whose name, ports and pin order along each edge this one must keep; may repeat")
    arguments = parser.parse_args()

    views, work = Path(arguments.views), Path(arguments.work)
    check_lef(views / f"{arguments.name}.lef", arguments.def_file)
    for same in arguments.same_pins_as:
        label, _, path = same.partition("=")
        if not path:
            raise SystemExit(f"--same-pins-as needs LABEL=LEF, not {same}")
        check_same_pins(views / f"{arguments.name}.lef", label, path)
    for same in arguments.same_ports_as:
        label, _, path = same.partition("=")
        if not path:
            raise SystemExit(f"--same-ports-as needs LABEL=LEF, not {same}")
        check_same_ports(views / f"{arguments.name}.lef", label, path)
    for corner in arguments.corners:
        check_liberty(corner, views / f"{arguments.name}_{corner}.lib", work / f"arcs_{corner}.tsv",
                      views / f"{arguments.name}_func_{corner}.sdc")
    for mode in arguments.modes:
        for corner in arguments.corners:
            check_sdc(f"{mode}.{corner}", work / f"{mode}_{corner}.slacks", work / f"check_{mode}_{corner}.slacks")

    print(f"VIEWS {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
