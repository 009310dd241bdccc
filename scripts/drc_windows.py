#!/usr/bin/env python3
"""Which routed nets the DRC windows of a sign-off run cover."""

import argparse
import glob
import os
import re
import sys
import tempfile


def window_boxes(folder):
    """The extent of each window that the sign-off's DRC check cut, in um.

    A window's GDS keeps whole the long wires and the die's outline that cross it, so its extent
    is taken from the cell boundaries (layer 100/0) that it holds.
    """
    import klayout.db as db
    boxes = {}
    for path in sorted(glob.glob(os.path.join(folder, "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        layer = layout.find_layer(100, 0)
        if layer is None:
            raise SystemExit(f"drc_windows: {path} has no cell boundaries on 100/0")
        box = layout.top_cell().dbbox_per_layer(layer)
        boxes[os.path.basename(path)[:-4]] = (box.left, box.bottom, box.right, box.top)
    if not boxes:
        raise SystemExit(f"drc_windows: no window GDS in {folder}")
    return boxes


def net_boxes(def_path, nets):
    """The extent of each segment and via of the given nets, in um."""
    boxes = {net: [] for net in nets}
    scale = None
    current = None
    with open(def_path) as handle:
        for line in handle:
            if scale is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    scale = float(match.group(1))
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                current = name if name in boxes else None
            if current is None:
                continue
            for statement in re.findall(r"(?:ROUTED|NEW)\s+\w+\s+(.*?)(?=\s+NEW\s|;|$)", stripped):
                points = []
                last = [None, None]
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    last = [x, y]
                    points.append((x / scale, y / scale))
                if points:
                    xs = [point[0] for point in points]
                    ys = [point[1] for point in points]
                    boxes[current].append((min(xs), min(ys), max(xs), max(ys)))
            if stripped.endswith(";"):
                current = None
    missing = [net for net, items in boxes.items() if not items]
    if missing:
        raise SystemExit(f"drc_windows: no routed shape for {', '.join(missing)} in {def_path}")
    return boxes


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def cover(windows, nets):
    """For each net, the windows that hold any of its shapes and the share of its shapes they hold."""
    result = {}
    for net, shapes in nets.items():
        hit = set()
        inside = 0
        for shape in shapes:
            found = [name for name, box in windows.items() if overlaps(shape, box)]
            hit.update(found)
            inside += bool(found)
        result[net] = (sorted(hit), inside, len(shapes))
    return result


def self_test():
    windows = {"window0": (0.0, 0.0, 10.0, 10.0)}
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "case.def")
        with open(path, "w") as handle:
            handle.write("UNITS DISTANCE MICRONS 1000 ;\nNETS 2 ;\n"
                         "- inside ( a Y ) + ROUTED M2 ( 1000 1000 ) ( 5000 * ) ;\n"
                         "- outside ( b Y ) + ROUTED M3 ( 20000 20000 ) ( * 25000 ) ;\nEND NETS\n")
        result = cover(windows, net_boxes(path, ["inside", "outside"]))
    cases = [("a net inside the window is covered", bool(result["inside"][0]), True),
             ("a net outside every window is not", bool(result["outside"][0]), False)]
    misses = 0
    for label, got, expected in cases:
        verdict = "ok" if got == expected else "MISS"
        misses += verdict == "MISS"
        print(f"self-test: {label}: {got} ... {verdict}")
    print(f"{len(cases) - misses} passed, {misses} failed")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("drc_folder", nargs="?", help="the drc folder of a sign-off run")
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("nets", nargs="?", help="the nets to look for, one a line")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not (args.drc_folder and args.def_file and args.nets):
        parser.error("give the drc folder, the DEF and the list of nets")
    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    windows = window_boxes(args.drc_folder)
    result = cover(windows, net_boxes(args.def_file, names))
    covered = [net for net in names if result[net][0]]
    print(f"drc_windows: {len(windows)} windows in {args.drc_folder}")
    for net in names:
        hit, inside, total = result[net]
        where = ", ".join(hit) if hit else "none"
        print(f"drc_windows: {net}: {inside} of {total} shapes in windows ({where})")
    print(f"drc_windows: {len(covered)} of {len(names)} nets have shapes in a window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
