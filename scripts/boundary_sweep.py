#!/usr/bin/env python3
"""Full boundary sweep of the testbench on one or more RTL folders.

Each RTL runs the bench's sweep (+test=boundary_sweep: every width from 1 to 32 as one
column plain or hybrid and as six columns, with no nulls and at each null density, then
the mixed and hybrid trial sets) in a folder of its own, with a fixed seed. Every line of
the log must be understood, the sweep must be whole, and the bench's FIGURE line must be
there and agree with the passes; the summary then gives the rows, the cycles, the rows per
1000 cycles, the trial sets that lost cycles and the worst of them.

Lost cycles are what the sweep measures, so the bench's error that lists the passes below
one row a cycle is expected; any other bench error, a simulator failure, a line that is not
understood or a missing figure fails the RTL, and the script exits 1.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim  # noqa: E402

TEST = "boundary_sweep"
FIGURE = "boundary_sweep_rows_per_kcycle"
MOST_JOBS = 6

# The sweep's classes in the bench's order, and its widths and trial sets
LAYOUTS = ["one column, plain", "one column, hybrid", "six columns, plain and hybrid", "six columns, hybrid"]
DENSITIES = ["no nulls", "10 % nulls", "50 % nulls", "90 % nulls"]
SWEEP_CLASSES = [f"{layout}, {density}" for density in DENSITIES for layout in LAYOUTS]
WIDTHS = range(1, 33)
FAMILIES = ("mixed", "hybrid")
LEAST_TRIALS = {"mixed": 60, "hybrid": 200}
LOSSES_ERROR = "boundary sweep: passes below one row a cycle, by class:"

# Where the kit's RAM model ORs each write into the old word, and the store that replaces it.
# A four-state simulation starts every word unknown, so an ORed write would stay unknown; the
# sign-off's bench corrects the model in the same way.
KIT_RAM_WRITE = re.compile(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);")
RAM_WRITE = "mem[addr_in] <= wd_in;"

# Log lines
NUMBER = r"(-?\d+)"
LINES = {
    "start": re.compile(r"^\[bench\] test (\S+), seed (\d+), core period ([\d.]+) ns, hclk period ([\d.]+) ns$"),
    "reset": re.compile(r"^\[bench\] out of reset, ID ([0-9a-f]{8}), (\d+) lanes$"),
    "plan": re.compile(r"^\[bench\] boundary sweep: next pages staged (\d+) rows ahead, (\d+) mixed and (\d+) hybrid "
                       r"trial sets from seed (\d+)$"),
    "progress": re.compile(r"^\[bench\] (.+): (\d+) rows checked, (\d+) beats sent$"),
    "counters": re.compile(r"^\[bench\] (.+: )?counters (\d+) accepted, (\d+) dropped, (\d+) discarded, (\d+) rows$"),
    "pass": re.compile(rf"^\[bench\] (.+): (\d+) rows in (\d+) cycles, {NUMBER} rows per 1000 cycles, {NUMBER} cycles lost$"),
    "gap": re.compile(r"^\[bench\]   row (\d+) comes (\d+) cycles after the row before it, at core cycle (\d+)$"),
    "near": re.compile(r"^\[bench\]   row (\d+) is near (no page start|column \d+ page \d+ .+)$"),
    "family": re.compile(r"^\[bench\] (mixed|hybrid) trial sets: (\d+) of (\d+) lose cycles, seeds:( none|( \d+)+)$"),
    "classes": re.compile(r"^\[bench\] boundary sweep: rows per 1000 cycles by class$"),
    "class": re.compile(rf"^\[bench\]   (.+): (\d+) passes, (\d+) rows in (\d+) cycles, {NUMBER} per 1000, {NUMBER} cycles "
                        r"lost, (\d+) passes short$"),
    "short_head": re.compile(r"^\[bench\]   passes below one row a cycle:$"),
    "short": re.compile(r"^\[bench\]     (.+): (-?\d+) cycles lost$"),
    "total": re.compile(r"^\[bench\] boundary sweep: (\d+) rows in (\d+) cycles$"),
    "figure": re.compile(r"^FIGURE (\S+) (-?\d+)$"),
    "error": re.compile(r"^\[bench\] ERROR at core cycle (\d+), ([\d.]+) ns: (.*)$"),
    "staged": re.compile(r"^\[bench\] (.+): column (\d+) page (\d+) staged at cycle (-?\d+), due at (-?\d+)$"),
    "row": re.compile(r"^\[bench\]   row (\d+)( column \d+)?: .*$"),
    "status": re.compile(r"^\[bench\] STATUS ([0-9a-f]{8}), APPLY ([0-9a-f]{8})$"),
    "done": re.compile(r"^\[bench\] (\S+): done after (\d+) core cycles$"),
    "errors": re.compile(r"^\[bench\] (\S+): (\d+) errors$"),
    "verdict": re.compile(r"^BENCH (PASS|FAIL)$"),
}
SWEEP_PASS = re.compile(r"^sweep pass (\d+), (.+), width (\d+)$")
TRIAL = re.compile(r"^(mixed|hybrid) trial (\d+), column (\d+), width (\d+), (plain|hybrid)(, (\d+) % nulls)?$")


def describe(what):
    """The class, width and set of a pass, from the name that the bench gives it."""
    match = SWEEP_PASS.match(what)
    if match and match.group(2) in SWEEP_CLASSES:
        return {"kind": "sweep", "number": int(match.group(1)), "class": match.group(2), "width": int(match.group(3))}
    match = TRIAL.match(what)
    if match:
        return {"kind": "trial", "family": match.group(1), "number": int(match.group(2)),
                "class": f"{match.group(1)} trial sets", "width": int(match.group(4))}
    return None


def analyse(text, code, seed):
    """Read a sweep log; return the failures and the figures."""
    failures = []
    result = {"passes": [], "classes": [], "families": {}, "errors": [], "code": code}
    if code != 0:
        failures.append(f"the simulator exited with {code}")
    passes = {}
    last_pass = None
    in_losses = False
    for number, line in enumerate(text.splitlines(), 1):
        kind = None
        match = None
        for name, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                kind = name
                break
        if kind == "pass":
            found = describe(match.group(1))
            if found is None:
                kind = None
        if kind == "short" and not in_losses:
            kind = None
        if kind is None:
            failures.append(f"line {number} is not understood: {line[:160]}")
            continue
        in_losses = kind == "short_head" or (in_losses and kind == "short")
        if kind == "start":
            result["test"], result["seed"] = match.group(1), int(match.group(2))
            if match.group(1) != TEST or int(match.group(2)) != seed:
                failures.append(f"line {number}: the bench ran {match.group(1)} with seed {match.group(2)}, not {TEST} "
                                f"with seed {seed}")
        elif kind == "plan":
            result["plan"] = {"lead": int(match.group(1)), "mixed": int(match.group(2)), "hybrid": int(match.group(3)),
                              "first": int(match.group(4))}
        elif kind == "pass":
            rows, cycles, rate, lost = (int(match.group(i)) for i in range(2, 6))
            entry = dict(found, what=match.group(1), rows=rows, cycles=cycles, rate=rate, lost=lost, line=number)
            if rows <= 0 or cycles <= 0 or lost != cycles - rows or rate != rows * 1000 // cycles:
                failures.append(f"line {number}: the figures of {match.group(1)} do not add up")
            key = (found["kind"], found.get("family"), found["number"])
            if key in passes:
                failures.append(f"line {number}: {match.group(1)} ran twice")
            passes[key] = entry
            result["passes"].append(entry)
            last_pass = entry
        elif kind in ("gap", "near"):
            if last_pass is None:
                failures.append(f"line {number} belongs to no pass: {line}")
        elif kind == "family":
            seeds = [] if match.group(4).strip() == "none" else [int(word) for word in match.group(4).split()]
            result["families"][match.group(1)] = {"losing": int(match.group(2)), "of": int(match.group(3)),
                                                  "seeds": seeds, "line": number}
        elif kind == "class":
            result["classes"].append({"name": match.group(1), "passes": int(match.group(2)), "rows": int(match.group(3)),
                                      "cycles": int(match.group(4)), "short": int(match.group(7)), "line": number})
        elif kind == "short":
            found = describe(match.group(1))
            key = (found["kind"], found.get("family"), found["number"]) if found else None
            if key not in passes or passes[key]["lost"] != int(match.group(2)):
                failures.append(f"line {number} names a loss that no pass reported: {line}")
        elif kind == "total":
            result["total"] = (int(match.group(1)), int(match.group(2)))
        elif kind == "figure":
            if match.group(1) != FIGURE:
                failures.append(f"line {number} is a figure of another run: {line}")
            elif "figure" in result:
                failures.append(f"line {number}: a second FIGURE line")
            else:
                result["figure"] = int(match.group(2))
        elif kind == "error":
            result["errors"].append((number, match.group(3)))
        elif kind == "done":
            result["done"] = int(match.group(2))
        elif kind == "errors":
            result["error_count"] = int(match.group(2))
        elif kind == "verdict":
            result["verdict"] = match.group(1)
            result["verdict_line"] = number
    failures += check_whole(result, text)
    return failures, result


def check_whole(result, text):
    """The sweep ran in full, its figures agree, and no error but the losses was raised."""
    failures = []
    passes = result["passes"]
    lines = text.splitlines()
    if "verdict" not in result or result["verdict_line"] != len(lines):
        failures.append("the log does not end in the bench's verdict")

    # Every class at every width once, and every trial set of each family
    sweep = {(entry["class"], entry["width"]) for entry in passes if entry["kind"] == "sweep"}
    missing = [f"{name} width {width}" for name in SWEEP_CLASSES for width in WIDTHS if (name, width) not in sweep]
    if missing:
        failures.append(f"{len(missing)} of {len(SWEEP_CLASSES) * len(WIDTHS)} sweep passes did not run, "
                        f"first {missing[0]}")
    plan = result.get("plan")
    if plan is None:
        failures.append("the bench did not state its trial sets")
    else:
        if plan["first"] != 0:
            failures.append(f"the trial sets start at seed {plan['first']}, not 0")
        for family in FAMILIES:
            if plan[family] < LEAST_TRIALS[family]:
                failures.append(f"{plan[family]} {family} trial sets asked for, at least {LEAST_TRIALS[family]} needed")
            ran = sorted(entry["number"] for entry in passes if entry["kind"] == "trial" and entry["family"] == family)
            if ran != list(range(plan["first"], plan[family])):
                failures.append(f"{len(ran)} {family} trial sets ran, {plan[family] - plan['first']} asked for")
            stated = result["families"].get(family)
            losing = [entry["number"] for entry in passes
                      if entry["kind"] == "trial" and entry["family"] == family and entry["lost"] > 0]
            if stated is None:
                failures.append(f"the bench did not count the {family} trial sets that lose cycles")
            elif stated["seeds"] != losing or stated["losing"] != len(losing) or stated["of"] != len(ran):
                failures.append(f"line {stated['line']}: the {family} trial sets that lose cycles are not those "
                                f"of the passes")

    # The classes and the totals agree with the passes
    reported = {entry["name"]: entry for entry in result["classes"]}
    for name in dict.fromkeys(entry["class"] for entry in passes):
        members = [entry for entry in passes if entry["class"] == name]
        expected = (len(members), sum(entry["rows"] for entry in members), sum(entry["cycles"] for entry in members),
                    sum(1 for entry in members if entry["lost"] > 0))
        got = reported.get(name)
        if got is None or (got["passes"], got["rows"], got["cycles"], got["short"]) != expected:
            failures.append(f"the class {name} is not reported as its passes add up")
    rows = sum(entry["rows"] for entry in passes)
    cycles = sum(entry["cycles"] for entry in passes)
    if result.get("total") != (rows, cycles):
        failures.append(f"the bench's total {result.get('total')} is not that of the passes ({rows}, {cycles})")
    if "figure" not in result:
        failures.append(f"no FIGURE {FIGURE} line")
    elif cycles == 0 or result["figure"] != rows * 1000 // cycles:
        failures.append(f"FIGURE {FIGURE} {result['figure']} does not follow from {rows} rows in {cycles} cycles")

    # The only error allowed is the one that lists the losses, and it must list them all
    short = {}
    for name in dict.fromkeys(entry["class"] for entry in passes):
        count = sum(1 for entry in passes if entry["class"] == name and entry["lost"] > 0)
        if count:
            short[name] = count
    expected_error = LOSSES_ERROR + ",".join(f" {name} ({count})" for name, count in short.items())
    others = [(number, message) for number, message in result["errors"] if message != expected_error]
    for number, message in others:
        failures.append(f"line {number}: bench error: {message[:200]}")
    losses_raised = len(result["errors"]) - len(others)
    if short and losses_raised != 1:
        failures.append("the bench did not raise the error that lists the passes below one row a cycle")
    if not short and losses_raised:
        failures.append("the bench listed losses that no pass reported")
    verdict = result.get("verdict")
    if verdict == "PASS" and result["errors"] or verdict == "FAIL" and not result["errors"]:
        failures.append(f"BENCH {verdict} does not agree with {len(result['errors'])} bench errors")
    if verdict == "FAIL" and result.get("error_count") != len(result["errors"]):
        failures.append("the bench's count of errors is not that of its error lines")
    return failures


def worst(entries):
    """The entry that lost the most cycles, then the lowest rate; None if none lost any."""
    losing = [entry for entry in entries if entry["lost"] > 0]
    if not losing:
        return None
    return min(losing, key=lambda entry: (-entry["lost"], Fraction(entry["rows"], entry["cycles"]), entry["line"]))


def pass_text(entry):
    return (f"{entry['what']}: {entry['rows']} rows in {entry['cycles']} cycles, {entry['rate']} per 1000, "
            f"{entry['lost']} cycles lost")


def summary(name, rtl, bench, seed, command, seconds, failures, result):
    """The summary of one RTL, as lines."""
    lines = [f"RTL {name} ({rtl}), bench {bench}, seed {seed}",
             f"command: {command}",
             f"simulation: {seconds:.0f} s wall, exit {result['code']}, BENCH {result.get('verdict', 'verdict missing')}"
             + ("; its only error lists the passes below one row a cycle"
                if result.get("verdict") == "FAIL" and not failures else "")]
    if failures:
        lines.append(f"FAILED: {len(failures)} problems, listed at the end; the counts below are only those of the "
                     "lines read")
    passes = result["passes"]
    rows = sum(entry["rows"] for entry in passes)
    cycles = sum(entry["cycles"] for entry in passes)
    if "figure" in result and not failures:
        lines.append(f"rows {rows}, cycles {cycles}, {result['figure']} rows per 1000 cycles "
                     f"({float(Fraction(rows * 1000, cycles)):.2f}; FIGURE {FIGURE} {result['figure']}), "
                     f"{cycles - rows} cycles lost")
    sweep = [entry for entry in passes if entry["kind"] == "sweep"]
    trials = [entry for entry in passes if entry["kind"] == "trial"]
    lines.append(f"sweep passes: {len(sweep)}, {sum(1 for entry in sweep if entry['lost'])} lost cycles, "
                 f"{sum(entry['lost'] for entry in sweep)} cycles in all")
    counts = {family: sum(1 for entry in trials if entry["family"] == family) for family in FAMILIES}
    losing = {family: sum(1 for entry in trials if entry["family"] == family and entry["lost"]) for family in FAMILIES}
    lines.append(f"trial sets: {len(trials)} ({', '.join(f'{counts[f]} {f}' for f in FAMILIES)}), "
                 f"{sum(losing.values())} lost cycles ({', '.join(f'{losing[f]} {f}' for f in FAMILIES)}), "
                 f"{sum(entry['lost'] for entry in trials)} cycles in all")
    worst_trial = worst(trials)
    lines.append("worst trial set: " + (pass_text(worst_trial) if worst_trial else "none lost a cycle"))
    worst_pass = worst(sweep)
    lines.append("worst sweep pass: " + (pass_text(worst_pass) if worst_pass else "none lost a cycle"))
    lines.append("lost cycles by class, width (cycles):")
    by_class = {}
    for entry in passes:
        if entry["lost"] > 0:
            label = f"width {entry['width']}" if entry["kind"] == "sweep" else \
                f"trial {entry['number']} at width {entry['width']}"
            by_class.setdefault(entry["class"], []).append(f"{label} ({entry['lost']})")
    lines += [f"  {name}: {', '.join(items)}" for name, items in by_class.items()] or ["  none"]
    if failures:
        lines.append("problems:")
        lines += [f"  {failure}" for failure in failures]
    else:
        lines.append("measured: the sweep ran in full and every line was understood")
    return lines


def ram_model(platform, name, folder):
    """The kit's model of a RAM macro, with each write storing the word instead of ORing it in."""
    source = os.path.join(platform, "verilog", f"{name}.v")
    with open(source) as handle:
        text = handle.read()
    text, count = KIT_RAM_WRITE.subn(RAM_WRITE, text)
    if count != 1:
        raise ValueError(f"the kit's model of {name} has {count} ORed writes, not one")
    target = os.path.join(folder, f"{name}.v")
    with open(target, "w") as handle:
        handle.write(f"// The kit's model of {name}, each write storing the word (scripts/boundary_sweep.py)\n" + text)
    return target


def write_file_list(folder, design, rtl):
    """The kit's cells and wrappers, the macros, the design from the RTL folder and the bench."""
    platform = netlist_sim.platform_dir()
    model_files = netlist_sim.kit_model_files(platform)
    wrappers = os.path.join(folder, "cells.v")
    netlist_sim.write_vt_wrappers(wrappers, netlist_sim.read_models(model_files))
    macros = []
    for name in design["macros"]:
        own = os.path.join(rtl, "models", f"{name}.sv")
        macros.append(own if os.path.isfile(own) else ram_model(platform, name, folder))
    names = [os.path.basename(path) for path in design["files"]]
    present = sorted(name for name in os.listdir(rtl) if name.endswith(".sv"))
    if sorted(names) != present:
        raise ValueError(f"{rtl} holds {', '.join(present)}, the design lists {', '.join(sorted(names))}")
    sources = model_files + [wrappers] + macros + [os.path.join(rtl, name) for name in names] + design["bench"]["files"]
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        for path in sources:
            if not os.path.isfile(path):
                raise FileNotFoundError(f"no file {path}")
            handle.write(os.path.abspath(path) + "\n")
        for folder_name in design["inc"] + design["bench"]["inc"]:
            handle.write(f"+incdir+{os.path.abspath(folder_name)}\n")
    return file_list


def sweep(name, rtl, design, bench, folder, seed, extra=()):
    """Run the sweep on one RTL and write its log and summary; return the failures."""
    os.makedirs(folder, exist_ok=True)
    for stale in ("command.txt", "sim.log", "summary.txt"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))
    try:
        words = netlist_sim.simulator(False)
        template = os.environ.get("SIM_ARGUMENTS", "").strip()
        if not template:
            raise RuntimeError("no simulator arguments: set SIM_ARGUMENTS (the make target does)")
        file_list = write_file_list(folder, design, rtl)
    except (OSError, ValueError, RuntimeError) as problem:
        lines = [f"RTL {name} ({rtl}), bench {bench}, seed {seed}", f"FAILED before the simulation: {problem}"]
        with open(os.path.join(folder, "summary.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return [str(problem)], lines
    arguments = [word.format(files=file_list, top=design["bench"]["top"], seed=seed) for word in shlex.split(template)]
    plusargs = [f"+test={TEST}", f"+seed={seed}", *extra, f"+period_ns={design['clocks'][0]['period_ns']}"]
    command = shlex.join(words + arguments + plusargs)
    with open(os.path.join(folder, "command.txt"), "w") as handle:
        handle.write(command + "\n")
    sys.stdout.write(f"boundary_sweep: {name}: sweep of {rtl} with seed {seed} in {folder}\n")
    sys.stdout.flush()
    start = time.time()
    log_path = os.path.join(folder, "sim.log")
    with open(log_path, "w") as log:
        code = subprocess.run(words + arguments + plusargs, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    with open(log_path) as log:
        text = log.read()
    failures, result = analyse(text, code, seed)
    lines = summary(name, rtl, bench, seed, command, seconds, failures, result)
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return failures, lines


def synthetic_log(seed=1, lose=True):
    """A whole sweep log as the bench writes it, with a few passes short when lose is set."""
    out = [f"[bench] test {TEST}, seed {seed}, core period 0.909 ns, hclk period 2.500 ns",
           "[bench] out of reset, ID bcd00601, 6 lanes",
           f"[bench] boundary sweep: next pages staged 32 rows ahead, {LEAST_TRIALS['mixed']} mixed and "
           f"{LEAST_TRIALS['hybrid']} hybrid trial sets from seed 0"]
    entries = []

    def stream(what, name, rows, lost):
        out.append(f"[bench] {what}: {rows} rows checked, 12 beats sent")
        out.append(f"[bench] {what}: counters 9 accepted, 0 dropped, 0 discarded, {rows} rows")
        out.append(f"[bench] {what}: {rows} rows in {rows + lost} cycles, {rows * 1000 // (rows + lost)} rows per 1000 "
                   f"cycles, {lost} cycles lost")
        if lost:
            out.append("[bench]   row 130 comes 2 cycles after the row before it, at core cycle 5000")
            out.append("[bench]   row 130 is near column 0 page 1 from row 120")
        entries.append((name, what, rows, rows + lost, lost))

    number = 0
    for name in SWEEP_CLASSES:
        for width in WIDTHS:
            stream(f"sweep pass {number}, {name}, width {width}", name, 1000 + width,
                   1 if lose and name.endswith("10 % nulls") and width == 19 else 0)
            number += 1
    for family in FAMILIES:
        seeds = []
        for trial in range(LEAST_TRIALS[family]):
            what = f"{family} trial {trial}, column 1, width {1 + trial % 32}, hybrid"
            lost = 2 if lose and trial == 7 else 0
            stream(what, f"{family} trial sets", 400 + trial, lost)
            if lost:
                seeds.append(str(trial))
        out.append(f"[bench] {family} trial sets: {len(seeds)} of {LEAST_TRIALS[family]} lose cycles, seeds: "
                   f"{' '.join(seeds) if seeds else 'none'}")
    out.append("[bench] boundary sweep: rows per 1000 cycles by class")
    short_text = ""
    for name in dict.fromkeys(entry[0] for entry in entries):
        members = [entry for entry in entries if entry[0] == name]
        rows = sum(entry[2] for entry in members)
        cycles = sum(entry[3] for entry in members)
        short = [entry for entry in members if entry[4]]
        out.append(f"[bench]   {name}: {len(members)} passes, {rows} rows in {cycles} cycles, {rows * 1000 // cycles} per "
                   f"1000, {cycles - rows} cycles lost, {len(short)} passes short")
        if short:
            out.append("[bench]   passes below one row a cycle:")
            out += [f"[bench]     {entry[1]}: {entry[4]} cycles lost" for entry in short]
            short_text += f" {name} ({len(short)}),"
    rows = sum(entry[2] for entry in entries)
    cycles = sum(entry[3] for entry in entries)
    out.append(f"[bench] boundary sweep: {rows} rows in {cycles} cycles")
    if short_text:
        out.append(f"[bench] ERROR at core cycle 970435, 882125.313 ns: {LOSSES_ERROR}{short_text[:-1]}")
    out.append(f"FIGURE {FIGURE} {rows * 1000 // cycles}")
    if short_text:
        out += [f"[bench] {TEST}: 1 errors", "BENCH FAIL"]
    else:
        out += [f"[bench] {TEST}: done after 970427 core cycles", "BENCH PASS"]
    return "\n".join(out) + "\n"


def self_test():
    """Whole logs must be read, and each bad one must fail."""
    failures = []
    for lose in (True, False):
        found, result = analyse(synthetic_log(lose=lose), 0, 1)
        if found:
            failures.append(f"a whole log {'with' if lose else 'without'} losses failed: {found[0]}")
    good = synthetic_log()
    figure = re.search(rf"^FIGURE {FIGURE} (\d+)$", good, re.M)
    error = re.search(r"^\[bench\] ERROR .*$", good, re.M)
    bad = {
        "a log without the FIGURE line": (good.replace(figure.group(0) + "\n", ""), 0, "no FIGURE"),
        "a log whose figure is not that of its passes": (
            good.replace(figure.group(0), f"FIGURE {FIGURE} 1000"), 0, "does not follow"),
        "a line that is not understood": (good.replace("BENCH FAIL", "%Warning: something\nBENCH FAIL"), 0,
                                          "not understood"),
        "a simulator that exits with 1": (good, 1, "exited with 1"),
        "a log cut off before its end": (good[:len(good) // 2], 0, "verdict"),
        "a sweep without width 17 of a class": (re.sub(r"^\[bench\] sweep pass 16, .*\n", "", good, flags=re.M), 0,
                                                "did not run"),
        "a bench error beside the losses": (good.replace(error.group(0), "[bench] ERROR at core cycle 12, 11.000 ns: "
                                                         "sweep pass 0: row 3 differs from the case\n" + error.group(0))
                                            .replace(f"{TEST}: 1 errors", f"{TEST}: 2 errors"), 0, "bench error"),
        "fewer mixed trial sets than the sweep asks for": (good.replace(
            f"{LEAST_TRIALS['mixed']} mixed and", f"{LEAST_TRIALS['mixed'] - 1} mixed and"), 0, "at least"),
        "a run of another seed": (good.replace(f"test {TEST}, seed 1,", f"test {TEST}, seed 2,"), 0, "with seed"),
    }
    for label, (text, code, expected) in bad.items():
        found, _ = analyse(text, code, 1)
        print(f"self-test: {label}: " + (found[0] if found else "accepted"))
        if not any(expected in failure for failure in found):
            failures.append(f"{label} was not refused for '{expected}'")
    for failure in failures:
        print(f"boundary_sweep: self-test FAIL: {failure}")
    print("boundary_sweep: self-test " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", help="design description whose bench runs")
    parser.add_argument("--rtl", action="append", default=[], metavar="NAME=FOLDER",
                        help="an RTL folder to sweep, with the name of its folder of results")
    parser.add_argument("--plusarg", action="append", metavar="NAME=+ARGUMENT",
                        help="one more bench plusarg for the RTL of that name, such as its ID version")
    parser.add_argument("--work", help="folder of the results, one folder below it for each RTL")
    parser.add_argument("--seed", type=int, default=1, help="seed of the bench and the simulator")
    parser.add_argument("--jobs", type=int, default=2, help=f"simulations at once, at most {MOST_JOBS}")
    parser.add_argument("--analyse", metavar="LOG", help="read a sweep log that ran with exit 0, and run nothing")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if args.analyse:
        with open(args.analyse) as handle:
            failures, result = analyse(handle.read(), 0, args.seed)
        for line in summary("from a log", "-", "-", args.seed, args.analyse, 0, failures, result)[3:]:
            print(f"boundary_sweep: {line}")
        return 1 if failures else 0
    if not (args.design and args.rtl and args.work):
        parser.error("--design, --rtl and --work are needed")
    if not 1 <= args.jobs <= MOST_JOBS:
        parser.error(f"--jobs must be 1 to {MOST_JOBS}")
    with open(args.design) as handle:
        design = json.load(handle)
    bench = os.path.dirname(design["bench"]["files"][0])
    runs = []
    for item in args.rtl:
        name, _, folder = item.partition("=")
        if not name or not os.path.isdir(folder):
            parser.error(f"--rtl {item}: give NAME=FOLDER with an existing folder")
        runs.append((name, folder))
    extra = {}
    for item in args.plusarg or []:
        name, _, plusarg = item.partition("=")
        if name not in dict(runs) or not plusarg.startswith("+"):
            parser.error(f"--plusarg {item}: give NAME=+ARGUMENT for a NAME of --rtl")
        extra.setdefault(name, []).append(plusarg)
    status = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {name: pool.submit(sweep, name, folder, design, bench, os.path.join(args.work, name), args.seed,
                                  extra.get(name, ()))
                for name, folder in runs}
        for name, job in jobs.items():
            failures, lines = job.result()
            for line in lines:
                print(f"boundary_sweep: {name}: {line}")
            if failures:
                status = 1
    print("boundary_sweep: " + ("FAIL" if status else "every RTL measured"))
    return status


if __name__ == "__main__":
    sys.exit(main())
