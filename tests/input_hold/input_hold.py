"""Hold and setup of the block's data inputs, with the port drivers that the
sign-off constraints assume and without them, in each mode at each corner.

Each table comes from input_hold.tcl. The check fails when an input misses
hold or setup in any table, and when a table is missing, unreadable or does
not hold the same inputs as the others.
"""

import argparse
import csv
import math
import sys


class TableError(Exception):
    pass


def read_table(path):
    rows = {}
    try:
        with open(path, newline="") as source:
            reader = csv.DictReader(source, delimiter="\t")
            if reader.fieldnames != ["port", "setup_ps", "hold_ps", "capture"]:
                raise TableError(f"{path}: unexpected columns {reader.fieldnames}")
            for row in reader:
                try:
                    setup, hold = (math.inf if row[key] == "INF" else float(row[key])
                                   for key in ("setup_ps", "hold_ps"))
                except (TypeError, ValueError):
                    raise TableError(f"{path}: unreadable row {row}")
                if not row["capture"]:
                    raise TableError(f"{path}: no capture column in {row}")
                rows[row["port"]] = (setup, hold, row["capture"])
    except OSError as error:
        raise TableError(f"{path}: {error}")
    if not rows:
        raise TableError(f"{path}: no inputs")
    return rows


def text(value):
    return "none" if not math.isfinite(value) else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", action="append", required=True, metavar="MODE:CORNER:DRIVERS=PATH",
                        help="one slack table; DRIVERS is assumed or none")
    parser.add_argument("--run", required=True, help="the layout that was read, named in the report")
    parser.add_argument("--near", type=float, default=5.0,
                        help="list inputs whose hold slack is under this many ps too (default 5)")
    parser.add_argument("--out", required=True, help="report, reStructuredText")
    args = parser.parse_args()

    tables = {}
    try:
        for item in args.table:
            key, _, path = item.partition("=")
            parts = tuple(key.split(":"))
            if len(parts) != 3 or parts[2] not in ("assumed", "none") or not path:
                raise TableError(f"--table {item}: want MODE:CORNER:DRIVERS=PATH")
            tables[parts] = read_table(path)
        # The clock ports differ between modes, so the inputs are compared
        # within each mode.
        ports = set()
        mode_ports = {}
        for key, rows in tables.items():
            if key[0] not in mode_ports:
                mode_ports[key[0]] = set(rows)
                ports |= set(rows)
            elif set(rows) != mode_ports[key[0]]:
                raise TableError(f"{':'.join(key)}: the inputs differ from the other tables' of its mode "
                                 f"({len(set(rows) ^ mode_ports[key[0]])} ports)")
    except TableError as error:
        print(f"input-hold: {error}", file=sys.stderr)
        return 1

    failures = []
    near = {}
    summary = []
    for key, rows in tables.items():
        mode, corner, drivers = key
        worst_hold = min(rows.items(), key=lambda item: item[1][1])
        worst_setup = min(rows.items(), key=lambda item: item[1][0])
        missed_hold = sorted((hold, port) for port, (_, hold, _) in rows.items() if hold < 0)
        missed_setup = sorted((setup, port) for port, (setup, _, _) in rows.items() if setup < 0)
        summary.append((mode, corner, drivers, worst_setup, worst_hold, len(missed_hold), len(missed_setup)))
        for hold, port in missed_hold:
            failures.append(f"{port} misses hold by {-hold:.1f} ps in mode {mode} at {corner} "
                            f"with drivers {drivers} (captured at {rows[port][2]})")
        for setup, port in missed_setup:
            failures.append(f"{port} misses setup by {-setup:.1f} ps in mode {mode} at {corner} "
                            f"with drivers {drivers}")
        for port, (_, hold, capture) in rows.items():
            if hold < args.near:
                near.setdefault(port, {})[key] = (hold, capture)

    lines = [
        "Input hold and setup",
        "====================",
        "",
        f"Layout: {args.run}. Inputs: {len(ports)} data inputs (the clock ports of each mode aside). Each mode at each corner",
        "is read with the sign-off constraints as they are (drivers assumed) and",
        "without their ``set_driving_cell`` line (drivers none). Slacks in ps.",
        "",
        ".. list-table:: Worst input slacks",
        "   :header-rows: 1",
        "",
        "   * - mode",
        "     - corner",
        "     - drivers",
        "     - worst setup",
        "     - worst hold",
        "     - hold misses",
        "     - setup misses",
    ]
    for mode, corner, drivers, setup, hold, hold_count, setup_count in summary:
        lines += [
            f"   * - {mode}",
            f"     - {corner}",
            f"     - {drivers}",
            f"     - {text(setup[1][0])} ({setup[0]})",
            f"     - {text(hold[1][1])} ({hold[0]})",
            f"     - {hold_count}",
            f"     - {setup_count}",
        ]
    lines += ["", f"Inputs with less than {args.near:g} ps of hold slack in any reading:", ""]
    if near:
        keys = list(tables)
        lines += [
            ".. list-table:: Inputs near or past a hold miss",
            "   :header-rows: 1",
            "",
            "   * - input",
            "     - capture register",
        ] + [f"     - {mode} {corner} {drivers}" for mode, corner, drivers in keys]
        for port in sorted(near, key=lambda name: min(value[0] for value in near[name].values())):
            capture = min(near[port].values())[1]
            lines += [f"   * - ``{port}``", f"     - ``{capture}``"]
            lines += [f"     - {text(tables[key][port][1]) if port in tables[key] else 'clock'}" for key in keys]
    else:
        lines.append("none.")
    lines += ["", "Failures:", ""]
    lines += [f"- {failure}" for failure in failures] if failures else ["none."]
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")

    for mode, corner, drivers, setup, hold, hold_count, setup_count in summary:
        print(f"input-hold: {mode} {corner} drivers {drivers}: worst hold {text(hold[1][1])} ps ({hold[0]}), "
              f"worst setup {text(setup[1][0])} ps ({setup[0]}), {hold_count} hold and {setup_count} setup misses")
    if failures:
        for failure in failures:
            print(f"input-hold: FAIL {failure}")
        print(f"input-hold: {len(failures)} misses; report in {args.out}")
        return 1
    print(f"input-hold: every input meets hold and setup in every reading; report in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
