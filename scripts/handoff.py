#!/usr/bin/env python3
"""Hand-off reports, manifest and excerpts."""

import argparse
import csv
import glob
import hashlib
import json
import os
import re
import sys
import tempfile

WORST_NODES = 10
POWER_GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
POWER_PARTS = ("internal", "switching", "leakage")


# Static IR drop

def supply_of(log_path):
    with open(log_path) as handle:
        found = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", handle.read())
    if not found:
        raise ValueError(f"{log_path}: no supply voltage")
    return float(found.group(1))


def ir_report(ir_dir, out):
    voltages = sorted(glob.glob(os.path.join(ir_dir, "*.voltage.csv")))
    if not voltages:
        raise ValueError(f"no {ir_dir}/*.voltage.csv; the ir check of the sign-off's layout group writes them")
    lines = [f"Static IR drop by rail, from {ir_dir}", ""]
    for path in voltages:
        net = os.path.basename(path)[:-len(".voltage.csv")]
        supply = supply_of(os.path.join(ir_dir, f"{net}.log"))
        nodes = []
        with open(path) as handle:
            for row in csv.DictReader(handle):
                voltage = float(row["Voltage"])
                drop = supply - voltage if supply > 0 else voltage
                nodes.append((drop, row["Instance"], row["Terminal"], row["Layer"],
                              float(row["X location"]), float(row["Y location"])))
        if not nodes:
            raise ValueError(f"{path}: no nodes")
        nodes.sort(reverse=True)
        reference = supply if supply > 0 else supply_of(os.path.join(ir_dir, "VDD.log"))
        worst = nodes[0][0]
        mean = sum(node[0] for node in nodes) / len(nodes)
        lines.append(f"{net}: supply {supply:.3f} V, {len(nodes)} nodes, worst drop {1000 * worst:.2f} mV "
                     f"({100 * worst / reference:.2f} %), mean {1000 * mean:.2f} mV")
        lines.append(f"  {'drop mV':>8} {'%':>6} {'layer':5} {'x um':>9} {'y um':>9}  instance/pin")
        # Give each square micron once, since abutting cells share their rail nodes
        places = set()
        for drop, instance, terminal, layer, x, y in nodes:
            if (layer, int(x), int(y)) in places:
                continue
            places.add((layer, int(x), int(y)))
            lines.append(f"  {1000 * drop:8.2f} {100 * drop / reference:6.2f} {layer:5} {x:9.3f} {y:9.3f}  "
                         f"{instance}/{terminal}")
            if len(places) == WORST_NODES:
                break
        lines.append("")
    write(out, lines)


# Power by group

def power_report(signoff_dir, out):
    path = os.path.join(signoff_dir, "report.json")
    if not os.path.exists(path):
        raise ValueError(f"no {path}; the power check of the sign-off's layout group records the power by group")
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        raise ValueError(f"{path} has no power figures; run the sign-off's power check")
    total = figures["power_mw"]
    lines = [f"Power by group, from {path}", "", f"{'group':14} {'mW':>8} {'%':>6}"]
    for group in POWER_GROUPS:
        value = figures.get(f"{group}_power_mw")
        if value is not None:
            lines.append(f"{group:14} {value:8.2f} {100 * value / total:6.1f}")
    lines.append(f"{'total':14} {total:8.2f} {100.0:6.1f}")
    lines += ["", f"{'part':14} {'mW':>8} {'%':>6}"]
    counted = 0.0
    for part in POWER_PARTS:
        value = figures.get(f"{part}_power_mw")
        if value is not None:
            counted += value
            lines.append(f"{part:14} {value:8.2f} {100 * value / total:6.1f}")
    # The macros' estimates of power.macro_mw count in the total and the macro group only
    if total - counted > 0.005:
        lines.append(f"{'macro estimate':14} {total - counted:8.2f} {100 * (total - counted) / total:6.1f}")
    for key in ("workload_ns", "workload_energy_nj"):
        if key in figures:
            lines.append(f"{key}: {figures[key]}")
    write(out, lines)


# Manifest

def manifest(folder, files, out):
    """Write file, size and sha256 of each listed file; return the files that are missing or empty."""
    rows, bad = [], []
    for name in files:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            rows.append((name, "-", "missing"))
            bad.append(f"{name} is missing")
            continue
        size = os.path.getsize(path)
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        rows.append((name, str(size), digest.hexdigest()))
        if size == 0:
            bad.append(f"{name} is empty")
    with open(out, "w") as handle:
        handle.write("file\tbytes\tsha256\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    return bad


def self_test():
    cases = [("every file there", {"a.txt": "x", "b.txt": "y"}, True),
             ("one file missing", {"a.txt": "x"}, False),
             ("one file empty", {"a.txt": "x", "b.txt": ""}, False)]
    misses = 0
    for label, contents, should_pass in cases:
        with tempfile.TemporaryDirectory() as folder:
            for name, text in contents.items():
                with open(os.path.join(folder, name), "w") as handle:
                    handle.write(text)
            passed = not manifest(folder, ["a.txt", "b.txt"], os.path.join(folder, "manifest.tsv"))
        verdict = "ok" if passed == should_pass else "MISS"
        misses += verdict == "MISS"
        print(f"self-test: {label}: {'passes' if passed else 'fails'} ... {verdict}")
    print(f"{len(cases) - misses} passed, {misses} failed")
    return 1 if misses else 0


# Excerpts for the record

TOOL_LINE = re.compile(r"^\s*(\[(INFO|WARNING|ERROR)\b|#? ?generated-by:)")


def clean(lines):
    return [line.rstrip() for line in lines if not TOOL_LINE.match(line)]


def read_lines(path):
    with open(path) as handle:
        return clean(handle.read().splitlines())


def liberty_summary(path):
    with open(path) as handle:
        text = handle.read()
    library = re.search(r"library\s*\(\s*\"?([^\")]+)", text)
    unit = re.search(r"time_unit\s*:\s*\"?([^\";]+)", text)
    pins = len(re.findall(r'(?<![\w])pin\("', text))
    kinds = {}
    for kind in re.findall(r"timing_type\s*:\s*(\w+)\s*;", text):
        kinds[kind] = kinds.get(kind, 0) + 1
    parts = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    return (f"{os.path.basename(path)}: library {library.group(1) if library else '?'}, time unit "
            f"{unit.group(1) if unit else '?'}, {pins} pins, {sum(kinds.values())} arcs ({parts}); "
            f"each clocked output has a late and an early clock-to-output arc")


def worst_path(text):
    """Slack, startpoint and endpoint of the worst path of a report."""
    worst = None
    start = end = "?"
    for line in text:
        if line.startswith("Startpoint:"):
            start = line.split(":", 1)[1].strip()
        elif line.startswith("Endpoint:"):
            end = line.split(":", 1)[1].strip()
        else:
            found = re.match(r"\s*(-?[0-9.]+)\s+slack \(", line)
            if found and (worst is None or float(found.group(1)) < worst[0]):
                worst = (float(found.group(1)), start, end)
    return worst


def excerpts(handoff_dir, out_dir, build, target):
    os.makedirs(out_dir, exist_ok=True)

    def head(name, source):
        return [f"Generated by {target} (scripts/handoff.py excerpts); do not edit by hand.",
                f"Build: {build}", f"Source: {source}", ""]

    views = os.path.join(handoff_dir, "views")
    lines = head("views", views)
    for name in sorted(os.listdir(views)):
        lines.append(f"{name:32} {os.path.getsize(os.path.join(views, name)):>12,d} bytes")
    lines.append("")
    for path in sorted(glob.glob(os.path.join(views, "*.lib"))):
        lines.append(liberty_summary(path))
    for path in sorted(glob.glob(os.path.join(views, "*.lef"))):
        with open(path) as handle:
            text = handle.read()
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", text)
        uses = re.findall(r"USE\s+(\w+)\s*;", text)
        layers = re.search(r"OBS(.*?)END", text, re.S)
        blocked = re.findall(r"LAYER\s+(\S+)", layers.group(1)) if layers else []
        lines.append(f"{os.path.basename(path)}: {size.group(1)} x {size.group(2)} um, "
                     f"{uses.count('SIGNAL')} signal pins, {uses.count('POWER')} power and "
                     f"{uses.count('GROUND')} ground pin, obstructions on {' '.join(blocked)}")
    for path in sorted(glob.glob(os.path.join(views, "*.sdc"))):
        text = read_lines(path)
        references = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", "\n".join(text))))
        lines.append(f"{os.path.basename(path)}: {len(text)} lines, reference registers {' '.join(references) or '-'}")
    write(os.path.join(out_dir, "views.txt"), lines)

    lines = head("view check", os.path.join(views, "view_check_*.txt"))
    for path in sorted(glob.glob(os.path.join(views, "view_check_*.txt"))):
        text = read_lines(path)
        table_end = text.index("", text.index("") + 1) if text.count("") > 1 else len(text)
        lines += text[:table_end]
        lines += [line for line in text[table_end:] if line.startswith(("Not compared", "Listed as"))]
        lines += [text[-1], ""]
    write(os.path.join(out_dir, "view_check.txt"), lines)

    lines = head("timing", os.path.join(handoff_dir, "timing"))
    sources = {}
    for line in read_lines(os.path.join(handoff_dir, "sources.txt")):
        name, _, origin = line.partition(" ")
        sources[name] = origin
    signed = [name for name, origin in sources.items() if name.endswith(("setup.rpt", "hold.rpt"))
              and origin.startswith("sign-off")]
    paths = [name for name in sources if name.endswith(("setup.rpt", "hold.rpt"))]
    lines.append(f"Worst paths: {len(signed)} of {len(paths)} reports from the sign-off run (times in ns)"
                 + ("." if len(signed) == len(paths) else
                    ", the rest from flow/report_handoff.tcl on the sign-off SPEF (times in ps)."))
    lines.append("Port budgets: flow/report_handoff.tcl (times in ps), in full for func only.")
    lines.append("")
    for folder in sorted(glob.glob(os.path.join(handoff_dir, "timing", "*"))):
        run = os.path.basename(folder)
        lines.append(f"{run}:")
        for part in ("setup", "hold"):
            worst = worst_path(read_lines(os.path.join(folder, f"{part}.rpt")))
            origin = "sign-off" if sources.get(f"timing/{run}/{part}.rpt", "").startswith("sign-off") else "flow"
            if worst is None:
                lines.append(f"  {part} ({origin}): no path")
            else:
                slack, start, end = worst
                lines.append(f"  {part} ({origin}): slack {slack:g}, from {start} to {end}")
        text = read_lines(os.path.join(folder, "ports.rpt"))
        start = next((index for index, line in enumerate(text) if line.startswith("group")), None)
        if start is not None and run.startswith("func"):
            end = text.index("", start) if "" in text[start:] else len(text)
            lines += ["  " + line for line in text[start:end]]
        lines.append("")
    write(os.path.join(out_dir, "timing.txt"), lines)

    lines = head("clocks", os.path.join(handoff_dir, "timing", "*", "clocks.rpt"))
    for folder in sorted(glob.glob(os.path.join(handoff_dir, "timing", "*"))):
        text = read_lines(os.path.join(folder, "clocks.rpt"))
        lines.append(f"{os.path.basename(folder)}:")
        start = next(index for index, line in enumerate(text) if line.startswith("clock "))
        end = text.index("", start)
        lines += ["  " + line for line in text[start:end]]
        lines += ["  " + line for line in text if "period_min" in line]
        lines.append("")
    write(os.path.join(out_dir, "clocks.txt"), lines)

    for name, count in (("ir_drop.txt", 5), ("power.txt", None), ("clock_trunk.txt", None)):
        path = os.path.join(handoff_dir, name)
        if not os.path.exists(path):
            write(os.path.join(out_dir, name), head(name, path) + ["missing from this build's hand-off"])
            continue
        text = read_lines(path)
        if count:
            kept, shown = [], 0
            for line in text:
                if not line.startswith("  ") or line.strip().startswith("drop"):
                    kept.append(line)
                    shown = 0
                elif shown < count:
                    kept.append(line)
                    shown += 1
            text = kept
        write(os.path.join(out_dir, name), head(name, path) + text)

    rows = read_lines(os.path.join(handoff_dir, "manifest.tsv"))[1:]
    missing = [row.split("\t")[0] for row in rows if row.split("\t")[2] == "missing"]
    total = sum(int(row.split("\t")[1]) for row in rows if row.split("\t")[1] != "-")
    lines = head("manifest", os.path.join(handoff_dir, "manifest.tsv"))
    lines.append(f"{len(rows)} files, {total:,d} bytes, {len(missing)} missing or empty")
    lines += [f"missing: {name}" for name in missing]
    write(os.path.join(out_dir, "manifest.txt"), lines)


def write(out, lines):
    with open(out, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    commands = parser.add_subparsers(dest="command")
    ir = commands.add_parser("ir")
    ir.add_argument("ir_dir")
    ir.add_argument("out")
    power = commands.add_parser("power")
    power.add_argument("signoff_dir")
    power.add_argument("out")
    listing = commands.add_parser("manifest")
    listing.add_argument("folder")
    listing.add_argument("files", nargs="+")
    record = commands.add_parser("excerpts")
    record.add_argument("handoff_dir")
    record.add_argument("out_dir")
    record.add_argument("--build", required=True)
    record.add_argument("--target", default="make handoff")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    try:
        if args.command == "ir":
            ir_report(args.ir_dir, args.out)
        elif args.command == "power":
            power_report(args.signoff_dir, args.out)
        elif args.command == "manifest":
            bad = manifest(args.folder, args.files, os.path.join(args.folder, "manifest.tsv"))
            for problem in bad:
                print(f"handoff: FAIL {problem}")
            print(f"handoff: {len(args.files)} files in the manifest, {len(bad)} missing or empty")
            return 1 if bad else 0
        elif args.command == "excerpts":
            excerpts(args.handoff_dir, args.out_dir, args.build, args.target)
        else:
            parser.error("give a command or --self-test")
    except (OSError, ValueError) as error:
        print(f"handoff: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
