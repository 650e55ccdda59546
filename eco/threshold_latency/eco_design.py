"""Writes the design description of an ECO build: design.json with the RTL, and the bench where the ECO
patches it, taken from the ECO's patched copies."""

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--copies", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def patched(path):
    copy = os.path.join(args.copies, path)
    if not os.path.exists(copy):
        raise SystemExit(f"{copy} is missing: the ECO's copies are incomplete")
    return copy


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
