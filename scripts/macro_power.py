#!/usr/bin/env python3
"""Macro power of a sign-off run."""

import argparse
import csv
import glob
import json
import math
import os
import re
import sys
import tempfile
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_def  # noqa: E402

# Loads within one bump pitch of a drop spot count as equally near it in the rough IR split.
NEAR_UM = 50.0
# Liberty energies are pF times V squared.
PJ = 1e-12
# Pin sums against the timer's internal power
MATCH_SHARE = 0.005


class PowerError(Exception):
    pass


def read_limits(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    estimates = limits.get("power", {}).get("macro_mw")
    if not estimates:
        raise PowerError(f"{path}: no [power] macro_mw")
    return {cell: float(value) for cell, value in estimates.items()}


def read_liberty(path):
    """Groups of a Liberty file as nested dictionaries, continuation lines joined."""
    with open(path) as handle:
        text = re.sub(r"\\\s*\n", " ", re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S))
    root = {"type": "root", "name": "", "attributes": {}, "children": []}
    stack = [root]
    for number, raw in enumerate(text.split("\n"), 1):
        line = raw.strip()
        if not line:
            continue
        group = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{$", line)
        simple = re.match(r"^(\w+)\s*:\s*(.*?)\s*;?$", line)
        complex_ = re.match(r"^(\w+)\s*\((.*)\)\s*;?$", line)
        if group:
            node = {"type": group.group(1), "name": group.group(2).strip().strip('"'), "attributes": {},
                    "children": []}
            stack[-1]["children"].append(node)
            stack.append(node)
        elif line == "}":
            if len(stack) == 1:
                raise PowerError(f"{path}:{number}: unbalanced brace")
            stack.pop()
        elif simple:
            stack[-1]["attributes"][simple.group(1)] = simple.group(2).strip('"')
        elif complex_:
            stack[-1]["attributes"][complex_.group(1)] = complex_.group(2)
        else:
            raise PowerError(f"{path}:{number}: unreadable line")
    if len(stack) != 1:
        raise PowerError(f"{path}: unclosed group")
    return root


def energy(table, path):
    """The single energy of a table that gives the same value at every slew."""
    values = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table["attributes"].get("values", ""))]
    if not values:
        raise PowerError(f"{path}: power table without values")
    if max(values) != min(values):
        raise PowerError(f"{path}: power table depends on the slew, which this script does not follow")
    return values[0]


def macro_views(paths, cells):
    """Per macro cell: leakage, and the internal energy of each pin."""
    views = {}
    for path in paths:
        root = read_liberty(path)
        for library in root["children"]:
            for cell in library["children"]:
                if cell["type"] != "cell" or cell["name"] not in cells:
                    continue
                pins = {}
                for pin in cell["children"]:
                    if pin["type"] not in ("pin", "bus"):
                        continue
                    energies = []
                    for group in pin["children"]:
                        if group["type"] != "internal_power":
                            continue
                        parts = {child["type"]: energy(child, path) for child in group["children"]}
                        if set(parts) != {"rise_power", "fall_power"}:
                            raise PowerError(f"{path}: {cell['name']}/{pin['name']}: internal power without rise and fall")
                        energies.append((group["attributes"].get("when"), (parts["rise_power"] + parts["fall_power"]) / 2))
                    pins[pin["name"]] = {"bus": pin["type"] == "bus", "clock": pin["attributes"].get("clock") == "true",
                                         "energies": energies}
                if "cell_leakage_power" not in cell["attributes"]:
                    raise PowerError(f"{path}: {cell['name']} has no cell_leakage_power")
                views[cell["name"]] = {"leakage_uw": float(cell["attributes"]["cell_leakage_power"]), "pins": pins,
                                       "file": os.path.basename(path)}
    missing = set(cells) - set(views)
    if missing:
        raise PowerError(f"no Liberty view of {', '.join(sorted(missing))}")
    return views


def kit_placeholders(paths):
    """Clock pin energies and leakages of every memory view of the kit."""
    found = []
    for path in paths:
        root = read_liberty(path)
        for library in root["children"]:
            for cell in library["children"]:
                if cell["type"] != "cell":
                    continue
                energies = {energy(table, path) for pin in cell["children"] if pin["attributes"].get("clock") == "true"
                            for group in pin["children"] if group["type"] == "internal_power"
                            for table in group["children"]}
                found.append((cell["name"], tuple(sorted(energies)), float(cell["attributes"].get("cell_leakage_power", 0))))
    if not found:
        raise PowerError("no memory views of the kit to compare")
    return found


def read_instances(path, cells):
    macros, others = [], [0.0, 0.0, 0.0, 0.0]
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            if row["cell"] in cells:
                macros.append({"instance": row["instance"], "cell": row["cell"], "internal": values[0],
                               "switching": values[1], "leakage": values[2], "total": values[3]})
            else:
                others = [sum(pair) for pair in zip(others, values)]
    if not macros:
        raise PowerError(f"{path}: no macro instances")
    return macros, others


def read_activity(path, instances):
    """Transition density and duty of each macro pin, by instance."""
    found = {name: {} for name in instances}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            instance, _, pin = name.rpartition(".")
            if instance in found:
                found[instance][pin] = (float(match.group(2)), float(match.group(3)))
    for instance, pins in found.items():
        if not pins:
            raise PowerError(f"{path}: no activity at the pins of {instance}")
    return found


def condition_weight(when, activity, where):
    if when is None:
        return 1.0
    match = re.match(r"^\(\s*(!\s*)?\(?\s*(\w+)\s*\)?\s*\)$", when)
    if not match or match.group(2) not in activity:
        raise PowerError(f"{where}: cannot weigh the condition {when}")
    duty = activity[match.group(2)][1]
    return 1.0 - duty if match.group(1) else duty


def split(macro, view, activity):
    """Internal power of the clock and control pins from Liberty and activity, checked against the timer's."""
    where = f"{macro['instance']} ({macro['cell']})"
    parts = {"clock": 0.0, "control": 0.0, "buses": 0.0}
    clock_density = []
    for name, pin in view["pins"].items():
        if not pin["energies"]:
            continue
        if pin["bus"]:
            bits = [bit for bit in activity if bit.startswith(name + "[")]
            if not bits:
                raise PowerError(f"{where}: no activity on the bus {name}")
            for bit in bits:
                for when, value in pin["energies"]:
                    parts["buses"] += condition_weight(when, activity, where) * value * PJ * activity[bit][0]
            continue
        if name not in activity:
            raise PowerError(f"{where}: no activity on {name}")
        density = activity[name][0]
        value = sum(condition_weight(when, activity, where) * energy_pj * PJ * density
                    for when, energy_pj in pin["energies"])
        parts["clock" if pin["clock"] else "control"] += value
        if pin["clock"]:
            clock_density.append(density)
    counted = parts["clock"] + parts["control"]
    if abs(counted - macro["internal"]) > MATCH_SHARE * macro["internal"]:
        raise PowerError(f"{where}: clock and control pins give {counted * 1e3:.4f} mW of internal power, "
                         f"the sign-off {macro['internal'] * 1e3:.4f} mW")
    if not clock_density:
        raise PowerError(f"{where}: no clock pin with internal power")
    parts["clock_pins"] = len(clock_density)
    parts["clock_density"] = max(clock_density)
    parts["controls"] = {name: activity[name][1] for name, pin in view["pins"].items()
                         if not pin["bus"] and not pin["clock"] and pin["energies"]}
    return parts


def macro_boxes(def_path, sizes, cells):
    """Footprint of each macro instance in um."""
    boxes = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = 1000
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if not any(cell in line for cell in cells):
                continue
            match = pattern.match(line)
            if not match or match.group(2) not in cells:
                continue
            width, height = sizes[match.group(2)]
            if match.group(5) in ("W", "E", "FW", "FE"):
                width, height = height, width
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            boxes[match.group(1).replace("\\", "")] = (x, y, x + width, y + height)
    return boxes


def read_rail(folder, net, boxes):
    """Drop figures, load places, the worst spot and the current into each macro of one supply net."""
    with open(os.path.join(folder, f"{net}.log")) as handle:
        log = handle.read()
    figures = {}
    for key, label in (("volts", "Supply voltage"), ("worst", "Worstcase IR drop"), ("percent", "Percentage drop")):
        match = re.search(rf"^{label}\s*:\s*(\S+)", log, re.M)
        if not match:
            raise PowerError(f"{folder}/{net}.log: no '{label}' line")
        figures[key] = float(match.group(1))
    supply = figures["volts"] if net != "VSS" else 0.0

    places, worst = {}, None
    with open(os.path.join(folder, f"{net}.voltage.csv")) as handle:
        reader = csv.reader(handle)
        next(reader)
        for instance, _, _, x, y, volts in reader:
            instance = instance.replace("\\", "")
            places.setdefault(instance, (float(x), float(y)))
            drop = abs(float(volts) - supply)
            if worst is None or drop > worst[1]:
                worst = (instance, drop, float(x), float(y))
    if worst is None or abs(worst[1] - figures["worst"]) > 5e-5:
        raise PowerError(f"{folder}/{net}.voltage.csv: worst drop does not match the log")
    figures["worst"] = worst[1]

    # Current through the vias from each macro's M4 pins to the straps above
    currents = {name: 0.0 for name in boxes}
    with open(os.path.join(folder, f"{net}.current.csv")) as handle:
        reader = csv.reader(handle)
        next(reader)
        for layer0, x0, y0, layer1, _, _, amperes in reader:
            if {layer0, layer1} != {"M4", "M5"}:
                continue
            x, y = float(x0), float(y0)
            for name, (xa, ya, xb, yb) in boxes.items():
                if xa <= x <= xb and ya <= y <= yb:
                    currents[name] += float(amperes)
                    break
    return {"net": net, "figures": figures, "places": places, "worst": worst, "currents": currents}


def share_inside(box, x, y, radius, steps=40):
    xa, ya, xb, yb = box
    inside = sum((xa + (i + 0.5) * (xb - xa) / steps - x) ** 2 + (ya + (j + 0.5) * (yb - ya) / steps - y) ** 2
                 <= radius ** 2 for i in range(steps) for j in range(steps))
    return inside / steps ** 2


def near_loads(rail, instances_path, boxes, cells):
    """Cell power and each macro's share within NEAR_UM of the worst spot."""
    _, _, x, y = rail["worst"]
    cell_watts = 0.0
    with open(instances_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"] in cells or row["instance"] not in rail["places"]:
                continue
            px, py = rail["places"][row["instance"]]
            if math.hypot(px - x, py - y) <= NEAR_UM:
                cell_watts += float(row["total_w"])
    shares = {name: share_inside(box, x, y, NEAR_UM) for name, box in boxes.items()}
    return cell_watts, shares


def collect(signoff, limits_path, lef_paths, kit_paths, quiet=False):
    estimates = read_limits(limits_path)
    cells = set(estimates)
    with open(os.path.join(signoff, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    if not quiet:
        print(f"macro_power: reading {signoff}/power")
    macros, others = read_instances(os.path.join(signoff, "power", "instances.tsv"), cells)
    views = macro_views(sorted(glob.glob(os.path.join(signoff, "power", "*.lib"))), cells)
    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"), [macro["instance"] for macro in macros])
    for macro in macros:
        macro.update(split(macro, views[macro["cell"]], activity[macro["instance"]]))
        macro["estimate"] = estimates[macro["cell"]] * 1e-3
        macro["signoff"] = macro["total"] + macro["estimate"]

    # Sums against the run's record
    liberty = sum(macro["total"] for macro in macros)
    added = sum(macro["estimate"] for macro in macros)
    for label, value, recorded in (("macro power", liberty + added, figures.get("macro_power_mw")),
                                   ("total power", others[3] + liberty + added, figures.get("power_mw"))):
        if recorded is None or abs(value * 1e3 - recorded) > 0.01:
            raise PowerError(f"{label}: Liberty and estimates give {value * 1e3:.3f} mW, report.json {recorded}")
    clock_ghz = 1.0 / figures["period_core_clk_ns"]
    for macro in macros:
        if abs(macro["clock_density"] / 2e9 - clock_ghz) > 0.01 * clock_ghz:
            raise PowerError(f"{macro['instance']}: clock pin toggles at {macro['clock_density'] / 2e9:.3f} GHz, "
                             f"core_clk runs at {clock_ghz:.3f} GHz")

    # Macro currents of the IR analysis
    if not quiet:
        print(f"macro_power: reading {signoff}/ir")
    sizes = layout_def.read_sizes(lef_paths)
    if not cells <= set(sizes):
        raise PowerError(f"no LEF size of {', '.join(sorted(cells - set(sizes)))}")
    boxes = macro_boxes(os.path.join(signoff, "layout", "final.def"), sizes, cells)
    if set(boxes) != {macro["instance"] for macro in macros}:
        raise PowerError("the layout's macros differ from the power report's")
    rails = []
    volts = None
    for net in ("VDD", "VSS"):
        rail = read_rail(os.path.join(signoff, "ir"), net, boxes)
        volts = volts or rail["figures"]["volts"]
        rail["figures"]["volts"] = volts
        for macro in macros:
            expected = macro["signoff"] / volts
            if abs(rail["currents"][macro["instance"]] - expected) > 0.01 * expected:
                raise PowerError(f"{net}: {macro['instance']} draws {rail['currents'][macro['instance']] * 1e3:.3f} mA "
                                 f"in the IR analysis, its power gives {expected * 1e3:.3f} mA")
        rail["near_cells"], rail["shares"] = near_loads(rail, os.path.join(signoff, "power", "instances.tsv"),
                                                        boxes, cells)
        rails.append(rail)
    return {"macros": macros, "others": others, "views": views, "figures": figures, "rails": rails,
            "estimates": estimates, "clock_ghz": clock_ghz, "kit": kit_placeholders(kit_paths)}


WORDS = {1: "one", 2: "two", 3: "three", 4: "four", 5: "five", 6: "six", 7: "seven", 8: "eight", 9: "nine",
         10: "ten"}


def count(value):
    return WORDS.get(value, str(value))


def percent_range(values):
    low, high = f"{min(values) * 100:.0f}", f"{max(values) * 100:.0f}"
    return f"{low} %" if low == high else f"{low} to {high} %"


def mw(watts, digits=3):
    return f"{watts * 1e3:.{digits}f}"


def spread(values, digits=3):
    low, high = min(values), max(values)
    return mw(low, digits) if mw(low, digits) == mw(high, digits) else f"{mw(low, digits)} to {mw(high, digits)}"


def list_table(title, header, rows):
    out = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out += [f"   * - {row[0]}"] + [f"     - {cell}" for cell in row[1:]]
    return out + [""]


def render(data, run, script):
    macros, others, rails = data["macros"], data["others"], data["rails"]
    liberty = sum(macro["total"] for macro in macros)
    added = sum(macro["estimate"] for macro in macros)
    used = liberty + added
    cells = others[3]
    total = cells + used
    counts = {}
    for macro in macros:
        counts[macro["cell"]] = counts.get(macro["cell"], 0) + 1
    kinds = sorted(counts)
    estimate_text = " and ".join(f"{count(counts[cell])} ``{cell}`` at {data['estimates'][cell]:g} mW" for cell in kinds)
    energies = sorted({value for view in data["views"].values() for pin in view["pins"].values() if pin["clock"]
                       for _, value in pin["energies"]})
    leakages = sorted({view["leakage_uw"] for view in data["views"].values()})
    same = [name for name, kit_energies, leakage in data["kit"]
            if list(kit_energies) == energies and leakage in leakages]
    by_cell = {cell: [macro for macro in macros if macro["cell"] == cell] for cell in kinds}
    files = " and ".join(f"power/{view['file']}" for view in data["views"].values())
    if len(same) == len(data["kit"]):
        kit_text = f"All {len(same)} memory views of the kit carry the same values, whatever their size."
    else:
        kit_text = f"{len(same)} of the kit's {len(data['kit'])} memory views carry the same values."

    out = [f".. Generated by {script} from the {run} sign-off reports; rerun it rather than edit this file:",
           f"   python3 {script} SIGNOFF_FOLDER --run {run} -o runs/{run}-macro-power.rst", "",
           "Power", "=====", "",
           f"The block draws {mw(total, 1)} mW at TT with the workload's activity in run {run}: {mw(cells, 1)} mW in "
           f"the standard cells and {mw(used, 1)} mW in its {count(len(macros))} macros. The specification's "
           f"estimates for the macros ({estimate_text}) add to {mw(added, 1)} mW, so the sign-off's macro figure is "
           f"{mw(used - added, 1)} mW above them.", "",
           "Cause", "-----", "",
           f"The sign-off counts each macro twice. It computes the macro's power from its Liberty view and the "
           f"activity at its pins, as for any cell ({mw(liberty, 1)} mW in all), and then adds the specification's "
           f"estimate for the macro ({mw(added, 1)} mW in all). The two parts give exactly the recorded figures: "
           f"{mw(liberty, 1)} + {mw(added, 1)} = {mw(used, 1)} mW of macro power, and {mw(cells, 1)} + {mw(used, 1)} = "
           f"{mw(total, 1)} mW in all (power/instances.tsv, the specification's ``[power] macro_mw`` and "
           "report.json).", ""]

    sentences = [f"The Liberty part is almost all clock pin energy, and the views ({files}) hold the kit's "
                 f"placeholders for it. Every clock pin draws {' or '.join(f'{value:g}' for value in energies)} pJ "
                 f"an edge, the same at every input slew, and every macro leaks "
                 f"{' or '.join(f'{value:g}' for value in leakages)} uW. {kit_text} The workload "
                 f"(activity/activity.tcl) clocks each macro clock pin on both edges of every core_clk cycle "
                 f"({macros[0]['clock_density'] / (data['clock_ghz'] * 1e9):.2f} transitions a cycle at "
                 f"{data['clock_ghz']:.2f} GHz), and the clock pin's energy carries no enable condition."]
    for cell in kinds:
        group = by_cell[cell]
        clocks = [name for name, pin in data["views"][cell]["pins"].items() if pin["clock"]]
        controls = sorted(group[0]["controls"])
        duties = " and ".join(f"``{name}``{' is high' if index == 0 else ''} in "
                              f"{percent_range([m['controls'][name] for m in group])}"
                              for index, name in enumerate(controls))
        if len(clocks) == 1:
            sentences.append(f"So each ``{cell}`` draws {spread([m['clock'] for m in group])} mW at its clock pin "
                             f"(``{clocks[0]}``) although {duties} of the cycles.")
        else:
            names = " and ".join(f"``{name}``" for name in clocks)
            sentences.append(f"Each ``{cell}`` has a clock pin for each port ({names}), both clocked every cycle "
                             f"while {duties} of the cycles, so it draws {spread([m['clock'] for m in group])} mW.")
    buses = [macro["buses"] for macro in macros]
    sentences.append(f"The control pins add {spread([m['control'] for m in macros])} mW a macro. The timer counted "
                     f"no internal power on the data and address buses, whose tables would add {spread(buses, 2)} mW "
                     "a macro.")
    out += [" ".join(sentences), ""]

    # Per-instance table
    rows = []
    for macro in sorted(macros, key=lambda item: (item["cell"], item["instance"])):
        rows.append([f"``{macro['instance']}``", f"``{macro['cell']}``", mw(macro["clock"]), mw(macro["control"]),
                     mw(macro["switching"]), mw(macro["leakage"]), mw(macro["total"]), mw(macro["estimate"]),
                     mw(macro["signoff"])])
    rows.append(["all macros", "", mw(sum(m["clock"] for m in macros)), mw(sum(m["control"] for m in macros)),
                 mw(sum(m["switching"] for m in macros)), mw(sum(m["leakage"] for m in macros)), mw(liberty),
                 mw(added), mw(used)])
    out += list_table(f"Macro power at TT, run {run} (mW)",
                      ["instance", "cell", "internal, clock pins", "internal, control pins", "switching",
                       "leakage", "Liberty", "estimate", "sign-off"], rows)
    out += ["Switching is the power of the nets that the macro outputs drive.", ""]

    # Budget
    out += ["Budget", "------", ""]
    budget = [["standard cells", mw(cells, 1), mw(cells, 1), mw(cells, 1)],
              ["macros", mw(added, 1), mw(liberty, 1), mw(used, 1)],
              ["block", mw(cells + added, 1), mw(cells + liberty, 1), mw(total, 1)]]
    out += list_table(f"Block power at TT with the workload's activity, run {run} (mW)",
                      ["part", "macros at the estimates", "macros at Liberty alone", "sign-off figure"], budget)
    out += [f"Budget {mw(cells + added, 1)} mW a copy at TT for the chip's supply and thermal plan. That is the "
            "standard cells as analysed and the macros at the specification's estimates. The Liberty part of the "
            "macro figure scales with the clock alone and says nothing of a real memory, and the sign-off adds it "
            f"to the estimates, so {mw(total, 1)} mW is an upper bound rather than an expectation. Both figures hold "
            "at TT only and leave out glitch power, because the activity comes from a simulation without cell "
            "delays. Replace the estimates once the memories have real power views.", ""]

    # IR drop
    out += ["IR drop", "-------", ""]
    volts = rails[0]["figures"]["volts"]
    current_used = used / volts
    ranges = " and ".join(f"{spread([rails[0]['currents'][m['instance']] for m in by_cell[cell]], 2)} mA a ``{cell}``"
                       for cell in kinds)
    out += [f"The IR analysis took the sign-off figure for each macro. The currents in the vias from each macro's "
            f"M4 pins to its straps (ir/VDD.current.csv and ir/VSS.current.csv) are {ranges}, which is the sign-off "
            f"figure over {volts:g} V on both rails. The macros draw {mw(current_used, 1)} of the block's "
            f"{mw(total / volts, 1)} mA.", "",
            f"The static drop is linear in the load currents. For a rough split, every load within {NEAR_UM:g} um "
            "(one bump pitch) of a rail's worst spot is taken as equally far from it, and loads farther away as "
            "sharing the drop in the same ratio. The macros' part then scales with their power. This is an "
            f"estimate from the {run} files, not a new analysis.", ""]
    rows = []
    conclusions = []
    for rail in rails:
        near = {m["instance"]: rail["shares"][m["instance"]] for m in macros}

        def weighted(key):
            return rail["near_cells"] + sum(near[m["instance"]] * m[key] for m in macros)

        share = 1 - rail["near_cells"] / weighted("signoff")
        drop = rail["figures"]["worst"]
        at_liberty = drop * weighted("total") / weighted("signoff")
        at_estimate = drop * weighted("estimate") / weighted("signoff")
        percent = 100 / volts
        instance, _, x, y = rail["worst"]
        rows.append([rail["net"], f"``{instance}`` ({x:.1f}, {y:.1f})",
                     f"{drop * 1e3:.1f} ({drop * percent:.2f} %)", f"{share * 100:.0f} %",
                     f"{at_liberty * 1e3:.1f} ({at_liberty * percent:.2f} %)",
                     f"{at_estimate * 1e3:.1f} ({at_estimate * percent:.2f} %)"])
        conclusions.append((rail["net"], share, at_estimate * percent))
    out += list_table(f"Static drop at the worst spot, mV (share of the supply), run {run} and rough estimates",
                      ["rail", "worst spot (um)", f"{run}", "macro part", "macros at Liberty alone",
                       "macros at the estimates"], rows)
    shares = " and ".join(f"{share * 100:.0f} % at the {net} one" for net, share, _ in conclusions)
    estimates = " and ".join(f"{value:.1f} % on {net}" for net, _, value in conclusions)
    out += [f"The {run} drop figures are therefore pessimistic. Of the drop at each worst spot the macros carry "
            f"roughly {shares}, and their current includes the placeholder on top of the estimate. With the "
            f"macros at the estimates alone the drops would be near {estimates}. The limits stay as they are, and "
            "the grid meets them at the sign-off figure, so it meets them with margin at the estimates.", ""]
    return "\n".join(out)


def generate(signoff, run, output, limits_path, lef_paths, kit_paths):
    data = collect(signoff, limits_path, lef_paths, kit_paths)
    text = render(data, run, "scripts/macro_power.py")
    with open(output, "w") as handle:
        handle.write(text)
    print(f"macro_power: wrote {len(data['macros'])} macros to {output}")


def self_test():
    """Build a small sign-off folder with one macro, then break it in several ways; every break must fail."""
    liberty = """library(ram_a) {
    capacitive_load_unit (1,pf);
    cell(ram_a) {
        pin(clk) {
            direction : input;
            clock : true;
            internal_power() {
                rise_power(clkslew) {
                    index_1 ("0.01, 0.2");
                    values ("1.000, 1.000")
                }
                fall_power(clkslew) {
                    index_1 ("0.01, 0.2");
                    values ("1.000, 1.000")
                }
            }
        }
        pin(en) {
            direction : input;
            internal_power() {
                rise_power(sigslew) {
                    values ("0.010, 0.010")
                }
                fall_power(sigslew) {
                    values ("0.010, 0.010")
                }
            }
        }
        bus(d) {
            direction : input;
            internal_power() {
                rise_power(sigslew) {
                    values ("0.010, 0.010")
                }
                fall_power(sigslew) {
                    values ("0.010, 0.010")
                }
            }
        }
        cell_leakage_power : 100.000;
    }
}
"""
    # Clock 1 pJ x 2e9 = 2 mW, enable 0.01 pJ x 1e8 = 0.001 mW, switching 0.01, leakage 0.1, estimate 2 mW
    macro_watts = 2.111e-3
    signoff_watts = macro_watts + 2.0e-3
    files = {
        "limits.toml": "[power]\nmacro_mw.ram_a = 2.0\n",
        "report.json": json.dumps({"figures": {"macro_power_mw": 4.111, "power_mw": 5.111, "period_core_clk_ns": 1.0}}),
        "power/instances.tsv": "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
                               "u_ram\tram_a\t0.002001\t0.00001\t0.0001\t0.002111\n"
                               "u_a\tINVx1\t0.0004\t0.0001\t0.0\t0.0005\nu_b\tINVx1\t0.0004\t0.0001\t0.0\t0.0005\n",
        "power/ram_a.lib": liberty,
        "activity/activity.tcl": 'set "::so::activity(u_ram.clk)" {2e+09 0.5}\n'
                                 'set "::so::activity(u_ram.en)" {1e+08 0.1}\n'
                                 'set "::so::activity(u_ram.d\\[0\\])" {1e+08 0.5}\n',
        "layout/final.def": "UNITS DISTANCE MICRONS 1000 ;\nCOMPONENTS 3 ;\n"
                            "    - u_ram ram_a + FIXED ( 10000 10000 ) N ;\n"
                            "    - u_a INVx1 + PLACED ( 40000 10000 ) N ;\n"
                            "    - u_b INVx1 + PLACED ( 90000 90000 ) N ;\nEND COMPONENTS\n",
        "ram_a.lef": "MACRO ram_a\n  SIZE 10.000 BY 10.000 ;\nEND ram_a\n",
    }
    for net, supply, spot in (("VDD", 0.7, 0.69), ("VSS", 0.0, 0.01)):
        files[f"ir/{net}.log"] = (f"Supply voltage   : {supply:.2e} V\nWorstcase IR drop: 1.00e-02 V\n"
                                  "Percentage drop  : 1.43 %\n")
        files[f"ir/{net}.voltage.csv"] = ("Instance,Terminal,Layer,X location,Y location,Voltage\n"
                                          f"u_ram,{net},M4,15.0,15.0,{spot}\n"
                                          f"u_a,{net},M1,40.0,10.0,{supply}\nu_b,{net},M1,90.0,90.0,{supply}\n")
        files[f"ir/{net}.current.csv"] = ("Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,"
                                          "Node1 X location,Node1 Y location,Current\n"
                                          f"M4,15.0,15.0,M5,15.0,15.0,{signoff_watts / 0.7:.6e}\n"
                                          "M1,40.0,10.0,M2,40.0,10.0,1e-4\n")

    def edit(name, old, new):
        def change(folder):
            path = os.path.join(folder, name)
            with open(path) as handle:
                text = handle.read()
            if old not in text:
                raise AssertionError(f"self-test: '{old}' is not in {name}")
            with open(path, "w") as handle:
                handle.write(text.replace(old, new, 1))
        return change

    cases = [("intact reports", None, None),
             ("no macro estimates", edit("limits.toml", "[power]", "[other]"), "no [power] macro_mw"),
             ("power report missing", lambda folder: os.remove(os.path.join(folder, "power/instances.tsv")),
              "instances.tsv"),
             ("total power differs", edit("report.json", "5.111", "6.111"), "total power"),
             ("slew-dependent table", edit("power/ram_a.lib", '"1.000, 1.000"', '"1.000, 1.500"'),
              "depends on the slew"),
             ("unreadable Liberty line", edit("power/ram_a.lib", "clock : true;", "clock true"), "unreadable line"),
             ("clock activity missing", edit("activity/activity.tcl", "u_ram.clk", "u_ram.other"),
              "no activity on clk"),
             ("internal power differs", edit("power/instances.tsv", "0.002001", "0.002501"),
              "clock and control pins"),
             ("IR current differs", edit("ir/VSS.current.csv", "M4,15.0,15.0,M5", "M4,95.0,15.0,M5"),
              "in the IR analysis"),
             ("worst drop differs", edit("ir/VDD.log", "1.00e-02", "2.00e-02"), "does not match the log")]
    misses = 0
    for label, change, expected in cases:
        with tempfile.TemporaryDirectory() as folder:
            for name, text in files.items():
                os.makedirs(os.path.dirname(os.path.join(folder, name)), exist_ok=True)
                with open(os.path.join(folder, name), "w") as handle:
                    handle.write(text)
            if change:
                change(folder)
            try:
                text = render(collect(folder, os.path.join(folder, "limits.toml"), [os.path.join(folder, "ram_a.lef")],
                                      [os.path.join(folder, "power/ram_a.lib")], quiet=True), "r0", "macro_power.py")
                passed, reason = "4.111" in text, "figures missing from the record"
            except (PowerError, OSError) as error:
                passed, reason = False, str(error).replace(folder + "/", "")
        should_pass = expected is None
        if not passed and not should_pass and expected not in reason:
            passed = None
        verdict = "ok" if passed == should_pass else "MISS"
        misses += verdict == "MISS"
        print(f"self-test: {label}: {'passes' if passed else f'fails ({reason})'} ... {verdict}")
    print(f"{len(cases) - misses} passed, {misses} failed")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", nargs="?", help="sign-off folder of the run")
    parser.add_argument("--run", help="run name, such as r28")
    parser.add_argument("-o", "--output", help="reStructuredText file to write")
    parser.add_argument("--limits", default="signoff/belfry_cpd.limits.toml")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not (args.signoff and args.run and args.output):
        parser.error("give the sign-off folder, --run and --output")
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    try:
        cells = read_limits(args.limits)
        lefs = [os.path.join(platform, "lef", f"{cell}.lef") for cell in sorted(cells)]
        kit = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "fake*.lib")))
        generate(args.signoff, args.run, args.output, args.limits, lefs, kit)
    except (PowerError, OSError, KeyError, ValueError) as error:
        print(f"macro_power: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
