#!/usr/bin/env python3
# ============================================================================
# rtl_files.py : source files below one top module
# ============================================================================

import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PACKAGE = re.compile(r"^\s*package\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", re.M)
COMMENT = re.compile(r"//.*?$|/\*.*?\*/", re.M | re.S)


def main():
    top = sys.argv[1]
    folder = Path(sys.argv[2])

    modules = {}
    packages = []
    texts = {}
    for path in sorted(folder.glob("*.sv")):
        text = COMMENT.sub("", path.read_text())
        texts[path] = text
        for name in MODULE.findall(text):
            modules[name] = path
        if PACKAGE.search(text):
            packages.append(path)

    # Modules reached from the top, in the order found
    used = []
    pending = [top]
    while pending:
        name = pending.pop(0)
        path = modules.get(name)
        if path is None or path in used:
            continue
        used.append(path)
        for word in INSTANCE.findall(texts[path]):
            if word in modules and modules[word] not in used:
                pending.append(word)

    if top not in modules:
        sys.exit(f"rtl_files: no module {top} in {folder}")
    print(" ".join(str(path) for path in packages + sorted(used)))


if __name__ == "__main__":
    main()
