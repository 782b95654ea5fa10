#!/usr/bin/env python3
# ============================================================================
# grade.py : design files of the 1.2 GHz grade
# ============================================================================
"""Writes designs/rif_port_1200.json and designs/wagga_rif_1200.json from the
1 GHz design files, with the core clock's period and target at 0.832 ns.
Nothing else differs, so the testbench runs at the grade's period."""

import json
import sys
from pathlib import Path

GRADES = {"1200": 0.832}
SOURCES = {"rif_port": Path("designs/rif_port.json"), "wagga_rif": Path("design.json")}


def graded(source, period):
    design = json.loads(source.read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"grade: {source} has {len(clocks)} core_clk entries")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    return json.dumps(design, indent=1) + "\n"


def main():
    check = "--check" in sys.argv[1:]
    stale = []
    for grade, period in GRADES.items():
        for level, source in SOURCES.items():
            target = Path(f"designs/{level}_{grade}.json")
            text = graded(source, period)
            if check:
                if not target.is_file() or target.read_text() != text:
                    stale.append(str(target))
            else:
                target.write_text(text)
                print(f"grade: wrote {target}")
    if stale:
        sys.exit("grade: out of date, run designs/grade.py: " + " ".join(stale))


if __name__ == "__main__":
    main()
