#!/usr/bin/env python3
"""Held wiring check of a metal-only change."""

import argparse
import os
import re
import sys
import tempfile

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
LAYERS = {"M1", "M2", "M3", "M4"}


def read_sections(path):
    sections = {}
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r"(\w+) \d+ ;$", stripped)
            if match and match.group(1) in SECTIONS:
                section = match.group(1)
                sections[section] = {}
                continue
            if section and stripped == f"END {section}":
                section = None
                continue
            if section:
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    sections[section][name] = []
                sections[section][name].append(stripped)
    missing = [section for section in SECTIONS if section not in sections]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} section")
    return sections


def routed_layers(lines):
    return set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", " ".join(lines)))


def check(start, final, touched):
    failures = []
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if start[section] != final[section]:
            changed = [name for name in set(start[section]) | set(final[section])
                       if start[section].get(name) != final[section].get(name)]
            failures.append(f"{len(changed)} {section.lower()} differ, such as {sorted(changed)[0]}")
    held = 0
    for name, lines in start["NETS"].items():
        if name in touched:
            continue
        if final["NETS"].get(name) != lines:
            failures.append(f"net {name} is not touched by the change, but its wiring differs")
        else:
            held += 1
    for name in sorted(set(final["NETS"]) - set(start["NETS"]) - touched):
        failures.append(f"net {name} is new but not listed as touched")
    for name in sorted(touched):
        if name not in final["NETS"]:
            failures.append(f"touched net {name} is missing from the final layout")
            continue
        layers = routed_layers(final["NETS"][name])
        if not layers:
            failures.append(f"touched net {name} has no wire")
        elif not layers <= LAYERS:
            failures.append(f"touched net {name} is routed on {', '.join(sorted(layers))}")
    print(f"check_held_wires: {held} nets held, {len(touched)} touched; "
          f"{len(start['COMPONENTS'])} components, {len(start['PINS'])} pins, {len(start['SPECIALNETS'])} supply nets compared")
    return failures


def self_test():
    def layout(nets, components=("- u_a INVx1 + PLACED ( 0 0 ) N ;",)):
        lines = ["VERSION 5.8 ;", f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
                 "PINS 0 ;", "END PINS", "SPECIALNETS 0 ;", "END SPECIALNETS", f"NETS {len(nets)} ;"]
        for name, wire in nets.items():
            lines += [f"- {name} ( u_a A ) + USE SIGNAL", f"+ ROUTED {wire} ;"]
        return "\n".join(lines + ["END NETS", "END DESIGN", ""])

    start = {"a": "M2 ( 0 0 ) ( 100 * )", "b": "M5 ( 0 0 ) ( * 100 )", "t": "M3 ( 0 0 ) ( * 50 )"}
    cases = [
        ("only the touched net rerouted", dict(start, t="M4 ( 0 0 ) ( 80 * )"), {"t"}, True),
        ("a new net on M2", dict(start, eco2_x="M2 ( 0 0 ) ( 9 * )"), {"eco2_x"}, True),
        ("a neighbour moved", dict(start, a="M2 ( 0 9 ) ( 100 * )"), {"t"}, False),
        ("a touched net on M5", dict(start, t="M5 ( 0 0 ) ( 80 * )"), {"t"}, False),
        ("a new net not listed", dict(start, eco2_y="M2 ( 0 0 ) ( 9 * )"), {"t"}, False),
    ]
    misses = 0
    with tempfile.TemporaryDirectory() as folder:
        start_path = os.path.join(folder, "start.def")
        with open(start_path, "w") as handle:
            handle.write(layout(start))
        for label, nets, touched, should_pass in cases:
            final_path = os.path.join(folder, "final.def")
            with open(final_path, "w") as handle:
                handle.write(layout(nets))
            failures = check(read_sections(start_path), read_sections(final_path), touched)
            passed = not failures
            verdict = "ok" if passed == should_pass else "MISS"
            misses += verdict == "MISS"
            print(f"self-test: {label}: {'passes' if passed else 'fails (' + failures[0] + ')'} ... {verdict}")
    print(f"{len(cases) - misses} passed, {misses} failed")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def", nargs="?", help="layout before the change")
    parser.add_argument("final_def", nargs="?", help="layout after the change")
    parser.add_argument("--touched", help="the nets that the change may reroute, one a line")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not (args.start_def and args.final_def and args.touched):
        parser.error("give the start DEF, the final DEF and --touched")
    with open(args.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    print(f"check_held_wires: reading {args.start_def} and {args.final_def}")
    failures = check(read_sections(args.start_def), read_sections(args.final_def), touched)
    for failure in failures[:20]:
        print(f"check_held_wires: FAIL {failure}")
    print(f"check_held_wires: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
