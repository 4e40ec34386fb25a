#!/usr/bin/env python3
"""Patched copy of the released design for the lane-flag ECO.

Copies rtl/, model/ and tb/ into OUT, applies each patch there with
patch -p1, and writes OUT/design.json: the released design.json with every
file of the design, bench and model taken from the copy.
"""
import argparse
import json
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--root", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("patches", nargs="+")
args = parser.parse_args()

root = os.path.abspath(args.root)
out = os.path.abspath(args.out)
if os.path.exists(out):
    shutil.rmtree(out)
os.makedirs(out)

# Copy and patch
for folder in ("rtl", "model", "tb"):
    shutil.copytree(os.path.join(root, folder), os.path.join(out, folder))
for patch in args.patches:
    with open(patch) as stream:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-s"], cwd=out, stdin=stream)
    if result.returncode != 0:
        sys.exit(f"make_source: {patch} does not apply to the released design")

# Design description, paths from the project's root
with open(os.path.join(root, "design.json")) as stream:
    design = json.load(stream)
prefix = os.path.relpath(out, root)


def moved(path):
    if path.split("/")[0] in ("rtl", "model", "tb"):
        return os.path.join(prefix, path)
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(os.path.join(out, "design.json"), "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"make_source: {len(args.patches)} patches applied in {out}")
