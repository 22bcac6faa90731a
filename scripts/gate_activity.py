#!/usr/bin/env python3
# ==============================================================================
# gate_activity.py : clock gate open shares against their limits
# ==============================================================================

import argparse
import re
import sys

BIND_SUFFIX = ".u_gate_activity"


def glob_pattern(glob):
    # Only * is a wildcard, so the brackets of generate blocks stay literal
    return re.compile(".*".join(re.escape(part) for part in glob.split("*")) + r"\Z")


def read_limits(path, problems):
    groups = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(f"cannot read the limits {path}: {error.strerror}")
        return groups
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        try:
            if len(fields) != 3:
                raise ValueError
            limit = float(fields[1])
        except ValueError:
            problems.append(f"{path}:{number}: expected 'group limit_pct glob', got '{line.strip()}'")
            continue
        groups.append({"name": fields[0], "limit": limit, "glob": fields[2],
                       "pattern": glob_pattern(fields[2]), "gates": []})
    if not groups and not problems:
        problems.append(f"{path} holds no group")
    return groups


def read_log(path, problems):
    log = {"gates": [], "window": None, "figures": {}, "bench": None}
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        problems.append(f"cannot read the log {path}: {error.strerror}")
        return log
    for line in lines:
        if line in ("BENCH PASS",) or line.startswith("BENCH FAIL"):
            log["bench"] = line
        elif line.startswith("FIGURE workload_"):
            fields = line.split()
            if len(fields) == 3 and re.fullmatch(r"-?\d+", fields[2]):
                log["figures"][fields[1]] = int(fields[2])
            else:
                problems.append(f"unparsed line in the log: {line}")
        elif line.startswith("GATE WINDOW"):
            match = re.fullmatch(r"GATE WINDOW (\d+(?:\.\d+)?) (\d+(?:\.\d+)?)", line)
            if match:
                log["window"] = (float(match.group(1)), float(match.group(2)))
            else:
                problems.append(f"no power window in the run: {line}")
        elif line.startswith("GATE "):
            match = re.fullmatch(r"GATE (\S+) (\d+) (\d+) (\d+)", line)
            if not match:
                problems.append(f"unparsed line in the log: {line}")
                continue
            path_name = match.group(1)
            if path_name.endswith(BIND_SUFFIX):
                path_name = path_name[:-len(BIND_SUFFIX)]
            log["gates"].append({"path": path_name, "open": int(match.group(2)),
                                 "cycles": int(match.group(3)), "unknown": int(match.group(4))})
    return log


def main():
    parser = argparse.ArgumentParser(description="Check the open share of every clock gate.")
    parser.add_argument("--log", required=True, help="simulator log with the GATE lines")
    parser.add_argument("--limits", required=True, help="table of groups and their limits")
    parser.add_argument("--simulator-exit", type=int, default=None,
                        help="exit status of the simulator, which must be 0")
    args = parser.parse_args()

    problems = []
    groups = read_limits(args.limits, problems)
    log = read_log(args.log, problems)

    # Run as a whole
    if args.simulator_exit not in (None, 0):
        problems.append(f"the simulator exited with {args.simulator_exit}")
    if log["bench"] != "BENCH PASS":
        problems.append(f"the bench did not pass ({log['bench'] or 'no verdict in the log'})")
    if log["window"] is None:
        problems.append("the log gives no power window (GATE WINDOW)")
    else:
        expected = (log["figures"].get("workload_from_ns"), log["figures"].get("workload_to_ns"))
        if None in expected:
            problems.append("the log gives no workload window (FIGURE workload_from_ns, workload_to_ns)")
        elif tuple(round(edge) for edge in log["window"]) != expected:
            problems.append(f"the window {log['window'][0]:.0f} to {log['window'][1]:.0f} ns is not "
                            f"the workload's, {expected[0]} to {expected[1]} ns")
    if not log["gates"]:
        problems.append("the log holds no GATE line")

    # Gates into groups
    for gate in log["gates"]:
        matches = [group for group in groups if group["pattern"].match(gate["path"])]
        if not matches:
            problems.append(f"{gate['path']} matches no group")
            continue
        if len(matches) > 1:
            names = ", ".join(group["name"] for group in matches)
            problems.append(f"{gate['path']} matches several groups ({names})")
            continue
        group = matches[0]
        group["gates"].append(gate)
        if gate["cycles"] == 0:
            problems.append(f"{gate['path']} saw no clock edge in the window")
            continue
        gate["share"] = 100.0 * gate["open"] / gate["cycles"]
        if gate["unknown"]:
            problems.append(f"{gate['path']} gated clock unknown {gate['unknown']} times in the window")
        if gate["share"] > group["limit"]:
            problems.append(f"{gate['path']} open {gate['share']:.2f}% of {gate['cycles']} cycles, "
                            f"above the limit of {group['limit']:.2f}% ({group['name']})")

    # Table by group
    print(f"{'Group':<20} {'Gates':>5} {'Mean %':>8} {'Max %':>8} {'Limit %':>8}  Busiest gate")
    for group in groups:
        shares = [gate for gate in group["gates"] if "share" in gate]
        if not group["gates"]:
            problems.append(f"group {group['name']} ({group['glob']}) has no gate")
            print(f"{group['name']:<20} {0:>5} {'-':>8} {'-':>8} {group['limit']:>8.2f}")
            continue
        if not shares:
            print(f"{group['name']:<20} {len(group['gates']):>5} {'-':>8} {'-':>8} {group['limit']:>8.2f}")
            continue
        busiest = max(shares, key=lambda gate: gate["share"])
        mean = sum(gate["share"] for gate in shares) / len(shares)
        print(f"{group['name']:<20} {len(group['gates']):>5} {mean:>8.2f} {busiest['share']:>8.2f} "
              f"{group['limit']:>8.2f}  {busiest['path']}")
    gate_total = sum(len(group["gates"]) for group in groups)
    print(f"{gate_total} gates in {len(groups)} groups")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"GATE ACTIVITY FAIL {len(problems)} problems")
        return 1
    print("GATE ACTIVITY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
