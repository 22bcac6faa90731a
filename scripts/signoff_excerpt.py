# ==============================================================================
# signoff_excerpt.py : check lines and figures of sign-off runs
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

CHECK = re.compile(r"^(PASS|FAIL|OPEN|N/A|ERROR)\s+\S+")
VERDICT = re.compile(r"^SIGNOFF (PASS|FAIL|OPEN|PARTIAL|ERROR)\b")
NOTE = re.compile(r"^\s+note: ")
TIME = re.compile(r", \d+ s$")

FIGURES = [
    "bench_rotated_rate_pct", "bench_aligned_rate_pct", "synth_cells", "die_area_um2", "cell_area_um2",
    "wire_length_um", "power_mw", "ir_drop_pct", "period_ns", "setup_slack_ns", "hold_slack_ns",
    "clock_latency_ns", "clock_skew_ns", "eco_cells_changed", "eco_cells_removed",
]


def excerpt(log, report):
    lines = []
    check = None
    for line in log.read_text().splitlines():
        if CHECK.match(line) or VERDICT.match(line):
            check = line.split()[1]
            lines.append(TIME.sub("", line))
        elif NOTE.match(line) and check == "drc":
            lines.append(line)
    verdicts = [line for line in lines if VERDICT.match(line)]
    if len(verdicts) != 1:
        raise ValueError(f"{log}: {len(verdicts)} verdict lines, one expected")
    figures = json.loads(report.read_text()).get("figures", {})
    values = [f"{name}={figures[name]:.6g}" for name in FIGURES if name in figures]
    if not values:
        raise ValueError(f"{report}: no figures")
    lines.append("figures: " + " ".join(values))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Check lines, DRC notes, verdict and figures of sign-off runs.")
    parser.add_argument("folder", type=Path, help="the folder that holds LEVEL.log and LEVEL/report.json")
    parser.add_argument("levels", nargs="+")
    arguments = parser.parse_args()
    try:
        for level in arguments.levels:
            lines = excerpt(arguments.folder / f"{level}.log", arguments.folder / level / "report.json")
            print(f"== {level}")
            print("\n".join(lines))
            print()
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"signoff_excerpt: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
