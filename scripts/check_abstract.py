#!/usr/bin/env python3
"""LEF abstract check against the routed DEF."""

import argparse
import fnmatch
import os
import re
import sys
import tempfile

# Planned edge and layer of each signal port, as the floorplan document places them
PIN_PLAN = [
    (("pg_*",), "west", "M4"),
    (("row_*",), "east", "M4"),
    (("core_clk", "hclk"), "north", "M5"),
    (("ahb_*", "scan_*", "test_mode", "core_rst_n", "hresetn"), "south", "M5"),
]
SUPPLY_LAYER = "M9"
EDGE_SUPPLY_LAYER = "M8"
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}
# The block routes signals on M1 to M7 and carries its mesh on M8 and M9.
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]


def read_lef(text):
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        raise ValueError("no MACRO in the abstract")
    body = macro.group(2)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        text_of_pin = pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", text_of_pin)
        use = re.search(r"USE\s+(\w+)", text_of_pin)
        pins[pin.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": layer_rects(text_of_pin),
        }
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.S | re.M)
    return {
        "name": macro.group(1),
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "pins": pins,
        "obstructions": layer_rects(obstruction.group(1)) if obstruction else [],
    }


def layer_rects(text):
    rects = []
    layer = None
    for line in text.splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if found and layer:
            rects.append((layer, tuple(float(value) for value in found.groups())))
    return rects


def read_def(path):
    """Die, signal ports with their direction, and the M9 straps of each supply net, in um."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = tuple(int(value) / units for value in die.groups())
    ports = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    for item in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*)", item, re.S)
        if not found:
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", found.group(2))
        special = "+ SPECIAL" in found.group(2)
        ports[found.group(1)] = {"direction": direction.group(1) if direction else None, "special": special}
    straps = {}
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for net in re.split(r"\n\s*-\s+", section.group(1))[1:]:
        name = net.split()[0]
        for wire in re.finditer(rf"(?:ROUTED|NEW)\s+{SUPPLY_LAYER}\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+"
                                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", net):
            width, x1, y1, x2, y2 = wire.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2
            xs = sorted((int(x1), int(x2)))
            ys = sorted((int(y1), int(y2)))
            if xs[0] == xs[1]:
                rect = (xs[0] - half, ys[0], xs[1] + half, ys[1])
            else:
                rect = (xs[0], ys[0] - half, xs[1], ys[1] + half)
            straps.setdefault(name, []).append(tuple(value / units for value in rect))
    return {"die": die, "ports": ports, "straps": straps}


def planned(name):
    for patterns, edge, layer in PIN_PLAN:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return edge, layer
    return None, None


def edges_touched(rect, width, height, slack=0.001):
    x1, y1, x2, y2 = rect
    touched = set()
    if x1 <= slack:
        touched.add("west")
    if x2 >= width - slack:
        touched.add("east")
    if y1 <= slack:
        touched.add("south")
    if y2 >= height - slack:
        touched.add("north")
    return touched


def covers(outer, inner, slack=0.0015):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check(abstract, layout):
    failures = []
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    if abstract["size"] is None or abs(abstract["size"][0] - width) > 0.001 or abs(abstract["size"][1] - height) > 0.001:
        failures.append(f"size {abstract['size']} differs from the die {width:.3f} x {height:.3f} um")
    print(f"check_abstract: {abstract['name']} {abstract['size'][0]:.3f} x {abstract['size'][1]:.3f} um, "
          f"{len(abstract['pins'])} pins")

    # Check every signal port
    signals = 0
    for name, port in sorted(layout["ports"].items()):
        if port["special"]:
            continue
        pin = abstract["pins"].get(name)
        if pin is None:
            failures.append(f"port {name} has no pin")
            continue
        signals += 1
        if pin["direction"] != port["direction"]:
            failures.append(f"pin {name} is {pin['direction']}, the port {port['direction']}")
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            failures.append(f"pin {name} has USE {pin['use']}")
        edge, layer = planned(name)
        if edge is None:
            failures.append(f"pin {name} has no planned edge")
            continue
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shape")
        for shape_layer, rect in pin["shapes"]:
            if shape_layer != layer:
                failures.append(f"pin {name} is on {shape_layer}, planned on {layer}")
            if edge not in edges_touched(rect, width, height):
                failures.append(f"pin {name} is not on the {edge} edge ({rect[0]:.3f}, {rect[1]:.3f})")
    extra = sorted(set(abstract["pins"]) - set(layout["ports"]))
    if extra:
        failures.append(f"pins without a port: {' '.join(extra[:5])}")
    print(f"check_abstract: {signals} signal pins checked against the pin plan")

    # Check the supply pins against the straps
    for net, use in SUPPLY_USE.items():
        pin = abstract["pins"].get(net)
        straps = layout["straps"].get(net, [])
        if pin is None:
            failures.append(f"no {net} pin")
            continue
        if pin["use"] != use:
            failures.append(f"{net} has USE {pin['use']}, not {use}")
        if not straps:
            failures.append(f"the DEF has no {SUPPLY_LAYER} strap of {net}")
        shapes = [rect for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER]
        # The M8 mesh runs out to the east and west edges, where the grid leaves short pin
        # shapes; any other supply shape below M9 is a fault.
        edge = [rect for layer, rect in pin["shapes"]
                if layer == EDGE_SUPPLY_LAYER and edges_touched(rect, width, height) & {"east", "west"}]
        others = sorted({layer for layer, rect in pin["shapes"] if layer != SUPPLY_LAYER
                         and not (layer == EDGE_SUPPLY_LAYER and rect in edge)})
        if others:
            failures.append(f"{net} has pin shapes on {' '.join(others)}")
        bare = [strap for strap in straps if not any(covers(shape, strap) for shape in shapes)]
        for strap in bare[:5]:
            failures.append(f"{net} strap at x {strap[0]:.3f} to {strap[2]:.3f} um is no pin")
        print(f"check_abstract: {net} USE {pin['use']}, {len(straps) - len(bare)} of {len(straps)} "
              f"{SUPPLY_LAYER} straps are pins, {len(edge)} {EDGE_SUPPLY_LAYER} shapes at the die edge")

    # Check the obstructions
    blocked = {layer for layer, _ in abstract["obstructions"]}
    missing = [layer for layer in BLOCKED_LAYERS if layer not in blocked]
    if missing:
        failures.append(f"no obstruction on {' '.join(missing)}")
    supply_shapes = [rect for net in SUPPLY_USE if net in abstract["pins"]
                     for layer, rect in abstract["pins"][net]["shapes"] if layer == SUPPLY_LAYER]
    covered = [rect for layer, rect in abstract["obstructions"]
               if layer == SUPPLY_LAYER and any(overlaps(rect, shape) for shape in supply_shapes)]
    if covered:
        failures.append(f"an {SUPPLY_LAYER} obstruction covers the supply pins")
    print(f"check_abstract: obstructions on {' '.join(sorted(blocked, key=lambda name: (len(name), name)))}")
    return failures


def self_test():
    def lef(size="20 BY 10", pg_layer="M4", pg_x="0", vdd_use="POWER", obs_m9=False):
        lines = ["VERSION 5.8 ;", "MACRO blk", "  CLASS BLOCK ;", f"  SIZE {size} ;",
                 "  PIN pg_a", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT",
                 f"      LAYER {pg_layer} ;", f"        RECT {pg_x} 5 0.084 5.024 ;", "    END", "  END pg_a",
                 "  PIN row_b", "    DIRECTION OUTPUT ;", "    USE SIGNAL ;", "    PORT",
                 "      LAYER M4 ;", "        RECT 19.916 5 20 5.024 ;", "    END", "  END row_b",
                 "  PIN VDD", "    DIRECTION INOUT ;", f"    USE {vdd_use} ;", "    PORT",
                 "      LAYER M9 ;", "        RECT 2.2 0 3.8 10 ;", "    END", "  END VDD",
                 "  PIN VSS", "    DIRECTION INOUT ;", "    USE GROUND ;", "    PORT",
                 "      LAYER M9 ;", "        RECT 12.2 0 13.8 10 ;", "    END", "  END VSS",
                 "  OBS"]
        for layer in BLOCKED_LAYERS + (["M9"] if obs_m9 else []):
            lines += [f"    LAYER {layer} ;", "     RECT 0 0 20 10 ;"]
        lines += ["  END", "END blk", "END LIBRARY", ""]
        return "\n".join(lines)

    layout = "\n".join([
        "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 20000 10000 ) ;",
        "PINS 4 ;",
        "    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;",
        "    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;",
        "    - pg_a + NET pg_a + DIRECTION INPUT + USE SIGNAL ;",
        "    - row_b + NET row_b + DIRECTION OUTPUT + USE SIGNAL ;",
        "END PINS",
        "SPECIALNETS 2 ;",
        "    - VDD ( * VDD ) + ROUTED M9 1600 + SHAPE STRIPE ( 3000 0 ) ( 3000 10000 ) + USE POWER ;",
        "    - VSS ( * VSS ) + ROUTED M9 1600 + SHAPE STRIPE ( 13000 0 ) ( 13000 10000 ) + USE GROUND ;",
        "END SPECIALNETS", ""])
    cases = [
        ("the abstract as written", lef(), True),
        ("a wrong size", lef(size="20 BY 12"), False),
        ("an ingress pin on M5", lef(pg_layer="M5"), False),
        ("an ingress pin off the west edge", lef(pg_x="1"), False),
        ("VDD as a signal pin", lef(vdd_use="SIGNAL"), False),
        ("M9 obstructed over the straps", lef(obs_m9=True), False),
    ]
    misses = 0
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "case.def")
        with open(path, "w") as handle:
            handle.write(layout)
        for label, text, should_pass in cases:
            passed = not check(read_lef(text), read_def(path))
            verdict = "ok" if passed == should_pass else "MISS"
            misses += verdict == "MISS"
            print(f"self-test: {label}: {'passes' if passed else 'fails'} ... {verdict}")
    print(f"{len(cases) - misses} passed, {misses} failed")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", nargs="?")
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.lef or not args.def_file:
        parser.error("give the abstract and the routed DEF")
    print(f"check_abstract: reading {args.lef} and {args.def_file}")
    with open(args.lef) as handle:
        abstract = read_lef(handle.read())
    failures = check(abstract, read_def(args.def_file))
    for failure in failures[:40]:
        print(f"check_abstract: FAIL {failure}")
    if len(failures) > 40:
        print(f"check_abstract: FAIL and {len(failures) - 40} more")
    print(f"check_abstract: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
