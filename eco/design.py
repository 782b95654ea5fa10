#!/usr/bin/env python3
# ============================================================================
# design.py : design description of the patched copies
# ============================================================================

import json
import sys
from pathlib import Path


def main():
    source, rtl, tb, out = sys.argv[1:5]
    design = json.loads(Path(source).read_text())

    def moved(path, folder):
        name = Path(path).name
        copy = Path(folder) / name
        if not copy.is_file():
            sys.exit(f"design: no patched copy of {path} in {folder}")
        return str(copy)

    design["files"] = [moved(path, rtl) if path.startswith("rtl/") else path for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, tb) if path.startswith("tb/") else path for path in bench["files"]]
    if design["model"].startswith("tb/"):
        design["model"] = moved(design["model"], tb)

    # The lost-denial cases run on their own
    if "+test=lost" not in bench["plusargs"]:
        bench["plusargs"].append("+test=lost")

    Path(out).write_text(json.dumps(design, indent=1) + "\n")


if __name__ == "__main__":
    main()
