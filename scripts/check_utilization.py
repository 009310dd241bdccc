#!/usr/bin/env python3
"""Utilization check."""

import argparse
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_def  # noqa: E402

# The placed design may fill at most this share of the core, so that the clock tree, hold
# repair and routing still fit.
PLACED_LIMIT = 0.70
# Spare cells take rows like any other cell, so they count toward the limit; the report gives
# their share apart.
SPARE_PREFIX = "spare_"
ASPECT = 1.5


def check(layout, sizes, core_margin):
    x0, y0, x1, y1 = layout.die
    margin = core_margin * layout.units
    core_width = layout.um(x1 - x0 - 2 * margin)
    core_height = layout.um(y1 - y0 - 2 * margin)
    area = 0.0
    spare_area = 0.0
    spares = 0
    missing = set()
    for name, item in layout.components.items():
        if item["master"].startswith(("FILLER", "DECAP")):
            continue
        size = sizes.get(item["master"])
        if size is None:
            missing.add(item["master"])
            continue
        area += size[0] * size[1]
        if name.startswith(SPARE_PREFIX):
            spare_area += size[0] * size[1]
            spares += 1
    failures = []
    if missing:
        failures.append(f"no size for {len(missing)} cells, such as {sorted(missing)[0]}")
    core_area = core_width * core_height
    share = area / core_area if core_area > 0 else 1.0
    aspect = core_width / core_height if core_height > 0 else 0.0
    print(f"check_utilization: core {core_width:.3f} x {core_height:.3f} um (aspect {aspect:.3f}), "
          f"cells and macros {area:.1f} um2, utilization {100 * share:.1f} %")
    spare_share = spare_area / core_area if core_area > 0 else 0.0
    print(f"check_utilization: {spares} spare cells, {spare_area:.1f} um2 ({100 * spare_share:.2f} % of the core), "
          f"counted in the utilization; {100 * (share - spare_share):.1f} % without them")
    if share > PLACED_LIMIT:
        failures.append(f"utilization {100 * share:.1f} % over {100 * PLACED_LIMIT:.0f} %")
    if abs(aspect - ASPECT) > 0.01:
        failures.append(f"core aspect {aspect:.3f}, planned {ASPECT}")
    return failures


def self_test():
    sizes = {"BIG": (10.0, 10.0)}

    def layout_text(cells, width=152160, height=102160, spares=0):
        lines = [f"- u_{index} BIG + PLACED ( 0 0 ) N ;" for index in range(cells)]
        lines += [f"- spare_{index}_tie BIG + PLACED ( 0 0 ) N ;" for index in range(spares)]
        return "\n".join(["UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;",
                          f"COMPONENTS {cells} ;", *lines, "END COMPONENTS", "END DESIGN", ""])

    cases = [("half full", layout_text(75), True), ("three quarters full", layout_text(113), False),
             ("square core", layout_text(50, 102160, 102160), False),
             ("half full with spares", layout_text(65, spares=10), True),
             ("over the limit only with spares", layout_text(100, spares=10), False)]
    misses = 0
    with tempfile.TemporaryDirectory() as folder:
        for label, text, should_pass in cases:
            path = os.path.join(folder, "case.def")
            with open(path, "w") as handle:
                handle.write(text)
            passed = not check(layout_def.read(path), sizes, 1.08)
            verdict = "ok" if passed == should_pass else "MISS"
            misses += verdict == "MISS"
            print(f"self-test: {label}: {'passes' if passed else 'fails'} ... {verdict}")
    print(f"{len(cases) - misses} passed, {misses} failed")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.def_file:
        parser.error("give a placed DEF")
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    lefs = [os.path.join(platform, "lef", name) for name in os.listdir(os.path.join(platform, "lef")) if name.endswith(".lef")]
    settings = layout_def.read_settings(args.settings)
    print(f"check_utilization: reading {args.def_file}")
    failures = check(layout_def.read(args.def_file), layout_def.read_sizes(lefs), float(settings["core_margin"]))
    for failure in failures:
        print(f"check_utilization: FAIL {failure}")
    print(f"check_utilization: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
