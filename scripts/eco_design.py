#!/usr/bin/env python3
# ============================================================================
# eco_design.py
# Design file of a patched ECO copy, paths from the root
# ============================================================================
"""Rewrite the design file of an ECO copy so that sign-off reads the copy.

eco_design.py COPY writes COPY/design.json in place: the RTL files, the
bench files, its data folders and the model are taken from COPY, the rest
(specification, flow settings) stays the project's.
"""

import json
import os
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_design.py COPY")
    copy = sys.argv[1].rstrip("/")
    path = os.path.join(copy, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    def moved(name):
        target = os.path.join(copy, name)
        if not os.path.exists(target):
            sys.exit(f"eco_design: {target} is missing from the copy")
        return target

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["data"] = [moved(name) for name in bench["data"]]

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {path} reads {len(design['files'])} RTL files from {copy}")


if __name__ == "__main__":
    main()
