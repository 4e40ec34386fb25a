"""Write the simulator's file list of the design, the bench and the macro models from design.json.

The design description is the root's design.json, or the one given after
the root (a patched copy's), whose paths count from the root as well.
"""

import json
import pathlib
import sys

root = pathlib.Path(sys.argv[1])
description = pathlib.Path(sys.argv[2]) if len(sys.argv) > 2 else root / "design.json"
design = json.loads(description.read_text())
bench = design["bench"]
for folder in design.get("inc", []) + bench.get("inc", []):
    print(f"+incdir+{root / folder}")
for name in design["files"] + bench["files"]:
    print(root / name)
for model in sorted((root / "macros").glob("*.sv")):
    print(model)
