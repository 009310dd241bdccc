#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists."""

import argparse
import gzip
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim  # noqa: E402

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
MACRO_OUTPUTS = {"fakeram_256x128": {"rd_out"}, "fakeregfile_128x64": {"rdata_out"}}
MACRO_WIDTHS = {"fakeram_256x128": {"rd_out": 128, "we_in": 1, "ce_in": 1, "addr_in": 8, "wd_in": 128, "clk": 1},
                "fakeregfile_128x64": {"rdata_out": 64, "wen_in": 1, "ren_in": 1, "raddr_in": 7, "waddr_in": 7,
                                       "wdata_in": 64, "wmask_in": 64, "rclk": 1, "wclk": 1}}
FLOP = re.compile(r"^(DFF[HL]QN|SDF[HL]|DLL)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", re.M)
GATE = re.compile(r"^ICG")
CONSTANT = re.compile(r"^1'b([01])$")
INVERTER_CELL = "INVx1_ASAP7_75t_L"
DRIVE = re.compile(r"x[p\d]+f?_ASAP7_75t_[A-Z]+$")


RANDOM_PATTERNS = 4096
VECTOR_PATTERNS = 4096
WITNESS_PATTERNS = 16
PATTERNS = RANDOM_PATTERNS + VECTOR_PATTERNS
VECTOR_BIT = re.compile(r"^(pin|port):\\?(.*?)\[(\d+)\]([^:\[\]]*)(?::(\w+))?$")
MASK = (1 << PATTERNS) - 1
WITNESSES = []
MARGIN = 64
FUNCTION = re.compile(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]*)"', re.S)
CELL = re.compile(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
FUNCTIONS = {}


def read_functions(paths):
    """Boolean functions of every cell output in the Liberty files, as Python callables."""
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for index, (start, cell) in enumerate(starts):
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            for pin, function in FUNCTION.findall(body):
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"inputs['{match.group(1)}']", function)
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b1\b", "MASK", expression)
                FUNCTIONS.setdefault(cell, {})[pin] = eval(f"lambda inputs: {expression}", {"MASK": MASK})


def witness_key(name):
    """A name of the equivalence report as the boundary name of this script."""
    if ":" not in name:
        return f"port:{name}"
    instance, pin = name.rsplit(":", 1)
    if not re.fullmatch(r"[A-Za-z_][\w$]*", instance):
        instance = "\\" + instance
    return f"pin:{instance}:QN" if pin == "q" else f"pin:{instance}:{pin}"


LANE = re.compile(r"g_lane\[(\d+)\]")
LANE_FIELD = re.compile(r"(u_control\.lane_\w+|rst_lane_n)\[(\d+)\]")


def lane_copies(witness, fields):
    """A witness of one lane, moved onto every lane.

    The lanes are alike, so a state that shows a change in one lane shows it in each. The lane's
    bits of the control block's per-lane registers move with it."""
    lanes = {int(index) for name in witness for index in LANE.findall(name)}
    if len(lanes) != 1 or not fields:
        return [witness]
    source = lanes.pop()
    copies = []
    for lane in range(fields["lanes"]):
        copy = {}
        for name, value in witness.items():
            name = LANE.sub(f"g_lane[{lane}]", name)
            match = LANE_FIELD.search(name)
            if match and match.group(1) in fields:
                width = fields[match.group(1)]
                index = int(match.group(2)) - source * width + lane * width
                name = name[:match.start(2)] + str(index) + name[match.end(2):]
            copy[name] = value
        copies.append(copy)
    return copies


def lane_fields(path):
    """The number of lanes, and the width of each lane's field in the control block's registers."""
    with open(path) as handle:
        text = handle.read()
    lanes = {int(index) for index in LANE.findall(text)}
    if not lanes:
        return {}
    fields = {"lanes": max(lanes) + 1}
    bits = {}
    for vector, index in set(LANE_FIELD.findall(text)):
        bits[vector] = max(bits.get(vector, 0), int(index) + 1)
    for vector, width in bits.items():
        if width % fields["lanes"] == 0:
            fields[vector] = width // fields["lanes"]
    return fields


def load_witnesses(paths, fields=None):
    """The boundary values under which an earlier patch was seen to differ.

    Each witness gets a block of patterns above the random ones, so the cones that a rare
    condition changes are found together."""
    global PATTERNS, MASK
    for path in paths:
        with open(path) as handle:
            report = json.load(handle)
        items = (report.get("diagnosis") or {}).get("failing") or []
        items += (report.get("comparison") or {}).get("differences") or []
        for item in items:
            leaves = item.get("leaves") or item.get("witness") or {}
            witness = {}
            for name, value in leaves.items():
                key = witness_key(name)
                witness[key] = 1 - int(value) if name.endswith(":q") else int(value)
            if witness:
                for copy in lane_copies(witness, fields):
                    if copy not in WITNESSES:
                        WITNESSES.append(copy)
    PATTERNS = RANDOM_PATTERNS + VECTOR_PATTERNS + WITNESS_PATTERNS * len(WITNESSES)
    MASK = (1 << PATTERNS) - 1
    return len(WITNESSES)


def differing_points(paths):
    """Compare points that an equivalence sweep found to differ, as endpoint names of this script."""
    points = set()
    for path in paths:
        with open(path) as handle:
            report = json.load(handle)
        names = []
        for reason in report.get("reasons") or []:
            names += [item.split(" ", 1)[1] for item in reason.get("objects") or [] if item.startswith("differs ")]
        names += [item["golden"] for item in (report.get("diagnosis") or {}).get("failing") or []]
        names += [item["golden"] for item in (report.get("comparison") or {}).get("differences") or []]
        for name in names:
            if ":" not in name:
                points.add(f"port:{name}")
                continue
            instance, kind = name.rsplit(":", 1)
            if not re.fullmatch(r"[A-Za-z_][\w$]*", instance):
                instance = "\\" + instance
            points.add(f"{instance}:{kind}")
    return points


def boundary_value(name):
    """Random patterns for a boundary net: half even, a quarter mostly low, a quarter mostly high,
    then a block for each witness, which holds the witness's value where it names the net."""
    if name.startswith("tie:"):
        return MASK if name == "tie:1" else 0
    draw = random.Random(name)
    witness_bits = 0
    block = (1 << WITNESS_PATTERNS) - 1
    for index, witness in enumerate(WITNESSES):
        part = (block if witness[name] else 0) if name in witness else draw.getrandbits(WITNESS_PATTERNS)
        witness_bits |= part << (RANDOM_PATTERNS + VECTOR_PATTERNS + WITNESS_PATTERNS * index)
    quarter = RANDOM_PATTERNS // 4

    def word():
        return draw.getrandbits(quarter)
    even = word() | word() << quarter
    low = word() & word() & word()
    high = word() | word() | word()
    return (even | low << (2 * quarter) | high << (3 * quarter) | vector_value(name) << RANDOM_PATTERNS |
            witness_bits)


def vector_value(name):
    """Patterns in which each register or port vector holds a small number in half the cases.

    Compares of two vectors, such as a word number against a tag, then hold often enough for the
    patterns to reach logic behind them. A register bit is read at its inverted output."""
    draw = random.Random("vector " + name)
    value = draw.getrandbits(VECTOR_PATTERNS)
    match = VECTOR_BIT.match(name)
    if match is None:
        return value
    kind, vector, bit, suffix, pin = match.groups()
    small = random.Random(f"small {vector}{suffix}").getrandbits(VECTOR_PATTERNS)
    if int(bit) >= 2:
        value &= ~small
    if pin == "QN":
        value = ~value & ((1 << VECTOR_PATTERNS) - 1)
    return value


def function_of(cell):
    """A cell's function, without drive strength and Vt."""
    return DRIVE.sub("", cell)


def bits(text):
    """The nets of a pin connection, most significant bit first."""
    text = text.strip()
    if text.startswith("{"):
        return [netlist_sim.net_name(part) for part in text[1:-1].split(",")]
    return [netlist_sim.net_name(text)]


class Design:
    """A flat netlist as bit-level pins, with the driver and loads of every net."""

    def __init__(self, path, directions):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            if high:
                for index in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{index}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            name = netlist_sim.net_name(name)
            pins = {}
            outputs = set()
            widths = MACRO_WIDTHS.get(cell)
            for pin, connection in PIN.findall(body):
                nets = bits(connection)
                if widths:
                    if len(nets) != widths[pin]:
                        raise ValueError(f"{name}.{pin}: {len(nets)} bits, {widths[pin]} expected")
                    for offset, net in enumerate(nets):
                        key = f"{pin}[{len(nets) - 1 - offset}]" if widths[pin] > 1 else pin
                        pins[key] = net
                        if pin in MACRO_OUTPUTS[cell]:
                            outputs.add(key)
                else:
                    pins[pin] = nets[0]
                    if directions.get(cell, {}).get(pin) == "output":
                        outputs.add(pin)
            if not widths and cell not in directions:
                raise ValueError(f"{name}: no pin directions for cell {cell}")
            self.cells[name] = (cell, pins, outputs)
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.assigns = {}
        for left, right in ASSIGN.findall(text):
            self.assigns[netlist_sim.net_name(left)] = netlist_sim.net_name(right)
        self.values = {}
        self.kinds = {}
        self.endpoints_cache = set(self.endpoints())

    def kind(self, name):
        if name in self.kinds:
            return self.kinds[name]
        self.kinds[name] = self.cell_kind(self.cells[name][0])
        return self.kinds[name]

    @staticmethod
    def cell_kind(cell):
        if cell in MACRO_WIDTHS:
            return "macro"
        if FLOP.match(cell):
            return "flop"
        if GATE.match(cell):
            return "gate"
        return "logic"

    def boundary(self, net):
        """The name of a net that a cone stops at, or None inside a cone."""
        constant = CONSTANT.match(net)
        if constant:
            return f"tie:{constant.group(1)}"
        if net in self.ports and self.ports[net] == "input":
            return f"port:{net}"
        if net in self.assigns:
            return None
        if net not in self.driver:
            return f"open:{net}"
        name, pin = self.driver[net]
        if self.kind(name) != "logic":
            return f"pin:{name}:{pin}"
        return None

    def value(self, net):
        """The net's values over the random patterns of the boundary."""
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            edge = self.boundary(top)
            if edge is not None:
                self.values[top] = boundary_value(edge)
                stack.pop()
                continue
            if top in self.assigns:
                source = self.assigns[top]
                if source not in self.values:
                    stack.append(source)
                    continue
                self.values[top] = self.values[source]
                stack.pop()
                continue
            name, out_pin = self.driver[top]
            cell, pins, outputs = self.cells[name]
            waiting = [pins[pin] for pin in pins if pin not in outputs and pins[pin] not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            inputs = {pin: self.values[net] for pin, net in pins.items() if pin not in outputs}
            self.values[top] = FUNCTIONS[cell][out_pin](inputs) & MASK
            stack.pop()
        return self.values[net]

    def support(self, net, limit=4000):
        """The boundary nets that a net's logic reads, or None past the limit."""
        seen = set()
        found = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            if len(seen) > limit:
                return None
            edge = self.boundary(top)
            if edge is not None:
                found.add(edge)
            elif top in self.assigns:
                stack.append(self.assigns[top])
            else:
                _, pins, outputs = self.cells[self.driver[top][0]]
                stack.extend(other for pin, other in pins.items() if pin not in outputs)
        return frozenset(found)

    def endpoints(self):
        """Every register input, clock gate input, macro input and output port, with its net."""
        points = {}
        for name, (cell, pins, outputs) in self.cells.items():
            if self.kind(name) == "logic":
                continue
            for pin, net in pins.items():
                if pin not in outputs:
                    points[f"{name}:{pin}"] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[f"port:{port}"] = port
        return points


def endpoint_key(design, point):
    """The endpoint of a point that an equivalence sweep names."""
    name, kind = point.rsplit(":", 1)
    if name == "port" or point in design.endpoints_cache:
        return point
    if name in design.cells:
        return f"{name}:{'ENA' if design.kind(name) == 'gate' else 'D'}"
    raise ValueError(f"no endpoint for the differing point {point}")


def compare(old, new, forced=()):
    """The endpoints whose logic differs, and the registers and gates added or removed.

    Forced points are those that an equivalence sweep of an earlier round found to differ: a
    register's data or a clock gate's enable, or an output port."""
    old_points = old.endpoints()
    new_points = new.endpoints()
    wanted = {endpoint_key(new, point) for point in forced}
    changed = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            continue
        if point in wanted or old.value(old_points[point]) != new.value(net):
            changed.append(point)
    sequential = {name for name in new.cells if new.kind(name) != "logic"}
    old_sequential = {name for name in old.cells if old.kind(name) != "logic"}
    added = sorted(sequential - old_sequential)
    removed = sorted(old_sequential - sequential)
    for name in added + removed:
        kind = (new if name in new.cells else old).kind(name)
        if kind != "flop":
            raise ValueError(f"{kind} {name} added or removed: the patch handles flops alone")
    for name in sorted(sequential & old_sequential):
        if function_of(old.cells[name][0]) != function_of(new.cells[name][0]):
            raise ValueError(f"{name} is {old.cells[name][0]} in the old netlist and {new.cells[name][0]} in the new")
    for point in changed:
        name, pin = point.split(":", 1) if not point.startswith("port:") else (None, None)
        if name and new.kind(name) in ("flop", "gate") and pin not in ("D", "ENA"):
            raise ValueError(f"{point} changes: the patch replaces data and enable cones alone")
    return changed, added, removed


def build_patch(old, new, layout, prefix, reuse=True, forced=(), strict=(), rectifier=None, repeated=()):
    """Cells and nets to add, pins to reconnect and flops to add or remove."""
    changed, added, removed = compare(old, new, forced)
    strict = set(strict)

    # Leave out the points that rectification settled
    # A point that an earlier sweep found to differ is copied unless it lies behind a
    # rectification gate. Behind one, it is copied only once two sweeps have found it, since
    # the witnesses of the first let the next round rectify it.
    if rectifier is not None:
        left = set(rectifier.differing(changed))
        wanted = {endpoint_key(new, point) for point in forced}
        behind = rectifier.reached()
        changed = [point for point in changed if point in left or
                   (point in wanted and (point not in behind or point in repeated))]

    # Nets of the layout that new logic may take over
    # The layout's nets are matched by value, since repair may rebuild logic under old names.
    # The value must vary enough to tell nets apart.
    old_nets = {}
    for net in list(layout.driver) + list(layout.assigns) + [port for port, direction in layout.ports.items()
                                                              if direction == "input"]:
        if net.startswith("rectify_"):
            continue
        value = layout.value(net)
        ones = bin(value).count("1")
        if MARGIN <= ones <= PATTERNS - MARGIN:
            candidates = old_nets.setdefault(value, [])
            if len(candidates) < 64:
                candidates.append(net)
    points = new.endpoints()
    targets = [(point, points[point]) for point in changed]
    for name in added:
        for pin, net in new.cells[name][1].items():
            if pin not in new.cells[name][2] and pin != "CLK":
                targets.append((f"{name}:{pin}", net))

    # Walk each cone down to its boundary, or to a net of the old design with the same values
    cells = {}
    nets = {}
    reused = {}

    def old_reference(old_net):
        if old_net in layout.ports and layout.ports[old_net] == "input":
            return f"port:{old_net}"
        if old_net in layout.driver and layout.kind(layout.driver[old_net][0]) != "logic":
            driver, pin = layout.driver[old_net]
            return f"pin:{driver}:{pin}"
        reused[old_net] = layout.driver.get(old_net, ("assign", layout.assigns.get(old_net)))
        return f"lnet:{old_net}"

    # Note the layout's copies of a taken net
    # Buffers in the layout give a register or a reused net several copies of equal value and
    # equal support; the layout edit connects each new pin to the nearest copy.
    alternatives = {}

    def note_copies(layout_net, value, wanted):
        if layout_net in alternatives or value not in old_nets:
            return
        copies = [candidate for candidate in old_nets[value] if layout.support(candidate) == wanted]
        if len(copies) > 1:
            alternatives[layout_net] = copies

    def reference(net, reusing):
        edge = new.boundary(net)
        if edge is not None:
            if edge.startswith("open:"):
                raise ValueError(f"net {net} of the new netlist has no driver")
            if edge.startswith("pin:") and edge.split(":")[1] in added:
                return "new:" + edge[4:]
            if edge.startswith("pin:"):
                name, pin = edge[4:].rsplit(":", 1)
                if name in layout.cells and pin in layout.cells[name][1]:
                    note_copies(layout.cells[name][1][pin], new.value(net), frozenset([edge]))
            return edge
        # Take an old net only if it reads the same boundary nets, since random patterns can
        # miss a rare term that only a wider cone holds
        value = new.value(net)
        if reuse and reusing and value in old_nets:
            wanted = new.support(net)
            for candidate in old_nets[value]:
                if layout.support(candidate) == wanted:
                    note_copies(candidate, value, wanted)
                    return old_reference(candidate)
        return None

    # Sources of the rectification gates are cones of the new netlist
    gates = rectifier.gates if rectifier is not None else []
    for gate in gates:
        for _, source in gate["sources"]:
            targets.append((f"rectify:{source}", source))

    # Cones of strict points are copied down to the boundary, each net once for each way
    stack = [(net, point not in strict) for point, net in targets]
    references = {}
    while stack:
        net, reusing = stack.pop()
        key = (net, reusing)
        if key in references:
            continue
        found = reference(net, reusing)
        if found is not None:
            references[key] = found
            continue
        net_name = f"{prefix}n{len(nets)}"
        nets[key] = net_name
        references[key] = f"net:{net_name}"
        name, pin = new.driver[net]
        if (name, reusing) not in cells:
            cells[(name, reusing)] = f"{prefix}c{len(cells)}"
        cell, pins, outputs = new.cells[name]
        for other_pin, other_net in pins.items():
            if other_pin not in outputs:
                stack.append((other_net, reusing))
            elif (other_net, reusing) not in references and other_net != net:
                stack.append((other_net, reusing))

    # Pins of the new cells
    connections = []
    for (name, reusing), new_name in cells.items():
        cell, pins, outputs = new.cells[name]
        for pin, net in sorted(pins.items()):
            if pin in outputs and (net, reusing) not in nets:
                continue
            connections.append([new_name, pin, references[(net, reusing)]])
    endpoints = [[point.rsplit(":", 1)[0], point.rsplit(":", 1)[1], references[(net, point not in strict)]]
                 for point, net in targets if point.split(":")[0] not in added and not point.startswith("rectify:")]

    # Rectification gates, each on an old net, with the net's loads moved to the gate
    rectified = []
    rectify_cells = {}
    for index, gate in enumerate(gates):
        name = f"{prefix}r{index}"
        output = f"net:{prefix}rn{index}"
        sources = [references[(source, True)] for _, source in gate["sources"]]
        if gate["form"] == "replace":
            output = sources[0]
        references[(gate["output"], True)] = output
        if gate["form"] in ("andnot", "select"):
            inverter = f"{prefix}ri{index}"
            cells[(inverter, None)] = inverter
            rectify_cells[inverter] = INVERTER_CELL
            connections += [[inverter, "A", sources[0]], [inverter, "Y", f"net:{prefix}rin{index}"]]
            inverted = f"net:{prefix}rin{index}"
        if gate["form"] != "replace":
            cells[(name, None)] = name
            rectify_cells[name] = gate["cell_type"]
        pins = gate["pins"]
        values = {"net": layout_reference(layout, gate["net"], references), "source0": sources[0],
                  "source1": sources[-1], "inverted": inverted if gate["form"] in ("andnot", "select") else None}
        for pin, role in pins.items():
            connections.append([name, pin, output if role == "output" else values[role]])
        for load_name, load_pin in gate["loads"]:
            endpoints.append([load_name, load_pin, output])
        rectified.append({"cell": name, "form": gate["form"], "net": gate["net"], "loads": len(gate["loads"])})
    flops = []
    for name in added:
        cell, pins, outputs = new.cells[name]
        clock = new.boundary(pins["CLK"])
        flops.append({"name": name, "cell": cell, "clock": clock,
                      "D": references[(pins["D"], f"{name}:D" not in strict)]})
    return {
        "changed_endpoints": changed,
        "added_flops": flops,
        "removed_flops": removed,
        "cells": [[new_name, new.cells[name][0] if reusing is not None else rectify_cells[new_name], name]
                  for (name, reusing), new_name in cells.items()],
        "rectified": rectified,
        "touched": sorted(rectifier.touched()) if rectifier is not None else [],
        "strict_points": sorted(strict),
        "alternatives": sorted(alternatives.items()),
        "connections": connections,
        "endpoints": endpoints,
        "reused_nets": sorted(reused.items()),
    }


def layout_reference(layout, net, references):
    """A reference to a net of the layout, or to a net that an earlier rectification made."""
    if (net, True) in references and net.startswith("rectify_"):
        return references[(net, True)]
    if net in layout.ports and layout.ports[net] == "input":
        return f"port:{net}"
    if net in layout.driver and layout.kind(layout.driver[net][0]) != "logic":
        driver, pin = layout.driver[net]
        return f"pin:{driver}:{pin}"
    return f"lnet:{net}"


def emit_name(name):
    return name + " " if name.startswith("\\") else name


def write_patched(old, patch, path):
    """The layout's netlist with the patch applied, for the equivalence check against the new one.

    Scan outputs are tied low and lockup latches become buffers, which pass only scan data; the
    check holds scan_en low."""
    cells = {name: (cell, dict(pins)) if not cell.startswith("DLL") else ("BUFx2_ASAP7_75t_L", {"A": pins["D"], "Y": pins["Q"]})
             for name, (cell, pins, _) in old.cells.items()}
    flop_nets = {flop["name"]: f"{flop['name'].lstrip(chr(92))}_qn".replace(".", "_").replace("[", "_").replace("]", "_")
                 .replace("$", "_") for flop in patch["added_flops"]}

    def net_of(reference):
        kind, rest = reference.split(":", 1)
        if kind in ("net", "port", "lnet"):
            return rest
        if kind == "tie":
            return f"1'b{rest}"
        if kind == "new":
            return flop_nets[rest.rsplit(":", 1)[0]]
        name, pin = rest.rsplit(":", 1)
        return old.cells[name][1][pin]

    new_nets = set(flop_nets.values())
    for name, cell, _ in patch["cells"]:
        cells[name] = (cell, {})
    for name, pin, reference in patch["connections"]:
        cells[name][1][pin] = net_of(reference)
        if reference.startswith("net:"):
            new_nets.add(reference[4:])
    for name, pin, reference in patch["endpoints"]:
        if name == "port":
            raise ValueError(f"output port {pin} changes: the patch replaces register and gate cones alone")
        cells[name][1][pin] = net_of(reference)
    for flop in patch["added_flops"]:
        clock = flop["clock"]
        cells[flop["name"]] = (flop["cell"], {"CLK": net_of(clock), "D": net_of(flop["D"]), "QN": flop_nets[flop["name"]]})
    for name in patch["removed_flops"]:
        del cells[name]

    # Tie the scan outputs low
    tied = set()
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if net.startswith("scan_out["):
                pins[pin] = "eco_open_" + net.replace("[", "_").replace("]", "")
                new_nets.add(pins[pin])
                tied.add(net)

    with open(old.path) as handle:
        text = handle.read()
    header = text[:INSTANCE.search(text, text.index(");")).start()]
    assigns = ["  assign %s = %s;\n" % (emit_name(left), "1'b0" if left.startswith("scan_out[") else emit_name(right))
               for left, right in old.assigns.items()]
    assigns += [f"  assign {net} = 1'b0;\n" for net in sorted(tied)]
    with open(path, "w") as handle:
        handle.write(header)
        handle.writelines(assigns)
        for net in sorted(new_nets):
            handle.write(f"  wire {emit_name(net)};\n")
        for name, (cell, pins) in cells.items():
            widths = MACRO_WIDTHS.get(cell, {})
            parts = []
            for pin in sorted({pin.split("[")[0] for pin in pins}):
                if widths.get(pin, 1) > 1:
                    bus = ", ".join(emit_name(pins[f"{pin}[{index}]"]) for index in range(widths[pin] - 1, -1, -1))
                    parts.append(f".{pin}({{ {bus} }})")
                else:
                    parts.append(f".{pin}({emit_name(pins[pin])})")
            handle.write(f"  {cell} {emit_name(name)} (\n    " + ",\n    ".join(parts) + "\n  );\n")
        handle.write("endmodule\n")


def odb_name(name):
    """An instance name as the layout database keeps it."""
    return name.lstrip("\\").replace("[", "\\[").replace("]", "\\]")


def odb_reference(reference):
    kind, rest = reference.split(":", 1)
    if kind in ("pin", "new"):
        name, pin = rest.rsplit(":", 1)
        return f"{kind}:{odb_name(name)}:{pin}"
    if kind == "lnet":
        return f"lnet:{odb_name(rest)}"
    return reference


def tcl_list(items):
    return "{" + " ".join("{" + " ".join("{%s}" % str(part) for part in item) + "}" for item in items) + "}"


def write_tcl(patch, path):
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from the old and new synthesized netlists\n")
        handle.write(f"set eco_cells {tcl_list([cell[:2] for cell in patch['cells']])}\n")
        handle.write("set eco_connections " + tcl_list([[name, pin, odb_reference(reference)]
                                                         for name, pin, reference in patch["connections"]]) + "\n")
        handle.write("set eco_endpoints " + tcl_list([[odb_name(name), pin, odb_reference(reference)]
                                                       for name, pin, reference in patch["endpoints"]]) + "\n")
        handle.write("set eco_added_flops " + tcl_list([[odb_name(flop["name"]), flop["cell"], odb_reference(flop["clock"]),
                                                         odb_reference(flop["D"])] for flop in patch["added_flops"]]) + "\n")
        handle.write("set eco_removed_flops {" + " ".join("{%s}" % odb_name(name) for name in patch["removed_flops"]) + "}\n")
        handle.write("set eco_touched {" + " ".join("{%s}" % name for name in patch.get("touched", [])) + "}\n")
        handle.write("set eco_copies {" + " ".join("{%s} {%s}" % (odb_name(net), " ".join("{%s}" % odb_name(copy) for copy in copies))
                                                   for net, copies in patch["alternatives"]) + "}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", nargs="?")
    parser.add_argument("new", nargs="?")
    parser.add_argument("layout", nargs="?", help="netlist of the routed layout that the patch edits")
    parser.add_argument("--out", help="folder for patch.json and patch.tcl")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--no-reuse", action="store_true", help="copy every cone down to registers and ports")
    parser.add_argument("--witness", nargs="*", default=[], help="equivalence reports of earlier patches")
    parser.add_argument("--points", nargs="*", default=[], help="equivalence sweeps of earlier patches")
    parser.add_argument("--count", help="print the number of differing points in a sweep's report, and stop")
    parser.add_argument("--liberty", nargs="+", default=[], help="Liberty files with the cells' functions")
    parser.add_argument("--rectify", action="store_true", help="patch last-stage changes by gates on old nets")
    args = parser.parse_args()
    if args.count:
        print(len(differing_points([args.count])))
        return 0
    directions = netlist_sim.cell_directions(netlist_sim.read_models(
        netlist_sim.kit_model_files(netlist_sim.platform_dir())))
    if args.witness:
        found = load_witnesses(args.witness, lane_fields(args.new))
        print(f"eco_cones: {found} witnesses of earlier differences, each moved onto every lane")
    read_functions(args.liberty)
    print(f"eco_cones: reading {args.old}")
    old = Design(args.old, directions)
    print(f"eco_cones: reading {args.new}")
    new = Design(args.new, directions)
    print(f"eco_cones: reading {args.layout}")
    layout = Design(args.layout, directions)
    # A point that still differs after a round that replaced its cone took over a wrong net, so
    # from the second sweep on the listed points are copied down to the boundary.
    forced = differing_points(args.points)
    strict = {endpoint_key(new, point) for point in differing_points(args.points[1:])}
    seen = {}
    for path in args.points:
        for point in differing_points([path]):
            seen[endpoint_key(new, point)] = seen.get(endpoint_key(new, point), 0) + 1
    repeated = {point for point, count in seen.items() if count > 1}
    if forced:
        print(f"eco_cones: {len(forced)} points found to differ in earlier rounds, {len(strict)} copied whole")
    rectifier = None
    edited = layout
    if args.rectify:
        import eco_rectify
        # The rectifier reads this run's pattern count, which the witnesses set
        eco_rectify.cones = sys.modules[__name__]
        edited = Design(args.layout, directions)
        rectifier = eco_rectify.Rectifier(edited, new)
        rectifier.run(log=lambda line: print(line, flush=True))
    if args.rectify:
        strict = repeated
    patch = build_patch(old, new, edited, args.prefix, reuse=not args.no_reuse, forced=forced, strict=strict,
                        rectifier=rectifier, repeated=repeated)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "patch.json"), "w") as handle:
        json.dump(patch, handle, indent=1)
    write_tcl(patch, os.path.join(args.out, "patch.tcl"))
    write_patched(layout, patch, os.path.join(args.out, "patched.v"))
    print(f"eco_cones: {len(patch['changed_endpoints'])} endpoints changed, {len(patch['added_flops'])} flops added, "
          f"{len(patch['removed_flops'])} removed, {len(patch['cells'])} cells to place, "
          f"{len(patch['reused_nets'])} nets of the old logic reused, {len(patch['rectified'])} nets rectified")
    for point in patch["changed_endpoints"]:
        print(f"eco_cones: changed {point}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
