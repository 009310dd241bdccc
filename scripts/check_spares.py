#!/usr/bin/env python3
"""Spare cell check."""

import argparse
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_def  # noqa: E402

SPARE_PREFIX = "spare_"


def spares_of(layout):
    return {name: item["master"] for name, item in layout.components.items() if name.startswith(SPARE_PREFIX)}


def read_used(path):
    """Spare cells that a change put to use, from its list of spares, pins and nets."""
    with open(path) as handle:
        return {line.split()[1] for line in handle if line.startswith("spare ")}


def check(placed, later, used=frozenset()):
    before = spares_of(placed)
    after = spares_of(later)
    failures = []
    for name in sorted(used, key=layout_def.natural_key):
        if name in after:
            print(f"check_spares: used {name} ({after[name]})")
        else:
            failures.append(f"used spare {name} is not a spare cell of the later layout")
    if not before:
        failures.append("no spare cells in the placed layout")
    removed = sorted(set(before) - set(after), key=layout_def.natural_key)
    added = sorted(set(after) - set(before), key=layout_def.natural_key)
    changed = sorted((name for name in set(before) & set(after) if before[name] != after[name]),
                     key=layout_def.natural_key)
    unplaced = sorted(name for name in after if later.components[name]["status"] == "UNPLACED")
    groups = {name.split("_")[1] for name in after}
    print(f"check_spares: {len(before)} spare cells placed, {len(after)} in the later layout, "
          f"in {len(groups)} groups; {len(removed)} removed, {len(changed)} resized, {len(added)} added")
    for label, names in (("removed", removed), ("resized", changed), ("added", added), ("unplaced", unplaced)):
        if names:
            failures.append(f"{len(names)} spare cells {label}, such as {names[0]}")
    return failures


def self_test():
    def layout_text(cells):
        lines = [f"- {name} {master} + PLACED ( 0 0 ) N ;" for name, master in cells]
        return "\n".join(["UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 1000 1000 ) ;",
                          f"COMPONENTS {len(lines)} ;", *lines, "END COMPONENTS", "END DESIGN", ""])

    group = [("spare_0_tie", "TIELOx1_ASAP7_75t_L"), ("spare_0_NAND2x1_1", "NAND2x1_ASAP7_75t_L"),
             ("spare_0_SDFHx1_2", "SDFHx1_ASAP7_75t_L")]
    logic = [("u_core.q", "SDFHx1_ASAP7_75t_L"), ("u_core.u_rebuffer", "BUFx2_ASAP7_75t_L")]
    cases = [
        ("spares kept", group + logic, group + logic + [("FILLER_0", "FILLERxp5_ASAP7_75t_L")], True),
        ("no spares placed", logic, logic, False),
        ("spare gate removed", group + logic, group[:1] + group[2:] + logic, False),
        ("spare gate resized", group + logic, [group[0], ("spare_0_NAND2x1_1", "NAND2x2_ASAP7_75t_L"), group[2]] + logic, False),
        ("spare flop added", group + logic, group + logic + [("spare_0_SDFHx1_3", "SDFHx1_ASAP7_75t_L")], False),
        ("spare gate used", group + logic, group + logic, True, {"spare_0_NAND2x1_1"}),
        ("used spare unknown", group + logic, group + logic, False, {"spare_0_NOR2x1_9"}),
    ]
    misses = 0
    with tempfile.TemporaryDirectory() as folder:
        for label, placed, later, should_pass, *used in cases:
            paths = []
            for stage, cells in (("placed", placed), ("later", later)):
                paths.append(os.path.join(folder, f"{stage}.def"))
                with open(paths[-1], "w") as handle:
                    handle.write(layout_text(cells))
            failures = check(*(layout_def.read(path) for path in paths), *used)
            passed = not failures
            verdict = "ok" if passed == should_pass else "MISS"
            misses += verdict == "MISS"
            print(f"self-test: {label}: {'passes' if passed else 'fails (' + failures[0] + ')'} ... {verdict}")
    print(f"{len(cases) - misses} passed, {misses} failed")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_def", nargs="?")
    parser.add_argument("later_def", nargs="?")
    parser.add_argument("--used", help="list of the spares, pins and nets of a change")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.placed_def or not args.later_def:
        parser.error("give the placed DEF and a later DEF")
    print(f"check_spares: reading {args.placed_def} and {args.later_def}")
    used = read_used(args.used) if args.used else frozenset()
    failures = check(layout_def.read(args.placed_def), layout_def.read(args.later_def), used)
    for failure in failures:
        print(f"check_spares: FAIL {failure}")
    print(f"check_spares: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
