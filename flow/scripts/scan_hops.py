#!/usr/bin/env python3
"""Scan hops of a layout: the cells between each chain link and its clock leaves."""

import argparse
import collections
import re
import statistics
import sys

OUTPUTS = {"Y", "QN", "Q"}
BUFFER_MASTER = re.compile(r"^(HB\d|BUF|INV)")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    masters = {}
    places = {}
    pins = collections.defaultdict(list)
    section = None
    entry = []
    with open(path) as lines:
        for line in lines:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "NETS"):
                section = word
                continue
            if word == "END" and section and line.split()[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                entry.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(entry)
                    entry = []
                    fields = text.split()
                    name = unescape(fields[1])
                    masters[name] = fields[2]
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                    if place:
                        places[name] = (int(place.group(1)), int(place.group(2)))
            elif section == "NETS":
                # Connections come before the first '+' of a net
                if word == "-":
                    net = unescape(line.split()[1])
                    connecting = True
                if connecting:
                    head = line.split("+", 1)[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        pins[net].append((unescape(inst), pin))
                    if "+" in line or line.rstrip().endswith(";"):
                        connecting = False
    return masters, places, pins


def read_timing(path):
    """Early and late clock arrivals of the scan flops and the clock nets, and each net's feed"""
    flops = {}
    nets = {}
    with open(path) as lines:
        next(lines)
        for line in lines:
            kind, name, net, early, late, slack = line.rstrip("\n").split("\t")
            if not early:
                continue
            if kind == "flop":
                flops[unescape(name)] = (float(early), float(late), float(slack) if slack else None)
            else:
                nets[unescape(name)] = (unescape(net), float(early), float(late))
    return flops, nets


def tree_path(nets, net):
    path = []
    while net in nets and net not in path:
        path.append(net)
        net = nets[net][0]
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--timing", help="scan timing data of one mode and corner (scan_timing.tcl)")
    parser.add_argument("--hops", help="write one line per hop to this file")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    masters, places, pins = read_def(args.def_file)
    flop_timing, clock_nets = read_timing(args.timing) if args.timing else ({}, {})

    net_of = {}
    driver_of = {}
    for net, members in pins.items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
            if inst == "PIN" or pin in OUTPUTS:
                driver_of[net] = (inst, pin)

    def is_flop(inst):
        return masters.get(inst, "").startswith("SDFH")

    def is_latch(inst):
        return masters.get(inst, "").startswith("DLL")

    def clock_net(inst):
        return net_of.get((inst, "CLK"))

    # Ends of each hop: SI of every scan flop, D of every lockup latch, and
    # the scan outputs
    ends = []
    for inst, master in masters.items():
        if master.startswith("SDFH"):
            ends.append((inst, "SI"))
        elif master.startswith("DLL") and inst.startswith("scan_lockup_"):
            ends.append((inst, "D"))
    port_nets = {}
    for net, members in pins.items():
        for inst, pin in members:
            if inst == "PIN" and pin.startswith("scan_out"):
                ends.append(("PIN", pin))
                port_nets[pin] = net

    # Each hop back from its end through buffers, delay cells and inverters
    hops = []
    for end in ends:
        net = port_nets[end[1]] if end[0] == "PIN" else net_of.get(end)
        cells = []
        start = None
        while net is not None:
            driver = driver_of.get(net)
            if driver is None:
                break
            inst = driver[0]
            if inst == "PIN" or is_flop(inst) or is_latch(inst) or not BUFFER_MASTER.match(masters[inst]):
                start = driver
                break
            cells.append((inst, masters[inst]))
            net = net_of.get((inst, "A"))
        hops.append((start, end, cells))

    def kind_of(start, end):
        if start is None:
            return "undriven"
        if start[0] == "PIN":
            return "scan_in"
        if end[0] == "PIN":
            return "scan_out"
        if is_latch(start[0]) or is_latch(end[0]):
            return "lockup"
        if clock_net(start[0]) == clock_net(end[0]):
            return "same leaf"
        return "cross leaf"

    # Hold loss of a flop to flop hop against one inside a leaf: the capture's
    # late arrival less the launch's early one, less the credit for the clock
    # path that both share
    def hold_loss(launch, capture):
        if launch not in flop_timing or capture not in flop_timing:
            return None, None
        launch_path = tree_path(clock_nets, clock_net(launch))
        capture_path = set(tree_path(clock_nets, clock_net(capture)))
        levels = next((index for index, net in enumerate(launch_path) if net in capture_path), None)
        if levels is None:
            return None, None
        common = clock_nets[launch_path[levels]]
        return (flop_timing[capture][1] - flop_timing[launch][0]) - (common[2] - common[1]), levels

    counts = collections.Counter()
    with_cells = collections.Counter()
    hold_counts = collections.Counter()
    hold_kinds = collections.Counter()
    lengths = collections.defaultdict(list)
    by_level = collections.defaultdict(lambda: [0, 0, []])
    by_loss = collections.defaultdict(lambda: [0, 0])
    rows = []
    for start, end, cells in hops:
        kind = kind_of(start, end)
        counts[kind] += 1
        holds = [cell for cell in cells if cell[0].startswith("hold")]
        if holds:
            with_cells[kind] += 1
        hold_counts[kind] += len(holds)
        for inst, master in holds:
            hold_kinds[master] += 1
        loss, levels = ("", "")
        if kind in ("same leaf", "cross leaf"):
            loss, levels = hold_loss(start[0], end[0])
            if loss is not None:
                level = by_level[(kind, levels)]
                level[0] += 1
                level[1] += bool(holds)
                level[2].append(loss)
                step = by_loss[(kind, 5 * int(loss // 5))]
                step[0] += 1
                step[1] += bool(holds)
            else:
                loss, levels = ("", "")
        length = ""
        if start and start[0] in places and end[0] in places:
            (x0, y0), (x1, y1) = places[start[0]], places[end[0]]
            length = (abs(x1 - x0) + abs(y1 - y0)) / 1000.0
            lengths[kind].append(length)
        slack = flop_timing.get(end[0], (None, None, None))[2]
        rows.append((kind, start[0] if start else "", end[0], clock_net(start[0]) if start else "",
                     clock_net(end[0]) if end[0] != "PIN" else "", levels, loss,
                     "" if slack is None else slack, length, len(holds),
                     ",".join(master for inst, master in holds)))

    hold_total = sum(1 for inst in masters if inst.startswith("hold"))
    label = f" ({args.label})" if args.label else ""
    print(f"scan hops{label}: {args.def_file}")
    print(f"hold cells in the layout: {hold_total}, on scan hops: {sum(hold_counts.values())}")
    print(f"{'hop kind':<12}{'hops':>8}{'with hold':>11}{'hold cells':>12}{'mean um':>10}")
    for kind in ("same leaf", "cross leaf", "lockup", "scan_in", "scan_out", "undriven"):
        if counts[kind]:
            mean = f"{statistics.mean(lengths[kind]):.1f}" if lengths[kind] else "-"
            print(f"{kind:<12}{counts[kind]:>8}{with_cells[kind]:>11}{hold_counts[kind]:>12}{mean:>10}")
    print(f"{'all':<12}{sum(counts.values()):>8}{sum(with_cells.values()):>11}{sum(hold_counts.values()):>12}")
    print("hold cells on scan hops by master: " +
          ", ".join(f"{master} {count}" for master, count in sorted(hold_kinds.items())))
    if flop_timing:
        print("hold loss against a hop inside one leaf (ps), by tree levels up to the common net:")
        for (kind, levels), (count, held, losses) in sorted(by_level.items()):
            print(f"  {kind}, {levels} levels: {count} hops, {held} with hold cells, "
                  f"loss min {min(losses):.1f}, median {statistics.median(losses):.1f}, max {max(losses):.1f}")
        print("hops with hold cells by hold loss (ps):")
        for (kind, low), (count, held) in sorted(by_loss.items()):
            print(f"  {kind}, {low} to {low + 5}: {held} of {count}")
    if args.hops:
        with open(args.hops, "w") as out:
            out.write("kind\tstart\tend\tstart_clock\tend_clock\tlevels\tloss_ps\thold_slack_ps\tdistance_um"
                      "\thold_cells\tmasters\n")
            for row in rows:
                out.write("\t".join(f"{value:.2f}" if isinstance(value, float) else str(value) for value in row) + "\n")
    if counts["undriven"]:
        print(f"error: {counts['undriven']} scan hops have no driver", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
