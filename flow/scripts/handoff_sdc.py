"""Write a mode's hand-off constraints for one corner."""

import argparse
import csv
import re
import sys

# Commands that change what is timed, each of which needs a written reason
EXCEPTIONS = ("set_case_analysis", "set_false_path", "set_max_delay", "set_min_delay",
              "set_multicycle_path", "set_disable_timing", "set_clock_groups",
              "create_generated_clock", "set_clock_sense", "set_data_check")

HELPER_SOURCE = re.compile(r"^source\s+\S*/signoff/sdc\.tcl\s*$")
ARRIVAL_SET = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
BUDGET = re.compile(r"^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[0-9.]+)\s+(.*)$")
CLOCK = re.compile(r"^create_clock\s+-name\s+(\w+)\s+-period\s+([0-9.]+)(?:\s+-waveform\s+\{([0-9. ]+)\})?\s")
GENERATED = re.compile(r"^create_generated_clock\s+-name\s+(\w+)\s+-master_clock\s+(\w+)\s+"
                       r"(?:-edges\s+\{([0-9 ]+)\}|-divide_by\s+([0-9]+))")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty\s+(-setup|-hold)\s+([0-9.]+)\s+\[get_clocks\s+(\w+)\]\s*$")


class GeneratorError(Exception):
    pass


def read_arrivals(path):
    arrivals = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                arrivals[row["clock"]] = {
                    "reference": row["reference"],
                    "mean": float(row["mean"]),
                    "early": float(row["early"]),
                    "late": float(row["late"]),
                }
            except (KeyError, TypeError, ValueError) as error:
                raise GeneratorError(f"{path}: unreadable row {row} ({error})")
    if not arrivals:
        raise GeneratorError(f"{path}: no clock arrivals")
    return arrivals


def logical_lines(text):
    """Lines with their continuations joined, each with its source line number."""
    lines = []
    pending = ""
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line + "\n"
            continue
        lines.append((start, pending + line))
        pending = ""
    if pending:
        raise GeneratorError(f"line {start}: continuation runs past the end of the file")
    return lines


def paragraphs(lines):
    """Runs of lines between blank lines."""
    groups = []
    current = []
    for number, line in lines:
        if line.strip():
            current.append((number, line))
        elif current:
            groups.append(current)
            current = []
    if current:
        groups.append(current)
    return groups


def is_comment(line):
    return line.lstrip().startswith("#")


def command_of(line):
    words = line.split()
    return words[0] if words else ""


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


class Clocks:
    """Waveforms and uncertainties of the clocks that the constraints create."""

    def __init__(self):
        self.waveforms = {}
        self.generated = set()
        self.uncertainty = {}

    def read(self, line):
        flat = " ".join(line.replace("\\\n", " ").split()) + " "
        match = CLOCK.match(flat)
        if match:
            name, period, waveform = match.groups()
            period = float(period)
            edges = [float(edge) for edge in waveform.split()] if waveform else [0.0, period / 2]
            self.waveforms[name] = (period, edges)
            return
        match = GENERATED.match(flat)
        if match:
            name, master, edges, divide = match.groups()
            if master not in self.waveforms:
                raise GeneratorError(f"{name} is generated from {master}, which is not created before it")
            period, (rise, fall) = self.waveforms[master]
            if edges:
                # Edge k of the master is at (k - 1) half periods
                first, second, third = (int(edge) for edge in edges.split())
                half = period / 2
                self.waveforms[name] = ((third - first) * half,
                                        [(first - 1) * half, (second - 1) * half])
            else:
                self.waveforms[name] = (period * int(divide), [rise, rise + period * int(divide) / 2])
            self.generated.add(name)
            return
        if command_of(flat) in ("create_clock", "create_generated_clock"):
            raise GeneratorError(f"cannot read the clock of '{flat.strip()}'")
        match = UNCERTAINTY.match(flat.strip())
        if match:
            side, value, name = match.groups()
            self.uncertainty.setdefault(name, []).append((side, value))


def budget_value(command, side, budget, arrival):
    # The sign-off constraints count a budget from a reference register,
    # which the timer reads late for an input's setup and early for its hold,
    # and the other way round for an output. The same arrivals as numbers
    # give the same slacks, but for the credit of shared clock buffers.
    if command == "set_input_delay":
        return budget + (arrival["late"] if side == "-max" else arrival["early"])
    return budget - (arrival["early"] if side == "-max" else arrival["late"])


def arrival_comment(clock, budget_clock, arrival, first):
    lines = [
        f"# {clock} reaches {arrival['reference']},",
        f"# the register nearest its mean arrival of {arrival['mean']:.3f} ps, at "
        f"{arrival['early']:.3f} ps early and {arrival['late']:.3f} ps late.",
    ]
    if first:
        lines += [
            "# Input budgets count from the late arrival for -max and from the early",
            "# one for -min, output budgets the other way round, so each delay below",
            "# is the budget plus or minus that arrival.",
        ]
    if budget_clock != clock:
        lines += [
            f"# {clock} is made inside the block, so its budgets refer to {budget_clock},",
            "# a virtual clock with its waveform and uncertainty, whose edges are those",
            "# of the master clock at the block's pin.",
        ]
    return lines


def convert(source_name, text, arrivals, mode, corner, arrivals_name, variant):
    out = [
        f"# Sarawak-TAM hand-off constraints, mode {mode}, corner {corner}",
        f"# Generated by make handoff (flow/scripts/handoff_sdc.py) from {source_name}",
        f"# and the clock arrivals at {corner} ({arrivals_name}) of the routed database",
        f"# 6_final.odb of the flow variant {variant}.",
        "# Not edited by hand. make handoff-update copies it into handoff/ for a release.",
    ]
    clocks = Clocks()
    variables = {}
    virtual = set()
    previous = []
    for group in paragraphs(logical_lines(text)):
        body = []
        for line_number, line in group:
            where = f"{source_name}:{line_number}"
            if line_number == 1 and is_comment(line):
                continue
            if HELPER_SOURCE.match(line):
                continue
            try:
                clocks.read(line)
            except GeneratorError as error:
                raise GeneratorError(f"{where}: {error}")
            match = ARRIVAL_SET.match(line)
            if match:
                name, clock = match.groups()
                if clock not in arrivals:
                    raise GeneratorError(f"{where}: no arrival measured for {clock}")
                if clock not in clocks.waveforms:
                    raise GeneratorError(f"{where}: {clock} is not created before its budgets")
                # A port delay on a generated clock would count its latency
                # up to the gate once more, so a clock made inside gets a
                # virtual copy for its budgets.
                budget_clock = f"{clock}_io" if clock in clocks.generated else clock
                body += arrival_comment(clock, budget_clock, arrivals[clock], not variables)
                if budget_clock != clock:
                    virtual.add(budget_clock)
                    period, (rise, fall) = clocks.waveforms[clock]
                    body.append(f"create_clock -name {budget_clock} -period {number(period)} "
                                f"-waveform {{{number(rise)} {number(fall)}}}")
                    for side, value in clocks.uncertainty.get(clock, []):
                        body.append(f"set_clock_uncertainty {side} {value} [get_clocks {budget_clock}]")
                variables[name] = (clock, budget_clock)
                continue
            match = BUDGET.match(line)
            if match:
                command, name, side, budget, targets = match.groups()
                if name not in variables:
                    raise GeneratorError(f"{where}: ${name} is not a clock arrival")
                clock, budget_clock = variables[name]
                value = budget_value(command, side, float(budget), arrivals[clock])
                body.append(f"{command} -clock {budget_clock} {side} {value:.3f} {targets}")
                continue
            if re.search(r"at_mean_arrival|mean_clock_arrival|\{\*\}|^\s*source\b", line):
                raise GeneratorError(f"{where}: cannot stand alone: {line.strip()}")
            body.append(line)

        # An exception without a comment of its own takes the reason of the
        # paragraph above only where that one holds the same command, as the
        # second divided clock does.
        kinds = {command_of(line) for line in body if command_of(line) in EXCEPTIONS}
        if kinds and not any(is_comment(line) for line in body):
            above = {command_of(line) for line in previous}
            if not kinds <= above or not any(is_comment(line) for line in previous):
                raise GeneratorError(f"{source_name}:{group[0][0]}: no reason for "
                                     f"{', '.join(sorted(kinds))}")
            body = [line for line in previous if is_comment(line)] + body
        previous = body
        out.append("")
        out.extend(body)

    real = [name for name in clocks.waveforms if name not in virtual]
    if not real:
        raise GeneratorError(f"{source_name}: no clock")
    out += ["", "# Propagated clocks",
            "# The block is routed, so its clocks are timed through the built trees.",
            f"set_propagated_clock [get_clocks {{{' '.join(real)}}}]"]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--constraints", required=True, help="the mode's sign-off constraints")
    parser.add_argument("--name", required=True, help="their path as the header gives it")
    parser.add_argument("--arrivals", required=True, help="table of the reference registers' arrivals")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--variant", required=True, help="the flow variant of the final layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.constraints) as source:
            text = source.read()
        arrivals = read_arrivals(args.arrivals)
        result = convert(args.name, text, arrivals, args.mode, args.corner,
                         args.arrivals.rsplit("/", 1)[-1], args.variant)
    except (OSError, GeneratorError) as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        out.write(result)
    print(f"handoff_sdc: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
