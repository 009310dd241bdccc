#!/usr/bin/env python3
"""Vt mix check."""

import argparse
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_def  # noqa: E402

SLVT_LIMIT = 0.25


def check(layout):
    counts = {"SLVT": 0, "LVT": 0, "other": 0}
    for item in layout.components.values():
        master = item["master"]
        if master.endswith("_ASAP7_75t_SL"):
            counts["SLVT"] += 1
        elif master.endswith("_ASAP7_75t_L"):
            counts["LVT"] += 1
        else:
            counts["other"] += 1
    total = sum(counts.values())
    share = counts["SLVT"] / total if total else 1.0
    print(f"check_vt: {total} instances, {counts['SLVT']} SLVT ({100 * share:.1f} %), "
          f"{counts['LVT']} LVT, {counts['other']} macros and others")
    failures = []
    if total == 0:
        failures.append("no instances")
    elif share > SLVT_LIMIT:
        failures.append(f"SLVT is {100 * share:.1f} % of instances, over {100 * SLVT_LIMIT:.0f} %")
    return failures


def self_test():
    def layout_text(slvt, lvt):
        cells = [f"- u_s{index} INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;" for index in range(slvt)]
        cells += [f"- u_l{index} INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;" for index in range(lvt)]
        return "\n".join(["UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 1000 1000 ) ;",
                          f"COMPONENTS {len(cells)} ;", *cells, "END COMPONENTS", "END DESIGN", ""])

    cases = [("25 % SLVT", layout_text(25, 75), True), ("26 % SLVT", layout_text(26, 74), False),
             ("no instances", layout_text(0, 0), False)]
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
    print(f"{len(cases) - misses} passed, {misses} failed")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.def_file:
        parser.error("give a placed or routed DEF")
    print(f"check_vt: reading {args.def_file}")
    failures = check(layout_def.read(args.def_file))
    for failure in failures:
        print(f"check_vt: FAIL {failure}")
    print(f"check_vt: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
