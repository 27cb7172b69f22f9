#!/usr/bin/env python3
"""Print the design description of the ECO's patched copy.

Usage: eco_design.py COPY

COPY holds design.json, rtl/, tb/ and tests/ as the patches in eco/ left
them. Every source path of its design.json is moved into COPY, so that the
synthesis, the bench and sign-off read the patched files.
"""
import json
import os
import sys

copy = sys.argv[1]
with open(os.path.join(copy, "design.json")) as handle:
    design = json.load(handle)


def moved(paths):
    return [os.path.join(copy, path) for path in paths]


for path in design["files"] + design["bench"]["files"]:
    if not os.path.isfile(os.path.join(copy, path)):
        sys.exit(f"eco_design.py: {path} is not in {copy}")

design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["inc"] = moved(design["bench"]["inc"])
design["bench"]["data"] = moved(design["bench"]["data"])
json.dump(design, sys.stdout, indent=2)
print()
