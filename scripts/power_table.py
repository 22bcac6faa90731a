#!/usr/bin/env python3
# ==============================================================================
# power_table.py : power by class and by unit as RST tables
# ==============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LABEL", "TSV", "REPORT"),
                    help="a run's label, its breakdown table and its sign-off report.json")
parser.add_argument("--registers", type=int, default=0, help="list this many register groups of the first run")
parser.add_argument("--tolerance", type=float, default=0.01)
args = parser.parse_args()

COLUMNS = ["instance", "cell", "kind", "clock", "clock_cells_w", "clock_wires_w", "register_clock_w",
           "register_rest_w", "logic_w", "macro_w", "leakage_w", "total_w"]
KINDS = {"clock_tree", "register", "macro", "logic"}

CLASSES = [
    ("Clock tree cells", "clock_cells_w"),
    ("Clock wires", "clock_wires_w"),
    ("Register clock pins", "register_clock_w"),
    ("Registers, rest", "register_rest_w"),
    ("Combinational logic", "logic_w"),
]

# First hierarchy level of an instance name, and the unit it belongs to
UNITS = [
    ("u_live_fifo", r"u_live_fifo"),
    ("u_ring_writer", r"u_ring_writer"),
    ("u_ring0..3", r"u_ring[0-3]"),
    ("u_coord_gen", r"u_coord_gen"),
    ("u_fetch_arbiter", r"u_fetch_arbiter"),
    ("u_bank_crossbar", r"u_bank_crossbar"),
    ("g_lane*.u_interp", r"g_lane\[\d+\]"),
    ("u_region_stats", r"u_region_stats"),
    ("u_gain_solver", r"u_gain_solver"),
    ("u_pingpong", r"u_pingpong"),
    ("u_norm_compare", r"u_norm_compare"),
    ("u_tol_parser", r"u_tol_parser"),
    ("u_result_packer", r"u_result_packer"),
    ("reset syncs", r"u_core_reset|u_isp_core_sync|u_fifo_read_reset"),
    ("top-level/other", r"u_isp_alive_sync"),
]
UNIT_ORDER = [label for label, _ in UNITS[:-1]] + ["spares", "clock tree", "top-level/other"]


def fail(message):
    print(f"power_table: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(row):
    if row["kind"] == "clock_tree":
        return "clock tree"
    name = row["instance"]
    if name.startswith("spare_"):
        return "spares"
    parts = re.split(r"[./]", name, maxsplit=1)
    if len(parts) == 1:
        return "top-level/other"
    for label, pattern in UNITS:
        if re.fullmatch(pattern, parts[0]):
            return label
    return None


def register_group(name):
    name = re.sub(r"^g_lane\[\d+\]", "g_lane*", name.split("$")[0])
    return re.sub(r"\[\d+\]", "", name)


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def read_run(label, tsv, report):
    try:
        with open(report) as handle:
            power_mw = json.load(handle)["checks"]["power"]["figures"]["power_mw"]["value"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{report}: no power figure ({error!r})")

    classes = defaultdict(float)
    units = defaultdict(float)
    clocks = defaultdict(float)
    groups = defaultdict(lambda: [0, 0.0, 0.0])
    unclassified = []
    try:
        handle = open(tsv)
    except OSError as error:
        fail(f"{tsv}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{tsv}: the header is not {' '.join(COLUMNS)}")
        rows = 0
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not line.endswith("\n"):
                fail(f"{tsv}:{number}: cannot parse '{line.strip()}'")
            row = dict(zip(COLUMNS, fields))
            try:
                values = {column: float(row[column]) for column in COLUMNS[4:]}
            except ValueError:
                fail(f"{tsv}:{number}: a power is no number")
            if row["kind"] not in KINDS:
                fail(f"{tsv}:{number}: unknown kind '{row['kind']}'")
            parts = sum(values[column] for column in COLUMNS[4:-1])
            if abs(parts - values["total_w"]) > 1e-12 + 1e-6 * abs(values["total_w"]):
                fail(f"{tsv}:{number}: the classes of {row['instance']} do not add up to its total")
            rows += 1

            for _, column in CLASSES:
                classes[column] += values[column]
            classes["leakage_w"] += values["leakage_w"]
            classes["total_w"] += values["total_w"]
            if row["kind"] == "macro":
                classes["macro " + row["cell"]] += values["macro_w"]

            unit = unit_of(row)
            if unit is None:
                unclassified.append(row["instance"])
            else:
                units[unit] += values["total_w"]

            if row["kind"] == "clock_tree":
                clocks[(row["clock"], "tree")] += values["clock_cells_w"] + values["clock_wires_w"]
            elif row["kind"] == "register":
                clocks[(row["clock"], "pins")] += values["register_clock_w"]
                group = groups[register_group(row["instance"])]
                group[0] += 1
                group[1] += values["register_clock_w"]
                group[2] += values["register_rest_w"]
    if not rows:
        fail(f"{tsv}: no instances")
    if unclassified:
        fail(f"{tsv}: {len(unclassified)} instances in no unit, such as {unclassified[0]}")
    total_mw = classes["total_w"] * 1e3
    if abs(total_mw - power_mw) > args.tolerance * power_mw:
        fail(f"{label}: the classes add up to {total_mw:.3f} mW, and sign-off reports {power_mw:.3f} mW")
    return {"label": label, "power_mw": power_mw, "total_mw": total_mw, "classes": classes,
            "units": units, "clocks": clocks, "groups": groups}


runs = [read_run(*run) for run in args.run]

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def table(title, first, rows, total=True):
    header = [first]
    for run in runs:
        header += [f"{run['label']} mW", "%"]
    lines = [header] + rows
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    for index, line in enumerate(lines):
        print("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(line, widths))).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    print()


def cells(values):
    row = []
    for run, value in zip(runs, values):
        row += [f"{value * 1e3:.3f}", f"{100 * value * 1e3 / run['total_mw']:.1f}"]
    return row


macro_keys = sorted({key for run in runs for key in run["classes"] if key.startswith("macro ")})
class_rows = [[label] + cells([run["classes"][column] for run in runs]) for label, column in CLASSES]
class_rows += [[f"SRAM {key[6:]}"] + cells([run["classes"][key] for run in runs]) for key in macro_keys]
class_rows += [["Leakage"] + cells([run["classes"]["leakage_w"] for run in runs])]
class_rows += [["Total"] + cells([run["classes"]["total_w"] for run in runs])]
table("Power by class on the sustained workload at the typical corner.", "Class", class_rows)

unit_rows = [[unit] + cells([run["units"][unit] for run in runs]) for unit in UNIT_ORDER]
unit_rows += [["Total"] + cells([run["classes"]["total_w"] for run in runs])]
table("Power by unit, leakage included.", "Unit", unit_rows)

clock_keys = sorted({key for run in runs for key in run["clocks"]})
clock_rows = [[f"{clock} {'tree cells and wires' if part == 'tree' else 'register clock pins'}"]
              + cells([run["clocks"][(clock, part)] for run in runs]) for clock, part in clock_keys]
table("Clock power by clock.", "Clock", clock_rows, total=False)

for run in runs:
    print(f"{run['label']}: classes {run['total_mw']:.3f} mW, sign-off {run['power_mw']:.3f} mW")
print()

if args.registers:
    first = runs[0]
    ranked = sorted(first["groups"].items(), key=lambda item: -(item[1][1] + item[1][2]))[:args.registers]
    lines = [["Register group", "Flops", "Clock pins mW", "Rest mW", "Total mW"]]
    for name, (count, clock, rest) in ranked:
        lines.append([name, str(count), f"{clock * 1e3:.3f}", f"{rest * 1e3:.3f}", f"{(clock + rest) * 1e3:.3f}"])
    widths = [max(len(line[column]) for line in lines) for column in range(5)]
    rule = "  ".join("=" * width for width in widths)
    print(f"Register groups of {first['label']} by dynamic power.")
    print()
    print(rule)
    for index, line in enumerate(lines):
        print("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(line, widths))))
        if index == 0:
            print(rule)
    print(rule)
