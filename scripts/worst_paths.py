#!/usr/bin/env python3
"""Worst timing paths of a sign-off run."""

import argparse
import json
import os
import re
import sys
import tempfile

MODES = ("func", "shift")
CLOCKS = ("core_clk", "hclk")
CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))
PATHS_PER_GROUP = 5
EDGES = {"rise": "rising", "fall": "falling"}
MACRO_NAMES = {"fakeram_256x128": "SRAM", "fakeregfile_128x64": "register file"}

# Printed times carry four decimals, so a path's sums can drift by a few tenths of a picosecond.
SUM_TOLERANCE_NS = 0.002
SLACK_TOLERANCE_NS = 0.0002

ROW = re.compile(r"^(?P<fanout>[ \d]{6})(?P<cap>[ \d.-]{10})(?P<slew>[ \d.-]{10})(?P<delay>[ \d.-]{10})"
                 r"(?P<time>[ \d.-]{10})\s+(?P<text>\S.*)$")
PIN = re.compile(r"^(?P<edge>[v^])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]*)\)$")
LABELS = {"clock source latency", "input external delay", "output external delay", "clock uncertainty",
          "clock reconvergence pessimism", "library setup time", "library hold time", "max_delay",
          "min_delay", "time borrowed from endpoint", "time given to startpoint", "data arrival time",
          "data required time"}
BORROW = re.compile(r"^[\w ]+?\s+-?\d+\.\d+$")


class ReportError(Exception):
    pass


class Path:
    def __init__(self, source, line):
        self.source = source
        self.line = line
        self.start = self.end = self.group = self.kind = None
        self.start_note = self.end_note = ""
        self.rows = []
        self.slack = None

    def where(self):
        return f"{self.source}:{self.line}"


def number(text, source, line):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{source}:{line}: cannot read '{text.strip()}' as a number")


def read_report(path):
    """Paths of a full_clock_expanded report, every line accounted for."""
    paths = []
    current = None
    state = "between"
    with open(path) as handle:
        lines = handle.read().split("\n")
    for index, raw in enumerate(lines, 1):
        line = raw.rstrip()
        stripped = line.strip()

        # Headers and free lines
        if not stripped:
            if state == "borrow":
                state = "between"
            continue
        if line.startswith("[WARNING "):
            continue
        if line.startswith("Startpoint: "):
            current = Path(path, index)
            paths.append(current)
            current.start, _, current.start_note = line[12:].partition(" ")
            state = "start"
            continue
        if current is None:
            raise ReportError(f"{path}:{index}: text before the first path")
        if line.startswith("Endpoint: "):
            current.end, _, current.end_note = line[10:].partition(" ")
            state = "end"
            continue
        if state in ("start", "end") and stripped.startswith("("):
            if state == "start":
                current.start_note = (current.start_note + " " + stripped).strip()
            else:
                current.end_note = (current.end_note + " " + stripped).strip()
            continue
        if line.startswith("Path Group: "):
            current.group = line[12:].strip()
            continue
        if line.startswith("Path Type: "):
            current.kind = line[11:].strip()
            state = "rows"
            continue
        if stripped.startswith("Fanout") and stripped.endswith("Description"):
            continue
        if set(stripped) == {"-"}:
            continue
        if stripped == "Time Borrowing Information":
            state = "borrow"
            continue
        if state == "borrow":
            if not BORROW.match(stripped):
                raise ReportError(f"{path}:{index}: unreadable time borrowing line")
            continue

        # Timing rows
        match = ROW.match(line)
        if state != "rows" or not match:
            raise ReportError(f"{path}:{index}: unreadable line: {stripped[:60]}")
        text = match.group("text")
        fields = {key: match.group(key).strip() for key in ("fanout", "cap", "slew", "delay", "time")}
        row = {key: number(value, path, index) if value else None for key, value in fields.items()}
        row["line"] = index
        if text.startswith("slack ("):
            if current.slack is not None:
                raise ReportError(f"{path}:{index}: second slack line in one path")
            current.slack = row["time"]
            state = "between"
            continue
        pin = PIN.match(text)
        clock = re.match(r"^clock (\S+) \((rise|fall) edge\)$", text)
        if pin:
            row.update(kind="cell" if row["fanout"] is not None else "pin", edge=pin.group("edge"),
                       pin=pin.group("pin"), cell=pin.group("cell"))
        elif clock:
            row.update(kind="edge", clock=clock.group(1), edge=clock.group(2))
        elif re.match(r"^[v^] ", text) and text[2:] in LABELS:
            row.update(kind=text[2:])
        elif text in LABELS:
            row.update(kind=text)
        else:
            raise ReportError(f"{path}:{index}: unknown row '{text[:60]}'")
        if row["time"] is None:
            raise ReportError(f"{path}:{index}: row without a time")
        current.rows.append(row)

    for item in paths:
        for label, value in (("end point", item.end), ("path group", item.group), ("path type", item.kind),
                             ("slack", item.slack)):
            if value is None:
                raise ReportError(f"{item.where()}: path without a {label}")
    return paths


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def cell_role(cell):
    if cell in MACRO_NAMES:
        return "macro"
    if re.match(r"^(BUF|INV|HB)", cell):
        return "repeater"
    return "logic"


def gates(rows):
    return [instance_of(row["pin"]) for row in rows if row["kind"] == "cell" and row["cell"].startswith("ICG")]


def analyse(path):
    """Split one path into its clock, budget and data stages, and check the sums."""
    rows = path.rows
    kinds = [row["kind"] for row in rows]
    try:
        arrival_at = kinds.index("data arrival time")
        required_at = kinds.index("data required time", arrival_at + 1)
    except ValueError:
        raise ReportError(f"{path.where()}: no data arrival or data required time")
    launch, capture, summary = rows[:arrival_at], rows[arrival_at + 1:required_at], rows[required_at + 1:]
    if not launch or launch[0]["kind"] != "edge" or not capture or capture[0]["kind"] != "edge":
        raise ReportError(f"{path.where()}: a clock edge does not open the launch or capture side")
    if [row["kind"] for row in summary] != ["data required time", "data arrival time"]:
        raise ReportError(f"{path.where()}: unexpected summary rows")
    result = {"path": path, "launch_clock": launch[0]["clock"], "launch_edge": launch[0]["edge"],
              "capture_clock": capture[0]["clock"], "capture_edge": capture[0]["edge"],
              "launch_time": launch[0]["time"], "capture_time": capture[0]["time"]}

    # Launch side: clock to the launch or reference pin, then the data
    if "input external delay" in kinds[:arrival_at]:
        begin = kinds.index("input external delay")
        result["budget_in"] = launch[begin]["delay"]
        result["start_port"] = True
        result["start_pin"] = path.start
    else:
        pins = [index for index, row in enumerate(launch)
                if row["kind"] == "pin" and instance_of(row["pin"]) == path.start]
        if not pins:
            raise ReportError(f"{path.where()}: no clock pin of the start point {path.start}")
        begin = pins[0]
        result["budget_in"] = 0.0
        result["start_port"] = False
    reference = launch[begin - 1] if launch[begin]["kind"] == "input external delay" else launch[begin]
    if reference["kind"] != "pin":
        raise ReportError(f"{path.where()}: no clock pin ahead of the launch")
    result["launch_latency"] = reference["time"] - launch[0]["time"]
    result["launch_gates"] = gates(launch[:begin])

    stages = {"clock_to_output": 0.0, "logic": 0.0, "repeaters": 0.0, "wire": 0.0}
    result["logic_cells"] = 0
    result["start_cell"] = None
    for row in launch[begin + 1:]:
        if row["kind"] == "pin":
            stages["wire"] += row["delay"]
        elif row["kind"] == "cell":
            if instance_of(row["pin"]) == path.start and result["start_cell"] is None and not result["start_port"]:
                stages["clock_to_output"] += row["delay"]
                result["start_cell"] = row["cell"]
                result["start_pin"] = row["pin"]
            elif row["cell"] == "in":
                stages["wire"] += row["delay"]
            elif cell_role(row["cell"]) == "repeater":
                stages["repeaters"] += row["delay"]
            else:
                stages["logic"] += row["delay"]
                result["logic_cells"] += 1
        else:
            raise ReportError(f"{path.where()}: unexpected '{row['kind']}' in the data path")
    if not result["start_port"] and result["start_cell"] is None:
        raise ReportError(f"{path.where()}: no output of the start point {path.start}")
    result.update(stages)
    end_row = launch[-1]
    if end_row["kind"] != "pin":
        raise ReportError(f"{path.where()}: the data path does not end on a pin")
    result["end_pin"] = end_row["pin"]
    result["end_cell"] = end_row["cell"]

    # Capture side
    result.update(budget_out=0.0, uncertainty=0.0, pessimism=0.0, library=0.0, borrowed=0.0, bound=None)
    pins = [row for row in capture if row["kind"] == "pin"]
    if not pins:
        raise ReportError(f"{path.where()}: no capture clock pin")
    result["capture_latency"] = pins[-1]["time"] - capture[0]["time"]
    result["capture_gates"] = gates(capture)
    names = {"output external delay": "budget_out", "clock uncertainty": "uncertainty",
             "clock reconvergence pessimism": "pessimism", "library setup time": "library",
             "library hold time": "library", "time borrowed from endpoint": "borrowed", "max_delay": "bound",
             "min_delay": "bound"}
    for row in capture[1:]:
        if row["kind"] in names:
            result[names[row["kind"]]] = row["delay"]
        elif row["kind"] not in ("clock source latency", "cell", "pin"):
            raise ReportError(f"{path.where()}: unexpected '{row['kind']}' on the capture side")

    # Check the sums against the printed times
    arrival = rows[arrival_at]["time"]
    required = rows[required_at]["time"]
    total = (result["launch_time"] + result["launch_latency"] + result["budget_in"] + sum(stages.values()))
    if abs(total - arrival) > SUM_TOLERANCE_NS:
        raise ReportError(f"{path.where()}: stages add to {total:.4f} ns, arrival is {arrival:.4f} ns")
    if abs(summary[0]["time"] - required) > SLACK_TOLERANCE_NS or abs(-summary[1]["time"] - arrival) > SLACK_TOLERANCE_NS:
        raise ReportError(f"{path.where()}: summary times differ from the path")
    slack = required - arrival if path.kind == "max" else arrival - required
    if abs(slack - path.slack) > SLACK_TOLERANCE_NS:
        raise ReportError(f"{path.where()}: slack {path.slack:.4f} ns, times give {slack:.4f} ns")
    result["arrival"], result["required"] = arrival, required
    result["skew"] = result["capture_latency"] - result["launch_latency"] + result["pessimism"]
    return result


def ps(value):
    text = f"{1000 * value:.1f}"
    return text[:-2] if text.endswith(".0") else text


def register_bus(name):
    return re.sub(r"\[\d+\].*$", "", name)


def macro_kind(cell):
    return MACRO_NAMES.get(cell)


def setup_stage(item, period):
    """The stage that takes most of a setup path, and what would be tried against it."""
    path = item["path"]
    candidates = []
    budget = item["budget_in"] - item["budget_out"]
    if budget > 0:
        parts = [f"input {ps(item['budget_in'])} ps"] if item["budget_in"] else []
        if item["budget_out"]:
            parts.append(f"output {ps(-item['budget_out'])} ps")
        candidates.append((budget, "port", f"port budget ({', '.join(parts)} of {ps(period)} ps)"))
    lost = period - (item["capture_time"] - item["launch_time"])
    if lost > 0:
        candidates.append((lost, "half", f"half period to the {EDGES[item['capture_edge']]} edge "
                                         f"({ps(lost)} ps of {ps(period)} ps)"))
    macro = macro_kind(item["start_cell"])
    if macro:
        candidates.append((item["clock_to_output"], "macro",
                           f"{macro} clock-to-output ({ps(item['clock_to_output'])} ps)"))
    if register_bus(path.start) == register_bus(path.end) and not item["start_port"]:
        candidates.append((item["logic"], "carry", f"carry chain within ``{register_bus(path.start)}`` "
                                                   f"({item['logic_cells']} cells, {ps(item['logic'])} ps)"))
    else:
        candidates.append((item["logic"], "logic", f"logic depth ({item['logic_cells']} cells, {ps(item['logic'])} ps)"))
    candidates.append((item["repeaters"], "buffers", f"buffer tree ({ps(item['repeaters'])} ps)"))
    candidates.append((item["wire"], "wire", f"wire ({ps(item['wire'])} ps)"))
    if item["skew"] < 0:
        candidates.append((-item["skew"], "skew", f"capture clock early by {ps(-item['skew'])} ps"))
    candidates.sort(key=lambda candidate: -candidate[0])
    _, category, label = candidates[0]
    label += f", then {candidates[1][2]}"
    if path.slack > period / 4:
        return category, label, f"nothing needed, the path has {ps(path.slack)} ps of a {ps(period)} ps period"
    steps = {
        "port": f"register ``{path.start}`` before its fan-out, since the budget is the specification's",
        "half": "move the lockup latch to the positive phase or shift more slowly",
        "macro": "tap the macro clock earlier or register the read data beside the macro",
        "logic": "rebuild the logic as a balanced tree or split it over two cycles",
        "carry": "build the counter as a parallel-prefix incrementer or split it with a registered carry",
        "buffers": "clone the driver and place each copy near its loads",
        "wire": "place the end points closer or route the net on M5 and above",
        "skew": "balance the launch and capture branches of the clock tree",
    }
    return category, label, steps[category]


def hold_stage(item):
    """What eats most of a hold path's margin, and what would be tried against it."""
    macro = macro_kind(item["end_cell"])
    data = item["arrival"] - item["launch_time"] - item["launch_latency"] - item["budget_in"]
    if macro and item["library"] >= max(item["skew"], item["uncertainty"]):
        return ("macro", f"{macro} hold time ({ps(item['library'])} ps)",
                f"add a hold buffer ahead of ``{item['end_pin']}``, since an earlier macro clock tap would "
                "cost setup into the macro")
    if item["skew"] > max(item["library"], item["uncertainty"]):
        extra = [gate for gate in item["capture_gates"] if gate not in item["launch_gates"]]
        against = "the port's reference register" if item["start_port"] else "launch"
        where = f" through ``{extra[0]}``" if extra else ""
        return ("skew", f"capture clock {ps(item['skew'])} ps later than {against}{where}",
                f"add a hold buffer ahead of ``{item['end_pin']}``")
    margin = item["library"] + item["uncertainty"] + max(item["skew"], 0.0)
    logic = f"{item['logic_cells']} logic cells" if item["logic_cells"] else "no logic"
    return ("short", f"short path ({ps(data)} ps, {logic}) against {ps(margin)} ps of hold time and uncertainty",
            "put a delay cell between the two flops")


def read_facts(path):
    """Endpoint slacks and clock periods that the timer wrote beside its reports."""
    slacks, periods, worst = {}, {}, {}
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7:
                    raise ReportError(f"{path}:{number}: unreadable slack line")
                side, slack, end, start = fields[1], fields[4], fields[5], fields[6]
                slacks[(side, end, start)] = float(slack)
            elif fields[0] == "clock":
                periods[fields[1]] = float(fields[2])
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
    if not slacks or not periods or set(worst) != {"max", "min"}:
        raise ReportError(f"{path}: no slack, clock or worst lines")
    return slacks, periods, worst


def read_setting(path, name):
    with open(path) as handle:
        match = re.search(rf"^set ::so::{name} (.*)$", handle.read(), re.M)
    if not match:
        raise ReportError(f"{path}: no {name} setting")
    return [os.path.basename(item) for item in re.findall(r'"([^"]+)"', match.group(1))]


def collect(signoff, quiet=False):
    """The worst paths of every mode, clock and check, with the files they came from."""
    with open(os.path.join(signoff, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    tables, sources = [], []
    for mode in MODES:
        for check, corner, side in CHECKS:
            folder = os.path.join(signoff, "timing", mode, corner)
            report = os.path.join(folder, f"{check}.rpt")
            if not os.path.isfile(report):
                raise ReportError(f"{report}: missing")
            if not quiet:
                print(f"worst_paths: reading {report}")
            paths = read_report(report)
            slacks, periods, worst = read_facts(os.path.join(folder, "sta.tsv"))
            settings = os.path.join(folder, "sta.tcl")
            sources.append((mode, corner, check, os.path.relpath(report, signoff),
                            ", ".join(read_setting(settings, "spef")), ", ".join(read_setting(settings, "sdc"))))

            # Worst figure against the run's record
            if any(item.kind != side for item in paths):
                raise ReportError(f"{report}: a path of another type than {side}")
            figure = figures.get(f"{check}_slack_{mode}_{corner}_ns")
            if figure is None:
                raise ReportError(f"report.json: no {check} slack for {mode} at {corner}")
            least = min(item.slack for item in paths)
            if abs(least - figure) > SLACK_TOLERANCE_NS or abs(worst[side] - figure) > SLACK_TOLERANCE_NS:
                raise ReportError(f"{report}: worst slack {least:.4f} ns, the run recorded {figure:.6f} ns")

            for clock in CLOCKS:
                group = [item for item in paths if item.group == clock]
                if len(group) != PATHS_PER_GROUP:
                    raise ReportError(f"{report}: {len(group)} {clock} paths, {PATHS_PER_GROUP} expected")
                if [item.slack for item in group] != sorted(item.slack for item in group):
                    raise ReportError(f"{report}: {clock} paths out of slack order")
                if clock not in periods:
                    raise ReportError(f"{folder}/sta.tsv: no period of {clock}")
                rows = []
                for item in group:
                    result = analyse(item)

                    # Same path among the timer's endpoint slacks
                    key = (side, result["end_pin"], result["start_pin"])
                    if key not in slacks or abs(slacks[key] - item.slack) > SLACK_TOLERANCE_NS:
                        raise ReportError(f"{item.where()}: no matching endpoint slack in sta.tsv")
                    if check == "setup":
                        result["stage"] = setup_stage(result, periods[clock])
                    else:
                        result["stage"] = hold_stage(result)
                    rows.append(result)
                tables.append({"mode": mode, "clock": clock, "check": check, "corner": corner, "rows": rows,
                               "period": periods[clock]})
    return tables, sources


SETUP_NAMES = {"port": "the port budget", "half": "the half period of a lockup latch", "carry": "a carry chain",
               "macro": "macro clock-to-output", "logic": "logic depth", "buffers": "a buffer tree",
               "wire": "wire delay", "skew": "an early capture clock"}
HOLD_NAMES = {"skew": "a late capture clock", "macro": "the macro hold time", "short": "a short path"}
COUNTS = {1: "one", 2: "two", 3: "three", 4: "four"}


def dominance(rows, names):
    """A sentence part on which stages dominate how many of the paths."""
    counts = {}
    for row in rows:
        counts[row["stage"][0]] = counts.get(row["stage"][0], 0) + 1
    ranked = sorted(counts.items(), key=lambda entry: (-entry[1], list(counts).index(entry[0])))
    if len(ranked) == 1:
        return f"{names[ranked[0][0]]} dominates all five"
    parts = [f"{names[category]} {COUNTS[count]}" for category, count in ranked]
    parts[0] = f"{names[ranked[0][0]]} dominates {COUNTS[ranked[0][1]]} of them"
    return ", ".join(parts[:-1]) + " and " + parts[-1]


def paragraph(setup, hold):
    lines = []
    for table, corner, names in ((setup, "SS", SETUP_NAMES), (hold, "FF", HOLD_NAMES)):
        rows = table["rows"]
        worst = rows[0]["path"]
        lines.append(f"At {corner} the five worst {table['check']} paths have {ps(rows[0]['path'].slack)} to "
                     f"{ps(rows[-1]['path'].slack)} ps of slack, and {dominance(rows, names)}. "
                     f"The worst runs from ``{worst.start}`` to ``{worst.end}``.")
    setup_next = setup["rows"][0]["stage"][2]
    hold_next = hold["rows"][0]["stage"][2]
    if setup_next.startswith("nothing needed"):
        lines.append("Setup needs nothing more in this mode.")
    else:
        lines.append(f"For more setup margin you would {setup_next}.")
    lines.append(f"For more hold margin you would {hold_next}.")
    return " ".join(lines)


def table_text(table):
    title = (f"{table['check'].capitalize()} at {table['corner']}, {table['clock']} "
             f"({table['period']:g} ns period)")
    out = [f".. list-table:: {title}", "   :header-rows: 1", "",
           "   * - start point", "     - end point", "     - slack (ps)", "     - dominant stage",
           "     - next, if more margin were needed"]
    for row in table["rows"]:
        path = row["path"]
        category, label, step = row["stage"]
        out += [f"   * - ``{path.start}``", f"     - ``{path.end}``", f"     - {ps(path.slack)}",
                f"     - {label}", f"     - {step}"]
    return out


def render(tables, sources, run, script, output):
    heading = f"{run}: worst setup and hold paths"
    out = [f".. Generated by {script} from the {run} sign-off timing reports; rerun it rather than edit this file:",
           f"   python3 {script} SIGNOFF_FOLDER --run {run} -o {output}", "",
           heading, "=" * len(heading), "",
           f"The five worst setup paths at SS and hold paths at FF of each clock group, in both modes, come from "
           f"the {run} sign-off timing reports below. Each path was parsed stage by stage, its stage delays were "
           "added up against the printed arrival and its slack was found again among the endpoint slacks "
           "(sta.tsv) in the same folder. The worst slack of each report matches report.json.", "",
           ".. list-table:: Reports read", "   :header-rows: 1", "",
           "   * - mode", "     - corner", "     - report", "     - parasitics", "     - constraints"]
    for mode, corner, check, report, spef, sdc in sources:
        out += [f"   * - {mode}", f"     - {corner}", f"     - {report}", f"     - {spef}", f"     - {sdc}"]
    out += ["", "A stage dominates when it takes the largest share of the period (setup) or of the hold "
            "requirement (hold). The clock skew is taken after the reconvergence credit. A driver's delay "
            "includes the load of its wire, so a wire stage holds only the delay from the driver to each pin.",
            ""]
    for mode in MODES:
        for clock in CLOCKS:
            setup, hold = (next(table for table in tables if table["mode"] == mode and table["clock"] == clock
                                and table["check"] == check) for check, _, _ in CHECKS)
            title = f"{clock} in {mode} mode"
            out += [title, "-" * len(title), "", paragraph(setup, hold), ""]
            out += table_text(setup) + [""] + table_text(hold) + [""]
    return "\n".join(out)


def generate(signoff, run, output):
    tables, sources = collect(signoff)
    text = render(tables, sources, run, "scripts/worst_paths.py", output)
    with open(output, "w") as handle:
        handle.write(text)
    print(f"worst_paths: wrote {len(tables)} tables of {PATHS_PER_GROUP} paths to {output}")


def self_test():
    """Build a small sign-off folder, then break it in several ways; every break must fail."""

    def row(fanout="", cap="", slew="", delay="", time="", text=""):
        return f"{fanout:>6}{cap:>10}{slew:>10}{delay:>10}{time:>10}   {text}"

    def path_text(group, side, index):
        period = {"core_clk": 0.909, "hclk": 2.5}[group]
        logic = 0.3 - 0.01 * index if side == "max" else 0.02 + 0.002 * index
        launch, arrival = 0.1, 0.1 + 0.05 + logic
        capture = (period if side == "max" else 0.0) + 0.1
        required = capture - 0.02 if side == "max" else capture + 0.01
        slack = required - arrival if side == "max" else arrival - required
        start, end = f"a_{group}_q[{index}]$_DFF_P_", f"b_{group}_q[{index}]$_DFF_P_"
        lines = [f"Startpoint: {start}", f"            (rising edge-triggered flip-flop clocked by {group})",
                 f"Endpoint: {end}", f"          (rising edge-triggered flip-flop clocked by {group})",
                 f"Path Group: {group}", f"Path Type: {side}", "",
                 "Fanout       Cap      Slew     Delay      Time   Description", "-" * 85,
                 row(delay="0.0000", time="0.0000", text=f"clock {group} (rise edge)"),
                 row(delay="0.0000", time="0.0000", text="clock source latency"),
                 row("1", "3.0000", "0.0100", f"{launch:.4f}", f"{launch:.4f}", f"^ clkbuf_{group}/Y (BUFx4_ASAP7_75t_L)"),
                 row("", "", "0.0100", "0.0000", f"{launch:.4f}", f"^ {start}/CLK (DFFHQNx1_ASAP7_75t_L)"),
                 row("1", "1.0000", "0.0200", "0.0500", f"{launch + 0.05:.4f}", f"v {start}/QN (DFFHQNx1_ASAP7_75t_L)"),
                 row("1", "1.0000", "0.0200", f"{logic:.4f}", f"{arrival:.4f}", "v g1/Y (AND2x2_ASAP7_75t_L)"),
                 row("", "", "0.0200", "0.0000", f"{arrival:.4f}", f"v {end}/D (DFFHQNx1_ASAP7_75t_L)"),
                 row(time=f"{arrival:.4f}", text="data arrival time"), "",
                 row(delay=f"{capture - 0.1:.4f}", time=f"{capture - 0.1:.4f}", text=f"clock {group} (rise edge)"),
                 row(delay="0.0000", time=f"{capture - 0.1:.4f}", text="clock source latency"),
                 row("1", "3.0000", "0.0100", "0.1000", f"{capture:.4f}", f"^ clkbuf_{group}/Y (BUFx4_ASAP7_75t_L)"),
                 row("", "", "0.0100", "0.0000", f"{capture:.4f}", f"^ {end}/CLK (DFFHQNx1_ASAP7_75t_L)"),
                 row(delay=f"{required - capture:.4f}", time=f"{required:.4f}",
                     text="library setup time" if side == "max" else "library hold time"),
                 row(time=f"{required:.4f}", text="data required time"), "-" * 85,
                 row(time=f"{required:.4f}", text="data required time"),
                 row(time=f"{-arrival:.4f}", text="data arrival time"), "-" * 85,
                 row(time=f"{slack:.4f}", text="slack (MET)"), "", ""]
        fact = f"slack\t{side}\t{'setup' if side == 'max' else 'hold'}\t0\t{slack:.6f}\t{end}/D\t{start}/QN"
        return lines, fact, slack

    def build(folder):
        figures = {}
        for mode in MODES:
            for check, corner, side in CHECKS:
                place = os.path.join(folder, "timing", mode, corner)
                os.makedirs(place)
                report, facts, slacks = [], [], []
                for group in CLOCKS:
                    for index in range(PATHS_PER_GROUP):
                        lines, fact, slack = path_text(group, side, index)
                        report += lines
                        facts.append(fact)
                        slacks.append(slack)
                facts += ["clock\tcore_clk\t0.909000\t\tcore_clk", "clock\thclk\t2.500000\t\thclk",
                          f"worst\t{side}\t{min(slacks):.6f}", f"worst\t{'min' if side == 'max' else 'max'}\t1.0"]
                figures[f"{check}_slack_{mode}_{corner}_ns"] = round(min(slacks), 6)
                with open(os.path.join(place, f"{check}.rpt"), "w") as handle:
                    handle.write("\n".join(report))
                with open(os.path.join(place, "sta.tsv"), "w") as handle:
                    handle.write("\n".join(facts) + "\n")
                with open(os.path.join(place, "sta.tcl"), "w") as handle:
                    handle.write(f'set ::so::spef "/x/parasitics/{corner}.spef"\nset ::so::sdc [list "/x/{mode}.sdc"]\n')
        with open(os.path.join(folder, "report.json"), "w") as handle:
            json.dump({"figures": figures}, handle)

    def edit(relative, old, new, count=1):
        def change(folder):
            path = os.path.join(folder, relative)
            with open(path) as handle:
                text = handle.read()
            if old not in text:
                raise AssertionError(f"self-test: '{old}' is not in {relative}")
            with open(path, "w") as handle:
                handle.write(text.replace(old, new, count))
        return change

    def remove(relative):
        return lambda folder: os.remove(os.path.join(folder, relative))

    def drop_group(relative, group):
        def change(folder):
            path = os.path.join(folder, relative)
            with open(path) as handle:
                blocks = handle.read().split("Startpoint: ")
            with open(path, "w") as handle:
                handle.write("Startpoint: ".join(block for block in blocks if f"Path Group: {group}\n" not in block))
        return change

    def shift_slack(folder):
        path = os.path.join(folder, "timing/func/FF/hold.rpt")
        with open(path) as handle:
            text = handle.read()
        found = re.search(r"(\d+\.\d{4})(   slack \(MET\))", text)
        wrong = f"{float(found.group(1)) + 0.001:.4f}"
        with open(path, "w") as handle:
            handle.write(text[:found.start(1)] + wrong + text[found.end(1):])

    # Each break names the message that the failure must carry
    cases = [("intact reports", None, None),
             ("hold report missing", remove("timing/shift/FF/hold.rpt"), "hold.rpt: missing"),
             ("hclk group missing", drop_group("timing/func/SS/setup.rpt", "hclk"), "0 hclk paths"),
             ("letter in a delay", edit("timing/func/FF/hold.rpt", "    0.0500", "    0.05x0"), "unreadable line"),
             ("malformed delay", edit("timing/func/FF/hold.rpt", "    0.0500", "   0.0.500"), "as a number"),
             ("unknown row", edit("timing/func/SS/setup.rpt", "clock source latency", "clock source delay"),
              "unknown row"),
             ("slack off by a picosecond", shift_slack, "times give"),
             ("endpoint slacks missing", edit("timing/func/SS/sta.tsv", "slack\tmax", "lost\tmax"),
              "no matching endpoint slack"),
             ("run figure differs", edit("report.json", "\"setup_slack_func_SS_ns\": 0.",
                                         "\"setup_slack_func_SS_ns\": 1."), "the run recorded"),
             ("periods missing", edit("timing/shift/FF/sta.tsv", "clock\thclk", "clock\tother"), "no period of hclk")]
    misses = 0
    for label, change, expected in cases:
        with tempfile.TemporaryDirectory() as folder:
            build(folder)
            if change:
                change(folder)
            try:
                collect(folder, quiet=True)
                passed, reason = True, ""
            except ReportError as error:
                passed, reason = False, str(error).replace(folder + "/", "")
        should_pass = expected is None
        if not passed and not should_pass and expected not in reason:
            passed = None
        verdict = "ok" if passed == should_pass else "MISS"
        misses += verdict == "MISS"
        outcome = "passes" if passed else f"fails ({reason})"
        print(f"self-test: {label}: {outcome} ... {verdict}")
    print(f"{len(cases) - misses} passed, {misses} failed")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", nargs="?", help="sign-off folder of the run")
    parser.add_argument("--run", help="run name, such as r28")
    parser.add_argument("-o", "--output", help="reStructuredText file to write")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not (args.signoff and args.run and args.output):
        parser.error("give the sign-off folder, --run and --output")
    try:
        generate(args.signoff, args.run, args.output)
    except (ReportError, OSError, KeyError, ValueError) as error:
        print(f"worst_paths: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
