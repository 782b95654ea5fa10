#!/usr/bin/env python3
# ============================================================================
# excerpt.py : short excerpt of a sign-off report
# ============================================================================
"""Write the excerpt of one sign-off run that runs/excerpts keeps.

Usage: excerpt.py REPORT_JSON RUN BUILD COMMIT OUT
"""

import json
import sys


def main(argv):
    if len(argv) != 6:
        sys.exit(__doc__.strip())
    path, run, build, commit, out = argv[1:]
    with open(path) as handle:
        report = json.load(handle)

    for key in ("name", "verdict", "release", "checks", "figures", "not_run"):
        if key not in report:
            sys.exit(f"excerpt: {path} has no '{key}'")

    flags = "--release" if report["release"] else "without --release"
    lines = [
        f"Excerpt of the sign-off run on {report['name']} in {run} "
        f"(build {build}, commit {commit}, {flags}), written by runs/excerpt.py:",
        "every check's verdict with its item count, the failed items, the goals, the figures "
        "and the verdict, from report.json.",
        "",
    ]

    for name, check in report["checks"].items():
        status = check["status"]
        items = check["items"]
        if status == "n/a":
            reason = check["notes"][0] if check["notes"] else "nothing to judge"
            lines.append(f"N/A   {name:<12} {reason}")
            continue
        passed = sum(1 for item in items if item["status"] == "pass")
        lines.append(f"{status.upper():<5} {name:<12} {passed} of {len(items)} items passed")
        for item in items:
            if item["status"] != "pass" or name == "goals":
                lines.append(f"        {item['status']} {item['name']}: {item['text']}")

    figures = " ".join(f"{key}={value:.6g}" if isinstance(value, float) else f"{key}={value}"
                       for key, value in sorted(report["figures"].items()))
    lines.append(f"figures: {figures}")
    if report["not_run"]:
        lines.append(f"not run: {', '.join(report['not_run'])}")
    lines.append(f"verdict: {report['verdict']}")

    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv)
