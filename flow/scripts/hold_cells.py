#!/usr/bin/env python3
"""Hold cells of a layout by the endpoints that they delay and by the flow step that added them."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

HOLD_CELL = re.compile(r"hold\d+$")
SEQUENTIAL = re.compile(r"^(SDFH|DFF|DHL|DLL|ICG)")

CLASSES = [
    "ingress registers, data input",
    "register file inputs",
    "scan inputs of flops",
    "lane registers, data input",
    "other registers",
    "ports and logic",
]


class DefError(Exception):
    pass


# Components and net connections of a DEF file
def read_def(path):
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            if text.startswith("- "):
                statement = [text]
            elif statement:
                statement.append(text)
            if statement and text.endswith(";"):
                whole = " ".join(statement)
                statement = []
                if section == "components":
                    fields = whole.split()
                    masters[fields[1]] = fields[2]
                else:
                    name = whole.split()[1]
                    head = whole.split(" + ")[0]
                    nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if not masters or not nets:
        raise DefError(f"{path}: no components or no nets read")
    return masters, nets


def hold_cells(masters):
    return {name for name in masters if HOLD_CELL.match(name)}


def endpoint_class(instance, pin, masters):
    master = masters.get(instance, "")
    if instance == "PIN" or not SEQUENTIAL.match(master) and not master.startswith("fakeregfile"):
        return "ports and logic"
    if master.startswith("fakeregfile"):
        return "register file inputs"
    if pin == "SI":
        return "scan inputs of flops"
    if instance.startswith("u_ingress"):
        return "ingress registers, data input"
    if instance.startswith("g_lane"):
        return "lane registers, data input"
    return "other registers"


# Each hold cell is counted once, at the class of the first endpoint that
# its chain of hold cells reaches
def classify(masters, nets):
    holds = hold_cells(masters)
    loads = defaultdict(list)
    output_net = {}
    for name, pins in nets.items():
        for instance, pin in pins:
            if instance in holds and pin == "Y":
                output_net[instance] = name
        for instance, pin in pins:
            loads[name].append((instance, pin))

    result = {}
    reached = {}
    for cell in holds:
        seen = {cell}
        frontier = [cell]
        found = None
        ends = []
        while frontier:
            following = []
            for current in frontier:
                for instance, pin in loads.get(output_net.get(current, ""), []):
                    if instance == current:
                        continue
                    if instance in holds:
                        if instance not in seen:
                            seen.add(instance)
                            following.append(instance)
                    else:
                        ends.append(f"{instance}/{pin}".replace("\\", ""))
                        if found is None:
                            found = endpoint_class(instance, pin, masters)
            frontier = following if found is None else []
        if found is None:
            raise DefError(f"hold cell {cell} reaches no endpoint")
        result[cell] = found
        reached[cell] = ends
    return result, reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final", type=Path, help="the final layout's DEF")
    parser.add_argument("--step", action="append", default=[], metavar="NAME=DEF",
                        help="a flow step and the DEF written after it, in flow order")
    parser.add_argument("--out", type=Path, help="table to write (reStructuredText)")
    parser.add_argument("--endpoints", type=Path, help="list to write: each hold cell's step and the pins it reaches")
    args = parser.parse_args()

    try:
        masters, nets = read_def(args.final)
        classes, reached = classify(masters, nets)
        steps = {}
        earlier = set()
        for item in args.step:
            name, _, path = item.partition("=")
            if not path:
                raise DefError(f"--step {item}: give NAME=DEF")
            step_masters, _ = read_def(path)
            present = hold_cells(step_masters)
            for cell in present - earlier:
                steps.setdefault(cell, name)
            earlier |= present
    except (OSError, DefError) as error:
        print(f"hold_cells: {error}", file=sys.stderr)
        return 1

    step_names = [item.partition("=")[0] for item in args.step]
    if step_names:
        step_names.append("after")
    by_class = Counter(classes.values())
    by_step = Counter(steps.get(cell, "after") for cell in classes)
    by_master = Counter(masters[cell] for cell in classes)
    logic = sum(1 for name, master in masters.items()
                if not re.match(r"(TAPCELL|FILLER|DECAP)", master) and not master.startswith("fakeregfile"))

    lines = [f"Hold cells of {args.final}: {len(classes)} of {logic} logic cells", ""]
    lines += [".. list-table:: Hold cells by the endpoint they serve", "   :header-rows: 1", "",
              "   * - Endpoint", "     - Cells"]
    for name in CLASSES:
        lines += [f"   * - {name}", f"     - {by_class.get(name, 0)}"]
    lines += ["   * - total", f"     - {len(classes)}", ""]
    if step_names:
        lines += [".. list-table:: Hold cells by the step that added them", "   :header-rows: 1", "",
                  "   * - Step", "     - Cells"]
        for name in step_names:
            if name != "after" or by_step.get(name):
                lines += [f"   * - {name}", f"     - {by_step.get(name, 0)}"]
        lines.append("")
    lines += [".. list-table:: Hold cells by master", "   :header-rows: 1", "",
              "   * - Master", "     - Cells"]
    for master, count in sorted(by_master.items()):
        lines += [f"   * - {master}", f"     - {count}"]
    text = "\n".join(lines) + "\n"
    if args.endpoints:
        with open(args.endpoints, "w") as handle:
            for cell in sorted(classes):
                for pin in reached[cell]:
                    handle.write(f"{cell}\t{steps.get(cell, 'after')}\t{classes[cell]}\t{pin}\n")
    print(text, end="")
    if args.out:
        args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
