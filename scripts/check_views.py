#!/usr/bin/env python3
"""Liberty view check against the routed block."""

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import tomllib

TOLERANCE_PS = 5.0
SELF_TEST_SHIFT_PS = 10.0
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
PORT_CLASSES = ("pg_", "row_", "ahb_", "scan_")


def read_config(path):
    """Clocks and port entries of the functional mode, included limits first."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    clocks, ports = [], []
    for name in included:
        more_clocks, more_ports = read_config(name)
        clocks += more_clocks
        ports += more_ports
    timing = config.get("timing", {})
    for entry in timing.get("clock", []):
        if "func" in entry.get("modes", ["func"]):
            clocks.append(entry)
    for entry in timing.get("port", []):
        if "func" in entry.get("modes", ["func"]):
            ports.append(entry)
    return clocks, ports


def port_entry(ports, name):
    # The first entry that matches binds, and "*" only takes what no named entry took.
    named = [entry for entry in ports if entry["name"] != "*" and fnmatch.fnmatchcase(name, entry["name"])]
    rest = [entry for entry in ports if entry["name"] == "*"]
    candidates = named + rest
    return candidates[0] if candidates else None


def port_class(name):
    for prefix in PORT_CLASSES:
        if name.startswith(prefix):
            return prefix
    return name


def read_slacks(path):
    """References and port slack lines of one timing run."""
    references, slacks = {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "reference":
                references[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "port":
                _, pass_name, name, direction, delay, slack, start, end = fields
                value = None if slack == "none" else float(slack)
                slacks[(pass_name, name, delay)] = (direction, value, start, end)
    return references, slacks


# Liberty

def group_end(text, start):
    """Offset after the brace that closes the group opened at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        elif character == '"':
            index = text.index('"', index + 1)
        index += 1


def liberty_ports(text):
    """Cell pins with their direction; bus bits keep their index."""
    ports = {}
    for match in re.finditer(r'(?<![\w])pin\("([^"]+)"\)\s*\{', text):
        body = text[match.end():group_end(text, match.start())]
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", body)
        ports[match.group(1)] = direction.group(1) if direction else "input"
    return ports


def shift_setup_arc(text, pin, shift):
    """The Liberty text with the setup constraint of one pin moved by shift."""
    match = re.search(r'(?<![\w])pin\("' + re.escape(pin) + r'"\)\s*\{', text)
    if not match:
        raise ValueError(f"no pin {pin} in the view")
    pin_end = group_end(text, match.start())
    for timing in re.finditer(r"timing\(\)\s*\{", text[match.end():pin_end]):
        start = match.end() + timing.start()
        end = group_end(text, start)
        group = text[start:end]
        if not re.search(r"timing_type\s*:\s*setup_rising\s*;", group):
            continue

        def move(values):
            numbers = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                             lambda number: f"{float(number.group(0)) + shift:g}", values.group(1))
            return f'values("{numbers}"'

        shifted = re.sub(r'values\("([^)]*)"', move, group)
        return text[:start] + shifted + text[end:]
    raise ValueError(f"no setup arc at {pin}")


def library_name(path):
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*library\s*\(\s*\"?([^\")]+)", line)
            if found:
                return found.group(1)
    raise ValueError(f"{path}: no library group")


def write_wrapper(ports, cell, path):
    buses = {}
    scalars = []
    for name, direction in ports.items():
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bit:
            buses.setdefault(bit.group(1), [direction, []])[1].append(int(bit.group(2)))
        else:
            scalars.append((name, direction))
    names = [name for name, _ in scalars] + list(buses)
    lines = [f"module {cell}_black_box ({', '.join(names)});"]
    for name, direction in scalars:
        lines.append(f"  {direction} {name};")
    for name, (direction, bits) in buses.items():
        lines.append(f"  {direction} [{max(bits)}:{min(bits)}] {name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines += [f"  {cell} u_block ({connections});", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# Black box timing

def black_box_script(args, cell, library, wrapper, clocks, ports, references, block, out):
    lines = [
        f"read_liberty {args.driver_liberty}",
        f"read_liberty {library}",
        f"read_verilog {wrapper}",
        f"link_design {cell}_black_box",
        "",
    ]
    for entry in clocks:
        period = entry["period_ns"] * 1000
        hold, setup = (value * 1000 for value in entry["uncertainty_ns"])
        lines += [f"create_clock -name {entry['name']} -period {period:g} [get_ports {entry['name']}]",
                  f"set_clock_uncertainty -setup {setup:g} [get_clocks {entry['name']}]",
                  f"set_clock_uncertainty -hold {hold:g} [get_clocks {entry['name']}]"]
    lines += ["set_propagated_clock [all_clocks]", ""]

    # Drivers, loads and budgets by port, with the block's reference arrival added
    for name, direction in ports.items():
        entry = port_entry(args.port_entries, name)
        if entry is None:
            continue
        if direction == "input" and "driver" in entry:
            lines.append(f"set_driving_cell -lib_cell {entry['driver']} -pin Y [get_ports {{{name}}}]")
        if direction == "output" and "load_ff" in entry:
            lines.append(f"set_load {entry['load_ff']:g} [get_ports {{{name}}}]")
        key = "input_ns" if direction == "input" else "output_ns"
        if key not in entry:
            continue
        clock = budget_clock(block, name)
        if clock is None:
            continue
        early, late = references[clock]
        least, most = (value * 1000 for value in entry[key])
        if direction == "input":
            least, most = least + early, most + late
            command = "set_input_delay"
        else:
            least, most = least - late, most - early
            command = "set_output_delay"
        lines.append(f"{command} -clock {clock} -max {most:.3f} [get_ports {{{name}}}]")
        lines.append(f"{command} -clock {clock} -min {least:.3f} -add_delay [get_ports {{{name}}}]")

    # Derate the view as a cell of this corner
    # Its setup and hold arcs already carry the grade, while its clock-to-output arcs are written
    # underated and take the corner's cell derates like any kit cell, never the 10 % of a view
    # that has only a typical corner.
    model = f"[get_lib_cells {{{library_name(library)}/{cell}}}]"
    lines += ["", "source constraints/grade.tcl",
              f"set_timing_derate -cell_delay -early $grade_early_cell {model}",
              f"set_timing_derate -cell_delay -late $grade_late_cell {model}",
              ""]
    lines += [
        f"set file [open {out} w]",
        "foreach port [get_ports *] {",
        "    set name [get_full_name $port]",
        "    set direction [get_property $port direction]",
        '    set side [expr {$direction eq "input" ? "-from" : "-to"}]',
        "    foreach delay {max min} {",
        "        set worst none",
        "        set clocks {- -}",
        "        foreach end [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {",
        "            set slack [get_property $end slack]",
        '            if {$worst ne "none" && $slack >= $worst} continue',
        "            set worst $slack",
        "            set clocks {}",
        "            foreach key {startpoint_clock endpoint_clock} {",
        "                set clock [get_property $end $key]",
        '                lappend clocks [expr {$clock eq "" ? "-" : [get_name $clock]}]',
        "            }",
        "        }",
        '        puts $file "port view $name $direction $delay $worst [join $clocks]"',
        "    }",
        "}",
        "close $file",
        "",
    ]
    return "\n".join(lines)


def budget_clock(block, name):
    # The clock of a port's budget is the one its delay names in the block's constraints: the
    # start of an input's path and the end of an output's.
    for delay in ("max", "min"):
        found = block.get(("crpr", name, delay))
        if found is None or found[1] is None:
            continue
        direction, _, start, end = found
        clock = start if direction == "input" else end
        if clock != "-":
            return clock
    return None


def run_black_box(args, library, work, label):
    cell = args.cell
    with open(library) as handle:
        ports = liberty_ports(handle.read())
    if not ports:
        raise ValueError(f"{library}: no pins")
    wrapper = os.path.join(work, f"{label}_wrapper.v")
    write_wrapper(ports, cell, wrapper)
    references, block = read_slacks(args.block)
    clocks, _ = read_config(args.config)
    out = os.path.join(work, f"{label}_slack.txt")
    script = os.path.join(work, f"{label}.tcl")
    with open(script, "w") as handle:
        handle.write(black_box_script(args, cell, library, wrapper, clocks, ports, references, block, out))
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, BELFRY_CORNER=CORNERS[args.corner])
    log = os.path.join(work, f"{label}.log")
    print(f"check_views: {args.corner}: timing {os.path.basename(library)} as a black box")
    with open(log, "w") as handle:
        result = subprocess.run(args.sta.split() + [script], stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0 or not os.path.exists(out):
        raise RuntimeError(f"the black box session failed (exit {result.returncode}); see {log}")
    _, view = read_slacks(out)
    return ports, view


# Comparison

CAUSES = {
    "crpr": "the block's own check gets back the pessimism of the clock path that the launching "
            "register shares with its reference register, which no register outside the block shares",
    "crossing": "the path crosses between the clocks, which the block bounds by a maximum delay "
                "without clock latency, while the view's arc carries the tree",
}


def compare(args, ports, view):
    """One record a port and check: class, check, name, block, block without CRPR, view, verdict."""
    _, block = read_slacks(args.block)
    records, unbudgeted = [], []
    for name, direction in sorted(ports.items()):
        entry = port_entry(args.port_entries, name)
        key = "input_ns" if direction == "input" else "output_ns"
        if entry is None or key not in entry:
            unbudgeted.append(name)
            continue
        latest = block.get(("crpr", name, "max"))
        crossing = bool(latest and latest[1] is not None and "-" not in latest[2:] and latest[2] != latest[3])
        for delay, label in (("max", "setup"), ("min", "hold")):
            signed = block.get(("crpr", name, delay), (None, None))[1]
            plain = block.get(("plain", name, delay), (None, None))[1]
            modelled = view.get(("view", name, delay), (None, None))[1]
            if signed is None and modelled is None:
                continue
            if signed is not None and modelled is not None and abs(modelled - signed) <= args.tolerance:
                verdict = "agrees"
            elif crossing:
                verdict = "crossing"
            elif signed is not None and modelled is not None and plain is not None \
                    and abs(modelled - plain) <= args.tolerance:
                verdict = "crpr"
            else:
                verdict = "FAIL"
            records.append((port_class(name), label, name, signed, plain, modelled, verdict))
    return records, unbudgeted


def number(value):
    return "-" if value is None else f"{value:.1f}"


def report(args, records, unbudgeted, out):
    references, _ = read_slacks(args.block)
    lines = [f"corner {args.corner}, tolerance {args.tolerance:g} ps, block timing {args.block}"]
    for clock, (early, late) in sorted(references.items()):
        lines.append(f"reference register arrival of {clock}: early {early:.1f} ps, late {late:.1f} ps")
    lines += ["",
              f"{'class':6} {'check':5} {'ports':>5} {'agree':>5} {'largest':>8} {'crpr':>5} {'largest':>8} "
              f"{'cross':>5} {'fail':>4} {'block worst':>11} {'view worst':>10}"]
    groups = {}
    for record in records:
        groups.setdefault(record[:2], []).append(record)
    for (name, label), group in sorted(groups.items()):
        counts = {verdict: [r for r in group if r[6] == verdict] for verdict in ("agrees", "crpr", "crossing", "FAIL")}

        def largest(items):
            differences = [r[5] - r[3] for r in items if r[3] is not None and r[5] is not None]
            return max(differences, key=abs) if differences else None

        timed = [r for r in group if r[6] != "crossing"]
        block = min((r[3] for r in timed if r[3] is not None), default=None)
        view_worst = min((r[5] for r in timed if r[5] is not None), default=None)
        agree, crpr = largest(counts["agrees"]), largest(counts["crpr"])
        lines.append(f"{name:6} {label:5} {len(group):5d} {len(counts['agrees']):5d} "
                     f"{'-' if agree is None else f'{agree:+.1f}':>8} {len(counts['crpr']):5d} "
                     f"{'-' if crpr is None else f'{crpr:+.1f}':>8} {len(counts['crossing']):5d} "
                     f"{len(counts['FAIL']):4d} {number(block):>11} {number(view_worst):>10}")
    lines += ["", "Differences are the view's slack less the block's, in ps. agree: within the tolerance; "
              "crpr: within it against the block without pessimism removal; cross: a clock crossing; "
              "largest: the largest difference of those."]
    if unbudgeted:
        lines.append(f"Not compared, as no port budget binds them: {' '.join(unbudgeted)}.")
    for verdict in ("crpr", "crossing"):
        if any(r[6] == verdict for r in records):
            lines.append(f"Listed as {verdict}: {CAUSES[verdict]}.")
    lines.append("")
    for record in records:
        if record[6] == "agrees":
            continue
        cls, label, name, signed, plain, modelled, verdict = record
        lines.append(f"{verdict:8} {name} {label}: view {number(modelled)}, block {number(signed)}, "
                     f"block without CRPR {number(plain)}")
    failures = [r for r in records if r[6] == "FAIL"]
    listed = [r for r in records if r[6] in ("crpr", "crossing")]
    verdict = f"check_views: {args.corner}: {'FAIL' if failures else 'pass'}, {len(records)} port checks, " \
              f"{len(failures)} unexplained differences, {len(listed)} listed with their cause"
    lines.append(verdict)
    if out:
        with open(out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    table = lines[:lines.index("") + 1 + len(groups) + 1]
    for record in failures[:20]:
        table.append(f"FAIL {record[2]} {record[1]}: view {number(record[5])}, block {number(record[3])}")
    if len(failures) > 20:
        table.append(f"and {len(failures) - 20} more failures")
    table.append(verdict)
    print("\n".join(table))
    return failures


def check(args, library, label, out=None):
    os.makedirs(args.work, exist_ok=True)
    ports, view = run_black_box(args, library, args.work, label)
    records, unbudgeted = compare(args, ports, view)
    failures = report(args, records, unbudgeted, out)
    return failures, view


def self_test(args):
    # Shift the setup arc of the closest agreeing input in a copy of the view; the check must fail
    _, block = read_slacks(args.block)
    failures, view = check(args, args.liberty, "view")
    if failures:
        print("check_views: self-test: the unshifted view already fails, so the test proves nothing")
        return 1
    candidates = []
    for (pass_name, name, delay), (direction, slack, _, _) in view.items():
        signed = block.get(("crpr", name, delay), (None, None))[1]
        if delay == "max" and direction == "input" and slack is not None and signed is not None \
                and port_class(name) in PORT_CLASSES:
            candidates.append((abs(slack - signed), name))
    if not candidates:
        print("check_views: self-test: no input with a setup path to shift")
        return 1
    _, target = min(candidates)
    shifted = os.path.join(args.work, f"shifted_{os.path.basename(args.liberty)}")
    with open(args.liberty) as handle:
        text = handle.read()
    with open(shifted, "w") as handle:
        handle.write(shift_setup_arc(text, target, SELF_TEST_SHIFT_PS))
    print(f"check_views: self-test: setup arc of {target} shifted by {SELF_TEST_SHIFT_PS:g} ps in {shifted}")
    failures, _ = check(args, shifted, "shifted")
    caught = any(record[2] == target and record[1] == "setup" for record in failures)
    print(f"check_views: self-test: the shifted view {'fails' if caught else 'passes'} at {target} ... "
          f"{'ok' if caught else 'MISS'}")
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--driver-liberty", required=True)
    parser.add_argument("--config", default="signoff/belfry_cpd.toml")
    parser.add_argument("--cell", default="belfry_cpd")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report")
    parser.add_argument("--sta", default=os.environ.get("VIEW_STA", "sta -no_splash -exit"))
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    for path in (args.liberty, args.block, args.driver_liberty, args.config):
        if not os.path.exists(path):
            print(f"check_views: FAIL {path} is missing")
            return 1
    if not shutil.which(args.sta.split()[0]):
        print(f"check_views: FAIL no {args.sta.split()[0]} to time the black box")
        return 1
    _, args.port_entries = read_config(args.config)
    try:
        if args.self_test:
            return self_test(args)
        failures, _ = check(args, args.liberty, "view", args.report)
    except (RuntimeError, ValueError) as error:
        print(f"check_views: FAIL {error}")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
