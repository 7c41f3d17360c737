#!/usr/bin/env python3
import json
import sys

ROOT = sys.argv[1].rstrip("/")


def under_copy(path):
    return f"{ROOT}/{path}"


with open(f"{ROOT}/design.json") as source:
    design = json.load(source)

design["files"] = [under_copy(path) for path in design["files"]]
design["inc"] = [under_copy(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [under_copy(path) for path in bench["files"]]
bench["inc"] = [under_copy(path) for path in bench["inc"]]
bench["data"] = [under_copy(path) for path in bench["data"]]
bench["plusargs"] = [f"{args} +cases={ROOT}/tests/cases/" for args in bench["plusargs"]]
design["model"] = under_copy(design["model"])

json.dump(design, sys.stdout, indent=2)
print()
