#!/usr/bin/env python3
# ============================================================================
# equiv_result.py : eqcheck outcome in plain words
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

# eqcheck's exit codes
OUTCOMES = {
    0: "complete",
    1: "different",
    2: "undecided",
    3: "netlist refused",
    4: "job refused",
    5: "not run",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()

    folder = Path(args.folder)
    status_text = (folder / "status").read_text().strip() if (folder / "status").exists() else ""
    status = int(status_text) if status_text.lstrip("-").isdigit() else None
    report_path = folder / "report.json"
    report = json.loads(report_path.read_text()) if report_path.exists() else {}
    job = (folder / "job.yaml").read_text() if (folder / "job.yaml").exists() else ""

    outcome = OUTCOMES.get(status, "failed")
    problems = []
    if status is None:
        problems.append("no exit status")
    if not report:
        problems.append("no report")

    # A pass must say so in the report too, with every point compared,
    # none left open and every held input among its assumptions
    if status == 0 and report:
        if report.get("verdict") != "EQUIVALENT" or report.get("end") != "pass":
            problems.append(f"report reads {report.get('verdict')}, {report.get('end')}")
        comparison = report.get("comparison", {})
        if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
            problems.append("points left uncompared")
        for design in report.get("designs", []):
            points = design.get("compare_points", {})
            for key in ("open", "broken", "one_sided"):
                if points.get(key):
                    problems.append(f"{points[key]} points {key.replace('_', ' ')} in the {design.get('role')}")
        assumed = " ".join(report.get("assumes", []))
        for line in job.splitlines():
            if line.startswith("constants:"):
                for item in line.split("{", 1)[1].rstrip("}").split(","):
                    name, value = (part.strip() for part in item.split(":"))
                    if f"{name}={value}" not in assumed:
                        problems.append(f"{name} not held at {value}")
    if problems and outcome == "complete":
        outcome = "failed"

    counted = report.get("counted", {})
    designs = report.get("designs", [])
    registers = counted.get("stores", ["?", "?"])
    dropped = counted.get("instances_dropped", ["?", "?"])
    inputs = [design.get("compare_points", {}).get("sequential_inputs", "?") for design in designs] or ["?", "?"]
    print(f"proof: {outcome}")
    print(f"exit status: {status_text or 'none'}")
    print(f"time: {report.get('resources', {}).get('wall_s', 0):.1f} s")
    print(f"outputs compared: {counted.get('outputs_compared', '?')}")
    print(f"black box pins compared: {counted.get('box_pins_compared', '?')}")
    print(f"registers and latches: {registers[0]} in the reference, {registers[-1]} in the netlist")
    print(f"sequential input pins compared: {inputs[-1]} in the netlist")
    print(f"instances dropped: {dropped[-1]} in the netlist")
    for assumption in report.get("assumes", []):
        print(f"assumed: {assumption}")
    for difference in report.get("comparison", {}).get("differences", [])[:8]:
        print(f"differs at: {difference.get('candidate')} after {difference.get('frames')} cycles")
    if report.get("why"):
        print(f"reason: {report['why']}")
    for problem in problems:
        print(f"problem: {problem}")
    sys.exit(0 if outcome == "complete" else 1)


if __name__ == "__main__":
    main()
