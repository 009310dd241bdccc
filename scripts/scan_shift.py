#!/usr/bin/env python3
"""Scan shift simulation of the routed netlist."""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim  # noqa: E402

CHAINS = 8
PERIOD_NS = 10
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
CONSTANT = re.compile(r"^\d*'[bBhHdD]")


class ChainBreak(Exception):
    pass


def plain_name(name):
    return name.lstrip("\\").replace("\\", "")


def cell_base(cell):
    return cell.split("_ASAP7_75t_")[0]


def trace_chain(netlist, chain, enable_roots):
    """Walk from scan_out back to scan_in; return the flops in shift order and the inversions."""
    port_in = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    latches = []
    inversions = 0
    for _ in range(len(netlist.instances) + 2):
        if net == port_in:
            flops.reverse()
            latches.reverse()
            return flops, latches, inversions
        if CONSTANT.match(net):
            raise ChainBreak(f"chain {chain} is tied to {net} after {len(flops)} flops from scan_out")
        if net.startswith("scan_in["):
            raise ChainBreak(f"chain {chain} runs into {net} after {len(flops)} flops from scan_out")
        driver = netlist.drivers.get(net)
        if driver is None:
            raise ChainBreak(f"chain {chain}: net {net} has no driver, {len(flops)} flops from scan_out")
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        cell, pins, _ = netlist.instances[name]
        base = cell_base(cell)
        if base.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inversions += 1
            enable = enable_roots(pins.get("SE"))
            if enable != "scan_en":
                raise ChainBreak(f"chain {chain}: SE of {plain_name(name)} comes from {enable}, not scan_en")
            next_net = pins.get("SI")
        elif base.startswith("DLL") and pin == "Q":
            latches.append(name)
            next_net = pins.get("D")
        elif BUFFERS.match(base) and pin == "Y":
            next_net = pins.get("A")
        elif INVERTERS.match(base) and pin == "Y":
            inversions += 1
            next_net = pins.get("A")
        else:
            raise ChainBreak(f"chain {chain}: net {net} is driven by {cell} {plain_name(name)}.{pin}, "
                             f"{len(flops)} flops from scan_out")
        if not next_net:
            raise ChainBreak(f"chain {chain}: {plain_name(name)} has an open input, {len(flops)} flops from scan_out")
        net = next_net
    raise ChainBreak(f"chain {chain} loops")


def make_enable_roots(netlist):
    """Return a function that names the source of an SE pin, through buffers and inverters."""
    roots = {}

    def root(start):
        if start in roots:
            return roots[start]
        net = start
        inversions = 0
        result = f"a buffer tree deeper than 64 cells at {start}"
        for _ in range(64):
            driver = netlist.drivers.get(net) if net else None
            if driver is None:
                if net == "scan_en":
                    result = "scan_en inverted" if inversions % 2 else "scan_en"
                else:
                    result = f"net {net}" if net else "an open pin"
                break
            name, pin = driver
            if name == "assign":
                net = pin
                continue
            cell, pins, _ = netlist.instances[name]
            base = cell_base(cell)
            if INVERTERS.match(base):
                inversions += 1
            elif not BUFFERS.match(base):
                result = f"{cell} {plain_name(name)}"
                break
            net = pins.get("A")
        roots[start] = result
        return result

    return root


def read_chain_report(path):
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["chain", "flops", "lockups", "last"]:
        raise ChainBreak(f"{path}: not a chain report")
    for line in lines[1:]:
        if line.strip():
            chain, flops, lockups, last = line.split(None, 3)
            chains[int(chain)] = (int(flops), int(lockups), plain_name(last))
    return chains


def trace(netlist, report_path):
    """Trace every chain and cross-check it with the stitching report."""
    enable_roots = make_enable_roots(netlist)
    report = read_chain_report(report_path) if report_path else None
    chains = []
    seen = {}
    for chain in range(CHAINS):
        flops, latches, inversions = trace_chain(netlist, chain, enable_roots)
        for flop in flops:
            if flop in seen:
                raise ChainBreak(f"{plain_name(flop)} is on chains {seen[flop]} and {chain}")
            seen[flop] = chain
        if report is not None:
            if chain not in report:
                raise ChainBreak(f"chain {chain} is missing from the stitching report")
            length, lockups, last = report[chain]
            if length != len(flops) or lockups != len(latches) or last != plain_name(flops[-1]):
                raise ChainBreak(f"chain {chain} traces to {len(flops)} flops, {len(latches)} lockups, last "
                                 f"{plain_name(flops[-1])}; the stitching report has {length}, {lockups}, {last}")
        chains.append({"chain": chain, "length": len(flops), "lockups": len(latches),
                       "polarity": inversions % 2, "last": plain_name(flops[-1])})
        print(f"scan_shift: chain {chain} traced: {len(flops)} flops, {len(latches)} lockup latches, "
              f"{inversions} inversions, {'inverting' if inversions % 2 else 'same polarity'}")
    on_chains = [flop for flop in seen if is_spare(flop)]
    if on_chains:
        raise ChainBreak(f"spare flop {plain_name(on_chains[0])} is on chain {seen[on_chains[0]]}")
    scan_flops = [name for name, (cell, _, _) in netlist.instances.items() if cell_base(cell).startswith("SDF")]
    spares = sum(1 for name in scan_flops if is_spare(name))
    if len(scan_flops) - spares != len(seen):
        raise ChainBreak(f"{len(scan_flops) - spares} scan flops in the netlist besides {spares} spares, "
                         f"{len(seen)} on the chains")
    print(f"scan_shift: {len(seen)} flops on the chains, {spares} spare flops off them")
    return chains


def is_spare(name):
    return plain_name(name).startswith("spare_")


def top_ports(netlist_text):
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;",
                                             netlist_text, re.M):
        ports.append((direction, int(width) + 1 if width else 1, name))
    return ports


def write_bench(folder, ports, cycles):
    held = {"scan_en": 1, "test_mode": 1, "core_rst_n": 1, "hresetn": 1, "ahb_hready": 1}
    connections = []
    for direction, width, name in ports:
        if direction == "output":
            connections.append(f".{name}({name if name == 'scan_out' else ''})")
        elif name in ("core_clk", "hclk", "scan_in"):
            connections.append(f".{name}({name})")
        else:
            connections.append(f".{name}({width}'d{held.get(name, 0)})")
    pattern_path = os.path.abspath(os.path.join(folder, "pattern.hex"))
    half = PERIOD_NS // 2
    text = f"""// Generated by scripts/scan_shift.py
`timescale 1ns/1ps
module tb;
  reg core_clk = 1'b0;
  reg hclk = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  reg [7:0] pattern [0:{cycles - 1}];
  integer cycle;

  belfry_cpd dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  // Drive a bit after the falling edge, sample just before the rising edge
  initial begin
    $readmemh("{pattern_path}", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #1 scan_in = pattern[cycle];
      #{half - 2} $display("shift %0d %b", cycle, scan_out);
      #1 begin core_clk = 1'b1; hclk = 1'b1; end
      #{half} begin core_clk = 1'b0; hclk = 1'b0; end
    end
    $display("shift done");
    $finish;
  end
endmodule
"""
    path = os.path.join(folder, "tb.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def compare(chains, pattern, log_text):
    """Check each chain's scan_out against the pattern; return per-chain results."""
    outputs = {}
    for cycle, bits in re.findall(r"^shift (\d+) ([01xzXZ]{8})$", log_text, re.M):
        outputs[int(cycle)] = bits.lower()
    cycles = len(pattern)
    if "shift done" not in log_text or len(outputs) != cycles:
        return None
    results = []
    for item in chains:
        chain, length, polarity = item["chain"], item["length"], item["polarity"]
        seen = [outputs[cycle][7 - chain] for cycle in range(cycles)]
        problems = []

        # The flops start unknown, so scan_out stays X until the first bit has crossed the chain
        early = [cycle for cycle in range(min(length, cycles)) if seen[cycle] != "x"]
        if early:
            problems.append(f"scan_out[{chain}] is {seen[early[0]]} at cycle {early[0]}, before the "
                            f"first bit can arrive at cycle {length}")

        # Compare every later bit with the one shifted in a chain length earlier
        compared = 0
        wrong = []
        for cycle in range(length, cycles):
            expected = str(((pattern[cycle - length] >> chain) & 1) ^ polarity)
            compared += 1
            if seen[cycle] != expected:
                wrong.append((cycle, expected, seen[cycle]))
        if wrong:
            cycle, expected, got = wrong[0]
            problems.append(f"{len(wrong)} of {compared} bits differ, first at cycle {cycle}: "
                            f"expected {expected}, scan_out[{chain}] is {got}")
        results.append((item, compared, problems))
    return results


def simulate(netlist_path, chains, folder, seed, words):
    """Shift a random pattern through all chains at once; return the failures."""
    os.makedirs(folder, exist_ok=True)
    with open(netlist_path) as handle:
        ports = top_ports(handle.read().split(");", 1)[1])
    cycles = 2 * max(item["length"] for item in chains) + 16
    generator = random.Random(seed)
    pattern = [generator.randrange(256) for _ in range(cycles)]
    with open(os.path.join(folder, "pattern.hex"), "w") as handle:
        handle.write("".join(f"{value:02x}\n" for value in pattern))
    bench = write_bench(folder, ports, cycles)
    file_list = netlist_sim.write_file_list(folder, [netlist_path], bench)
    print(f"scan_shift: simulating {cycles} shift cycles of {netlist_path} (seed {seed})", flush=True)
    code, log_text, seconds = netlist_sim.run(words, file_list, "tb", seed, os.path.join(folder, "sim.log"))
    print(f"scan_shift: simulation took {seconds:.0f} s, exit {code}")
    results = compare(chains, pattern, log_text)
    if results is None:
        tail = "\n".join(log_text.splitlines()[-10:])
        return [f"the simulation did not complete (exit {code}); log {folder}/sim.log ends:\n{tail}"]
    failures = [] if code == 0 else [f"the simulator exited with {code}"]
    print("chain  length  polarity   bits  result")
    for item, compared, problems in results:
        polarity = "inverted" if item["polarity"] else "same"
        print(f"{item['chain']:>5}  {item['length']:>6}  {polarity:>8}  {compared:>5}  "
              f"{'FAIL' if problems else 'pass'}")
        failures += [f"chain {item['chain']}: {problem}" for problem in problems]
    return failures


def check(netlist_path, report_path, folder, seed, expected_chains=None):
    """Trace and simulate one netlist, or simulate it against chains traced elsewhere."""
    words = netlist_sim.simulator(netlist_mode=True)
    print(f"scan_shift: reading {netlist_path}", flush=True)
    chains = expected_chains
    if chains is None:
        try:
            chains = trace(netlist_sim.read_netlist(netlist_path), report_path)
        except ChainBreak as problem:
            return [str(problem)]
    return simulate(netlist_path, chains, folder, seed, words)


def splice(text, spare, victim_pins, output):
    """Return the text with the spare flop shifting from the victim's old scan input into output."""
    start = re.search(r"\b%s\s*\(" % re.escape(spare), text)
    if not start:
        raise ValueError(f"no instance {spare} to splice")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    for pin in ("SI", "SE"):
        statement, count = re.subn(r"\.%s\s*\([^()]*\)" % pin, f".{pin}({victim_pins[pin]} )", statement)
        if count != 1:
            raise ValueError(f"{spare} has no single pin {pin}")
    statement = statement.rstrip()[:-1] + f",\n    .QN({output} ))"
    return text[:start.start()] + statement + text[end:]


def self_test(netlist_path, report_path, folder, seed):
    """Cut a chain or splice a spare flop into one, in copies of the netlist; each copy must fail."""
    os.makedirs(folder, exist_ok=True)
    netlist = netlist_sim.read_netlist(netlist_path)
    try:
        chains = trace(netlist, report_path)
    except ChainBreak as problem:
        print(f"self-test: the intact netlist does not trace: {problem}")
        print("0 passed, 1 failed")
        return 1
    roots = make_enable_roots(netlist)
    flops = {chain: trace_chain(netlist, chain, roots)[0] for chain in (3, 5, 6)}
    victim_constant = flops[3][len(flops[3]) // 2]
    victim_wrong = flops[5][len(flops[5]) // 2]
    wrong_net = netlist.instances[flops[6][len(flops[6]) // 2]][1]["QN"]
    spare = next((name for name, (cell, _, _) in netlist.instances.items()
                  if is_spare(name) and cell_base(cell).startswith("SDF")), None)
    if spare is None:
        print("self-test: the netlist has no spare flop")
        print("0 passed, 1 failed")
        return 1
    victim_spare = flops[6][len(flops[6]) // 3]
    cases = [
        ("chain 3 SI tied low", victim_constant, "1'b0", None),
        ("chain 5 SI on a chain 6 net", victim_wrong, wrong_net, None),
        ("chain 5 SI on a chain 6 net, simulated against the intact trace", victim_wrong, wrong_net, chains),
        ("spare flop spliced into chain 6", victim_spare, "spare_splice", None),
    ]
    misses = 0
    for index, (label, victim, net, expected) in enumerate(cases):
        case_folder = os.path.join(folder, f"case{index}")
        os.makedirs(case_folder, exist_ok=True)
        copy = os.path.join(case_folder, "belfry_cpd.v")
        text = netlist.reconnect(victim, "SI", net)
        if net == "spare_splice":
            text = splice(text, spare, netlist.instances[victim][1], net)
        with open(copy, "w") as handle:
            handle.write(text)
        print(f"self-test: {label}: SI of {plain_name(victim)} on {net}", flush=True)
        # Trace the spliced copy without the stitching report
        # The report's chain length would catch the extra flop first, and the spare rule must
        # stand on its own.
        report = None if net == "spare_splice" else report_path
        failures = check(copy, report, case_folder, seed, expected)
        for failure in failures[:3]:
            print(f"self-test:   {failure}")
        verdict = "ok" if failures else "MISS"
        misses += verdict == "MISS"
        print(f"self-test: {label}: {'fails' if failures else 'passes'} ... {verdict}")
    print(f"{len(cases) - misses} passed, {misses} failed")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed netlist")
    parser.add_argument("--chains", required=True, help="chain report of the scan stitching")
    parser.add_argument("--work", required=True, help="folder for the bench, lists and logs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args.netlist, args.chains, args.work, args.seed)
        failures = check(args.netlist, args.chains, args.work, args.seed)
    except (OSError, RuntimeError, ValueError) as problem:
        print(f"scan_shift: FAIL {problem}")
        return 1
    for failure in failures:
        print(f"scan_shift: FAIL {failure}")
    print(f"scan_shift: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
