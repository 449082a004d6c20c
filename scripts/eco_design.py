#!/usr/bin/env python3
"""Writes the design description of a patched copy of the sources, with the
paths of its RTL, bench and model leading into the copy. The bench's data and
the documents stay those of the project."""
import json
import os
import sys

source = sys.argv[1]
with open(os.path.join(source, "design.json")) as handle:
    design = json.load(handle)


def inside(path):
    return os.path.join(source, path)


design["files"] = [inside(path) for path in design["files"]]
design["inc"] = [inside(path) for path in design["inc"] or []]
design["bench"]["files"] = [inside(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [inside("tb")] + [inside(path) for path in design["bench"].get("inc") or []]
design["model"] = inside(design["model"])
for path in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not os.path.isfile(path):
        sys.exit(f"eco_design: {path} is missing")
json.dump(design, sys.stdout, indent=2)
print()
