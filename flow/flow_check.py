#!/usr/bin/env python3
"""Gate on the reports of the last stage that the layout flow has built."""

import argparse
import json
import re
import sys
from pathlib import Path

CHECKS = ["unconstrained", "unmatched_constraints", "macros", "supply_pins",
          "open_nets", "router_drc", "setup", "hold"]


class CannotRun(Exception):
    pass


class Stage:
    def __init__(self, name, number, variant, stamp, metrics, prefix, report, timing_log, layout):
        self.name = name
        self.number = number
        self.variant = variant
        self.stamp = stamp
        self.metrics = metrics
        self.prefix = prefix
        self.report = report
        self.timing_log = timing_log
        self.layout = layout


# Stages in the order of the flow, with the files that each leaves: its
# stamp, metrics and their key prefix, metrics report, the log of its timing
# and its DEF
STAGES = [
    Stage("floorplan", 2, "base", "floorplan.inputs.sha256", "2_1_floorplan.json", "floorplan",
          "2_floorplan_final.rpt", "2_1_floorplan.log", "2_floorplan.odb.def"),
    Stage("place", 3, "base", "place.inputs.sha256", "3_5_place_dp.json", "detailedplace",
          "3_detailed_place.rpt", "3_5_place_dp.log", "3_place.odb.def"),
    Stage("cts", 4, "base", "cts.inputs.sha256", "4_1_cts.json", "cts",
          "4_cts_final.rpt", "4_1_cts.log", "4_cts.odb.def"),
    Stage("route", 5, "base", "route.inputs.sha256", "5_1_grt.json", "globalroute",
          "5_global_route.rpt", "5_1_grt.log", "5_route.odb.def"),
    Stage("final", 6, "base", "final.inputs.sha256", "6_report.json", "finish",
          "6_finish.rpt", "6_report.log", "6_final.def"),
    Stage("eco", 7, "eco", "eco.inputs.sha256", "6_report.json", "finish",
          "6_finish.rpt", "6_report.log", "6_final.def"),
    Stage("lane-flags", 8, "flags", "lane-flags.inputs.sha256", "6_report.json", "finish",
          "6_finish.rpt", "6_report.log", "6_final.def"),
]
STAGE_BY_NAME = {stage.name: stage for stage in STAGES}


class Flow:
    def __init__(self, root, platform, design):
        self.root = root
        self.platform = platform
        self.design = design
        self.read = []

    def path(self, kind, variant, name):
        return self.root / kind / self.platform / self.design / variant / name

    def stamp_time(self, stage_name):
        stage = STAGE_BY_NAME[stage_name]
        stamp = self.path("results", stage.variant, stage.stamp)
        return stamp.stat().st_mtime if stamp.exists() else None

    def relative(self, path):
        return path.relative_to(self.root) if path.is_relative_to(self.root) else path

    def file(self, path, after):
        """The path of a report written since stage `after` finished, or CannotRun."""
        if not path.is_file():
            raise CannotRun(f"{self.relative(path)} is missing")
        since = self.stamp_time(after) if after else 0
        if since is None or path.stat().st_mtime < since:
            raise CannotRun(f"{self.relative(path)} is older than the {after} stage's result")
        if path not in self.read:
            self.read.append(path)
        return path

    def text(self, path, after):
        return self.file(path, after).read_text(errors="replace")

    def last_stage(self):
        """A stage counts as built while its stamp and those of the stages
        before it stand in the order of the flow. A stage that runs again
        removes its stamp first."""
        last = None
        since = 0
        for stage in STAGES:
            done = self.stamp_time(stage.name)
            if done is None or done < since:
                break
            last, since = stage, done
        if last is None:
            raise CannotRun("the flow has finished no stage")
        return last


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def before(stage):
    index = STAGES.index(stage)
    return STAGES[index - 1].name if index else None


# Metrics reports: blocks of a title line between rules of = and -
def sections(text):
    found = {}
    for block in re.split(r"^=+\n", text, flags=re.M):
        lines = block.split("\n", 2)
        if len(lines) >= 2 and lines[1].startswith("---"):
            found[lines[0].strip()] = lines[2] if len(lines) == 3 else ""
    return found


def section(flow, stage, title):
    path = flow.path("reports", stage.variant, stage.report)
    for name, body in sections(flow.text(path, before(stage))).items():
        if name.endswith(title):
            return body
    raise CannotRun(f"{flow.relative(path)} has no section {title}")


def worst_path(body):
    """(slack, corner) of the worst path in a report_checks section, or None."""
    paths = []
    for path in body.split("Startpoint:")[1:]:
        slack = re.search(r"(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", path)
        corner = re.search(r"^Corner:\s*(\S+)", path, re.M)
        if slack:
            paths.append((float(slack.group(1)), corner.group(1) if corner else "?"))
    return min(paths) if paths else None


def metrics(flow, stage):
    path = flow.path("logs", stage.variant, stage.metrics)
    try:
        return json.loads(flow.text(path, before(stage)))
    except json.JSONDecodeError as error:
        raise CannotRun(f"{flow.relative(path)} is no JSON: {error}")


# DEF of the stage: components, supply nets and routing of signal nets
def read_layout(flow, stage):
    path = flow.file(flow.path("results", stage.variant, stage.layout), before(stage))
    layout = {"components": [], "supply": [], "nets": 0, "unrouted": []}
    declared = {}
    section_name = None
    statement = ""
    net = None
    with open(path, errors="replace") as handle:
        for line in handle:
            text = line.strip()
            if section_name is None:
                start = re.match(r"(COMPONENTS|SPECIALNETS|NETS)\s+(\d+)\s*;", text)
                if start:
                    section_name = start.group(1)
                    declared[section_name] = int(start.group(2))
                continue
            if text.startswith("END " + section_name):
                section_name = None
                continue
            if section_name == "COMPONENTS":
                statement += " " + text
                if text.endswith(";"):
                    words = statement.split()
                    status = next((word for word in words[3:] if word in
                                   ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
                    layout["components"].append((words[1], words[2], status))
                    statement = ""
            elif section_name == "SPECIALNETS":
                if text.startswith("- "):
                    net = text.split()[1]
                use = re.search(r"\+ USE (POWER|GROUND)", text)
                if use and net:
                    layout["supply"].append(net)
            else:
                if text.startswith("- "):
                    net = {"name": text.split()[1], "head": "", "open": True, "routed": False}
                    layout["nets"] += 1
                if net is None:
                    continue
                if net["open"]:
                    head, plus, _ = text.partition("+")
                    net["head"] += " " + head.rstrip(";")
                    net["open"] = not plus and not text.endswith(";")
                if re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", text):
                    net["routed"] = True
                if text.endswith(";"):
                    pins = re.findall(r"\(\s*\S+\s+\S+\s*\)", net["head"])
                    if len(pins) >= 2 and not net["routed"]:
                        layout["unrouted"].append(net["name"])
                    net = None
    if section_name is not None:
        raise CannotRun(f"{flow.relative(path)} ends inside {section_name}")
    found = {"COMPONENTS": len(layout["components"]), "NETS": layout["nets"]}
    for name, number in found.items():
        if declared.get(name) != number:
            raise CannotRun(f"{flow.relative(path)} declares {declared.get(name)} {name} and holds {number}")
    return layout


# Messages of the layout tool, from the tools' own list
def read_messages(path):
    messages = []
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in CHECKS or fields[1] not in ("left", "each"):
            raise CannotRun(f"{path}:{number}: expected check, left or each, and a pattern")
        messages.append((fields[0], fields[1], re.compile(fields[2], re.M)))
    return messages


def count_messages(messages, check, use, text):
    counts = [int(match.groupdict().get("count") or 1)
              for name, kind, pattern in messages if name == check and kind == use
              for match in pattern.finditer(text)]
    if use == "left":
        return counts[-1] if counts else None
    return sum(counts)


class Checker:
    def __init__(self, flow, stage, macros, corners, messages):
        self.flow = flow
        self.stage = stage
        self.macros = macros
        self.corners = corners
        self.messages = messages
        self.layout = None

    def log(self, name, after, variant="base"):
        return self.flow.text(self.flow.path("logs", variant, name), after)

    def def_layout(self):
        if self.layout is None:
            self.layout = read_layout(self.flow, self.stage)
        return self.layout

    def routed(self):
        if self.stage.number < STAGE_BY_NAME["route"].number:
            raise CannotRun(f"the design is not routed at stage {self.stage.name}")

    def route_log(self):
        """The log of the last detailed route, which the ECO runs only when it
        repairs something, and the lane-flag ECO always."""
        if self.stage.name == "lane-flags":
            return self.log("8_lane_flags.log", "eco", "eco")
        if self.stage.name == "eco":
            log = self.log("7_eco.log", "final")
            if "nets to route again" in log:
                return log
        return self.log("5_2_route.log", "cts")

    def drc_report(self):
        """The last DRC report, and whether it checks the finished design as a
        whole rather than coming from a detailed route."""
        if self.stage.name == "lane-flags":
            return self.flow.file(self.flow.path("reports", "eco", "8_lane_flags_drc.rpt"), "eco"), False
        if self.stage.name == "eco":
            check = self.flow.path("reports", "base", "7_eco_check.rpt")
            since = self.flow.stamp_time("final")
            if check.is_file() and check.stat().st_mtime >= since:
                return check, True
            if "nets to route again" in self.log("7_eco.log", "final"):
                return self.flow.file(self.flow.path("reports", "base", "7_eco_drc.rpt"), "final"), False
        return self.flow.file(self.flow.path("reports", "base", "5_route_drc.rpt"), "cts"), False

    def unconstrained(self):
        log = self.log("2_1_floorplan.log", None)
        if "check_setup" not in log:
            raise CannotRun("2_1_floorplan.log holds no check_setup")
        endpoints = sum(int(number) for number in
                        re.findall(r"There are (\d+) unconstrained endpoints", log))
        paths = section(self.flow, self.stage, "report_checks -unconstrained").count(
            "(Path is unconstrained)")
        return endpoints == 0 and paths == 0, (
            f"{endpoints} unconstrained endpoints in the floorplan's check_setup, "
            f"{paths} unconstrained paths in {self.stage.report}")

    def unmatched_constraints(self):
        logs = []
        base = self.flow.path("logs", "base", "")
        for stage in STAGES[:STAGES.index(self.stage) + 1]:
            if stage.name == "lane-flags":
                paths = sorted(self.flow.path("logs", "eco", "").glob("8_*.log")) + \
                    sorted(self.flow.path("logs", "flags", "").glob("[0-9]_*.log"))
            elif stage.name == "eco":
                paths = sorted(base.glob("7_*.log")) + sorted(self.flow.path("logs", "eco", "").glob("[0-7]_*.log"))
            else:
                numbers = [1, 2] if stage.name == "floorplan" else [stage.number]
                paths = [path for number in numbers for path in sorted(base.glob(f"{number}_*.log"))]
            logs += [(path, before(stage)) for path in paths]
        unmatched = {}
        for path, after in logs:
            for message in re.findall(r"^\[WARNING STA-\d+\] (.* not found)\.?$",
                                      self.flow.text(path, after), re.M):
                unmatched.setdefault(message, path.name)
        if not unmatched:
            return True, f"every pattern of the constraints matched, in {len(logs)} stage logs"
        first = next(iter(unmatched.items()))
        return False, f"{count(len(unmatched), 'pattern')} matching nothing, such as {first[0]} ({first[1]})"

    def macros_placed(self):
        layout = self.def_layout()
        macros = [(name, status) for name, master, status in layout["components"]
                  if master in self.macros]
        unplaced = [name for name, status in macros if status not in ("PLACED", "FIXED", "COVER")]
        log = self.log("check_floorplan.log", "place")
        results = {name: (status, text) for status, name, text in
                   re.findall(r"^(ok|FAIL)\s+(\S+)\s+(.*)$", log, re.M)}
        needed = ["placement", "macros-in-core", "orientation", "keep-outs"]
        missing = [name for name in needed if name not in results]
        if missing:
            raise CannotRun(f"check_floorplan.log has no result for {', '.join(missing)}")
        failed = [f"{name} ({results[name][1].strip()})" for name in needed
                  if results[name][0] != "ok"]
        if not macros:
            failed.append(f"no macro in {self.stage.layout}")
        if unplaced:
            failed.append(f"{len(unplaced)} unplaced, such as {unplaced[0]}")
        text = f"{count(len(macros), 'macro')} in {self.stage.layout}"
        return not failed, text + (", " + "; ".join(failed) if failed else
                                   ", inside the core, R0 or MY and clear of cells")

    def supply_pins(self):
        if self.stage.number < STAGE_BY_NAME["final"].number:
            raise CannotRun(f"the power grid is analysed in the final report, after stage {self.stage.name}")
        nets = self.def_layout()["supply"]
        if not nets:
            raise CannotRun(f"{self.stage.layout} has no supply net")
        log = self.log(self.stage.timing_log, before(self.stage), self.stage.variant)
        if "All shapes on net" not in log:
            raise CannotRun(f"{self.stage.timing_log} holds no analysis of the power grid")
        faults = [f"{net} not shown connected" for net in nets
                  if f"All shapes on net {net} are connected" not in log]
        faults += re.findall(r"^\[(?:WARNING|ERROR) PSM-\d+\] .*(?:[Uu]nconnected|not connected).*$",
                             log, re.M)
        for net in nets:
            errors = self.flow.path("reports", self.stage.variant, f"{net}.rpt")
            if errors.is_file() and errors.stat().st_size:
                faults.append(f"{net}.rpt lists faults")
                self.flow.read.append(errors)
        if faults:
            return False, f"{count(len(faults), 'fault')}, such as {faults[0]}"
        return True, f"every shape on {' and '.join(nets)} connected, no instance left unconnected"

    def open_nets(self):
        self.routed()
        layout = self.def_layout()
        pins = count_messages(self.messages, "open_nets", "each", self.route_log())
        text = f"{len(layout['unrouted'])} of {layout['nets']} nets unrouted in {self.stage.layout}"
        if layout["unrouted"]:
            text += f" (such as {layout['unrouted'][0]})"
        text += f", {count(pins, 'pin')} that the router may not join"
        return not layout["unrouted"] and pins == 0, text

    def router_drc(self):
        self.routed()
        path, whole = self.drc_report()
        report = path.read_text(errors="replace")
        violations = len(re.findall(r"^violation type:", report, re.M))
        if report.strip() and not violations:
            raise CannotRun(f"{path.name} lists no violation in the form that is known here")
        text = f"{count(violations, 'violation')} in {path.name}"
        left = None if whole else count_messages(self.messages, "router_drc", "left", self.route_log())
        if left is not None:
            violations = left
            text += f", {left} left after the repair of markers"
        return violations == 0, text

    def slack(self, kind):
        values = metrics(self.flow, self.stage)
        key = f"{self.stage.prefix}__timing__{kind}__ws"
        if not isinstance(values.get(key), (int, float)):
            raise CannotRun(f"{self.stage.metrics} has no number {key}")
        log = self.log(self.stage.timing_log, before(self.stage), self.stage.variant)
        missing = [corner for corner in self.corners if f"-corner {corner} " not in log]
        if missing:
            raise CannotRun(f"{self.stage.timing_log} reads no library at corner {', '.join(missing)}")
        text = f"worst {kind} slack {values[key]:.1f} ps over corners {', '.join(self.corners)}"
        worst = worst_path(section(self.flow, self.stage,
                                   "report_checks -path_delay " + ("max" if kind == "setup" else "min")))
        if worst:
            text += f" (worst path at {worst[1]})"
        return values[key] >= 0, text

    def run(self, check):
        return {
            "unconstrained": self.unconstrained,
            "unmatched_constraints": self.unmatched_constraints,
            "macros": self.macros_placed,
            "supply_pins": self.supply_pins,
            "open_nets": self.open_nets,
            "router_drc": self.router_drc,
            "setup": lambda: self.slack("setup"),
            "hold": lambda: self.slack("hold"),
        }[check]()


# Pending rows of the project's own: flow-check:CHECK and a reason
def read_pending(path):
    rows, problems = {}, []
    if not path.is_file():
        return rows, problems
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split(None, 1)
        if not fields or not fields[0].startswith("flow-check:"):
            continue
        key, reason = fields[0], fields[1] if len(fields) > 1 else ""
        check = key.split(":", 1)[1]
        if check not in CHECKS:
            problems.append(f"{path.name}:{number}: no check named {check}")
        elif not reason.strip():
            problems.append(f"{path.name}:{number}: {key} gives no reason")
        else:
            rows[check] = reason.strip()
    return rows, problems


def corners_of(config):
    match = re.search(r"^\s*export\s+CORNERS\s*\??=\s*(.+)$", config.read_text(), re.M)
    if not match:
        raise CannotRun(f"{config} sets no CORNERS")
    return match.group(1).split()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", type=Path, required=True, help="the flow's work folder")
    parser.add_argument("--design", type=Path, required=True, help="design.json")
    parser.add_argument("--config", type=Path, required=True, help="the flow's settings")
    parser.add_argument("--messages", type=Path, required=True, help="the layout tool's messages")
    parser.add_argument("--pending", type=Path, required=True, help="the pending list")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    flow = Flow(args.flow, design["platform"], design["top"])
    pending, problems = read_pending(args.pending)
    try:
        stage = flow.last_stage()
        checker = Checker(flow, stage, set(design["macros"]), corners_of(args.config),
                          read_messages(args.messages))
    except CannotRun as error:
        print(f"flow-check: cannot run: {error}")
        return 1

    print(f"flow-check: last built stage {stage.name}, reports in {args.flow}")
    failed = []
    for check in CHECKS:
        try:
            held, text = checker.run(check)
        except CannotRun as error:
            held, text = False, f"cannot run: {error}"
        except (OSError, ValueError) as error:
            held, text = False, f"cannot run: {type(error).__name__}: {error}"
        if held:
            status = "held"
            if check in pending:
                problems.append(f"flow-check:{check} is pending but holds; remove the row")
        elif check in pending:
            status = "open"
            text += f" (pending: {pending[check]})"
        else:
            status = "FAIL"
            failed.append(check)
        print(f"  {status:5} {check:22} {text}")

    print("read:")
    for path in flow.read:
        print(f"  {flow.relative(path)}")
    for problem in problems:
        print(f"flow-check: {problem}")
    if failed or problems:
        print(f"flow-check: failed: {', '.join(failed + (['pending list'] if problems else []))}")
        return 1
    print("flow-check: every check held or is pending")
    return 0


if __name__ == "__main__":
    sys.exit(main())
