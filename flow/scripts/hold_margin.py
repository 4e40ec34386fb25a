#!/usr/bin/env python3
"""Hold slack of the flow's repair steps against sign-off's, endpoint by endpoint, per corner."""

import argparse
import statistics
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF", "shift_slow": "SS", "shift_fast": "FF"}


class DataError(Exception):
    pass


# Flow slack (ps) by mode, corner and pin, from endpoint_slack.tcl
def read_flow(path):
    slacks = defaultdict(dict)
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("database\t"):
        raise DataError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in CORNERS:
            raise DataError(f"{path}:{number}: unreadable line")
        mode, scene, pin, slack = fields
        key = (mode, CORNERS[scene])
        slacks[key][pin] = min(float(slack), slacks[key].get(pin, float("inf")))
    if not slacks:
        raise DataError(f"{path}: no endpoint")
    return slacks


# Sign-off's hold slack (ps) by mode, corner and pin, from its timing facts
def read_signoff(folder):
    slacks = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            path = folder / mode / corner / "sta.tsv"
            table = {}
            with open(path) as handle:
                for line in handle:
                    if not line.startswith(("slack\tmin\thold\t", "slack\tmin\toutput hold\t")):
                        continue
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) < 6:
                        raise DataError(f"{path}: unreadable slack line")
                    pin = fields[5]
                    table[pin] = min(float(fields[4]) * 1000.0, table.get(pin, float("inf")))
            if not table:
                raise DataError(f"{path}: no hold slack")
            slacks[(mode, corner)] = table
    return slacks


# Pins that hold cells of each step reach
def read_changed(path):
    changed = defaultdict(set)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            raise DataError(f"{path}:{number}: unreadable line")
        changed[fields[1]].add(fields[3])
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=TSV",
                        help="a repair step and its endpoint slacks, in flow order")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's timing folder")
    parser.add_argument("--hold-cells", type=Path, required=True, help="hold_cells.py --endpoints list")
    parser.add_argument("--window", type=float, default=30.0,
                        help="compare endpoints whose flow slack is under this (ps)")
    parser.add_argument("--out", type=Path, help="table to write (reStructuredText)")
    args = parser.parse_args()

    try:
        signoff = read_signoff(args.signoff)
        changed = read_changed(args.hold_cells)
        stages = []
        for item in args.stage:
            name, _, path = item.partition("=")
            if not path:
                raise DataError(f"--stage {item}: give NAME=TSV")
            stages.append((name, read_flow(Path(path))))
    except (OSError, ValueError, DataError) as error:
        print(f"hold_margin: {error}", file=sys.stderr)
        return 1

    lines = [".. list-table:: Flow hold slack less sign-off's at the same endpoints (ps), "
             f"endpoints under {args.window:g} ps in the flow",
             "   :header-rows: 1", "",
             "   * - Step", "     - Mode, corner", "     - Endpoints", "     - Worst", "     - 99%",
             "     - Median", "     - Least", "     - Sign-off's least there"]
    names = [name for name, _ in stages]
    for index, (name, flow) in enumerate(stages):
        later = set()
        for step in names[index + 1:]:
            later |= changed.get(step, set())
        for key in sorted(flow):
            if key not in signoff:
                continue
            differences = []
            least = float("inf")
            for pin, slack in flow[key].items():
                if slack >= args.window or pin in later:
                    continue
                if pin not in signoff[key]:
                    raise_text = f"hold_margin: sign-off times no hold at {pin} ({key[0]}, {key[1]})"
                    print(raise_text, file=sys.stderr)
                    return 1
                differences.append(slack - signoff[key][pin])
                least = min(least, signoff[key][pin])
            if not differences:
                lines += [f"   * - {name}", f"     - {key[0]}, {key[1]}", "     - 0", "     -", "     -",
                          "     -", "     -", "     -"]
                continue
            differences.sort()
            high = differences[min(len(differences) - 1, int(0.99 * len(differences)))]
            lines += [f"   * - {name}", f"     - {key[0]}, {key[1]}", f"     - {len(differences)}",
                      f"     - {differences[-1]:+.1f}", f"     - {high:+.1f}",
                      f"     - {statistics.median(differences):+.1f}", f"     - {differences[0]:+.1f}",
                      f"     - {least:+.1f}"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
