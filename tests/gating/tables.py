#!/usr/bin/env python3
"""Tables of the gating analysis from the counts, the sign-off power and the timing."""

import argparse
import collections
import csv
import gzip
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from groups import GROUPS, PORTS  # noqa: E402

PERIOD_PS = 643.0
FREQUENCY = 1e12 / PERIOD_PS
VOLTAGE = 0.7
SETUP_UNCERTAINTY_PS = 20.0
# One logic gate and its wire between an enable register and a clock gate, at SS
LEVEL_PS = 30.0
# A register group's gate stands above the leaf buffer that it drives, so its
# clock comes this much before the flops' own
GATE_LEAD_PS = 70.0
MIN_WIDTH = 16
FLOP = re.compile(r"^(SDF|DFF|DLL|DHL)")


class Run:
    """Counts of one workload run: the whole run, and the steady window from
    the first tap commit to the end."""

    def __init__(self, path):
        self.counts = collections.defaultdict(dict)
        for line in pathlib.Path(path).read_text().splitlines():
            mark, kind, name, high, changed, enabled = line.split("\t")
            self.counts[mark][(kind, name)] = (int(high), int(changed), int(enabled))
        for mark in ("commit", "end"):
            if mark not in self.counts:
                sys.exit(f"{path}: no '{mark}' counts")

    def total(self, key, column, window):
        end = self.counts["end"][key][column]
        return end if window == "run" else end - self.counts["commit"][key][column]

    def edges(self, clock, window):
        return self.total(("clock", clock), 0, window)

    def rate(self, keys, column, clock, window):
        return sum(self.total(key, column, window) for key in keys) / (self.edges(clock, window) * len(keys))


def liberty_caps(paths):
    """{(cell, pin): capacitance in fF} from Liberty files."""
    caps = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*capacitance\s*:\s*([\d.eE+-]+)", line)
                if found and cell and pin and (cell, pin) not in caps:
                    caps[(cell, pin)] = float(found.group(1))
    return caps


def macro_edge_energy(path):
    """Energy of one rclk edge in pJ (the Liberty's energy unit is 1 pF x 1 V^2)."""
    text = path.read_text()
    block = text[text.index("pin(rclk)"):]
    return float(re.search(r"rise_power.*?values\s*\(\"([\d.]+)", block, re.S).group(1))


def read_tsv(path):
    with open(path) as table:
        return list(csv.DictReader(table, delimiter="\t"))


def clock_shares(rows, power, caps):
    """Clock-tree power in uW given to each sink pin by pin capacitance, from
    every level above it, and from the buffer that drives it alone."""
    # A cell reached on two of its inputs (the root mux) is one node of the tree
    children = collections.defaultdict(list)
    placed = set()
    for row in rows:
        if row["kind"] == "node":
            if row["child"] in placed:
                continue
            placed.add(row["child"])
        children[row["parent"]].append(row)

    def pin_cap(row):
        if row["cell"].startswith("fakeregfile"):
            return caps[("fakeregfile_128x64", "rclk")]
        return caps.get((row["cell"], row["pin"]), 0.5)

    load = {}

    def downstream(node):
        if node not in load:
            load[node] = sum(downstream(row["child"]) if row["kind"] == "node" else pin_cap(row)
                             for row in children[node])
        return load[node]

    downstream("clk_fast")
    full = collections.defaultdict(float)
    leaf = collections.defaultdict(float)

    def share(node, inherited):
        own = power.get(node, 0.0)
        weights = [load[row["child"]] if row["kind"] == "node" else pin_cap(row) for row in children[node]]
        total = sum(weights) or 1.0
        for row, weight in zip(children[node], weights):
            part = weight / total
            if row["kind"] == "node":
                share(row["child"], (own + inherited) * part)
            else:
                full[(row["child"], row["pin"])] += (own + inherited) * part
                leaf[(row["child"], row["pin"])] += own * part

    share("clk_fast", 0.0)
    return full, leaf


def signoff_slacks(path):
    slacks = {}
    if path:
        for line in pathlib.Path(path).read_text().splitlines():
            fields = line.split("\t")
            if fields[:3] == ["slack", "max", "setup"]:
                slacks.setdefault(fields[5], float(fields[4]) * 1000)
    return slacks


def netlist_name(scope, path):
    """RTL scope and path to the netlist's name, which keeps the dot after a
    generate block and joins the rest with '/'."""
    return re.sub(r"(?<!\])\.", "/", f"{scope}.{path}")


def shown(expression):
    text = expression.replace("{i}", "i").replace("{k}", "k").replace("probe_div4_late", "div4_tick a cycle late")
    return text.replace("|", "\\|")


def fmt(value, digits=2):
    return "-" if value is None else f"{value:.{digits}f}"


def table(head, rows):
    lines = ["| " + " | ".join(head) + " |", "|" + "|".join("---" for _ in head) + "|"]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=pathlib.Path, required=True, help="folder of the gating run")
    parser.add_argument("--power", type=pathlib.Path, required=True, help="sign-off instances.tsv of the workload")
    parser.add_argument("--signoff-sta", type=pathlib.Path, help="sign-off sta.tsv of mode func at SS")
    parser.add_argument("--liberty", type=pathlib.Path, nargs="+", required=True,
                        help="TT Liberty of the flops and one register-file macro")
    parser.add_argument("--total-mw", type=float, required=True, help="sign-off power of the workload")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    runs = {seed: Run(args.dir / f"counts_seed{seed}.tsv") for seed in (1, 2)}
    caps = liberty_caps(args.liberty)
    edge_pj = macro_edge_energy(next(path for path in args.liberty if path.name.startswith("fakeregfile")))
    pin_mw = 2 * edge_pj * 1e-12 * FREQUENCY * 1e3
    power = {}
    cells = {}
    for row in read_tsv(args.power):
        power[row["instance"]] = float(row["total_w"]) * 1e6
        cells[row["instance"]] = row["cell"]
    full, leaf = clock_shares(read_tsv(args.dir / "clock_tree.tsv"), power, caps)
    typical = {row["figure"]: float(row["value"]) for row in read_tsv(args.dir / "cells_typical/gate_cells.tsv")}
    slow = {row["figure"]: float(row["value"]) for row in read_tsv(args.dir / "cells_slow/gate_cells.tsv")}
    stages = read_tsv(args.dir / "timing/tap_stages.tsv")
    enables = {row["pin"]: row for row in read_tsv(args.dir / "timing/macro_enables.tsv")}
    registers = {row["register"]: row for row in read_tsv(args.dir / "timing/registers.tsv")}
    signoff = signoff_slacks(args.signoff_sta)

    gate_closed = typical["u_gate1 closed internal"]
    gate_open = typical["u_gate1 open internal"]
    gate_pin = typical["ICGx1_ASAP7_75t_R CLK capacitance"] * 1e-15 * VOLTAGE ** 2 * FREQUENCY * 1e6
    buffer_open = typical["u_buffer2 open internal"]
    flop_clock = typical["u_flop closed internal"]
    enable_setup = slow["ICGx1 enable setup"]

    def gate_cost(rate, scale=1.0):
        return scale * (gate_closed * (1 - rate) + gate_open * rate + gate_pin)

    all_flops = [name for name, cell in cells.items() if FLOP.match(cell)]
    out = ["<!-- Generated by tests/gating/tables.py from a gating run; do not edit. -->", ""]

    # Cells
    out += ["## Cells", ""]
    out.append(table(["Figure", "Value"], [
        ["register-file clock pin, energy of one edge (Liberty, TT)", f"{edge_pj:.3f} pJ"],
        ["register-file clock pin at clk_fast, both edges", f"{pin_mw:.3f} mW"],
        ["ICGx1 closed, internal (TT, 50 ps clock slew)",
         f"{gate_closed:.3f} uW, {gate_closed * 1e-6 / FREQUENCY / 2 * 1e15:.3f} fJ an edge"],
        ["ICGx1 open, internal", f"{gate_open:.3f} uW, {gate_open * 1e-6 / FREQUENCY / 2 * 1e15:.3f} fJ an edge"],
        ["ICGx1 clock pin on the tree", f"{typical['ICGx1_ASAP7_75t_R CLK capacitance']:.2f} fF, {gate_pin:.3f} uW"],
        ["BUFx6f_L behind the gate, open, internal", f"{buffer_open:.3f} uW"],
        ["SDFHx1 clock pin alone", f"{flop_clock:.3f} uW"],
        ["ICGx1 enable setup (SS)", f"{enable_setup:.1f} ps"],
        ["ICGx1 into one register-file clock pin and 5 fF (SS)",
         f"{slow['ICGx1 to a macro clock pin, delay']:.1f} ps, slew {slow['ICGx1 to a macro clock pin, slew']:.1f} ps"],
        ["ICGx1 and BUFx6f_L into the same (SS)",
         f"{slow['ICGx1 and BUFx6f to a macro clock pin, delay']:.1f} ps, "
         f"slew {slow['ICGx1 and BUFx6f to a macro clock pin, slew']:.1f} ps"],
        ["ICGx4 into the same (SS)",
         f"{slow['ICGx4 to a macro clock pin, delay']:.1f} ps, slew {slow['ICGx4 to a macro clock pin, slew']:.1f} ps"],
    ]))
    out.append("")

    # Runs
    out += ["## Runs", ""]
    rows = [[seed, run.edges("fast", "run"), run.edges("fast", "run") - run.edges("fast", "steady"),
             run.edges("fast", "steady"), run.edges("div2", "run"), run.edges("div4", "run")]
            for seed, run in runs.items()]
    out.append(table(["Seed", "clk_fast edges", "First tap commit at edge", "Steady clk_fast edges",
                      "clk_div2 edges", "clk_div4 edges"], rows))
    out.append("")

    # Register-file ports
    out += ["## Register-file ports", ""]
    rows = []
    totals = collections.defaultdict(float)
    for port in PORTS:
        key = [("port", port.name)]
        rate = {(seed, window): run.rate(key, 0, "fast", window)
                for seed, run in runs.items() for window in ("run", "steady")}
        needed = {(seed, window): run.rate(key, 2, "fast", window)
                  for seed, run in runs.items() for window in ("run", "steady")} if port.needed else {}
        saving_run = (1 - rate[(1, "run")]) * pin_mw
        saving_steady = (1 - (rate[(1, "steady")] + rate[(2, "steady")]) / 2) * pin_mw
        pin = netlist_name(port.scope, port.pin)
        macro = pin.rsplit("/", 1)[0]
        clock_pin = "rclk" if pin.endswith("ren_in") else "wclk"
        cost = gate_cost(rate[(1, "run")]) + buffer_open * rate[(1, "run")]
        start = slack = estimate = "-"
        timing = enables.get(pin)
        if timing and timing["startpoint"] != "constant":
            start = timing["startpoint"].rsplit("/", 1)[0].split("/")[-1].split("$")[0]
            slack = timing["slack_ps"]
            if timing["branch_head_early_ps"] != "-":
                required = float(timing["branch_head_early_ps"]) + PERIOD_PS - SETUP_UNCERTAINTY_PS - enable_setup
                estimate = f"{required - float(timing['arrival_ps']):.0f}"
        elif timing:
            start = "tied high"
        if port.gate:
            totals["port saving run"] += saving_run
            totals["port saving steady"] += saving_steady
            totals["port cost"] += cost
            totals["port gates"] += 1
        totals["all ports run"] += saving_run
        rows.append([port.name, port.spec, fmt(rate[(1, "run")], 3), fmt(rate[(2, "run")], 3),
                     fmt(rate[(1, "steady")], 3), fmt(rate[(2, "steady")], 3),
                     fmt(needed.get((1, "steady")), 3), fmt(needed.get((2, "steady")), 3),
                     fmt(saving_run), fmt(saving_steady), fmt(full.get((macro, clock_pin)), 1), fmt(cost, 1),
                     start, slack, estimate, "yes" if port.gate else "no"])
    out.append(table(["Port", "Spec rate", "Run s1", "Run s2", "Steady s1", "Steady s2", "Narrower enable, steady s1",
                      "Narrower enable, steady s2", "Saving, run s1 (mW)", "Saving, steady (mW)",
                      "Clock branch now (uW)", "Gate cost (uW)", "Enable register", "Slack now at the pin (ps)",
                      "Gate enable slack, estimate (ps)", "Gate"], rows))
    out.append("")
    out += ["### Narrower enables", ""]
    rows = []
    narrow = collections.defaultdict(float)
    for port in PORTS:
        if not port.needed:
            continue
        key = [("port", port.name)]
        now = runs[1].rate(key, 0, "fast", "run")
        run_rate = runs[1].rate(key, 2, "fast", "run")
        steady = [run.rate(key, 2, "fast", "steady") for run in runs.values()]
        extra_run = (now - run_rate) * pin_mw
        extra_steady = (1 - sum(steady) / len(steady)) * pin_mw
        kind = port.name.rsplit(" ", 2)[0]
        narrow[(kind, "run")] += extra_run
        narrow[(kind, "steady")] += extra_steady
        rows.append([port.name, port.needed_note, fmt(run_rate, 3), fmt(steady[0], 3), fmt(steady[1], 3),
                     fmt(extra_run), fmt(extra_steady)])
    out.append(table(["Port", "Narrower enable", "Run s1", "Steady s1", "Steady s2", "Saving, run s1 (mW)",
                      "Saving, steady (mW)"], rows))
    out.append("")
    kinds = sorted({kind for kind, _ in narrow})
    out.append(table(["Ports", "Saving, run s1 (mW)", "Saving, steady (mW)"],
                     [[kind, fmt(narrow[(kind, "run")]), fmt(narrow[(kind, "steady")])] for kind in kinds]))
    out.append("")
    for port in PORTS:
        note = f"- {port.name}: {port.spec}, {port.why}; enable from {port.source}"
        if port.needed:
            note += f"; narrower enable: {port.needed_note}"
        out.append(note + ".")
    out.append("")

    # Register groups
    out += ["## Register groups", ""]
    rows = []
    timing_rows = []
    claimed = set()
    for group in GROUPS:
        keys = [("group", f"{group.name}#{n}") for n in range(len(group.scopes))]
        run1, run2 = runs[1], runs[2]
        clock = group.clock
        if group.enable:
            gate_run, gate_steady = run1.rate(keys, 2, clock, "run"), run1.rate(keys, 2, clock, "steady")
            enable = group.enable_note
        elif group.load != "1":
            gate_run, gate_steady = run1.rate(keys, 0, clock, "run"), run1.rate(keys, 0, clock, "steady")
            enable = "load condition"
        else:
            gate_run = gate_steady = None
            enable = "none (loads every edge)"
        pattern = re.compile(group.cells)
        flops = [name for name in all_flops if pattern.search(name)]
        claimed.update(flops)
        names = set(flops)
        sequential = sum(power[name] for name in flops) / 1e3
        clock_full = sum(value for (name, _), value in full.items() if name in names) / 1e3
        clock_leaf = sum(value for (name, _), value in leaf.items() if name in names)
        scale = run1.edges(clock, "run") / run1.edges("fast", "run")
        gates = len(group.scopes)
        saving = cost = None
        if gate_run is not None:
            cost = gates * gate_cost(gate_run, scale)
            saving = (1 - gate_run) * (len(flops) * flop_clock * scale + clock_leaf) - cost
            if group.gate:
                totals["group saving run"] += saving
                totals["group gates"] += gates
                steady = (1 - gate_steady) * (len(flops) * flop_clock * scale + clock_leaf) \
                    - gates * gate_cost(gate_steady, scale)
                totals["group saving steady"] += steady
        width = f"{gates} x {len(flops) // gates}" if gates > 1 else str(len(flops))
        rows.append([group.name, group.kind, clock, width, shown(group.load),
                     fmt(run1.rate(keys, 0, clock, "run"), 3), fmt(run1.rate(keys, 0, clock, "steady"), 3),
                     fmt(run1.rate(keys, 1, clock, "run"), 3), fmt(run1.rate(keys, 1, clock, "steady"), 3),
                     fmt(run2.rate(keys, 1, clock, "steady"), 3), enable, fmt(gate_run, 3), fmt(gate_steady, 3),
                     fmt(sequential, 3), fmt(clock_full, 3),
                     fmt(saving / 1e3 if saving is not None else None, 3), fmt(cost, 1),
                     "yes" if group.gate else "no"])
        if group.enable_from:
            source = re.compile(group.enable_from)
            found = [registers[name] for name in registers if source.search(name)]
            clocks = [float(registers[name]["clock_early_ps"]) for name in registers if pattern.search(name)]
            arrival = max(float(row["arrival_ps"]) for row in found) + group.levels * LEVEL_PS
            required = min(clocks) - GATE_LEAD_PS + PERIOD_PS - SETUP_UNCERTAINTY_PS - enable_setup
            worst_now = min(float(row["slack_ps"]) for row in found)
            timing_rows.append([group.name, shown(group.enable or group.load), len(found), group.levels,
                                fmt(max(float(row["arrival_ps"]) for row in found), 1), fmt(worst_now, 1),
                                fmt(min(clocks), 1), fmt(required - arrival, 0)])
    out.append(table(["Group", "Kind", "Clock", "Flops", "Loads when", "Loads, run s1", "Loads, steady s1",
                      "New value, run s1", "New value, steady s1", "New value, steady s2", "Gate enable",
                      "Enable, run s1", "Enable, steady s1", "Sequential now (mW)", "Clock share now (mW)",
                      "Net saving, run s1 (mW)", "Gate cost (uW)", "Gate"], rows))
    out.append("")
    out.append("Rates are of the group's own clock edges, averaged over its instances. A new value is an edge after "
               "which some flop of an instance holds another value than before.")
    out.append("")
    other = sorted({re.sub(r"\d+", "N", name) for name in all_flops if name not in claimed})
    out.append(f"Flops in the netlist: {len(all_flops)}, in the groups: {len(claimed)}, outside them: "
               f"{len(all_flops) - len(claimed)} ({', '.join(other)}).")
    out.append("")

    # Break-even width
    average_leaf = sum(leaf.get((name, "CLK"), 0.0) for name in all_flops) / len(all_flops)
    per_flop = flop_clock + average_leaf
    out += ["## Break-even width", ""]
    rows = []
    for rate in (0.0, 0.25, 0.5, 0.75, 0.9):
        saving = (1 - rate) * MIN_WIDTH * per_flop - gate_cost(rate)
        rows.append([fmt(rate, 2), fmt(gate_cost(rate) / ((1 - rate) * per_flop), 1), fmt(saving, 1),
                     fmt(saving / gate_cost(rate), 1)])
    out.append(table(["Enable rate", "Flops at break-even", f"Net saving of {MIN_WIDTH} flops (uW)",
                      "Net saving over gate cost"], rows))
    out.append("")
    out.append(f"A clk_fast flop costs {flop_clock:.3f} uW at its own clock pin and {average_leaf:.3f} uW of the "
               f"buffer that drives it, on average ({per_flop:.3f} uW). A gate costs {gate_cost(0):.3f} uW closed "
               f"and {gate_cost(1):.3f} uW open, its clock pin on the tree included.")
    out.append("")

    # Timing
    out += ["## Tap pipeline at SS", ""]
    rows = [[row["stage"], row["startpoint"], row["endpoint"], row["slack_ps"], fmt(signoff.get(row["endpoint"]), 1)]
            for row in stages]
    out.append(table(["Stage", "Startpoint", "Endpoint", "Slack, flow extraction (ps)",
                      "Slack, sign-off extraction (ps)"], rows))
    out.append("")
    out += ["## Enables of the register-group gates at SS", ""]
    out.append(table(["Group", "Enable", "Registers", "Logic levels", "Latest register output (ps)",
                      "Worst slack of those registers' loads now (ps)", "Earliest clock at the group (ps)",
                      "Gate enable slack, estimate (ps)"], timing_rows))
    out.append("")
    out.append(f"The estimate takes the latest register output, {LEVEL_PS:.0f} ps for each logic level, and a gate "
               f"clocked {GATE_LEAD_PS:.0f} ps before the group's earliest flop, with {SETUP_UNCERTAINTY_PS:.0f} ps "
               f"of uncertainty and the gate's {enable_setup:.1f} ps setup.")
    out.append("")

    # Totals
    cost_mw = totals["port cost"] / 1e3
    saving_mw = totals["port saving run"] - cost_mw + totals["group saving run"] / 1e3
    out += ["## Totals", ""]
    out.append(table(["Item", "Value"], [
        ["sign-off power of the workload (seed 1, TT)", f"{args.total_mw:.2f} mW"],
        ["a gate on every register-file port, saving at seed 1's rates", f"{totals['all ports run']:.2f} mW"],
        [f"recommended port gates ({int(totals['port gates'])}), saving at seed 1's rates",
         f"{totals['port saving run']:.2f} mW"],
        ["their cost", f"{cost_mw:.3f} mW"],
        [f"recommended register-group gates ({int(totals['group gates'])}), net saving at seed 1's rates",
         f"{totals['group saving run'] / 1e3:.2f} mW"],
        ["expected power of the workload with the recommended gates", f"{args.total_mw - saving_mw:.2f} mW"],
        ["recommended port gates in steady traffic (both seeds)", f"{totals['port saving steady']:.2f} mW"],
        ["recommended register-group gates in steady traffic (seed 1)",
         f"{totals['group saving steady'] / 1e3:.2f} mW"],
    ]))
    out.append("")
    args.out.write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
