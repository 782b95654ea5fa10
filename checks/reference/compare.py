#!/usr/bin/env python3
# ============================================================================
# compare.py : the flow's port-path hold beside sign-off's, at FF
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

END_LINE = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def fail(message):
    print(f"reference: {message}", file=sys.stderr)
    sys.exit(1)


def flow_ends(path):
    """Worst hold slack of each end in a flow report of the end format, in ps."""
    if not path.is_file():
        fail(f"missing flow report {path}")
    ends = {}
    in_table = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.rstrip()
        if line.startswith("min_delay/hold group"):
            in_table = False
            continue
        if line.startswith("----"):
            in_table = True
            continue
        if not line or line.startswith(("Endpoint", "Required", " ")) or not in_table:
            continue
        match = END_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: unread line '{line}'")
        name, slack = match.group(1), float(match.group(4))
        ends[name] = min(slack, ends.get(name, slack))
    if not ends:
        fail(f"no ends in {path}")
    return ends


def signoff_ends(path):
    """Worst hold slack of each end in sign-off's table, in ps, with its start."""
    if not path.is_file():
        fail(f"missing sign-off table {path}")
    ends = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "min" or fields[2] not in ("hold", "output hold"):
            continue
        if len(fields) < 7:
            fail(f"{path}:{number}: short slack line")
        slack, end, start = float(fields[4]) * 1000.0, fields[5], fields[6]
        if end not in ends or slack < ends[end][0]:
            ends[end] = (slack, start)
    if not ends:
        fail(f"no hold slack in {path}")
    return ends


def is_port(name):
    base = name.split("[")[0]
    return not any(mark in base for mark in "/$.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--flow", required=True, help="folder of the flow's final reports")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder")
    parser.add_argument("--rows", type=int, default=5)
    args = parser.parse_args()

    print(f"{args.level}: hold on port paths at FF, flow's final report against sign-off")
    for mode in args.mode:
        flow = flow_ends(Path(args.flow) / f"{args.level}.{mode}_FF.port_hold.rpt")
        signoff = signoff_ends(Path(args.signoff) / mode / "FF" / "sta.tsv")
        # Sign-off gives each end its worst path, which counts only where
        # that path starts at an input or the end is an output
        rows = sorted((signoff[end][0], flow[end], end, signoff[end][1]) for end in flow
                      if end in signoff and (is_port(end) or is_port(signoff[end][1])))
        if not rows:
            fail(f"{mode}: no end in both reports")
        differences = [flow_slack - signoff_slack for signoff_slack, flow_slack, _, _ in rows]
        mean = sum(differences) / len(differences)
        print(f"  {mode}: {len(rows)} ends, flow minus sign-off mean {mean:+.1f} ps, "
              f"from {min(differences):+.1f} to {max(differences):+.1f} ps")
        print(f"    {'start':34s} {'end':34s} {'sign-off':>9s} {'flow':>7s}")
        for signoff_slack, flow_slack, end, start in rows[:args.rows]:
            print(f"    {start[:34]:34s} {end[:34]:34s} {signoff_slack:9.1f} {flow_slack:7.1f}")


if __name__ == "__main__":
    main()
