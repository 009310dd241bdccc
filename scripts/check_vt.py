#!/usr/bin/env python3
"""Vt mix check."""

import argparse
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_def  # noqa: E402

SLVT_LIMIT = 0.25
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
SPARE_PREFIX = "spare_"


def read_used(path):
    """Spare cells that a change put to use, from its list of spares, pins and nets."""
    with open(path) as handle:
        return {line.split()[1] for line in handle if line.startswith("spare ")}


def check(layout, used=frozenset()):
    counts = {"SLVT": 0, "LVT": 0}
    left_out = {"physical": 0, "spare": 0, "macro": 0}
    failures = []
    missing = sorted(name for name in used if name not in layout.components or not name.startswith(SPARE_PREFIX))
    if missing:
        failures.append(f"{len(missing)} used spares are not spare cells of the layout, such as {missing[0]}")
    for name, item in layout.components.items():
        master = item["master"]
        if name.startswith(SPARE_PREFIX) and name not in used:
            left_out["spare"] += 1
        elif master.startswith(PHYSICAL_CELLS):
            left_out["physical"] += 1
        elif master.endswith("_ASAP7_75t_SL"):
            counts["SLVT"] += 1
        elif master.endswith("_ASAP7_75t_L"):
            counts["LVT"] += 1
        else:
            left_out["macro"] += 1
    total = sum(counts.values())
    share = counts["SLVT"] / total if total else 1.0
    print(f"check_vt: {total} logic instances, {counts['SLVT']} SLVT ({100 * share:.1f} %), {counts['LVT']} LVT; "
          f"not counted: {left_out['spare']} spare, {left_out['physical']} tap, fill and decap, "
          f"{left_out['macro']} macros; {len(used)} used spares counted as logic")
    if total == 0:
        failures.append("no logic instances")
    elif share > SLVT_LIMIT:
        failures.append(f"SLVT is {100 * share:.1f} % of logic instances, over {100 * SLVT_LIMIT:.0f} %")
    return failures


def self_test():
    def layout_text(slvt, lvt, fill=0, spares=0, macros=0):
        cells = [f"- u_s{index} INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;" for index in range(slvt)]
        cells += [f"- u_l{index} INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;" for index in range(lvt)]
        cells += [f"- FILLER_{index} FILLERxp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;" for index in range(fill)]
        cells += [f"- spare_{index}_INVx2_1 INVx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;" for index in range(spares)]
        cells += [f"- u_ram{index} fakeram_256x128 + FIXED ( 0 0 ) N ;" for index in range(macros)]
        return "\n".join(["UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 1000 1000 ) ;",
                          f"COMPONENTS {len(cells)} ;", *cells, "END COMPONENTS", "END DESIGN", ""])

    # 26 SLVT of 100 logic instances fails, though the share falls under 25 % when fill, spare
    # cells or macros are counted with them.
    cases = [("25 % SLVT", layout_text(25, 75), True), ("26 % SLVT", layout_text(26, 74), False),
             ("no instances", layout_text(0, 0), False),
             ("25 % SLVT with fill, spares and macros", layout_text(25, 75, fill=30, spares=21, macros=10), True),
             ("26 % SLVT, under 25 % only with fill", layout_text(26, 74, fill=30), False),
             ("26 % SLVT, under 25 % only with spares", layout_text(26, 74, spares=21), False),
             ("26 % SLVT, under 25 % only with macros", layout_text(26, 74, macros=10), False),
             ("spares alone", layout_text(0, 0, spares=21), False)]
    used_cases = [("used spare counted as logic", layout_text(25, 74, spares=21), {"spare_0_INVx2_1"}, True),
                  ("used spare missing from the layout", layout_text(25, 75), {"spare_0_INVx2_1"}, False)]
    misses = 0
    with tempfile.TemporaryDirectory() as folder:
        for label, text, should_pass in cases:
            path = os.path.join(folder, "case.def")
            with open(path, "w") as handle:
                handle.write(text)
            passed = not check(layout_def.read(path))
            verdict = "ok" if passed == should_pass else "MISS"
            misses += verdict == "MISS"
            print(f"self-test: {label}: {'passes' if passed else 'fails'} ... {verdict}")
        for label, text, used, should_pass in used_cases:
            path = os.path.join(folder, "case.def")
            with open(path, "w") as handle:
                handle.write(text)
            passed = not check(layout_def.read(path), used)
            verdict = "ok" if passed == should_pass else "MISS"
            misses += verdict == "MISS"
            print(f"self-test: {label}: {'passes' if passed else 'fails'} ... {verdict}")
    print(f"{len(cases) + len(used_cases) - misses} passed, {misses} failed")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--used", help="list of the spares, pins and nets of a change; its spares count as logic")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.def_file:
        parser.error("give a placed or routed DEF")
    print(f"check_vt: reading {args.def_file}")
    used = read_used(args.used) if args.used else frozenset()
    failures = check(layout_def.read(args.def_file), used)
    for failure in failures:
        print(f"check_vt: FAIL {failure}")
    print(f"check_vt: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
