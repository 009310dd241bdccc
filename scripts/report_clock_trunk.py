#!/usr/bin/env python3
"""Clock trunk wire by layer."""

import argparse
import os
import re
import sys
import tempfile

# Pin access below M5 may leave a stub this long on a trunk net; anything longer is trunk wire.
STUB_LIMIT_UM = 1.0
LOW_LAYERS = {"M1", "M2", "M3", "M4"}


def net_routes(text, wanted):
    """Routed statements of the wanted nets, by name."""
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        return {}
    found = {}
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1].replace("\\", "")
        if name in wanted and "ROUTED" in statement:
            found[name] = statement[statement.index("ROUTED"):]
    return found


def segments(route):
    """Layer and length in DEF units of each wire piece of one net."""
    pieces = []
    for part in re.split(r"\bNEW\b|\bROUTED\b", route):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
        previous = None
        for x, y in points:
            if previous is None:
                current = (int(x), int(y))
            else:
                current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                pieces.append((layer, abs(current[0] - previous[0]) + abs(current[1] - previous[1])))
            previous = current
    return pieces


def check(text, nets):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    routes = net_routes(text, set(nets))
    by_layer = {}
    long_low = []
    for name, route in routes.items():
        for layer, length in segments(route):
            by_layer[layer] = by_layer.get(layer, 0) + length
            if layer in LOW_LAYERS and length / units > STUB_LIMIT_UM:
                long_low.append((name, layer, length / units))
    print(f"report_clock_trunk: {len(routes)} of {len(nets)} trunk nets routed")
    for layer in sorted(by_layer, key=lambda item: int(item[1:])):
        print(f"report_clock_trunk: {layer} {by_layer[layer] / units:.1f} um")
    failures = []
    if len(routes) < len(nets):
        failures.append(f"{len(nets) - len(routes)} trunk nets are not routed")
    for name, layer, length in long_low[:10]:
        failures.append(f"trunk net {name} has {length:.2f} um on {layer}")
    if len(long_low) > 10:
        failures.append(f"and {len(long_low) - 10} more trunk wires below M5")
    return failures


def self_test():
    def text(route):
        return "\n".join(["UNITS DISTANCE MICRONS 1000 ;", "NETS 1 ;",
                          f"- clknet_1 ( clkbuf_1 Y ) ( clkbuf_2 A ) + USE CLOCK", f"  + ROUTED {route} ;",
                          "END NETS", ""])

    cases = [
        ("trunk on M5 to M7 with a via stack", text("M7 ( 1000 0 ) ( * 50000 ) M6_M5 NEW M5 ( 1000 50000 ) ( 9000 * ) NEW M2 ( 9000 50000 ) V1"), True),
        ("trunk run on M3", text("M5 ( 1000 0 ) ( * 5000 ) NEW M3 ( 1000 5000 ) ( 1000 40000 )"), False),
    ]
    misses = 0
    for label, content, should_pass in cases:
        passed = not check(content, ["clknet_1"])
        verdict = "ok" if passed == should_pass else "MISS"
        misses += verdict == "MISS"
        print(f"self-test: {label}: {'passes' if passed else 'fails'} ... {verdict}")
    print(f"{len(cases) - misses} passed, {misses} failed")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("nets", nargs="?")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.def_file or not args.nets:
        parser.error("give the routed DEF and the list of trunk nets")
    with open(args.nets) as handle:
        nets = [line.strip().replace("\\", "") for line in handle if line.strip()]
    with open(args.def_file) as handle:
        text = handle.read()
    print(f"report_clock_trunk: reading {args.def_file}")
    failures = check(text, nets)
    for failure in failures:
        print(f"report_clock_trunk: FAIL {failure}")
    print(f"report_clock_trunk: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
