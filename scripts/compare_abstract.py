#!/usr/bin/env python3
"""Outline and pins of a block abstract against an earlier release's."""

import argparse
import re
import sys

PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.S | re.M)
LAYER = re.compile(r"LAYER\s+(\S+)\s*;")
RECT = re.compile(r"RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def read_abstract(text):
    """Macro name, size, origin, and each signal pin's direction and shapes in file order."""
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        raise ValueError("no MACRO in the abstract")
    body = macro.group(2)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    origin = re.search(r"ORIGIN\s+(\S+)\s+(\S+)\s*;", body)
    if not size:
        raise ValueError("no SIZE in the abstract")
    pins = {}
    order = []
    for name, pin_body in PIN.findall(body):
        if re.search(r"USE\s+(POWER|GROUND)", pin_body):
            continue
        direction = re.search(r"DIRECTION\s+(\S+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            found = LAYER.search(line)
            if found:
                layer = found.group(1)
            rect = RECT.search(line)
            if rect:
                shapes.append((layer,) + tuple(round(float(value), 4) for value in rect.groups()))
        pins[name] = (direction.group(1) if direction else None, sorted(shapes))
        order.append(name)
    return {"name": macro.group(1), "size": (float(size.group(1)), float(size.group(2))),
            "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
            "pins": pins, "order": order}


def compare(new, old):
    """The differences, each as a line."""
    differences = []
    for key in ("name", "size", "origin"):
        if new[key] != old[key]:
            differences.append(f"{key} is {new[key]}, release had {old[key]}")
    for name in sorted(set(old["pins"]) - set(new["pins"])):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(new["pins"]) - set(old["pins"])):
        differences.append(f"pin {name} is new")
    for name in sorted(set(new["pins"]) & set(old["pins"])):
        new_direction, new_shapes = new["pins"][name]
        old_direction, old_shapes = old["pins"][name]
        if new_direction != old_direction:
            differences.append(f"pin {name} is {new_direction}, release had {old_direction}")
        if new_shapes != old_shapes:
            differences.append(f"pin {name} has shapes {new_shapes}, release had {old_shapes}")
    if not differences and new["order"] != old["order"]:
        differences.append("pins are listed in another order")
    return differences


def check(new_path, old_path):
    with open(new_path) as handle:
        new = read_abstract(handle.read())
    with open(old_path) as handle:
        old = read_abstract(handle.read())
    differences = compare(new, old)
    print(f"compare_abstract: {new_path} against {old_path}: size {new['size'][0]} x {new['size'][1]} um, "
          f"{len(new['pins'])} signal pins")
    for line in differences[:20]:
        print(f"compare_abstract: {line}")
    if len(differences) > 20:
        print(f"compare_abstract: and {len(differences) - 20} more")
    print("compare_abstract: " + ("FAIL" if differences else "PASS, outline and pins unchanged"))
    return 1 if differences else 0


def self_test():
    """A moved pin, a resized outline and a lost pin must fail; the same abstract must pass."""
    text = ("MACRO blk\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 10 BY 20 ;\n"
            "  PIN a[0]\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;\n"
            "        RECT  0 5.0 0.084 5.024 ;\n    END\n  END a[0]\n"
            "  PIN b\n    DIRECTION OUTPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M5 ;\n"
            "        RECT  3.0 19.9 3.024 20 ;\n    END\n  END b\n"
            "  PIN VDD\n    DIRECTION INOUT ;\n    USE POWER ;\n  END VDD\nEND blk\n")
    cases = [
        ("same abstract", text, True),
        ("pin a[0] moved by one track", text.replace("0 5.0 0.084 5.024", "0 5.048 0.084 5.072"), False),
        ("outline one row taller", text.replace("SIZE 10 BY 20", "SIZE 10 BY 20.27"), False),
        ("pin b lost", text.replace("  PIN b\n    DIRECTION OUTPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M5 ;\n"
                                    "        RECT  3.0 19.9 3.024 20 ;\n    END\n  END b\n", ""), False),
        ("pin b on another layer", text.replace("LAYER M5", "LAYER M6"), False),
    ]
    old = read_abstract(text)
    failures = 0
    for label, case, should_pass in cases:
        passed = not compare(read_abstract(case), old)
        ok = passed == should_pass
        failures += not ok
        print(f"compare_abstract: self-test {label}: {'passes' if passed else 'fails'}, "
              f"{'as expected' if ok else 'NOT as expected'}")
    print("compare_abstract: self-test " + ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", nargs="?")
    parser.add_argument("release_abstract", nargs="?")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    return check(args.abstract, args.release_abstract)


if __name__ == "__main__":
    sys.exit(main())
