#!/usr/bin/env python3
"""Core clock insertion check"""
import os
import statistics
import sys
import tempfile

LIMIT_PS = 350.0
MACRO_LEAD_FF_PS = 40.0
SS_DERATE = 1.09
MACRO_PINS = ("/clk", "/rclk", "/wclk")
RELEASE_SHIFT_PS = 10.0

# Stage budget at SS before the derate, from the floorplan document's clock tree section
# The root buffer stands at the port, and below it every register sits at most MAX_LEVELS levels
# deep, a clock gate taking the place of one level.
ROOT_PS = 37.0
LEVEL_PS = 35.0
WIRE_PS = 3.0
MAX_LEVELS = 8


def read_stages(path):
    corner = None
    sinks = []
    fabric = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "corner" and len(fields) == 2:
                corner = fields[1]
                continue
            if fields[0] == "hclk_sink" and len(fields) == 3:
                fabric.append(float(fields[2]))
                continue
            if fields[0] != "sink" or len(fields) < 3:
                raise ValueError(f"{path}:{number}: unreadable line")
            stages = []
            for text in fields[3:]:
                master, time_in, time_out = text.rsplit(":", 2)
                stages.append((master, float(time_in), float(time_out)))
            sinks.append((fields[1], float(fields[2]), stages))
    if corner is None or not sinks or not fabric:
        raise ValueError(f"{path}: no corner line, no core_clk sinks or no hclk sinks")
    return corner, sinks, fabric


def split_stages(total, stages):
    # Map a gated path onto the budget: the root, the levels above the gate, the gate, the levels
    # below it and the wire to the register.
    gates = [index for index, stage in enumerate(stages) if stage[0].startswith("ICG")]
    if len(gates) != 1 or gates[0] < 1:
        return None
    gate = gates[0]
    above = gate - 1
    below = len(stages) - 1 - gate
    root_out = stages[0][2]
    gate_in, gate_out = stages[gate][1], stages[gate][2]
    leaf_out = stages[-1][2]
    return [
        ("port to root buffer", root_out, ROOT_PS),
        (f"{above} levels above the gate", gate_in - root_out, above * LEVEL_PS),
        ("clock gate", gate_out - gate_in, LEVEL_PS),
        (f"{below} levels below the gate", leaf_out - gate_out, below * LEVEL_PS),
        ("leaf wire and pin", total - leaf_out, WIRE_PS),
    ]


def check(paths, release=None):
    failures = 0
    for path in paths:
        corner, sinks, fabric = read_stages(path)
        print(f"check_insertion: {corner}: hclk {len(fabric)} registers, mean {statistics.mean(fabric):.1f} ps, "
              f"latest {max(fabric):.1f} ps, earliest {min(fabric):.1f} ps")
        registers = [sink for sink in sinks if not sink[0].endswith(MACRO_PINS)]
        if not registers:
            print(f"check_insertion: {corner}: no registers")
            failures += 1
            continue
        totals = [sink[1] for sink in registers]
        mean, latest = statistics.mean(totals), max(totals)
        print(f"check_insertion: {corner}: {len(registers)} registers, mean {mean:.1f} ps, "
              f"latest {latest:.1f} ps, earliest {min(totals):.1f} ps")
        for label, value in (("mean", mean), ("latest", latest)):
            if value > LIMIT_PS:
                print(f"check_insertion: FAIL {corner} {label} insertion {value:.1f} ps over {LIMIT_PS:.0f} ps")
                failures += 1

        # Hold the mean where the chip balanced the released block
        if release and corner in release:
            shift = mean - release[corner]
            print(f"check_insertion: {corner}: mean {shift:+.1f} ps from the released {release[corner]:.1f} ps")
            if abs(shift) > RELEASE_SHIFT_PS:
                print(f"check_insertion: FAIL {corner}: the mean moved {shift:+.1f} ps, over "
                      f"{RELEASE_SHIFT_PS:.0f} ps, so the chip must balance again")
                failures += 1

        # Hold every register within the planned depth
        deep = [sink for sink in registers if len(sink[2]) - 1 > MAX_LEVELS]
        depths = [len(sink[2]) - 1 for sink in registers]
        print(f"check_insertion: {corner}: registers sit {min(depths)} to {max(depths)} levels below the root")
        if deep:
            print(f"check_insertion: FAIL {corner}: {len(deep)} registers deeper than {MAX_LEVELS} levels, "
                  f"such as {deep[0][0]}")
            failures += 1

        # Hold each macro clock pin ahead of the mean register at FF
        macros = [sink for sink in sinks if sink[0].endswith(MACRO_PINS)]
        if macros:
            leads = sorted((mean - total, name) for name, total, _ in macros)
            print(f"check_insertion: {corner}: {len(macros)} macro clock pins lead the mean register by "
                  f"{leads[0][0]:.1f} to {leads[-1][0]:.1f} ps")
            if corner == "fast":
                for lead, name in leads:
                    if lead < MACRO_LEAD_FF_PS:
                        print(f"check_insertion: FAIL fast: {name} leads by {lead:.1f} ps, under "
                              f"{MACRO_LEAD_FF_PS:.0f} ps")
                        failures += 1
        elif corner == "fast":
            print("check_insertion: FAIL fast: no macro clock pin traced")
            failures += 1
        if corner != "slow":
            continue

        # Compare the farthest gated leaf with the stage budget at SS
        gated = [sink for sink in registers if split_stages(sink[1], sink[2]) is not None]
        if not gated:
            print("check_insertion: FAIL slow: no gated register path to compare with the stage budget")
            failures += 1
            continue
        name, total, stages = max(gated, key=lambda sink: sink[1])
        parts = split_stages(total, stages)
        print(f"check_insertion: slow: stage budget against the latest gated leaf {name}")
        print(f"  {'stage':28} {'built ps':>9} {'budget ps':>10}")
        missed = 0
        for label, built, budget in parts:
            limit = budget * SS_DERATE
            print(f"  {label:28} {built:9.1f} {limit:10.1f}{'' if built <= limit else '  over'}")
            if built > limit:
                missed += 1
        limit = sum(budget for _, _, budget in parts) * SS_DERATE
        print(f"  {'total':28} {total:9.1f} {limit:10.1f}{'' if total <= limit else '  over'}")
        if total > limit:
            missed += 1
        if missed:
            print(f"check_insertion: FAIL slow: the built tree misses the stage budget")
            failures += missed
    return failures


def self_test():
    # A tree inside the budget passes; a slow level, a deep path, a late corner and a late macro fail
    good = ("corner slow\n"
            "sink a/CLK 230.0 BUFx24:0:35.0 BUFx24:36:65 BUFx12:66:95 BUFx12:96:130 "
            "ICGx2:131:160 BUFx8:161:190 BUFx8:191:228\n"
            "sink b/CLK 270.0 BUFx24:0:35.0 BUFx24:36:65 BUFx12:66:95 BUFx12:96:130 BUFx8:131:170 "
            "BUFx8:171:200 BUFx8:201:230 BUFx8:231:265\n"
            "sink m/rclk 150.0 BUFx24:0:35.0\n"
            "hclk_sink f/CLK 160.0\n")
    slow_level = good.replace("BUFx12:66:95 BUFx12:96:130 ICGx2:131:160 BUFx8:161:190 BUFx8:191:228",
                              "BUFx12:66:120 BUFx12:121:170 ICGx2:171:200 BUFx8:201:215 BUFx8:216:228")
    deep = good.replace("BUFx8:231:265", "BUFx8:231:245 BUFx8:246:255 BUFx8:256:265")
    late_corner = "corner fast\nsink a/CLK 351.0 BUFx24:0:100\nsink m/clk 300.0 BUFx24:0:100\nhclk_sink f/CLK 90.0\n"
    late_macro = "corner fast\nsink a/CLK 180.0 BUFx24:0:100\nsink m/clk 141.0 BUFx24:0:100\nhclk_sink f/CLK 90.0\n"
    with tempfile.TemporaryDirectory() as folder:
        cases = {"good": (good, 0), "slow_level": (slow_level, 1), "deep": (deep, 1),
                 "late_corner": (late_corner, 1), "late_macro": (late_macro, 1),
                 "early_macro": (late_macro.replace("m/clk 141.0", "m/clk 139.0"), 0),
                 "no_hclk": (good.replace("hclk_sink f/CLK 160.0\n", ""), 1)}
        cases["release_held"] = (good, 0, {"slow": 259.5})
        cases["release_moved"] = (good, 1, {"slow": 239.0})
        for name, case in cases.items():
            text, expect_fail = case[:2]
            release = case[2] if len(case) > 2 else None
            path = os.path.join(folder, name)
            with open(path, "w") as handle:
                handle.write(text)
            print(f"check_insertion: self-test {name}")
            try:
                failed = check([path], release) > 0
            except ValueError as error:
                print(f"check_insertion: FAIL: {error}")
                failed = True
            if failed != bool(expect_fail):
                print(f"check_insertion: self-test FAIL: {name} {'failed' if failed else 'passed'}")
                return 1
    print("check_insertion: self-test PASS")
    return 0


def main():
    if sys.argv[1:] == ["--self-test"]:
        return self_test()
    arguments = sys.argv[1:]
    release = None
    if arguments[:1] == ["--release-mean"] and len(arguments) > 1:
        try:
            release = {corner: float(value) for corner, value in
                       (item.split("=") for item in arguments[1].split(","))}
        except ValueError:
            sys.exit(f"check_insertion: FAIL: --release-mean {arguments[1]} is not CORNER=PS,...")
        arguments = arguments[2:]
    if not arguments:
        sys.exit("usage: check_insertion.py [--release-mean slow=PS,fast=PS] CORNER_clock_stages.txt ...")
    try:
        failures = check(arguments, release)
    except (OSError, ValueError) as error:
        print(f"check_insertion: FAIL: {error}")
        return 1
    print("check_insertion: PASS" if not failures else f"check_insertion: FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
