"""Plan the hold patch of a routed layout: for each input whose hold slack
without the port drivers is low, a free spare in the input's chain, as a
buffer, an inverter pair or a load.

Reads the layout's input hold tables (input_hold.tcl) and its chains and free
spares (hold_patch_geometry.tcl), and writes the patch list that the hold
patch stage replays. The list is a generated file: change this script or its
settings and write it again.

An input's need is the delay at FF that brings its worst hold slack without
drivers, in any mode and corner, to the hold margin. A slack read at SS or
TT needs less at FF, by the cells' delay ratio between the corners. Inputs
choose in order of need, the largest first. Each takes the buffer or pair,
and the net of its chain, that buys the need at the least setup cost at SS
and leaves the input SETUP_KEEP_PS. An input that no buffer serves takes up
to LOADS_MAX spare inputs as loads, the nearest first.
"""

import argparse
import csv
import math
import re
import sys

# Hold gained at FF and setup lost at SS by a spare in an input's chain, ps,
# as A + B * driven + C * detour: driven is the wire that the spare drives
# (um, half the perimeter of the box around it and its loads), detour the
# length that the route gains. The spare drives what the port or a stronger
# buffer drove, so both hold wire delay too. The figures are least-squares
# fits to the first trial of this patch (61 spares in release 1.2), whose
# residuals had a spread of 5.4 ps (gain) and 11.3 ps (cost): the plan takes
# the gain one spread lower and the cost one spread higher.
GAIN_FF_PS = {
    "BUFx2_ASAP7_75t_R": 6.0,
    "XOR2xp5_ASAP7_75t_R": 12.5,
    "INVx1_ASAP7_75t_R+INVx1_ASAP7_75t_R": 6.0,
    "NOR2xp33_ASAP7_75t_R+NOR2xp33_ASAP7_75t_R": 32.0,
    "HB1xp67_ASAP7_75t_R": 12.5,
    "HB2xp67_ASAP7_75t_R": 20.1,
    "HB3xp67_ASAP7_75t_R": 35.1,
    "HB4xp67_ASAP7_75t_R": 46.8,
}
GAIN_PER_UM = (0.71, 0.30)
GAIN_SPREAD_PS = 5.4
COST_SS_PS = {
    "BUFx2_ASAP7_75t_R": 13.5,
    "XOR2xp5_ASAP7_75t_R": 60.0,
    "INVx1_ASAP7_75t_R+INVx1_ASAP7_75t_R": 13.5,
    "NOR2xp33_ASAP7_75t_R+NOR2xp33_ASAP7_75t_R": 96.0,
    "HB1xp67_ASAP7_75t_R": 36.6,
    "HB2xp67_ASAP7_75t_R": 52.6,
    "HB3xp67_ASAP7_75t_R": 86.3,
    "HB4xp67_ASAP7_75t_R": 109.5,
}
COST_PER_UM = (1.49, 1.12)
COST_SPREAD_PS = 11.3
# Besides buffers and delay cells, a spare XOR2 passes its input A with B on
# the tie net, and two spare inverters of one group (INVx1, or NOR2 with B on
# the tie net) make a buffer. The second trial measured these three.
# Where no buffer fits, a free spare's input A (or its first input that is
# not a clock) joins a net of the chain that a buffer or delay cell drives,
# and its output stays open. Spare flops serve no load, because sign-off's
# frozen logic holds every register's inputs. The gain is the driver's delay
# for each fF at FF times the pin and the stub of wire to it, and the cost at
# SS LOAD_COST_RATIO times that. The third trial measured 3.2 to 3.9 ps a fF
# so reckoned behind the delay cells and 1.1 to 1.2 behind a BUFx2, and the
# plan takes a little less.
LOAD_PS_PER_FF = {
    "BUFx2_ASAP7_75t_R": 1.0,
    "BUFx3_ASAP7_75t_R": 0.8,
    "HB1xp67_ASAP7_75t_R": 3.0,
    "HB2xp67_ASAP7_75t_R": 3.0,
    "HB3xp67_ASAP7_75t_R": 3.0,
    "HB4xp67_ASAP7_75t_R": 3.0,
}
PIN_FF = 0.6
WIRE_FF_PER_UM = 0.2
LOAD_COST_RATIO = 3.0
LOAD_REACH_UM = 30.0
LOADS_MAX = 3
# A delay at FF is about this many times slower at TT and SS
CORNER_RATIO = {"fast": 1.0, "typical": 1.5, "slow": 2.2}
# Setup slack at SS that each input keeps by the plan, and the longest detour
SETUP_KEEP_PS = 15.0
MAX_DETOUR_UM = 50.0


def gain(cell, driven, detour):
    return GAIN_FF_PS[cell] + GAIN_PER_UM[0] * driven + GAIN_PER_UM[1] * detour - GAIN_SPREAD_PS


def setup_cost(cell, driven, detour):
    return COST_SS_PS[cell] + COST_PER_UM[0] * driven + COST_PER_UM[1] * detour + COST_SPREAD_PS


def point(text):
    x, y = text.split(",")
    return float(x), float(y)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def box_length(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def read_tsv(path):
    with open(path, newline="") as source:
        return list(csv.DictReader(source, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--hold", required=True, help="folder of the input hold check's tables")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--margin", type=float, required=True, help="hold margin, ps")
    parser.add_argument("--below", type=float, required=True,
                        help="serve every input whose hold slack without drivers is below this, ps")
    parser.add_argument("--source", required=True, help="the layout that was read, for the list's header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Worst slack of each input, and its need at FF
    need = {}
    worst = {}
    setup_slow = {}
    for mode in ("func", "shift"):
        for corner in ("slow", "typical", "fast"):
            for drivers in ("none", "assumed"):
                for row in read_tsv(f"{args.hold}/{mode}_{corner}_{drivers}.tsv"):
                    port = row["port"]
                    hold = math.inf if row["hold_ps"] == "INF" else float(row["hold_ps"])
                    setup = math.inf if row["setup_ps"] == "INF" else float(row["setup_ps"])
                    if drivers == "assumed" and corner == "slow":
                        setup_slow[port] = min(setup_slow.get(port, math.inf), setup)
                    if drivers != "none" or hold >= args.below:
                        continue
                    want = (args.margin - hold) / CORNER_RATIO[corner]
                    if want > need.get(port, 0):
                        need[port] = want
                    if hold < worst.get(port, (math.inf,))[0]:
                        worst[port] = (hold, mode, corner, row["capture"])

    chains = {}
    for row in read_tsv(args.chains):
        loads = [(name, point(at)) for name, at in (item.rsplit("@", 1) for item in row["loads"].split())]
        chains.setdefault(row["input"], []).append((row["net"], row["driver_cell"], point(row["driver_at"]), loads))
    missing = sorted(set(need) - set(chains))
    if missing:
        print(f"hold_patch_plan: no chain for {', '.join(missing)}", file=sys.stderr)
        return 1

    # Spare elements: single cells, and pairs of like inverters in one group
    spares = read_tsv(args.spares)
    free = []
    inverters = {}
    for row in spares:
        if row["cell"] in GAIN_FF_PS:
            free.append(((row["spare"],), row["cell"], point(row["at"])))
        elif row["cell"] in ("INVx1_ASAP7_75t_R", "NOR2xp33_ASAP7_75t_R"):
            group = row["spare"].split("_")[1]
            inverters.setdefault((group, row["cell"]), []).append((row["spare"], point(row["at"])))
    for (group, cell), members in sorted(inverters.items()):
        members.sort()
        for first, second in zip(members[0::2], members[1::2]):
            free.append(((first[0], second[0]), f"{cell}+{cell}", second[1]))
    used = set()
    rows = []
    unserved = []
    loaded = []
    for port in sorted(need, key=lambda name: (-need[name], name)):
        hold, mode, corner, capture = worst[port]
        reason = f"hold {hold:.1f} ps in mode {mode} at {corner} without drivers, at {capture}"
        new_net = "hold_patch_" + re.sub(r"[^A-Za-z0-9]+", "_", port).strip("_")
        best = None
        for net, _, driver_at, loads in chains[port]:
            straight = box_length([driver_at] + [at for _, at in loads])
            for spare, cell, at in free:
                if any(member in used for member in spare):
                    continue
                driven = box_length([at] + [p for _, p in loads])
                detour = distance(driver_at, at) + driven - straight
                if detour > MAX_DETOUR_UM or gain(cell, driven, detour) < need[port]:
                    continue
                cost = setup_cost(cell, driven, detour)
                if setup_slow[port] - cost < SETUP_KEEP_PS:
                    continue
                if best is None or cost < best[0]:
                    best = (cost, net, spare, cell, driven, detour)
        if best is not None:
            cost, net, spare, cell, driven, detour = best
            used.update(spare)
            cells = cell.split("+")
            rows.append([port, "pair" if len(spare) > 1 else "buffer", net, spare[0], cells[0], "A",
                         spare[1] if len(spare) > 1 else "-", cells[1] if len(cells) > 1 else "-", new_net,
                         f"{need[port]:.1f}", f"{gain(cell, driven, detour):.1f}", f"{cost:.0f}",
                         f"{driven:.1f}", f"{detour:.1f}", reason])
            continue
        loaded.append(port)

    # Loads, nearest first, for the inputs that no buffer serves
    for port in loaded:
        hold, mode, corner, capture = worst[port]
        reason = f"hold {hold:.1f} ps in mode {mode} at {corner} without drivers, at {capture}"
        bought = 0.0
        spent = 0.0
        taken = []
        while bought < need[port] and len(taken) < LOADS_MAX:
            best = None
            for net, driver_cell, driver_at, loads in chains[port]:
                if driver_cell not in LOAD_PS_PER_FF:
                    continue
                points = [driver_at] + [at for _, at in loads]
                for row in spares:
                    if row["spare"] in used or not row["pin"] or row["cell"].startswith("DFF"):
                        continue
                    at = point(row["at"])
                    reach = min(distance(at, p) for p in points)
                    if reach > LOAD_REACH_UM:
                        continue
                    more = LOAD_PS_PER_FF[driver_cell] * (PIN_FF + WIRE_FF_PER_UM * reach)
                    if setup_slow[port] - spent - LOAD_COST_RATIO * more < SETUP_KEEP_PS:
                        continue
                    if best is None or reach < best[0]:
                        best = (reach, net, row, more)
            if best is None:
                break
            reach, net, row, more = best
            used.add(row["spare"])
            bought += more
            spent += LOAD_COST_RATIO * more
            taken.append([port, "load", net, row["spare"], row["cell"], row["pin"], "-", "-", "-",
                          f"{need[port]:.1f}", f"{more:.1f}", f"{LOAD_COST_RATIO * more:.0f}", f"{reach:.1f}", "0.0",
                          reason])
        if bought < need[port]:
            for row in taken:
                used.discard(row[3])
            unserved.append(f"{port}: {reason}, needs {need[port]:.1f} ps at FF")
            continue
        rows.extend(taken)

    with open(args.out, "w", newline="") as out:
        out.write(f"# Hold patch: generated by flow/scripts/hold_patch_plan.py from {args.source}.\n"
                  f"# It serves every input whose hold slack without drivers is below {args.below:g} ps in any\n"
                  "# mode and corner.\n"
                  "# use buffer: the loads of net move to new_net, driven by the spare, whose\n"
                  "# input pin joins net; pair: a second spare (spare2) inverts again, on the net\n"
                  "# new_net_inv; load: the spare's input pin joins net and its output stays open.\n"
                  f"# need_ps: the delay at FF that brings the input's worst hold slack\n"
                  f"# without drivers to {args.margin:g} ps; gain_ps: the least delay that the spare buys at\n"
                  "# FF by the plan's model; setup_cost_ps: the most setup slack that it costs at SS;\n"
                  "# driven_um: the wire that the spare drives (a load: its stub); detour_um: the\n"
                  "# route's added length.\n"
                  "# Write it again with make hold-patch-plan.\n")
        if unserved:
            out.write(f"# No free spare buys the need within the setup reserve of {SETUP_KEEP_PS:g} ps at SS,\n"
                      f"# as a buffer within {MAX_DETOUR_UM:g} um of detour or as loads within {LOAD_REACH_UM:g} um, for\n"
                      f"# {len(unserved)} inputs:\n")
            out.writelines(f"#   {line}\n" for line in unserved)
        writer = csv.writer(out, delimiter="\t", lineterminator="\n")
        writer.writerow(["input", "use", "net", "spare", "cell", "pin", "spare2", "cell2", "new_net", "need_ps",
                         "gain_ps", "setup_cost_ps", "driven_um", "detour_um", "reason"])
        writer.writerows(sorted(rows, key=lambda row: (row[0], row[3])))
    served = len({row[0] for row in rows})
    print(f"hold_patch_plan: {served} inputs served ({len(rows)} rows, {sum(row[1] == 'load' for row in rows)} loads) "
          f"and {len(unserved)} not, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
