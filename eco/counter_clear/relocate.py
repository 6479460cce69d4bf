#!/usr/bin/env python3
# ==============================================================================
# relocate.py : point a copied design.json at its own folder
# ==============================================================================

import json
import sys

path, folder = sys.argv[1], sys.argv[2].rstrip("/")
with open(path) as stream:
    design = json.load(stream)


def moved(name):
    return f"{folder}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["model"] = moved(design["model"])

with open(path, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
