"""Write the simulator's file list of the design, the bench and the macro models from design.json."""

import json
import pathlib
import sys

root = pathlib.Path(sys.argv[1])
design = json.loads((root / "design.json").read_text())
bench = design["bench"]
for folder in design.get("inc", []) + bench.get("inc", []):
    print(f"+incdir+{root / folder}")
for name in design["files"] + bench["files"]:
    print(root / name)
for model in sorted((root / "macros").glob("*.sv")):
    print(model)
