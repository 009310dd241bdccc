#!/usr/bin/env python3
"""Block footprint against a released abstract or its footprint reference."""

import argparse
import copy
import os
import re
import sys
import tempfile

PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.S | re.M)
LAYER = re.compile(r"LAYER\s+(\S+)\s*;")
RECT = re.compile(r"RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
EDGES = ("west", "east", "south", "north")
TOLERANCE = 1e-4


def read_lef(text):
    """Macro name, size, origin, and each signal pin's direction and shapes."""
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        raise ValueError("no MACRO in the abstract")
    body = macro.group(2)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    origin = re.search(r"ORIGIN\s+(\S+)\s+(\S+)\s*;", body)
    if not size:
        raise ValueError("no SIZE in the abstract")
    pins = {}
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
        if not shapes:
            raise ValueError(f"pin {name} has no shapes")
        pins[name] = {"direction": direction.group(1) if direction else "-", "shapes": sorted(shapes)}
    return {"name": macro.group(1), "size": (float(size.group(1)), float(size.group(2))),
            "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
            "pins": pins}


def place_on_edges(abstract):
    """Set each pin's edge and its order along that edge, from south to north or west to east."""
    width, height = abstract["size"]
    along = {}
    for name, pin in abstract["pins"].items():
        left = min(shape[1] for shape in pin["shapes"])
        bottom = min(shape[2] for shape in pin["shapes"])
        right = max(shape[3] for shape in pin["shapes"])
        top = max(shape[4] for shape in pin["shapes"])
        touches = (abs(left) < TOLERANCE, abs(right - width) < TOLERANCE,
                   abs(bottom) < TOLERANCE, abs(top - height) < TOLERANCE)
        pin["edge"] = next((edge for edge, touch in zip(EDGES, touches) if touch), "inside")
        position = (bottom + top) / 2 if pin["edge"] in ("west", "east") else (left + right) / 2
        along.setdefault(pin["edge"], []).append((position, name))
    for pins in along.values():
        for order, (_, name) in enumerate(sorted(pins), 1):
            abstract["pins"][name]["order"] = order
    return abstract


def number(value):
    text = f"{value + 0.0:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def layers(pin):
    return ",".join(sorted({shape[0] for shape in pin["shapes"]}))


def rects(pin):
    return " ".join(" ".join(number(value) for value in shape[1:]) for shape in pin["shapes"])


def write_reference(abstract, path, header):
    lines = [f"# {line}" for line in header]
    lines += [f"macro {abstract['name']}",
              f"outline {number(abstract['size'][0])} {number(abstract['size'][1])}",
              f"origin {number(abstract['origin'][0])} {number(abstract['origin'][1])}",
              "# pin name direction layer edge order shapes (x1 y1 x2 y2 in um)"]
    pins = abstract["pins"]
    edge_rank = {edge: rank for rank, edge in enumerate(EDGES + ("inside",))}
    for name in sorted(pins, key=lambda name: (edge_rank[pins[name]["edge"]], pins[name]["order"])):
        pin = pins[name]
        lines.append(f"pin {name} {pin['direction']} {layers(pin)} {pin['edge']} {pin['order']} {rects(pin)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_reference(text):
    """The footprint as written by --write-reference. Any line it does not know is an error."""
    abstract = {"pins": {}}
    for number_of_line, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "macro" and len(fields) == 2:
                abstract["name"] = fields[1]
            elif fields[0] in ("outline", "origin") and len(fields) == 3:
                abstract["size" if fields[0] == "outline" else "origin"] = (float(fields[1]), float(fields[2]))
            elif fields[0] == "pin" and len(fields) >= 10 and (len(fields) - 6) % 4 == 0:
                name, direction, layer, edge, order = fields[1:6]
                if "," in layer:
                    raise ValueError("pins on several layers are not supported")
                values = [round(float(value), 4) for value in fields[6:]]
                shapes = [(layer,) + tuple(values[index:index + 4]) for index in range(0, len(values), 4)]
                abstract["pins"][name] = {"direction": direction, "shapes": sorted(shapes),
                                          "edge": edge, "order": int(order)}
            else:
                raise ValueError("not understood")
        except ValueError as error:
            raise ValueError(f"reference line {number_of_line}: {error}: {line.strip()}") from None
    for key in ("name", "size", "origin"):
        if key not in abstract:
            raise ValueError(f"reference has no {'outline' if key == 'size' else key}")
    if not abstract["pins"]:
        raise ValueError("reference has no pins")
    return abstract


def read_any(path):
    with open(path) as handle:
        text = handle.read()
    if re.search(r"^MACRO\s", text, re.M):
        return place_on_edges(read_lef(text))
    return read_reference(text)


def compare(new, old):
    """Each difference as (pin or '-', kind, text)."""
    differences = []
    for key, label in (("name", "macro"), ("size", "outline"), ("origin", "origin")):
        if new[key] != old[key]:
            differences.append(("-", f"other {label}", f"{new[key]}, reference {old[key]}"))
    for name in sorted(set(old["pins"]) - set(new["pins"])):
        differences.append((name, "missing", ""))
    for name in sorted(set(new["pins"]) - set(old["pins"])):
        differences.append((name, "new", ""))
    for name in sorted(set(new["pins"]) & set(old["pins"])):
        now, was = new["pins"][name], old["pins"][name]
        if now["direction"] != was["direction"]:
            differences.append((name, "other direction", f"{now['direction']}, reference {was['direction']}"))
        if layers(now) != layers(was):
            differences.append((name, "other layer", f"{layers(now)}, reference {layers(was)}"))
        if rects(now) != rects(was):
            differences.append((name, "other shape", f"{rects(now)}, reference {rects(was)}"))
        if now["edge"] != was["edge"]:
            differences.append((name, "other edge", f"{now['edge']}, reference {was['edge']}"))
        if now["order"] != was["order"]:
            differences.append((name, "other order", f"{now['order']} on its edge, reference {was['order']}"))
    return differences


def check(abstract_path, reference_path):
    new = read_any(abstract_path)
    old = read_any(reference_path)
    print(f"compare_abstract: {abstract_path} against {reference_path}")
    print(f"compare_abstract: outline {number(new['size'][0])} x {number(new['size'][1])} um, "
          f"{len(new['pins'])} signal pins; reference {number(old['size'][0])} x {number(old['size'][1])} um, "
          f"{len(old['pins'])} signal pins")
    differences = compare(new, old)
    for pin, kind, text in differences:
        print(f"compare_abstract: {'outline' if pin == '-' else 'pin ' + pin}: {kind}" + (f", {text}" if text else ""))
    kinds = {}
    for _, kind, _ in differences:
        kinds[kind] = kinds.get(kind, 0) + 1
    if differences:
        print("compare_abstract: FAIL, " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
        return 1
    print("compare_abstract: PASS, outline, origin and every signal pin's layer, shape, edge and order unchanged")
    return 0


# Self-test

SAMPLE = """MACRO blk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 20 ;
  PIN a[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.0 0.084 5.024 ;
    END
  END a[0]
  PIN a[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.2 0.084 6.224 ;
    END
  END a[1]
  PIN b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.0 19.916 3.024 20 ;
    END
  END b
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END blk
"""


def shift(pin, distance):
    vertical = pin["edge"] in ("west", "east")
    pin["shapes"] = [(layer, x1, y1 + distance, x2, y2 + distance) if vertical
                     else (layer, x1 + distance, y1, x2 + distance, y2)
                     for layer, x1, y1, x2, y2 in pin["shapes"]]


def moved(reference):
    """A copy with the first pin of the longest edge moved by one track, still first."""
    abstract = copy.deepcopy(reference)
    edge = max(EDGES, key=lambda edge: sum(pin["edge"] == edge for pin in abstract["pins"].values()))
    name = next(name for name, pin in abstract["pins"].items() if pin["edge"] == edge and pin["order"] == 1)
    shift(abstract["pins"][name], -0.048)
    return abstract


def swapped(reference):
    """A copy with the first two pins of an edge trading places."""
    abstract = copy.deepcopy(reference)
    edge = next(edge for edge in EDGES if sum(pin["edge"] == edge for pin in abstract["pins"].values()) > 1)
    first, second = (next(name for name, pin in abstract["pins"].items() if pin["edge"] == edge and pin["order"] == order)
                     for order in (1, 2))
    pins = abstract["pins"]
    pins[first]["shapes"], pins[second]["shapes"] = pins[second]["shapes"], pins[first]["shapes"]
    return abstract


def relayered(reference):
    abstract = copy.deepcopy(reference)
    pin = abstract["pins"][sorted(abstract["pins"])[-1]]
    pin["shapes"] = [("M6" if layer != "M6" else "M7",) + tuple(rect) for layer, *rect in pin["shapes"]]
    return abstract


def dropped(reference):
    abstract = copy.deepcopy(reference)
    del abstract["pins"][sorted(abstract["pins"])[0]]
    return abstract


def resized(reference):
    """A copy one placement row taller, with every pin kept where it was."""
    abstract = copy.deepcopy(reference)
    abstract["size"] = (abstract["size"][0], round(abstract["size"][1] + 0.27, 4))
    return abstract


def self_test(reference_path=None):
    """Each broken copy must fail with its own kind of difference, and the reference must pass itself."""
    if reference_path:
        reference = read_any(reference_path)
        print(f"compare_abstract: self-test on {reference_path}, {len(reference['pins'])} signal pins")
    else:
        reference = place_on_edges(read_lef(SAMPLE))
        print("compare_abstract: self-test on the sample abstract")
    cases = [
        ("reference against itself", lambda abstract: copy.deepcopy(abstract), None),
        ("one pin moved by a track along its edge", moved, "other shape"),
        ("two pins swapped along their edge", swapped, "other order"),
        ("one pin on another layer", relayered, "other layer"),
        ("one pin missing", dropped, "missing"),
        ("outline one row taller", resized, "other outline"),
    ]
    misses = 0
    for label, change, expected in cases:
        broken = change(reference)
        for pin in broken["pins"].values():
            pin.pop("edge", None)
            pin.pop("order", None)
        kinds = {kind for _, kind, _ in compare(place_on_edges(broken), reference)}
        passed = not kinds
        ok = passed if expected is None else expected in kinds
        misses += not ok
        found = ", ".join(sorted(kinds)) or "no difference"
        print(f"compare_abstract: self-test {label}: {'passes' if passed else 'fails'} ({found}) ... "
              f"{'ok' if ok else 'MISS'}")

    # Write the sample's reference and read it back
    if not reference_path:
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "footprint.txt")
            write_reference(reference, path, ["sample"])
            kinds = {kind for _, kind, _ in compare(reference, read_any(path))}
            with open(path) as handle:
                text = handle.read()
            with open(path, "w") as handle:
                handle.write(text + "pin c INPUT M4 west\n")
            try:
                read_any(path)
                refused = False
            except ValueError:
                refused = True
        ok = not kinds and refused
        misses += not ok
        print(f"compare_abstract: self-test reference written and read back: "
              f"{'same' if not kinds else ', '.join(sorted(kinds))}, a cut line "
              f"{'refused' if refused else 'taken'} ... {'ok' if ok else 'MISS'}")
    print("compare_abstract: self-test " + ("PASS" if misses == 0 else f"FAIL, {misses} missed"))
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", nargs="?", help="LEF abstract")
    parser.add_argument("reference", nargs="?", help="released LEF abstract or footprint reference")
    parser.add_argument("--write-reference", metavar="FILE", help="write the abstract's footprint reference")
    parser.add_argument("--release", help="release and commit named in the reference's header")
    parser.add_argument("--self-test", action="store_true", help="run on broken copies of REFERENCE or a sample")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args.reference or args.abstract)
        if args.write_reference:
            if not args.abstract or not args.release:
                parser.error("--write-reference needs an abstract and --release")
            with open(args.abstract) as handle:
                abstract = place_on_edges(read_lef(handle.read()))
            command = " ".join(["python3", "scripts/compare_abstract.py"] + [
                f'"{word}"' if " " in word else word for word in sys.argv[1:]])
            write_reference(abstract, args.write_reference, [
                f"Generated from the LEF abstract of release {args.release}; do not edit by hand.",
                f"Command: {command}",
                "Outline and origin, then every signal pin with its edge and its order along that edge",
                "(west and east from south to north, south and north from west to east)."])
            print(f"compare_abstract: wrote {args.write_reference}, {len(abstract['pins'])} signal pins")
            return 0
        if not args.abstract or not args.reference:
            parser.error("give an abstract and a reference")
        return check(args.abstract, args.reference)
    except (OSError, ValueError) as error:
        print(f"compare_abstract: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
