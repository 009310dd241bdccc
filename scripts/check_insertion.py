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

# Stage budget at SS before the derate, from the floorplan document's clock tree section
BUDGET_PS = [
    ("port to root buffer", 35.0),
    ("trunk, two levels", 60.0),
    ("branch to the gate", 40.0),
    ("clock gate", 50.0),
    ("leaf buffers", 70.0),
    ("leaf wire and pin", 25.0),
]


def read_stages(path):
    corner = None
    sinks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "corner" and len(fields) == 2:
                corner = fields[1]
                continue
            if fields[0] != "sink" or len(fields) < 3:
                raise ValueError(f"{path}:{number}: unreadable line")
            stages = []
            for text in fields[3:]:
                master, time_in, time_out = text.rsplit(":", 2)
                stages.append((master, float(time_in), float(time_out)))
            sinks.append((fields[1], float(fields[2]), stages))
    if corner is None or not sinks:
        raise ValueError(f"{path}: no corner line or no sinks")
    return corner, sinks


def split_stages(total, stages):
    # Map the built path onto the budget's stages: the first buffer is the root, the next two the
    # trunk, the rest above the gate the branch, and everything below the gate the leaf stages.
    gates = [index for index, stage in enumerate(stages) if stage[0].startswith("ICG")]
    if len(gates) != 1 or gates[0] < 3:
        return None
    gate = gates[0]
    root_out = stages[0][2]
    trunk_out = stages[2][2]
    gate_in, gate_out = stages[gate][1], stages[gate][2]
    leaf_out = stages[-1][2] if gate < len(stages) - 1 else gate_out
    return [root_out, trunk_out - root_out, gate_in - trunk_out, gate_out - gate_in,
            leaf_out - gate_out, total - leaf_out]


def check(paths):
    failures = 0
    for path in paths:
        corner, sinks = read_stages(path)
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
        print(f"  {'stage':24} {'built ps':>9} {'budget ps':>10}")
        for (label, budget), built in zip(BUDGET_PS, parts):
            limit = budget * SS_DERATE
            mark = "" if built <= limit else "  over"
            print(f"  {label:24} {built:9.1f} {limit:10.1f}{mark}")
            if built > limit:
                failures += 1
        limit = sum(budget for _, budget in BUDGET_PS) * SS_DERATE
        print(f"  {'total':24} {total:9.1f} {limit:10.1f}{'' if total <= limit else '  over'}")
        if total > limit:
            failures += 1
        if failures:
            print(f"check_insertion: FAIL slow: the built tree misses the stage budget")
    return failures


def self_test():
    # A tree inside every stage budget passes; a trunk too slow and a corner over 350 ps fail
    good = ("corner slow\n"
            "sink a/CLK 265.0 BUFx24:0:35.0 BUFx24:36:65 BUFx12:66:95 BUFx12:96:130 "
            "ICGx2:131:180 BUFx8:181:210 BUFx8:211:245\n"
            "sink m/rclk 150.0 BUFx24:0:35.0\n")
    slow_trunk = good.replace("BUFx12:66:95", "BUFx12:66:120")
    late_corner = "corner fast\nsink a/CLK 351.0 BUFx24:0:100\nsink m/clk 300.0 BUFx24:0:100\n"
    late_macro = "corner fast\nsink a/CLK 180.0 BUFx24:0:100\nsink m/clk 141.0 BUFx24:0:100\n"
    with tempfile.TemporaryDirectory() as folder:
        cases = {"good": (good, 0), "slow_trunk": (slow_trunk, 1), "late_corner": (late_corner, 1),
                 "late_macro": (late_macro, 1),
                 "early_macro": (late_macro.replace("m/clk 141.0", "m/clk 139.0"), 0)}
        for name, (text, expect_fail) in cases.items():
            path = os.path.join(folder, name)
            with open(path, "w") as handle:
                handle.write(text)
            print(f"check_insertion: self-test {name}")
            failed = check([path]) > 0
            if failed != bool(expect_fail):
                print(f"check_insertion: self-test FAIL: {name} {'failed' if failed else 'passed'}")
                return 1
    print("check_insertion: self-test PASS")
    return 0


def main():
    if sys.argv[1:] == ["--self-test"]:
        return self_test()
    if len(sys.argv) < 2:
        sys.exit("usage: check_insertion.py CORNER_clock_stages.txt ...")
    try:
        failures = check(sys.argv[1:])
    except (OSError, ValueError) as error:
        print(f"check_insertion: FAIL: {error}")
        return 1
    print("check_insertion: PASS" if not failures else f"check_insertion: FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
