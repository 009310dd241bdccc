#!/usr/bin/env python3
"""Layout digest and mask check."""

import argparse
import hashlib
import multiprocessing
import os
import re
import shlex
import sys
import tempfile
import time

import klayout.db as db

FORMAT = "layout-digest 1"
EMPTY = hashlib.sha256(b"").hexdigest()
DEFAULT_JOBS = 4
MAX_JOBS = 8

# Layers of the block that take longest to merge, started first so the pool ends together
HEAVY = ("V0", "V1", "M1", "SDT", "LISD", "GATE", "M3", "FIN", "M2", "LIG", "GCUT", "ACTIVE", "V2")

# ASAP7 layers by GDS number, as the platform's layer map and layer properties name them
LAYERS = {
    (1, 0): "WELL", (1, 251): "WELL.PIN", (2, 0): "FIN", (3, 251): "P_SUB.PIN",
    (7, 0): "GATE", (7, 2): "GATE.LABEL", (7, 251): "GATE.PIN", (8, 0): "DUMMY", (10, 0): "GCUT",
    (11, 0): "ACTIVE", (12, 0): "NSELECT", (13, 0): "PSELECT",
    (16, 0): "LIG", (16, 2): "LIG.LABEL", (16, 251): "LIG.PIN",
    (17, 0): "LISD", (17, 2): "LISD.LABEL", (17, 251): "LISD.PIN",
    (18, 0): "V0", (18, 251): "V0.PIN", (29, 0): "V0.LABEL",
    (88, 0): "SDT", (97, 0): "SLVT", (98, 0): "LVT", (99, 0): "SRAMDRC", (100, 0): "BOUNDARY",
    (101, 0): "TEXT", (110, 0): "SRAMVT", (235, 0): "DIEAREA",
}
for _index, _number in enumerate((19, 20, 30, 40, 50, 60, 70, 80, 90), 1):
    LAYERS[(_number, 0)] = f"M{_index}"
    LAYERS[(_number, 2)] = f"M{_index}.LABEL"
    LAYERS[(_number, 251)] = f"M{_index}.PIN"
for _index, _number in enumerate((21, 25, 35, 45, 55, 65, 75, 85, 95), 1):
    LAYERS[(_number, 0)] = f"V{_index}"
    LAYERS[(_number, 251)] = f"V{_index}.PIN"

# The DEF reader has no number for the soft placement blockages and gives them the first free
# one, 31/0. It is no mask, but a change to it still means the DEF changed.
LAYERS[(31, 0)] = "PLACEMENT_BLK"

NAMES = {name: key for key, name in LAYERS.items()}


class DigestError(Exception):
    pass


def log(text):
    print(f"layout_digest: {text}", flush=True)


def layer_text(key):
    return f"{key[0]}/{key[1]}"


def command_line():
    script = os.path.relpath(os.path.abspath(sys.argv[0]))
    return " ".join(shlex.quote(word) for word in ["python3", script] + sys.argv[1:])


# Layout reading

def read_gds(path):
    if not os.path.isfile(path):
        raise DigestError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise DigestError(f"{path}: unreadable: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DigestError(f"{path}: {len(tops)} top cells, expected one")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in LAYERS:
            raise DigestError(f"{path}: unknown layer {info.layer}/{info.datatype}")
    return layout


def read_placement(path):
    """Sorted component lines of the DEF, with its units."""
    if not os.path.isfile(path):
        raise DigestError(f"{path}: no such file")
    units = None
    declared = None
    items = []
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                found = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", stripped)
                if found:
                    units = int(found.group(1))
                found = re.match(r"COMPONENTS\s+(\d+)\s*;", stripped)
                if found:
                    declared = int(found.group(1))
                    inside = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            pending += " " + stripped
            while ";" in pending:
                item, pending = pending.split(";", 1)
                if item.strip():
                    items.append(item.strip())
        else:
            raise DigestError(f"{path}: no complete COMPONENTS section")
    if units is None:
        raise DigestError(f"{path}: no UNITS DISTANCE MICRONS")
    if pending.strip():
        raise DigestError(f"{path}: unterminated component: {pending.strip()[:80]}")
    if declared != len(items):
        raise DigestError(f"{path}: COMPONENTS declares {declared}, found {len(items)}")
    lines = []
    for item in items:
        words = item.split()
        if len(words) < 3 or words[0] != "-":
            raise DigestError(f"{path}: component not understood: {item[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+([NSEWF]{1,2})\b", item)
        if place:
            lines.append(" ".join((words[1], words[2]) + place.groups()))
        elif re.search(r"\+\s+UNPLACED\b", item) or "+" not in item:
            lines.append(f"{words[1]} {words[2]} UNPLACED")
        else:
            raise DigestError(f"{path}: placement not understood: {item[:80]}")
    lines.sort()
    return units, lines


def placement_row(path):
    units, lines = read_placement(path)
    digest = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    return {"kind": "placement", "name": "DEF", "layer": f"units={units}", "count": len(lines),
            "area": "-", "digest": digest}


# Geometry digests

# Set before the worker pool forks, so the workers share the layouts read by the parent.
LAYOUTS = {}


def merged_region(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index)).merged()


def region_digest(region):
    # Split the C++ dump between polygons, where a ';' is followed by the next '(', and sort it,
    # so the digest does not depend on the order that the merge gives.
    count = region.count()
    if count == 0:
        return EMPTY
    dump = region.to_s(count + 1)
    pieces = re.split(r";(?=\()", dump)
    if len(pieces) != count or dump.endswith("..."):
        raise DigestError(f"region dump has {len(pieces)} polygons, expected {count}")
    pieces.sort()
    return hashlib.sha256("\n".join(pieces).encode()).hexdigest()


def area_text(area, dbu):
    return f"{area * dbu * dbu:.8f}"


def layer_rows(task):
    """Shape and text rows of one layer of one layout."""
    label, key = task
    layout = LAYOUTS[label]
    started = time.time()
    rows = []
    region = merged_region(layout, key)
    if region.count():
        rows.append({"kind": "shapes", "name": LAYERS[key], "layer": layer_text(key), "count": region.count(),
                     "area": area_text(region.area(), layout.dbu), "digest": region_digest(region)})
    index = layout.find_layer(*key)
    texts = db.Texts(layout.top_cell().begin_shapes_rec(index)) if index is not None else db.Texts()
    if texts.count():
        lines = sorted(str(text) for text in texts.each())
        rows.append({"kind": "texts", "name": LAYERS[key], "layer": layer_text(key), "count": len(lines),
                     "area": "-", "digest": hashlib.sha256("\n".join(lines).encode()).hexdigest()})
    return key, rows, time.time() - started


def xor_row(task):
    """Difference of one layer between the new layout and the reference GDS."""
    key = task
    started = time.time()
    new = merged_region(LAYOUTS["new"], key)
    old = merged_region(LAYOUTS["reference"], key)
    difference = new ^ old
    return key, {"count": difference.count(), "area": area_text(difference.area(), LAYOUTS["new"].dbu),
                 "reference_digest": region_digest(old)}, time.time() - started


def run_pool(function, tasks, jobs):
    if jobs <= 1 or len(tasks) <= 1:
        for task in tasks:
            yield function(task)
        return
    context = multiprocessing.get_context("fork")
    with context.Pool(min(jobs, len(tasks))) as pool:
        yield from pool.imap_unordered(function, tasks)


def layout_keys(layout):
    keys = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
    return keys


def digest_layout(gds, label, jobs):
    started = time.time()
    log(f"reading {gds}")
    layout = read_gds(gds)
    LAYOUTS[label] = layout
    keys = sorted(layout_keys(layout))
    log(f"{layout.cells()} cells, top {layout.top_cell().name}, dbu {layout.dbu:g}, {len(keys)} layers, "
        f"read in {time.time() - started:.1f} s")

    # Digest the layers, the heavy ones first
    order = sorted(keys, key=lambda key: (HEAVY.index(LAYERS[key]) if LAYERS[key] in HEAVY else len(HEAVY), key))
    rows = []
    for key, layer, seconds in run_pool(layer_rows, [(label, key) for key in order], jobs):
        for row in layer:
            log(f"{row['kind']} {row['name']} {row['layer']}: {row['count']} "
                f"{'polygons' if row['kind'] == 'shapes' else 'labels'}, {seconds:.1f} s")
        rows += layer
    rows.sort(key=lambda row: (row["kind"], tuple(int(part) for part in row["layer"].split("/"))))
    return layout, rows


# Table

HEADER_FIELDS = ("top", "dbu")


def write_table(path, layout, rows, build):
    lines = [f"# Generated by `{command_line()}`, do not edit.",
             f"# Build: {build}",
             f"format {FORMAT}",
             f"top {layout.top_cell().name}",
             f"dbu {layout.dbu:g}",
             "# kind name layer count area_um2 sha256"]
    for row in rows:
        lines.append(" ".join(str(row[field]) for field in ("kind", "name", "layer", "count", "area", "digest")))
    lines.append(f"end {len(rows)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_table(path):
    if not os.path.isfile(path):
        raise DigestError(f"{path}: no such file")
    with open(path) as handle:
        text = handle.read()
    header = {}
    rows = {}
    ended = None
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if ended is not None:
            raise DigestError(f"{path} line {number}: text after the end line")
        if fields[0] == "format" and " ".join(fields[1:]) == FORMAT:
            header["format"] = FORMAT
        elif fields[0] in HEADER_FIELDS and len(fields) == 2:
            header[fields[0]] = fields[1]
        elif fields[0] in ("shapes", "texts", "placement") and len(fields) == 6:
            kind, name, layer, count, area, digest = fields
            if kind != "placement" and NAMES.get(name) is None:
                raise DigestError(f"{path} line {number}: unknown layer {name}")
            if kind != "placement" and layer_text(NAMES[name]) != layer:
                raise DigestError(f"{path} line {number}: {name} is {layer_text(NAMES[name])}, not {layer}")
            if not count.isdigit() or not re.fullmatch(r"[0-9a-f]{64}", digest):
                raise DigestError(f"{path} line {number}: not understood: {line.strip()}")
            rows[(kind, name)] = {"kind": kind, "name": name, "layer": layer, "count": int(count),
                                  "area": area, "digest": digest}
        elif fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
            ended = int(fields[1])
        else:
            raise DigestError(f"{path} line {number}: not understood: {line.strip()}")
    for field in ("format",) + HEADER_FIELDS:
        if field not in header:
            raise DigestError(f"{path}: no {field} line")
    if ended is None:
        raise DigestError(f"{path}: no end line, the table is cut short")
    if ended != len(rows):
        raise DigestError(f"{path}: end line counts {ended} rows, found {len(rows)}")
    if ("placement", "DEF") not in rows:
        raise DigestError(f"{path}: no placement line")
    return header, rows


def differences(layout, rows, header, table):
    """Rows of the new layout that differ from the table, as (key, new row or None, table row or None)."""
    found = []
    if layout.top_cell().name != header["top"]:
        found.append((("top", "-"), layout.top_cell().name, header["top"]))
    if f"{layout.dbu:g}" != header["dbu"]:
        found.append((("dbu", "-"), f"{layout.dbu:g}", header["dbu"]))
    new = {(row["kind"], row["name"]): row for row in rows}
    for key in sorted(set(new) | set(table)):
        now, was = new.get(key), table.get(key)
        fields = ("layer", "count", "area", "digest")
        if now is None or was is None or any(str(now[field]) != str(was[field]) for field in fields):
            found.append((key, now, was))
    return found


def describe(row):
    if row is None:
        return "absent"
    if isinstance(row, str):
        return row
    area = f", {row['area']} um2" if row["area"] != "-" else ""
    return f"{row['count']}{area}, {row['digest'][:16]}"


# Commands

def command_table(args):
    started = time.time()
    layout, rows = digest_layout(args.gds, "new", args.jobs)
    log(f"reading placement of {args.def_file}")
    rows.append(placement_row(args.def_file))
    log(f"placement: {rows[-1]['count']} components")
    write_table(args.out, layout, rows, args.build)
    log(f"wrote {args.out}, {len(rows)} rows, in {time.time() - started:.1f} s")
    return 0


def command_compare(args):
    started = time.time()
    header, table = read_table(args.table)
    layout, rows = digest_layout(args.gds, "new", args.jobs)
    log(f"reading placement of {args.def_file}")
    rows.append(placement_row(args.def_file))
    found = differences(layout, rows, header, table)
    for (kind, name), now, was in found:
        where = "placement" if kind == "placement" else f"{kind} {name}"
        log(f"differs: {where}: {describe(now)}; table {describe(was)}")
    seconds = time.time() - started
    if found:
        log(f"FAIL, {len(found)} differences from {args.table} ({seconds:.1f} s)")
        return 1
    log(f"PASS, {len(rows)} rows equal to {args.table} ({seconds:.1f} s)")
    return 0


def command_masks(args):
    started = time.time()
    allowed = [name for name in args.allow.split(",") if name]
    for name in allowed:
        if name not in NAMES:
            raise DigestError(f"--allow names unknown layer {name}")
    header, table = read_table(args.table)
    layout, rows = digest_layout(args.gds, "new", args.jobs)
    log(f"reading placement of {args.def_file}")
    rows.append(placement_row(args.def_file))
    found = differences(layout, rows, header, table)

    # XOR each changed layer against the reference GDS
    changed = sorted({NAMES[name] for (kind, name), _, _ in found if kind == "shapes"})
    xors = {}
    if changed:
        log(f"reading reference {args.reference_gds}")
        LAYOUTS["reference"] = read_gds(args.reference_gds)
        for key, result, seconds in run_pool(xor_row, changed, args.jobs):
            xors[key] = result
            log(f"xor {LAYERS[key]} {layer_text(key)}: {result['count']} polygons, {result['area']} um2, "
                f"{seconds:.1f} s")

    # Sort the differences into allowed and refused
    failures = []
    masks = []
    for (kind, name), now, was in found:
        if kind == "shapes":
            key = NAMES[name]
            xor = xors[key]
            if was is not None and xor["reference_digest"] != was["digest"]:
                failures.append(f"reference GDS differs from the table on {name}")
            if xor["count"] == 0:
                failures.append(f"{name} digest differs but its XOR is empty")
            masks.append((name, layer_text(key), xor, name in allowed))
            if name not in allowed:
                failures.append(f"{name} {layer_text(key)} changed, not an allowed mask")
        elif kind == "texts":
            failures.append(f"labels on {name} changed")
        elif kind == "placement":
            failures.append("placement changed (a cell added, moved or removed)")
        else:
            failures.append(f"{kind} differs: {now}, table {was}")
    for failure in failures:
        log(f"FAIL {failure}")

    verdict = "FAIL" if failures else "PASS"
    lines = [f"# Generated by `{command_line()}`, do not edit.",
             f"# Table: {args.table}; reference GDS: {args.reference_gds}; allowed masks: {','.join(allowed)}",
             "# mask layer xor_polygons xor_area_um2 allowed"]
    for name, layer, xor, allowed_mask in masks:
        lines.append(f"{name} {layer} {xor['count']} {xor['area']} {'yes' if allowed_mask else 'NO'}")
    lines += [f"# {failure}" for failure in failures]
    lines.append(f"result {verdict}, {len(masks)} masks change")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log(f"wrote {args.out}")
    names = ", ".join(name for name, _, _, _ in masks) or "none"
    log(f"{verdict}, masks that change: {names} ({time.time() - started:.1f} s)")
    return 1 if failures else 0


# Self-test

CELL_DEF = """VERSION 5.8 ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u_inv0 INVx1_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - u_inv1 INVx1_ASAP7_75t_L
      + SOURCE DIST + PLACED ( 5000 1000 ) FS ;
    - u_ram fakeram_256x128 + FIXED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN
"""


def synthetic_gds(path, change=None):
    """A small block of two inverters with a pin, wires and vias, with one change applied."""
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("blk")
    inverter = layout.create_cell("INVx1_ASAP7_75t_L")
    layer = {name: layout.layer(*NAMES[name]) for name in ("FIN", "M1", "M1.PIN", "V1", "M2", "M3", "M5")}

    # Draw the inverter with an M1 pin and its label
    inverter.shapes(layer["FIN"]).insert(db.Box(0, 0, 800, 40))
    inverter.shapes(layer["M1"]).insert(db.Box(100, 100, 172, 900))
    inverter.shapes(layer["M1.PIN"]).insert(db.Text("A", db.Trans(136, 500)))
    for x in (4000, 20000):
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(x, 4000)))

    # Route a net on M2 and M3 with vias
    top.shapes(layer["M2"]).insert(db.Box(4000, 4400, 30000, 4472))
    top.shapes(layer["V1"]).insert(db.Box(4100, 4400, 4172, 4472))
    top.shapes(layer["M3"]).insert(db.Box(29900, 4400, 29972, 12000))
    top.shapes(layer["M5"]).insert(db.Box(0, 20000, 80000, 20480))
    strap = top.shapes(layer["M1"]).insert(db.Box(10000, 10000, 10072, 10800))

    if change == "M1":
        strap.box = db.Box(10000, 10000, 10072, 11000)
    elif change == "M5":
        top.shapes(layer["M5"]).insert(db.Box(0, 30000, 80000, 30480))
    elif change == "M3":
        top.shapes(layer["M3"]).insert(db.Box(29900, 12000, 29972, 14000))
    elif change == "M2V1":
        top.shapes(layer["M2"]).insert(db.Box(20000, 4700, 40000, 4772))
        top.shapes(layer["V1"]).insert(db.Box(20100, 4700, 20172, 4772))
    elif change == "via-in-pin":
        # Add a V1 via on the second inverter's pin, with its M1 enclosure inside the pin
        top.shapes(layer["M1"]).insert(db.Box(20100, 4600, 20172, 4700))
        top.shapes(layer["V1"]).insert(db.Box(20100, 4628, 20172, 4672))
        top.shapes(layer["M2"]).insert(db.Box(20050, 4614, 26000, 4686))
    elif change == "label":
        top.shapes(layer["M1.PIN"]).insert(db.Text("Y", db.Trans(4136, 4600)))
    elif change == "unknown":
        top.shapes(layout.layer(63, 7)).insert(db.Box(0, 0, 100, 100))
    layout.write(path)


def self_test():
    results = []

    def expect(label, function, should, *arguments):
        try:
            outcome = function(*arguments)
        except DigestError as error:
            log(f"error: {error}")
            outcome = "error"
        verdict = "ok" if outcome == should else "MISS"
        results.append(verdict)
        print(f"self-test: {label}: {outcome} (expected {should}) ... {verdict}", flush=True)
        return outcome

    def arguments(command, gds, def_file, table, **extra):
        return argparse.Namespace(command=command, gds=gds, def_file=def_file, table=table, jobs=extra.get("jobs", 1),
                                  reference_gds=extra.get("reference"), allow=extra.get("allow", ""),
                                  out=extra.get("out"), build="self-test")

    allow = "V1,M2,V2,M3,V3,M4"
    with tempfile.TemporaryDirectory() as folder:
        def path(name):
            return os.path.join(folder, name)

        # Build the cases
        cases = ("M1", "M5", "M3", "M2V1", "via-in-pin", "label", "unknown")
        synthetic_gds(path("base.gds"))
        for case in cases:
            synthetic_gds(path(f"{case}.gds"), case)
        with open(path("base.def"), "w") as handle:
            handle.write(CELL_DEF)
        with open(path("moved.def"), "w") as handle:
            handle.write(CELL_DEF.replace("( 5000 1000 ) FS", "( 5054 1000 ) FS"))
        with open(path("short.def"), "w") as handle:
            handle.write(CELL_DEF.replace("COMPONENTS 3", "COMPONENTS 4"))

        # Write the table and compare the same layout
        table = path("table.txt")
        command_table(arguments("table", path("base.gds"), path("base.def"), None, out=table, jobs=2))
        expect("compare of the same layout", command_compare, 0,
               arguments("compare", path("base.gds"), path("base.def"), table))

        # Compare changed layouts
        expect("compare with one M3 shape added", command_compare, 1,
               arguments("compare", path("M3.gds"), path("base.def"), table))
        expect("compare with one cell moved", command_compare, 1,
               arguments("compare", path("base.gds"), path("moved.def"), table))
        expect("compare with a new label", command_compare, 1,
               arguments("compare", path("label.gds"), path("base.def"), table))

        # Check masks
        def masks(case, def_name="base.def"):
            return arguments("masks", path(f"{case}.gds"), path(def_name), table, reference=path("base.gds"),
                             allow=allow, out=path(f"masks_{case}.txt"))

        expect("masks with one M1 shape lengthened", command_masks, 1, masks("M1"))
        expect("masks with one M5 shape added", command_masks, 1, masks("M5"))
        expect("masks with an M2 wire and a V1 via added", command_masks, 0, masks("M2V1"))
        with open(path("masks_M2V1.txt")) as handle:
            listed = [line.split()[0] for line in handle if line[0] in "MV"]
        expect("masks of the M2/V1 change lists M2 and V1", lambda: listed, ["M2", "V1"])
        expect("masks with a new V1 via inside an M1 pin", command_masks, 0, masks("via-in-pin"))
        with open(path("masks_via-in-pin.txt")) as handle:
            listed = [line.split()[0] for line in handle if line[0] in "MV"]
        expect("the via inside the pin leaves M1 unchanged", lambda: "M1" in listed, False)
        expect("masks with a cell moved", command_masks, 1, masks("base", "moved.def"))
        expect("masks with a new label", command_masks, 1, masks("label"))

        # Refuse what cannot be read
        expect("unknown layer", command_compare, "error",
               arguments("compare", path("unknown.gds"), path("base.def"), table))
        with open(path("broken.gds"), "wb") as handle:
            handle.write(b"not a GDS file")
        expect("unreadable GDS", command_compare, "error",
               arguments("compare", path("broken.gds"), path("base.def"), table))
        expect("COMPONENTS count off", command_compare, "error",
               arguments("compare", path("base.gds"), path("short.def"), table))
        with open(table) as handle:
            lines = handle.read().splitlines()
        with open(path("cut.txt"), "w") as handle:
            handle.write("\n".join(line for line in lines if not line.startswith("shapes M2 ")) + "\n")
        expect("table with a line missing", command_compare, "error",
               arguments("compare", path("base.gds"), path("base.def"), path("cut.txt")))
        expect("allow list with an unknown layer", command_masks, "error",
               arguments("masks", path("M1.gds"), path("base.def"), table, reference=path("base.gds"),
                         allow="M2,MX", out=path("masks_bad.txt")))

    misses = results.count("MISS")
    print(f"{len(results) - misses} passed, {misses} failed")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    commands = parser.add_subparsers(dest="command")
    table = commands.add_parser("table")
    table.add_argument("gds")
    table.add_argument("def_file")
    table.add_argument("--out", required=True)
    table.add_argument("--build", default="not given")
    compare = commands.add_parser("compare")
    compare.add_argument("gds")
    compare.add_argument("def_file")
    compare.add_argument("table")
    masks = commands.add_parser("masks")
    masks.add_argument("gds")
    masks.add_argument("def_file")
    masks.add_argument("table")
    masks.add_argument("--reference-gds", required=True)
    masks.add_argument("--allow", required=True)
    masks.add_argument("--out", required=True)
    for command in (table, compare, masks):
        command.add_argument("-j", "--jobs", type=int, default=DEFAULT_JOBS)
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.command:
        parser.error("give a command or --self-test")
    if not 1 <= args.jobs <= MAX_JOBS:
        parser.error(f"--jobs must be 1 to {MAX_JOBS}")
    try:
        return {"table": command_table, "compare": command_compare, "masks": command_masks}[args.command](args)
    except DigestError as error:
        log(f"ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
