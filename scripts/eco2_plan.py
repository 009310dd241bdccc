#!/usr/bin/env python3
"""Spare-cell change of release 2.1 on the routed 2.0 database."""

import argparse
import collections
import gzip
import math
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
ALLOWED_LAYERS = {"M1", "V1", "M2", "V2", "M3", "V3", "M4"}
CONTROL = "u_control."
RESPONSE_REGISTERS = ("hresp_q", "hreadyout_q", "error_second_q", "data_write_q", "data_address_q", "hrdata_q")


def log(text):
    print(f"eco2_plan: {text}", flush=True)


# Liberty functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            directions = {}
            functions = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                depth = 1
                position = pin.end()
                while depth and position < len(body):
                    if body[position] == "{":
                        depth += 1
                    elif body[position] == "}":
                        depth -= 1
                    position += 1
                pin_body = body[pin.end():position]
                top = re.sub(r"\{[^{}]*\}", "", pin_body)
                top = re.sub(r"\{[^{}]*\}", "", top)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', top)
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', top)
                if direction:
                    directions[pin.group(1)] = direction.group(1)
                if function:
                    functions[pin.group(1)] = function.group(1)
            cells[match.group(1)] = (directions, functions)
    return cells


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s()&|~^]+", expression):
        raise ValueError(f"function not understood: {function}")
    return expression


# Netlists
class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.alias = {}
        body = text[text.index(");") + 2:]
        for match in re.finditer(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body):
            self.alias[match.group(1)] = match.group(2)
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.S | re.M):
            master, name, connections = match.groups()
            if master in ("input", "output", "wire", "assign", "module", "inout"):
                continue
            if name.startswith("\\"):
                name = name[1:]
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections):
                net = net.strip()
                if net.startswith("\\"):
                    net = net[1:].strip()
                if net:
                    pins[pin] = net
            if master not in cells:
                raise ValueError(f"{path}: no Liberty for {master} ({name})")
            self.instances[name] = (master, pins)
            directions = cells[master][0]
            for pin, net in pins.items():
                if directions.get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_register(self, name):
        master = self.instances[name][0]
        return master.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC"))

    def registers(self, prefix):
        return sorted(name for name in self.instances if name.startswith(prefix) and self.is_register(name))


# Random simulation with registers and ports cut
class Simulation:
    def __init__(self, netlist, variables, edits=None):
        self.netlist = netlist
        self.variables = variables
        self.edits = edits or {}
        self.values = {}

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = random.getrandbits(WIDTH)
        return self.variables[key]

    def net(self, net):
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in self.netlist.alias:
            value = self.net(self.netlist.alias[net])
        elif net in self.edits:
            value = self.edits[net](self)
        elif net not in self.netlist.driver:
            value = self.variable(("port", net))
        else:
            name, pin = self.netlist.driver[net]
            master, pins = self.netlist.instances[name]
            if self.netlist.is_register(name):
                value = self.variable(("state", name))
                if pin in ("QN", "IQN"):
                    value ^= MASK
            elif master.startswith(("fakeram", "fakeregfile", "ICG")):
                value = self.variable(("macro", name, pin))
            else:
                value = self.gate(master, pins, pin)
        self.values[net] = value
        return value

    def gate(self, master, pins, output):
        directions, functions = self.netlist.cells[master]
        if output not in functions:
            raise ValueError(f"{master}.{output} has no function")
        inputs = {pin: self.net(pins[pin]) if pin in pins else 0
                  for pin, direction in directions.items() if direction == "input"}
        return eval(python_expression(functions[output]), {}, inputs) & MASK

    def next_state(self, register):
        pins = self.netlist.instances[register][1]
        return self.net(pins["D"])


def fan_in(netlist, nets):
    """Every net in the combinational fan-in of the given nets, up to registers and ports."""
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        net = netlist.alias.get(net, net)
        if net not in netlist.driver:
            continue
        name = netlist.driver[net][0]
        if netlist.is_register(name):
            continue
        master, pins = netlist.instances[name]
        directions = netlist.cells[master][0]
        stack.extend(net for pin, net in pins.items() if directions.get(pin) == "input")
    return seen


# Routed layout
def read_def(path):
    components = {}
    net_layers = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", stripped)
                if match:
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1].replace("\\", "")
                    net_layers[current] = set()
                if current is not None:
                    for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", stripped):
                        net_layers[current].add(layer)
                    for via in re.findall(r"\b(VIA(\d)(\d)\w*)", stripped):
                        net_layers[current].add(f"V{via[1]}")
                    if stripped.endswith(";"):
                        current = None
    return components, net_layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed-netlist", required=True)
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--patched-netlist", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="database edits to write (Tcl)")
    parser.add_argument("--report", required=True, help="spares, pins and nets of the change")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--miswire", action="store_true",
                        help="wire the held transfer's term to the live write, to see the check fail")
    args = parser.parse_args()
    random.seed(args.seed)

    log(f"reading {len(args.liberty)} Liberty files")
    cells = read_liberty(args.liberty)
    log(f"reading {args.routed_netlist}")
    routed = Netlist(args.routed_netlist, cells)
    log(f"reading {args.patched_netlist}")
    patched = Netlist(args.patched_netlist, cells)
    log(f"reading {args.routed_def}")
    components, net_layers = read_def(args.routed_def)
    report = []

    # Name the signals of the change
    variables = {}

    def state(name):
        return variables.setdefault(("state", f"{CONTROL}{name}$_DFFE_PP_"), random.getrandbits(WIDTH))

    def port(name):
        return variables.setdefault(("port", name), random.getrandbits(WIDTH))

    held = state("held_q")
    held_write = state("held_write_q")
    held_size = [state(f"held_size_q[{bit}]") for bit in range(3)]
    held_address = [state(f"held_address_q[{bit}]") for bit in range(10)]
    size = [port(f"ahb_hsize[{bit}]") for bit in range(3)]
    write = port("ahb_hwrite")
    address = [port(f"ahb_haddr[{bit}]") for bit in range(2, 12)]

    # Make address zero likely enough to be seen
    # Each address bit is set in one pattern of eight, so a quarter of the patterns read ID.
    def rare():
        return random.getrandbits(WIDTH) & random.getrandbits(WIDTH) & random.getrandbits(WIDTH)

    for bit in range(10):
        held_address[bit] = variables[("state", f"{CONTROL}held_address_q[{bit}]$_DFFE_PP_")] = rare()
        address[bit] = variables[("port", f"ahb_haddr[{bit + 2}]")] = rare()

    # Compare the next state of every control register
    old = Simulation(routed, variables)
    new = Simulation(patched, variables)
    registers = routed.registers(CONTROL)
    missing = [name for name in registers if name not in patched.instances]
    if missing:
        raise SystemExit(f"eco2_plan: registers missing from the patched netlist: {missing[:5]}")
    changed = [name for name in registers if old.next_state(name) != new.next_state(name)]
    log(f"{len(registers)} control registers, {len(changed)} with a new next state")
    for name in changed:
        report.append(f"changed_register {name}")
    outside = [name for name in changed if not any(f"{CONTROL}{base}" in name for base in RESPONSE_REGISTERS)]
    if outside:
        raise SystemExit(f"eco2_plan: the change reaches registers other than the response and read data: {outside}")

    def all_zero(bits):
        value = MASK
        for bit in bits:
            value &= MASK ^ bit
        return value

    word_live = (MASK ^ size[2]) & size[1] & (MASK ^ size[0])
    word_held = (MASK ^ held_size[2]) & held_size[1] & (MASK ^ held_size[0])
    narrow_live = (MASK ^ write) & (MASK ^ size[2]) & (MASK ^ size[1])
    narrow_held = (MASK ^ held_write) & (MASK ^ held_size[2]) & (MASK ^ held_size[1])
    is_id = (held & all_zero(held_address)) | ((MASK ^ held) & all_zero(address))
    signals = {
        "size_live[2]": size[2], "size_live[1]": size[1], "write_live": write, "held": held,
        "not_size_held[2]": MASK ^ held_size[2], "not_size_held[1]": MASK ^ held_size[1],
        "read_held": MASK ^ held_write, "is_id": is_id,
    }

    # Collect the fan-in of the response and read-data registers
    targets = [name for name in registers if any(f"{CONTROL}{base}" in name for base in RESPONSE_REGISTERS)]
    cone = fan_in(routed, [routed.instances[name][1]["D"] for name in targets])
    log(f"{len(targets)} response and read-data registers, {len(cone)} nets in their fan-in")

    def layers(net):
        return net_layers.get(net, set())

    def place(instance):
        master, x, y, orient = components[instance]
        return x, y

    # Find the OR input that takes the narrow read
    # The size check ORs the live and the held word terms. A pin whose net is the held word term
    # and whose gate has a second pin on the same net can take the narrow-read term instead.
    size_pin = None
    for net in sorted(cone):
        if old.net(net) != held & word_held:
            continue
        by_gate = collections.defaultdict(list)
        for name, pin in routed.loads.get(net, []):
            by_gate[name].append(pin)
        for name, pins in sorted(by_gate.items()):
            if len(pins) >= 2:
                size_pin = (name, sorted(pins)[-1], net)
                break
        if size_pin:
            break
    if size_pin is None:
        raise SystemExit("eco2_plan: no gate takes the held word term on two pins")
    log(f"size check: {size_pin[0]} pin {size_pin[1]} takes the narrow-read term in place of net {size_pin[2]}")

    # Find the read-data input of ID bit 0
    # The register's hold mux has its own output on one pair and the read value on the other;
    # the read value is the input that is neither the register's state nor the load select.
    register = f"{CONTROL}hrdata_q[0]$_DFFE_PP_"
    mux_net = routed.instances[register][1]["D"]
    mux, mux_pin = routed.driver[mux_net]
    master, mux_pins = routed.instances[mux]
    own = old.variable(("state", register))
    candidates = []
    for pin, net in sorted(mux_pins.items()):
        if cells[master][0].get(pin) != "input":
            continue
        value = old.net(net)
        if value in (own, MASK ^ own):
            continue
        candidates.append((pin, net, value))
    selects = [item for item in candidates if any(other[2] == MASK ^ item[2] for other in candidates)]
    data = [item for item in candidates if item not in selects]
    if len(data) != 1:
        raise SystemExit(f"eco2_plan: the hold mux of {register} has {len(data)} data inputs")
    id_pin = (mux, data[0][0], data[0][1])
    read_bit = data[0][2]
    signals["read_bit0"] = read_bit
    log(f"ID bit 0: {mux} pin {id_pin[1]} takes the read value OR the ID select in place of net {id_pin[2]}")

    # Pick a source net for each signal
    # Candidates are the nets of the fan-in and every net that carries a register or port through
    # buffers and inverters, such as the scan hold buffers. A source must lie within M1 to M4 and
    # be no port, so that its whole net can be rerouted there. An x1 driver reaches the slew limit
    # on the wire to the spare group, so a stronger driver wins, and then the nearest.
    anchor = [place(size_pin[0]), place(id_pin[0])]
    center = (sum(point[0] for point in anchor) / 2, sum(point[1] for point in anchor) / 2)
    carried = set(cone)
    stack = [net for net in cone if net not in routed.driver or routed.is_register(routed.driver[net][0])]
    visited = set(stack)
    while stack:
        net = stack.pop()
        for name, pin in routed.loads.get(net, []):
            master, pins = routed.instances[name]
            if master.startswith(("BUF", "INV", "HB")) and pins.get("Y") and pins["Y"] not in visited:
                visited.add(pins["Y"])
                carried.add(pins["Y"])
                stack.append(pins["Y"])

    def drive(net):
        match = re.search(r"x(\d+)", routed.instances[routed.driver[net][0]][0])
        return int(match.group(1)) if match else 1

    sources = {}
    for signal, value in signals.items():
        found = []
        for net in carried:
            if net in routed.alias or net not in routed.driver or old.net(net) != value:
                continue
            within = layers(net) <= ALLOWED_LAYERS
            x, y = place(routed.driver[net][0])
            found.append((not within, drive(net) < 2, math.hypot(x - center[0], y - center[1]),
                          len(routed.loads[net]), net))
        if not found:
            raise SystemExit(f"eco2_plan: no net carries {signal}")
        found.sort()
        best = found[0]
        if best[0]:
            raise SystemExit(f"eco2_plan: every net of {signal} has wiring above M4: {[item[-1] for item in found]}")
        sources[signal] = best[-1]
        log(f"signal {signal}: net {best[-1]} driven by {routed.instances[routed.driver[best[-1]][0]][0]} "
            f"({len(found)} candidates), layers {sorted(layers(best[-1]))}")

    if args.miswire:
        log("miswired on purpose: the held term takes the live write")
        sources["held"] = sources["write_live"]

    # Choose the spare group nearest the change
    groups = collections.defaultdict(dict)
    for name, (master, x, y, orient) in components.items():
        match = re.fullmatch(r"spare_(\d+)_(\w+?)_(\d+)", name)
        if match:
            groups[int(match.group(1))][name] = (master, x, y)
    need = collections.Counter({"NOR2x1": 3, "INVx2": 3, "NAND2x1": 2, "OAI22x1": 1, "BUFx2": 1})

    def unused(name):
        master, pins = routed.instances[name]
        return all(net.startswith("spare_") and net.endswith("_low")
                   for pin, net in pins.items() if cells[master][0].get(pin) == "input") and \
            not any(cells[master][0].get(pin) == "output" for pin in pins)

    ranked = []
    for group, members in groups.items():
        free = collections.Counter()
        for name in members:
            if unused(name):
                free[name.split("_")[2]] += 1
        if all(free[kind] >= count for kind, count in need.items()):
            x = sum(item[1] for item in members.values()) / len(members)
            y = sum(item[2] for item in members.values()) / len(members)
            ranked.append((math.hypot(x - center[0], y - center[1]), group))
    if not ranked:
        raise SystemExit("eco2_plan: no spare group holds the cells of the change")
    ranked.sort()
    distance, group = ranked[0]
    log(f"spare group {group}, {distance / 1000:.1f} um from the change")
    pool = collections.defaultdict(list)
    for name in sorted(groups[group], key=lambda item: int(item.rsplit("_", 1)[1])):
        if unused(name):
            pool[name.split("_")[2]].append(name)

    def take(kind):
        return pool[kind].pop(0)

    # Build the change
    # Narrow read: NOT(size[2] OR size[1]) AND NOT(write OR held), or the same of the held transfer,
    # as OAI22 of four ORs; the buffer drives the net out of the group.
    low_net = f"spare_{group}_low"
    gates = []

    def gate(kind, inputs, output):
        name = take(kind)
        master = routed.instances[name][0]
        gates.append((name, master, inputs, output))
        return name

    gate("NOR2x1", {"A": sources["size_live[2]"], "B": sources["size_live[1]"]}, "eco2_size_live_word")
    gate("INVx2", {"A": "eco2_size_live_word"}, "eco2_size_live_high")
    gate("NOR2x1", {"A": sources["write_live"], "B": sources["held"]}, "eco2_live_read")
    gate("INVx2", {"A": "eco2_live_read"}, "eco2_live_write")
    gate("NAND2x1", {"A": sources["not_size_held[2]"], "B": sources["not_size_held[1]"]}, "eco2_size_held_high")
    gate("NAND2x1", {"A": sources["read_held"], "B": sources["held"]}, "eco2_held_write")
    gate("OAI22x1", {"A1": "eco2_size_live_high", "A2": "eco2_live_write", "B1": "eco2_size_held_high",
                     "B2": "eco2_held_write"}, "eco2_narrow_read")
    gate("BUFx2", {"A": "eco2_narrow_read"}, "eco2_narrow_read_out")
    # ID bit 0: NOT(read value OR ID) inverted by the group's INVx2, which drives the net out
    gate("NOR2x1", {"A": sources["read_bit0"], "B": sources["is_id"]}, "eco2_id_bit0_low")
    gate("INVx2", {"A": "eco2_id_bit0_low"}, "eco2_id_bit0")

    # Check the rules of a spare-cell change
    # Every input of a used gate is wired by the change, so none is left on the tie net or a rail,
    # and a net that leaves the group is driven by a buffer or an INVx2, since an x1 gate reaches
    # the slew limit at about 25 um of wire.
    group_cells = set(groups[group])
    loads_of = collections.defaultdict(list)
    for name, master, inputs, output in gates:
        for net in inputs.values():
            loads_of[net].append(name)
    repin_nets = {"eco2_narrow_read_out": size_pin[0], "eco2_id_bit0": id_pin[0]}
    for name, master, inputs, output in gates:
        free = [pin for pin, direction in cells[master][0].items() if direction == "input" and pin not in inputs]
        if free:
            raise SystemExit(f"eco2_plan: {name} has inputs {free} that the change leaves free")
        loads = loads_of[output] + ([repin_nets[output]] if output in repin_nets else [])
        leaves = [load for load in loads if load not in group_cells]
        if leaves and not master.startswith(("BUFx2", "INVx2")):
            raise SystemExit(f"eco2_plan: {output} leaves group {group} but is driven by {master}")

    # Check the edited netlist against the patched synthesis
    edits = {}
    for name, master, inputs, output in gates:
        edits[output] = (lambda master=master, inputs=inputs, output=output:
                         lambda sim: sim.gate(master, dict(inputs), "Y"))()
    repin = {size_pin[:2]: "eco2_narrow_read_out", id_pin[:2]: "eco2_id_bit0"}
    edited = Netlist.__new__(Netlist)
    edited.__dict__.update(routed.__dict__)
    edited.instances = dict(routed.instances)
    for (name, pin), net in repin.items():
        master, pins = edited.instances[name]
        pins = dict(pins)
        pins[pin] = net
        edited.instances[name] = (master, pins)
    check = Simulation(edited, variables, edits)
    wrong = [name for name in registers if check.next_state(name) != new.next_state(name)]
    if wrong:
        raise SystemExit(f"eco2_plan: the edited netlist differs from the patched synthesis at {wrong[:8]}")
    log(f"the edited netlist matches the patched synthesis at all {len(registers)} control registers "
        f"over {WIDTH} random states")

    # Write the change
    touched = set()
    lines = ["# Spare-cell change of release 2.1, written by scripts/eco2_plan.py", ""]
    for name, master, inputs, output in gates:
        lines.append(f"eco2_use_spare {name} {{{' '.join(f'{pin} {net}' for pin, net in sorted(inputs.items()))}}} Y {output}")
        report.append(f"spare {name} {master} " + " ".join(f"{pin}={net}" for pin, net in sorted(inputs.items())) + f" Y={output}")
        touched.update(inputs.values())
        touched.add(output)
    touched.add(low_net)
    for (name, pin), net in sorted(repin.items()):
        old_net = routed.instances[name][1][pin]
        lines.append(f"eco2_repin {{{name}}} {pin} {net}")
        report.append(f"repin {name} {pin} {old_net} -> {net}")
        touched.add(old_net)
        touched.add(net)
    for net in sorted(touched):
        kind = "new" if net.startswith("eco2_") else "existing"
        net_list = sorted(layers(net))
        if kind == "existing" and (not net_list or not set(net_list) <= ALLOWED_LAYERS):
            raise SystemExit(f"eco2_plan: net {net} has layers {net_list} outside M1 to M4")
        if net.split("[")[0] in ("ahb_hsize", "ahb_hwrite", "ahb_haddr"):
            raise SystemExit(f"eco2_plan: net {net} is a port net")
        lines.append(f"eco2_reroute {net}")
        report.append(f"net {net} {kind} layers {','.join(net_list) if net_list else '-'}")
    with open(args.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write("# Spare cells, pins and nets of the release 2.1 change; generated by scripts/eco2_plan.py\n")
        handle.write("\n".join(report) + "\n")
    log(f"{len(gates)} spares of group {group}, {len(repin)} re-pinned gate inputs, {len(touched)} nets to route")
    return 0


if __name__ == "__main__":
    sys.exit(main())
