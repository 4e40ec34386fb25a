#!/usr/bin/env python3
"""Clock insertion and skew table from the clock report's sessions, checked against the caps."""

import argparse
import statistics
import subprocess
import sys
from pathlib import Path

CORNER_NAMES = {"slow": "SS", "fast": "FF"}


class ReportError(Exception):
    pass


def read_session(path):
    session = {"sinks": {}, "limits": {}, "pairs": {}, "crossings": {}, "unclocked": [], "tied": []}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("session\t"):
        raise ReportError(f"{path}: no session line")
    if lines[-1] != "end":
        raise ReportError(f"{path}: cut short, no end line")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "session" and len(fields) == 5:
            session["mode"], session["corner"], session["database"], session["parasitics"] = fields[1:]
        elif kind == "limit" and len(fields) == 4:
            insertion = None if fields[2] == "none" else float(fields[2])
            session["limits"][fields[1]] = (insertion, float(fields[3]))
        elif kind == "sink" and len(fields) == 5:
            clock, sink_kind, pin, value = fields[1:]
            session["sinks"].setdefault(clock, {})[pin] = (sink_kind, float(value))
        elif kind == "unclocked" and len(fields) == 3:
            session["unclocked"].append(fields[2])
        elif kind == "tied" and len(fields) == 3:
            session["tied"].append(fields[2])
        elif kind == "path" and len(fields) == 5:
            session["pairs"].setdefault((fields[1], fields[2]), []).append((fields[3], fields[4]))
        elif kind == "crossing" and len(fields) == 6:
            session["crossings"][(fields[1], fields[2])] = tuple(int(value) for value in fields[3:])
        else:
            raise ReportError(f"{path}:{number}: unread line: {line}")
    if session["corner"] not in CORNER_NAMES:
        raise ReportError(f"{path}: unknown corner {session['corner']}")
    return session


def spread(values):
    return min(values), statistics.fmean(values), max(values)


def domain_rows(session, misses):
    rows = []
    corner = CORNER_NAMES[session["corner"]]
    for clock, (insertion_limit, skew_limit) in session["limits"].items():
        sinks = session["sinks"].get(clock, {})
        if not sinks:
            raise ReportError(f"{clock} reaches no sink in mode {session['mode']} at {corner}")
        low, mean, high = spread([value for _, value in sinks.values()])
        registers = [value for kind, value in sinks.values() if kind == "register"]
        macros = [value for kind, value in sinks.values() if kind == "macro"]
        skew = high - low
        result = []
        if insertion_limit is not None and high > insertion_limit:
            result.append(f"insertion {high - insertion_limit:.1f} over")
            misses.append(f"{clock} insertion {high:.1f} ps at {corner}, cap {insertion_limit:g}")
        if skew > skew_limit:
            result.append(f"skew {skew - skew_limit:.1f} over")
            misses.append(f"{clock} skew {skew:.1f} ps at {corner}, cap {skew_limit:g}")
        rows.append({
            "clock": clock, "mode": session["mode"], "corner": corner,
            "sinks": len(sinks), "macros": macros, "registers": registers,
            "low": low, "mean": mean, "high": high, "skew": skew,
            "insertion_limit": insertion_limit, "skew_limit": skew_limit,
            "result": ", ".join(result) or "met",
        })
    return rows


def crossing_rows(session, misses):
    rows = []
    corner = CORNER_NAMES[session["corner"]]
    for (launch_clock, capture_clock), (paths, pairs, ports) in session["crossings"].items():
        if not paths:
            continue
        skew_limit = min(session["limits"][launch_clock][1], session["limits"][capture_clock][1])
        ends = session["pairs"].get((launch_clock, capture_clock), [])
        if len(ends) != pairs:
            raise ReportError(f"{launch_clock} to {capture_clock} at {corner}: {len(ends)} pairs read, {pairs} written")
        row = {
            "launch_clock": launch_clock, "capture_clock": capture_clock, "corner": corner,
            "paths": paths, "pairs": pairs, "ports": ports, "skew_limit": skew_limit,
        }
        if ends:
            worst = None
            for launch, capture in ends:
                difference = (session["sinks"][capture_clock][capture][1]
                              - session["sinks"][launch_clock][launch][1])
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, launch, capture)
            row["worst"], row["launch"], row["capture"] = worst
            if abs(worst[0]) > skew_limit:
                row["result"] = f"{abs(worst[0]) - skew_limit:.1f} over"
                misses.append(f"{launch_clock} to {capture_clock} difference {worst[0]:+.1f} ps at {corner}, "
                              f"cap {skew_limit:g}")
            else:
                row["result"] = "met"
        rows.append(row)
    return rows


def git_commit(root, output):
    head = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"],
                          capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True, check=True).stdout.splitlines()
    changed = [line for line in status if not Path(root, line[3:]).resolve() == output.resolve()]
    return head + (" with uncommitted changes" if changed else "")


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip())
    return lines + [""]


def limit_text(value):
    return "none" if value is None else f"{value:g}"


def write_table(path, sessions, domains, macros_apart, crossings, run, commit, root):
    first = sessions[0]
    database = Path(first["database"])
    if database.is_relative_to(root):
        database = database.relative_to(root)
    lines = [
        ".. Generated by flow/scripts/clock_table.py (make clock-table) from the sessions of",
        f"   flow/scripts/clock_report.tcl, on {run}, at commit {commit}. Do not edit.",
        "",
        f"These figures come from the database ``{database}`` of {run}, with parasitics {first['parasitics']}, "
        f"in one session for each mode and corner. The table was generated at commit {commit}.",
        "",
    ]
    header = ["Clock", "Mode", "Corner", "Sinks (macro pins)", "Min", "Mean", "Max", "Skew",
              "Insertion cap", "Skew cap", "Result"]
    lines += list_table("Insertion from the clock pin to every sink (ps)", header, [
        [row["clock"], row["mode"], row["corner"], f"{row['sinks']} ({len(row['macros'])})",
         f"{row['low']:.1f}", f"{row['mean']:.1f}", f"{row['high']:.1f}", f"{row['skew']:.1f}",
         limit_text(row["insertion_limit"]), limit_text(row["skew_limit"]), row["result"]]
        for row in domains])
    header = ["Clock", "Mode", "Corner", "Macro pins", "Min", "Mean", "Max", "Registers' mean",
              "Offset of the mean"]
    lines += list_table("Macro clock pins apart (ps)", header, [
        [row["clock"], row["mode"], row["corner"], len(row["macros"]), *[f"{value:.1f}" for value in
         spread(row["macros"])], f"{statistics.fmean(row['registers']):.1f}",
         f"{statistics.fmean(row['macros']) - statistics.fmean(row['registers']):+.1f}"]
        for row in macros_apart])
    header = ["Crossing", "Corner", "Register pairs", "Worst difference", "Launching end", "Capturing end",
              "Cap", "Result"]
    lines += list_table("Insertion at the capturing end less that at the launching end (ps)", header, [
        [f"{row['launch_clock']} to {row['capture_clock']}", row["corner"], row["pairs"],
         f"{row['worst']:+.1f}", f"``{row['launch']}``", f"``{row['capture']}``", limit_text(row["skew_limit"]),
         row["result"]]
        for row in crossings if row["pairs"]])
    tied = sorted({len(session["tied"]) for session in sessions})
    if tied != [0]:
        lines += [f"Register clock pins tied low, the spare flops', are no sinks: "
                  f"{' or '.join(str(count) for count in tied)} in each mode and corner.", ""]
    ported = [row for row in crossings if row["ports"]]
    if ported:
        counts = ", ".join(f"{row['ports']} from {row['launch_clock']} to {row['capture_clock']} at {row['corner']}"
                           for row in ported)
        lines += [f"Paths with a port at one end have no second clock pin and are left out of the crossings: "
                  f"{counts}.", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+", help="data files of the clock report, one a mode and corner")
    parser.add_argument("--out", required=True, help="table to write (reStructuredText)")
    parser.add_argument("--run", required=True, help="run that built the layout, for the table's header")
    parser.add_argument("--root", default=Path(__file__).resolve().parents[2], help="project checkout")
    arguments = parser.parse_args()

    misses = []
    try:
        sessions = [read_session(path) for path in arguments.sessions]
        domains, macros_apart, crossings = [], [], []
        for session in sessions:
            for name in session["unclocked"]:
                misses.append(f"{name} has no clock in mode {session['mode']}")
            rows = domain_rows(session, misses)
            domains += rows
            macros_apart += [row for row in rows if row["macros"] and row["registers"]]
            crossings += crossing_rows(session, misses)
    except (OSError, ReportError, KeyError, ValueError) as error:
        print(f"clock_table: {error}", file=sys.stderr)
        return 1

    order = {"func": 0, "shift": 1}
    domains.sort(key=lambda row: (order.get(row["mode"], 2), row["clock"] != "clk_fast", row["clock"], row["corner"] == "FF"))
    macros_apart.sort(key=lambda row: (order.get(row["mode"], 2), row["clock"], row["corner"] == "FF"))
    crossings.sort(key=lambda row: (row["launch_clock"] != "clk_fast", row["launch_clock"], row["capture_clock"],
                                    row["corner"] == "FF"))
    output = Path(arguments.out)
    write_table(output, sessions, domains, macros_apart, crossings, arguments.run,
                git_commit(arguments.root, output), Path(arguments.root))

    print(f"{'clock':10} {'mode':6} {'corner':6} {'sinks':>6} {'macros':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6}")
    for row in domains:
        print(f"{row['clock']:10} {row['mode']:6} {row['corner']:6} {row['sinks']:6d} {len(row['macros']):6d} "
              f"{row['low']:7.1f} {row['mean']:7.1f} {row['high']:7.1f} {row['skew']:6.1f}  {row['result']}")
    for row in crossings:
        if row["pairs"]:
            print(f"{row['launch_clock']} to {row['capture_clock']} at {row['corner']}: {row['pairs']} pairs, "
                  f"worst {row['worst']:+.1f} ps, {row['launch']} to {row['capture']}  {row['result']}")
    print(f"clock_table: written to {output}")
    if misses:
        for miss in misses:
            print(f"clock_table: missed: {miss}")
        print(f"clock_table: {len(misses)} clock caps missed")
        return 1
    print("clock_table: every clock cap met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
