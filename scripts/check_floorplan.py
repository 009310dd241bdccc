#!/usr/bin/env python3
"""Floorplan and scan targets check."""

import argparse
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_def  # noqa: E402

PIN_SIDES = [("pg_*", "west"), ("row_*", "east"), ("ahb_*", "south"), ("scan_*", "south"),
             ("test_mode", "south"), ("core_rst_n", "south"), ("hresetn", "south"),
             ("core_clk", "north"), ("hclk", "north")]
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
SPARE_PREFIX = "spare_"
SCAN_FLOP = "SDF"
CHAIN_PINS = ("SI", "QN")


def matches(pattern, name):
    return re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), name) is not None


def side_of(layout, pin):
    x0, y0, x1, y1 = layout.die
    tolerance = layout.units  # 1 um
    if pin["x"] is None:
        return "unplaced"
    if pin["x"] - x0 <= tolerance:
        return "west"
    if x1 - pin["x"] <= tolerance:
        return "east"
    if pin["y"] - y0 <= tolerance:
        return "south"
    if y1 - pin["y"] <= tolerance:
        return "north"
    return "inside"


def check(layout, settings, sizes, chains):
    failures = []
    um = layout.um
    x0, y0, x1, y1 = layout.die

    # Pins by edge
    for name, pin in sorted(layout.pins.items()):
        if name in ("VDD", "VSS"):
            continue
        expected = next((side for pattern, side in PIN_SIDES if matches(pattern, name)), None)
        side = side_of(layout, pin)
        if expected is None:
            failures.append(f"pin {name} has no planned edge")
        elif side != expected:
            failures.append(f"pin {name} is on the {side} edge, planned {expected}")
        if pin["layer"] not in SIGNAL_LAYERS:
            failures.append(f"pin {name} is on {pin['layer']}, outside M1 to M7")
    middle = (x0 + x1) / 2
    for name in ("core_clk", "hclk"):
        if name in layout.pins and abs(layout.pins[name]["x"] - middle) > 5 * layout.units:
            failures.append(f"clock pin {name} is {um(abs(layout.pins[name]['x'] - middle)):.1f} um from the north midpoint")
    print(f"check_floorplan: {len(layout.pins)} pins checked by edge")

    # Macros
    lane_cell = settings["lane_ram_cell"]
    bank_cell = settings["bank_ram_cell"]
    lanes = sorted((name for name, item in layout.components.items() if item["master"] == lane_cell), key=natural)
    banks = sorted((name for name, item in layout.components.items() if item["master"] == bank_cell), key=natural)
    if not 6 <= len(lanes) <= 8 or len(banks) != 4:
        failures.append(f"found {len(lanes)} lane SRAMs and {len(banks)} row banks, expected 6 to 8 and 4")
    lane_width, lane_height = sizes[lane_cell]
    top = max((layout.components[name]["y"] for name in lanes), default=0)
    for index, name in enumerate(lanes):
        item = layout.components[name]
        expected = "MY" if index % 2 == 0 else "R0"
        if item["orient"] != expected:
            failures.append(f"lane SRAM {name} is {item['orient']}, planned {expected}")
        if item["status"] not in ("FIXED", "FIRM", "COVER"):
            failures.append(f"lane SRAM {name} is not fixed")
        if item["y"] != top:
            failures.append(f"lane SRAM {name} is out of the north row")
        if um(y1 - (item["y"] + lane_height * layout.units)) > 10:
            failures.append(f"lane SRAM {name} is not at the north edge")
    for west, east in zip(lanes[0::2], lanes[1::2]):
        channel = um(layout.components[east]["x"]) - um(layout.components[west]["x"]) - lane_width
        if not 12.0 <= channel <= 14.0:
            failures.append(f"channel between {west} and {east} is {channel:.2f} um, planned 12 to 14")
    for name in banks:
        item = layout.components[name]
        if item["orient"] != "R0":
            failures.append(f"row bank {name} is {item['orient']}, planned R0 with pins west")
    if lanes and banks:
        row_east = max(um(layout.components[name]["x"]) for name in lanes) + lane_width
        bank_west = min(um(layout.components[name]["x"]) for name in banks)
        if bank_west < row_east:
            failures.append("row banks stand west of the end of the SRAM row")
        margin = float(settings.get("core_margin", 0))
        print(f"check_floorplan: east strip {um(x1) - margin - row_east:.2f} um, channels and orientations checked")

    # Keep-outs
    # No cell may sit inside a macro's halo.
    halo = float(settings["macro_halo"]) * layout.units
    boxes = []
    for name in lanes + banks:
        item = layout.components[name]
        width, height = sizes[item["master"]]
        boxes.append((item["x"] - halo, item["y"] - halo,
                      item["x"] + width * layout.units + halo, item["y"] + height * layout.units + halo))
    inside = 0
    for name, item in layout.components.items():
        if item["master"] in (lane_cell, bank_cell) or item["x"] is None:
            continue
        size = sizes.get(item["master"], (0.0, 0.0))
        cx = item["x"] + size[0] * layout.units / 2
        cy = item["y"] + size[1] * layout.units / 2
        if any(box[0] < cx < box[2] and box[1] < cy < box[3] for box in boxes):
            inside += 1
    if inside:
        failures.append(f"{inside} cells sit inside macro halos")
    unplaced = sum(1 for item in layout.components.values() if item["status"] == "UNPLACED")
    if unplaced:
        failures.append(f"{unplaced} cells are not placed")

    # Routing layers
    above = sorted(layout.net_layers - SIGNAL_LAYERS)
    if above:
        failures.append(f"signal wires on {', '.join(above)}")
    low, high = settings["signal_layers"].split("-")
    if int(high[1:]) > 7:
        failures.append(f"the flow routes signals up to {high}")
    print("check_floorplan: keep-outs and routing layers checked")

    # Scan chains
    count = int(settings["scan_chain_count"])
    if len(chains) != count:
        failures.append(f"{len(chains)} scan chains, planned {count}")
    if chains:
        lengths = [chain["flops"] for chain in chains]
        if max(lengths) - min(lengths) > 1:
            failures.append(f"scan chains hold {min(lengths)} to {max(lengths)} flops, more than one apart")
        for chain in chains:
            if chain["lockups"] > 1:
                failures.append(f"scan chain {chain['chain']} changes clock {chain['lockups']} times")
            if re.search(r"_sync\.first_stage", chain["last"].replace("\\", "")):
                failures.append(f"scan chain {chain['chain']} ends on a synchronizer's first stage")
        print(f"check_floorplan: {len(chains)} scan chains of {min(lengths)} to {max(lengths)} flops")
    failures += check_spares(layout, chains)
    return failures


def check_spares(layout, chains):
    """Spare cells exist, and no spare flop is on a scan chain."""
    failures = []
    spares = {name: item for name, item in layout.components.items() if name.startswith(SPARE_PREFIX)}
    flops = {name for name, item in spares.items() if item["master"].startswith(SCAN_FLOP)}
    groups = {name.split("_")[1] for name in spares}
    if not spares:
        return ["no spare cells"]
    if not layout.nets:
        return ["no nets in the layout, so the spare flops cannot be traced"]

    # A spare flop is on a chain when its scan input or its output meets anything but spare
    # cells, since the chains run from port to port through flop outputs into scan inputs.
    pins_of = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            if inst in flops and pin in CHAIN_PINS:
                pins_of.setdefault(inst, []).append(net)
    on_chain = []
    for flop in sorted(flops, key=natural):
        for net in pins_of.get(flop, []):
            if any(inst == "PIN" or not inst.startswith(SPARE_PREFIX) for inst, _ in layout.nets[net]):
                on_chain.append(flop)
                break
    on_chain += [chain["last"] for chain in chains if chain["last"].startswith(SPARE_PREFIX) and chain["last"] not in on_chain]
    for flop in on_chain:
        failures.append(f"spare flop {flop} is on a scan chain")
    print(f"check_floorplan: {len(spares)} spare cells in {len(groups)} groups, {len(flops)} of them flops, "
          f"{len(on_chain)} on a scan chain")
    return failures


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_chains(path):
    chains = []
    with open(path) as handle:
        next(handle)
        for line in handle:
            chain, flops, lockups, last = line.split()
            chains.append({"chain": int(chain), "flops": int(flops), "lockups": int(lockups), "last": last})
    return chains


def self_test():
    sizes = {"fakeram_256x128": (16.72, 84.0), "fakeregfile_128x64": (8.36, 33.6), "INVx1": (0.162, 0.27)}
    settings = {"lane_ram_cell": "fakeram_256x128", "bank_ram_cell": "fakeregfile_128x64",
                "macro_halo": "1.0", "signal_layers": "M2-M7", "scan_chain_count": "8"}
    chains = [{"chain": index, "flops": 100, "lockups": 1 if index == 7 else 0, "last": f"u_x.q{index}"} for index in range(8)]

    tie_pins = "( spare_0_tie L ) ( spare_0_INVx2_1 A ) ( spare_0_SDFHx1_2 D ) ( spare_0_SDFHx1_2 SE ) ( spare_0_SDFHx1_3 D ) ( spare_0_SDFHx1_3 SE )"
    spare_nets = {
        "tied": [f"- spare_0_low {tie_pins} ( spare_0_SDFHx1_2 SI ) ( spare_0_SDFHx1_3 SI ) ;"],
        "scan input on a chain": [f"- spare_0_low {tie_pins} ( spare_0_SDFHx1_2 SI ) ;",
                                  "- scan_q_u_x ( u_x.q7 QN ) ( spare_0_SDFHx1_3 SI ) + ROUTED M2 ( 100 100 ) ( 200 * ) ;"],
        "scan input on a port": [f"- spare_0_low {tie_pins} ( spare_0_SDFHx1_2 SI ) ;",
                                 "- scan_in\\[0\\] ( PIN scan_in[0] ) ( spare_0_SDFHx1_3 SI ) ;"],
        "output into a chain": [f"- spare_0_low {tie_pins} ( spare_0_SDFHx1_2 SI ) ( spare_0_SDFHx1_3 SI ) ;",
                                "- spare_q ( spare_0_SDFHx1_3 QN ) ( u_x.q0 SI ) ;"],
    }

    def layout_text(lane_orient="MY", pin_x=0, chip="INVx1", cell_at=(100000, 20000), spares="tied"):
        lines = ["VERSION 5.8 ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 272916 183600 ) ;",
                 "COMPONENTS 14 ;"]
        orient = {"MY": "FN", "R0": "N", "R180": "S"}
        for index in range(8):
            pair, side = divmod(index, 2)
            x = 10000 + pair * 48000 + side * (16720 + 13000)
            lane = lane_orient if side == 0 else "R0"
            lines.append(f"- g_lane\\[{index}\\].u_ram fakeram_256x128 + FIXED ( {x} 96000 ) {orient[lane]} ;")
        for index in range(4):
            lines.append(f"- g_bank\\[{index}\\].u_ram fakeregfile_128x64 + FIXED ( 255000 {10000 + index * 40000} ) N ;")
        lines.append(f"- u_cell {chip} + PLACED ( {cell_at[0]} {cell_at[1]} ) N ;")
        if spares != "none":
            for index, master in enumerate(["TIELOx1", "INVx2", "SDFHx1", "SDFHx1"]):
                name = "spare_0_tie" if index == 0 else f"spare_0_{master}_{index}"
                lines.append(f"- {name} {master}_ASAP7_75t_L + PLACED ( {110000 + index * 2000} 20000 ) N ;")
        lines.append("END COMPONENTS")
        lines.append("PINS 3 ;")
        lines.append(f"- pg_tdata[0] + NET pg_tdata[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( {pin_x} 50000 ) E ;")
        lines.append("- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + FIXED ( 136000 183600 ) S ;")
        lines.append("- row_tvalid + NET row_tvalid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 272916 50000 ) W ;")
        lines.append("END PINS")
        if spares in spare_nets:
            lines.append(f"NETS {len(spare_nets[spares])} ;")
            lines += spare_nets[spares]
            lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"

    cases = [
        ("good floorplan", layout_text(), chains, True),
        ("page ingress pin on the east edge", layout_text(pin_x=272916), chains, False),
        ("lane SRAM in R180", layout_text(lane_orient="R180"), chains, False),
        ("cell inside a macro halo", layout_text(cell_at=(20000, 120000)), chains, False),
        ("chains of unequal length", layout_text(), chains[:-1] + [dict(chains[-1], flops=98)], False),
        ("chain ending on a synchronizer", layout_text(), chains[:-1] + [dict(chains[-1], last="u_control.u_idle_sync.first_stage$_DFF_P_")], False),
        ("no spare cells", layout_text(spares="none"), chains, False),
        ("spares without nets", layout_text(spares="no nets"), chains, False),
        ("spare flop behind a chain flop", layout_text(spares="scan input on a chain"), chains, False),
        ("spare flop on a scan input port", layout_text(spares="scan input on a port"), chains, False),
        ("spare flop feeding a chain flop", layout_text(spares="output into a chain"), chains, False),
        ("chain ending on a spare flop", layout_text(), chains[:-1] + [dict(chains[-1], last="spare_0_SDFHx1_3")], False),
    ]
    misses = 0
    with tempfile.TemporaryDirectory() as folder:
        for label, text, case_chains, should_pass in cases:
            path = os.path.join(folder, "case.def")
            with open(path, "w") as handle:
                handle.write(text)
            failures = check(layout_def.read(path, connections=True), settings, sizes, case_chains)
            passed = not failures
            verdict = "ok" if passed == should_pass else "MISS"
            misses += verdict == "MISS"
            print(f"self-test: {label}: {'passes' if passed else 'fails (' + failures[0] + ')'} ... {verdict}")
    print(f"{len(cases) - misses} passed, {misses} failed")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("chains", nargs="?")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.def_file or not args.chains:
        parser.error("give the placed DEF and the scan chain report")
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    settings = layout_def.read_settings(args.settings)
    lefs = [os.path.join(platform, "lef", name) for name in os.listdir(os.path.join(platform, "lef")) if name.endswith(".lef")]
    sizes = layout_def.read_sizes(lefs)
    print(f"check_floorplan: reading {args.def_file}")
    failures = check(layout_def.read(args.def_file, connections=True), settings, sizes, read_chains(args.chains))
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
