# ==============================================================================
# worst_paths.py : worst setup and hold path of a sign-off run
# ==============================================================================

import argparse
import json
import re
import sys
from decimal import ROUND_HALF_UP, Decimal
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CHECKS = [("setup", "setup.rpt", "max"), ("hold", "hold.rpt", "min")]
LEFT_OUT = {"asynchronous"}
GROUP_LABELS = {"path delay": "path"}
REPORT_ROUNDING = Decimal("0.00005")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Timing report
# ------------------------------------------------------------------------------

def point_name(text):
    return re.sub(r"\s*\(.*\)\s*$", "", text).strip()


def report_paths(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    paths = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if line.startswith("Startpoint:"):
            if current is not None:
                raise Unreadable(f"{where}: path from line {current['line']} has no slack line")
            current = {"line": number, "start": point_name(line[len("Startpoint:"):])}
        elif current is None:
            continue
        elif line.startswith("Endpoint:"):
            current["end"] = point_name(line[len("Endpoint:"):])
        elif line.startswith("Path Group:"):
            current["group"] = line[len("Path Group:"):].strip()
        elif "slack" in line:
            found = re.fullmatch(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*", line)
            if not found:
                raise Unreadable(f"{where}: cannot parse the slack line: {line.strip()}")
            for key in ("start", "end", "group"):
                if not current.get(key):
                    raise Unreadable(f"{where}: path from line {current['line']} has no {key}")
            current["slack"] = Decimal(found.group(1))
            paths.append(current)
            current = None
    if current is not None:
        raise Unreadable(f"{path}: path from line {current['line']} ends without a slack line")
    if not paths:
        raise Unreadable(f"{path}: no path")
    return paths


# ------------------------------------------------------------------------------
# Timer facts
# ------------------------------------------------------------------------------

def timer_facts(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    worst = {}
    clocks = []
    ends = []
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            try:
                ends.append((fields[1], fields[5], fields[6], Decimal(fields[4])))
            except (IndexError, ArithmeticError):
                raise Unreadable(f"{path}:{number}: cannot parse the endpoint slack line: {line}")
        elif fields[0] == "worst":
            try:
                worst[fields[1]] = Decimal(fields[2])
            except (IndexError, ArithmeticError):
                raise Unreadable(f"{path}:{number}: cannot parse the worst slack line: {line}")
        elif fields[0] == "clock" and len(fields) > 1:
            clocks.append(fields[1])
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise Unreadable(f"{path}: no end line, the timer did not finish")
    for side in ("max", "min"):
        if side not in worst:
            raise Unreadable(f"{path}: no worst {side} slack")
    if not clocks:
        raise Unreadable(f"{path}: no clock")
    return worst, clocks, ends


def within(name, point):
    return name == point or name.startswith(point + "/")


# The report rounds to 0.1 ps, so a slack of 0.267457 reads 0.2675 there. The timer's own
# value of the same endpoint and startpoint is taken instead, to avoid rounding twice.
def exact_slack(path, side, ends, where):
    found = [slack for end_side, pin, start, slack in ends
             if end_side == side and within(pin, path["end"]) and within(start, path["start"])
             and abs(slack - path["slack"]) <= REPORT_ROUNDING]
    if not found:
        raise Unreadable(f"{where}: no endpoint in sta.tsv matches {path['start']} -> {path['end']} {path['slack']}")
    return min(found, key=lambda slack: abs(slack - path["slack"]))


# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

def worst_paths(folder):
    report = folder / "report.json"
    if not report.is_file():
        raise Unreadable(f"{report}: missing")
    try:
        run = json.loads(report.read_text())
        level = run["name"]
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{report}: cannot read the level name ({error})")

    lines = []
    for mode in MODES:
        for corner in CORNERS:
            timing = folder / "timing" / mode / corner
            worst, clocks, ends = timer_facts(timing / "sta.tsv")
            for check, name, side in CHECKS:
                paths = report_paths(timing / name)

                # The report lists the worst paths of every group, so its worst must be the timer's.
                reported = min(path["slack"] for path in paths)
                if abs(reported - worst[side]) > REPORT_ROUNDING:
                    raise Unreadable(f"{timing / name}: worst slack {reported}, the timer's is {worst[side]}")
                groups = {path["group"] for path in paths}
                for clock in clocks:
                    if clock not in groups:
                        raise Unreadable(f"{timing / name}: no path group of clock {clock}")

                kept = [path for path in paths if path["group"] not in LEFT_OUT]
                if not kept:
                    raise Unreadable(f"{timing / name}: only left-out groups")
                path = min(kept, key=lambda path: path["slack"])
                slack = exact_slack(path, side, ends, timing / name)
                slack = slack.quantize(Decimal("0.001"), rounding=ROUND_HALF_UP)
                group = GROUP_LABELS.get(path["group"], path["group"])
                lines.append(f"{level:<15}{mode:<6}{corner:<17}{check:<5}{slack:>9} ns  "
                             f"{path['start']} -> {path['end']} ({group})")
    return run, lines


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def header(runs, folders, command):
    versions = " and ".join(sorted({str(run.get("version", "?")) for run in runs}))
    release = "with --release" if all(run.get("release") is True for run in runs) else "not all with --release"
    lines = ["Worst path of each check per level, mode and corner, written by scripts/worst_paths.py."]
    if command:
        lines.append(f"Run: {command}.")
    parent = folders[0].resolve().parent
    if all(folder.resolve().parent == parent for folder in folders):
        lines.append(f"signoff {versions}, {release}, reports in {parent}/LEVEL/timing/MODE/CORNER")
        lines.append(f"for LEVEL {', '.join(folder.name for folder in folders)}.")
    else:
        lines.append(f"signoff {versions}, {release}, reports in LEVEL/timing/MODE/CORNER of")
        lines += [f"{folder.resolve()}" for folder in folders]
    lines += [
        "Each slack is the timer's own from sta.tsv, which the reports' worst paths must match.",
        'The worst is taken over the clock groups and the max-delay group ("path"), which holds the',
        'paths from the reset pins under their max delay. The recovery and removal group between',
        'clocked flops ("asynchronous") is left out.',
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold path per mode and corner.")
    parser.add_argument("folders", nargs="+", type=Path, help="sign-off output folder of a level")
    parser.add_argument("--run", default="", help="the run that wrote the folders, for the header")
    parser.add_argument("--no-header", action="store_true")
    arguments = parser.parse_args()

    runs = []
    lines = []
    try:
        for folder in arguments.folders:
            run, found = worst_paths(folder)
            runs.append(run)
            lines += found
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1

    if not arguments.no_header:
        print(header(runs, arguments.folders, arguments.run))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
