"""ECO rectification on the layout's own nets."""

import eco_cones as cones

# Cells of the gates that a rectification adds, by form
FORM_CELLS = {"replace": None, "replace_inverted": "INVx1_ASAP7_75t_L", "or": "OR2x2_ASAP7_75t_L",
              "andnot": "AND2x2_ASAP7_75t_L", "select": "AO22x1_ASAP7_75t_L"}
DEPTH = 12
MIN_FLIPS = 32
PAIR_CANDIDATES = 40
PAIR_REACH = 8
SCAN_PINS = {"SI", "SE"}
SUPPORT_LIMIT = 40


def fanout_nets(design, net):
    """The nets of the logic that a net drives, up to registers, gates, macros and ports."""
    found = set()
    stack = [net]
    while stack:
        top = stack.pop()
        for name, _ in design.loads.get(top, []):
            if design.kind(name) != "logic":
                continue
            _, pins, outputs = design.cells[name]
            for pin in outputs:
                other = pins[pin]
                if other not in found:
                    found.add(other)
                    stack.append(other)
    return found


def fanout_points(design, net, nets=None):
    """The endpoints that a net reaches through logic."""
    nets = fanout_nets(design, net) if nets is None else nets
    points = []
    for top in nets | {net}:
        for name, pin in design.loads.get(top, []):
            if design.kind(name) != "logic":
                points.append(f"{name}:{pin}")
        if top in design.ports and design.ports[top] == "output":
            points.append(f"port:{top}")
    return points


def forced_values(design, net, value, nets):
    """The endpoint values with one net held at a value, restoring the cache after."""
    saved = {top: design.values.get(top) for top in nets | {net}}
    for top in nets:
        design.values.pop(top, None)
    design.values[net] = value
    return saved


def restore(design, saved):
    for top, value in saved.items():
        if value is None:
            design.values.pop(top, None)
        else:
            design.values[top] = value


class Rectifier:
    """The layout netlist with rectification gates added, and the new netlist to match.

    A change that the new RTL makes as a last-stage override of old logic is patched where the
    layout computes that logic, rather than by copying every cone below it. Each step takes the
    layout net that reaches the most differing points and whose new value is a net of the new
    netlist, or an OR, an AND-NOT or a select of its old value with such nets. The new values are
    judged on the random and witness patterns, and the patched netlist is proved afterwards."""

    def __init__(self, layout, new):
        self.layout = layout
        self.new = new
        self.layout_points = layout.endpoints()
        self.new_points = new.endpoints()
        self.fixed = {}
        self.gates = []
        self.count = 0
        self.settled = set()
        self.by_value = None
        self.failed = set()

        # Keep the buffers of the scan links, which the chain edit traces from each scan input
        self.scan_cells = set()
        for name, (cell, pins, outputs) in layout.cells.items():
            net = pins.get("SI")
            while net in layout.driver:
                driver, _ = layout.driver[net]
                driver_cell, driver_pins, _ = layout.cells[driver]
                if layout.kind(driver) != "logic" or "A" not in driver_pins or len(driver_pins) != 2:
                    break
                self.scan_cells.add(driver)
                net = driver_pins["A"]

    def target(self, point):
        net = self.new_points.get(point)
        return None if net is None else self.new.value(net)

    def differing(self, points=None):
        points = self.layout_points if points is None else points
        found = []
        for point in points:
            net = self.layout_points.get(point)
            wanted = self.target(point)
            if net is None or wanted is None:
                continue
            if self.layout.value(net) != wanted:
                found.append(point)
        return found

    def candidates(self, points):
        """Nets in the fan-in of the points, with the number of points each reaches."""
        reach = {}
        for point in points:
            seen = set()
            frontier = [self.layout_points[point]]
            for _ in range(DEPTH):
                following = []
                for net in frontier:
                    if net in seen:
                        continue
                    seen.add(net)
                    if self.layout.boundary(net) is not None or net in self.fixed:
                        continue
                    if net in self.layout.assigns:
                        following.append(self.layout.assigns[net])
                        continue
                    name, _ = self.layout.driver[net]
                    _, pins, outputs = self.layout.cells[name]
                    following += [other for pin, other in pins.items() if pin not in outputs]
                frontier = following
            for net in seen:
                reach[net] = reach.get(net, 0) + 1
        return reach

    def requirement(self, net):
        """Patterns where the net must be 1 and where it must be 0, or None if no value serves."""
        nets = fanout_nets(self.layout, net)
        points = [point for point in fanout_points(self.layout, net, nets) if point in self.new_points]
        if not points:
            return None
        good = {}
        for bit, value in ((0, 0), (1, cones.MASK)):
            saved = forced_values(self.layout, net, value, nets)
            match = cones.MASK
            for point in points:
                match &= ~(self.layout.value(self.layout_points[point]) ^ self.target(point))
            good[bit] = match & cones.MASK
            restore(self.layout, saved)
        if good[0] | good[1] != cones.MASK:
            return None
        return good[1] & ~good[0], good[0] & ~good[1], points

    def pool(self, points):
        """Nets of the new netlist with a small support, in the cones of the differing points."""
        found = {}
        stack = [self.new_points[point] for point in points if point in self.new_points]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            support = self.new.support(net, limit=SUPPORT_LIMIT * 20)
            if support is not None and len(support) <= SUPPORT_LIMIT and not any(
                    edge.startswith("open:") for edge in support):
                value = self.new.value(net)
                if value not in found:
                    found[value] = net
            if self.new.boundary(net) is not None or net in self.new.assigns:
                continue
            name, _ = self.new.driver[net]
            _, pins, outputs = self.new.cells[name]
            stack += [other for pin, other in pins.items() if pin not in outputs]
        return found

    def form(self, net, must_one, must_zero, pool):
        """A net of the new netlist that the old net becomes, or a gate that gives its values.

        The new netlist's own version of the net equals the old net wherever the change does not
        act, so a net of exactly that value is taken first. A gate is taken only with a source
        that is the new netlist's version of a whole term."""
        old = self.layout.value(net)
        flip = (must_one & ~old) | (must_zero & old)
        if not flip:
            return None
        wanted = old ^ flip
        if self.by_value is None:
            self.by_value = {}
            for other in list(self.new.driver) + [port for port, kind in self.new.ports.items() if kind == "input"]:
                self.by_value.setdefault(self.new.value(other), other)
        if wanted in self.by_value:
            return "replace", [self.by_value[wanted]]
        inverse = ~wanted & cones.MASK
        if inverse in self.by_value:
            return "replace_inverted", [self.by_value[inverse]]

        # Take a gate only where the change shows in enough patterns to rule out a chance match
        if bin(flip).count("1") < MIN_FLIPS:
            return None
        rising = not (flip & must_zero)
        falling = not (flip & must_one)
        for value, other in pool.items():
            if (value & flip) != flip:
                continue
            if rising and not (value & must_zero):
                return "or", [other]
            if falling and not (value & must_one):
                return "andnot", [other]
        care = must_one | must_zero
        for select, select_net in pool.items():
            if (select & flip) != flip:
                continue
            mask = select & care
            wanted_source = must_one & mask
            for value, other in pool.items():
                if (value & mask) == wanted_source:
                    return "select", [select_net, other]
        return None

    def step(self, points, pool=None):
        """Add the one rectification gate that settles the most differing points."""
        reach = self.candidates(points)
        pool = self.pool(points) if pool is None else pool
        ranked = sorted((-count, net) for net, count in reach.items()
                        if net not in self.fixed and net not in self.layout.ports and self.layout.boundary(net) is None)
        # Nets that reach many points come first, as single gates and then in pairs
        wide = [(count, net) for count, net in ranked if -count >= PAIR_REACH]
        found = self.single_step(wide, pool)
        if found is None:
            found = self.pair_step(points, pool, wide)
        if found is None:
            found = self.single_step([item for item in ranked if -item[0] < PAIR_REACH], pool)
        return found

    def single_step(self, ranked, pool):
        """One gate on the first net of the list that a single change settles."""
        for _, net in ranked:
            if net in self.failed:
                continue
            requirement = self.requirement(net)
            if requirement is None:
                self.failed.add(net)
                continue
            must_one, must_zero, _ = requirement
            found = self.form(net, must_one, must_zero, pool)
            if found is None:
                self.failed.add(net)
                continue
            self.apply(net, *found)
            return net, found
        return None

    def pair_requirement(self, first, second):
        """For each value pair of two nets, the patterns where it makes every point right."""
        first_nets = fanout_nets(self.layout, first)
        second_nets = fanout_nets(self.layout, second)
        nets = first_nets | second_nets
        first_points = set(fanout_points(self.layout, first, first_nets))
        second_points = set(fanout_points(self.layout, second, second_nets))
        points = [point for point in first_points | second_points if point in self.new_points]

        # Points that only one net reaches need not come right here, but must not get worse
        before = {}
        for point in points:
            if point not in first_points or point not in second_points:
                before[point] = ~(self.layout.value(self.layout_points[point]) ^ self.target(point)) & cones.MASK
        good = {}
        for one in (0, 1):
            for two in (0, 1):
                saved = {top: self.layout.values.get(top) for top in nets | {first, second}}
                for top in nets:
                    self.layout.values.pop(top, None)
                self.layout.values[first] = cones.MASK if one else 0
                self.layout.values[second] = cones.MASK if two else 0
                match = cones.MASK
                for point in points:
                    right = ~(self.layout.value(self.layout_points[point]) ^ self.target(point))
                    match &= right | ~before.get(point, cones.MASK)
                good[(one, two)] = match & cones.MASK
                restore(self.layout, saved)
        return good

    def choices(self, net, changing, pool):
        """New values for a net that differ from its old value only where the pair must change."""
        old = self.layout.value(net)
        found = [(old, None)]
        for value, other in pool.items():
            for new_value, form in ((old | value, "or"), (old & ~value & cones.MASK, "andnot")):
                if new_value != old and not ((new_value ^ old) & ~changing) and bin(new_value ^ old).count("1") >= MIN_FLIPS:
                    found.append((new_value, (form, [other])))
        return found

    def pair_step(self, points, pool, ranked):
        """Two gates, on two nets that must change together, such as the two selects of a mux."""
        top = [net for _, net in ranked[:PAIR_CANDIDATES]]
        for index, first in enumerate(top):
            for second in top[index + 1:]:
                if (first, second) in self.failed:
                    continue
                self.failed.add((first, second))
                good = self.pair_requirement(first, second)
                if good[(0, 0)] | good[(0, 1)] | good[(1, 0)] | good[(1, 1)] != cones.MASK:
                    continue
                old_first = self.layout.value(first)
                old_second = self.layout.value(second)
                current = 0
                for (one, two), mask in good.items():
                    pick = (old_first if one else ~old_first) & (old_second if two else ~old_second)
                    current |= pick & mask
                changing = ~current & cones.MASK
                if not changing:
                    continue
                for value_one, form_one in self.choices(first, changing, pool):
                    for value_two, form_two in self.choices(second, changing, pool):
                        if form_one is None and form_two is None:
                            continue
                        right = 0
                        for (one, two), mask in good.items():
                            right |= (value_one if one else ~value_one) & (value_two if two else ~value_two) & mask
                        if right & cones.MASK == cones.MASK:
                            if form_one is not None:
                                self.apply(first, *form_one)
                            if form_two is not None:
                                self.apply(second, *form_two)
                            return (first, second), (form_one, form_two)
        return None

    def apply(self, net, form, sources):
        """Put a gate of the form on the net, and move the net's loads to the gate."""
        layout = self.layout
        name = f"rectify_c{self.count}"
        output = f"rectify_n{self.count}"
        self.count += 1
        source_nets = []
        for source in sources:
            source_net = f"rectify_s{len(self.fixed)}"
            self.fixed[source_net] = self.new.value(source)
            layout.values[source_net] = self.fixed[source_net]
            source_nets.append((source_net, source))
        loads = [load for load in layout.loads.get(net, []) if load[0] != name and load[1] not in SCAN_PINS and
                 load[0] not in self.scan_cells]
        if form.startswith("replace"):
            source_net, _ = source_nets[0]
            if form == "replace_inverted":
                pins = {"A": source_net, "Y": output}
            else:
                output = source_net
                pins = None
        elif form == "or":
            pins = {"A": net, "B": source_nets[0][0], "Y": output}
        elif form == "andnot":
            inverted = source_nets[0][0] + "_n"
            self.fixed[inverted] = ~self.fixed[source_nets[0][0]] & cones.MASK
            layout.values[inverted] = self.fixed[inverted]
            pins = {"A": net, "B": inverted, "Y": output}
        else:
            inverted = source_nets[0][0] + "_n"
            self.fixed[inverted] = ~self.fixed[source_nets[0][0]] & cones.MASK
            layout.values[inverted] = self.fixed[inverted]
            pins = {"A1": source_nets[0][0], "A2": source_nets[1][0], "B1": inverted, "B2": net, "Y": output}
        if pins is not None:
            layout.cells[name] = (FORM_CELLS[form], pins, {"Y"})
            layout.driver[output] = (name, "Y")
            for pin, pin_net in pins.items():
                if pin != "Y":
                    layout.loads.setdefault(pin_net, []).append((name, pin))
        nets = fanout_nets(layout, net)
        for load in loads:
            load_name, load_pin = load
            layout.cells[load_name][1][load_pin] = output
            layout.loads[net].remove(load)
            layout.loads.setdefault(output, []).append(load)
        for top in nets | fanout_nets(layout, output):
            layout.values.pop(top, None)
        self.layout_points = layout.endpoints()
        roles = {"replace": {}, "replace_inverted": {"A": "source0", "Y": "output"},
                 "or": {"A": "net", "B": "source0", "Y": "output"},
                 "andnot": {"A": "net", "B": "inverted", "Y": "output"},
                 "select": {"A1": "source0", "A2": "source1", "B1": "inverted", "B2": "net", "Y": "output"}}[form]
        self.gates.append({"cell": name, "cell_type": FORM_CELLS[form], "form": form, "net": net, "output": output,
                           "loads": loads, "sources": source_nets, "pins": roles})

    def touched(self):
        """Registers, gates and macros on paths through a rectification gate."""
        names = set()
        for gate in self.gates:
            for point in fanout_points(self.layout, gate["output"]):
                if not point.startswith("port:"):
                    names.add(point.rsplit(":", 1)[0])
            for net in [gate["net"]] + [source for _, source in gate["sources"]]:
                design = self.layout if net == gate["net"] else self.new
                for edge in design.support(net, limit=200000) or ():
                    if edge.startswith("pin:"):
                        names.add(edge[4:].rsplit(":", 1)[0])
        return {name.lstrip("\\") for name in names if name in self.layout.cells}

    def run(self, limit=400, log=print):
        """Rectify group by group, a lane or the top, until nothing differs or no gate serves."""
        start = [point for point in self.differing() if point in self.new_points and not point.startswith("port:scan_out")]
        groups = {}
        for point in start:
            groups.setdefault(point.lstrip("\\").split(".")[0], []).append(point)
        for group, points in sorted(groups.items()):
            members = [point for point in self.layout_points if point.lstrip("\\").split(".")[0] == group]
            pool = self.pool(points)
            for _ in range(limit):
                left = self.differing(members)
                if not left:
                    break
                found = self.step(left, pool)
                log(f"eco_rectify: {group}: {len(left)} points differ, "
                    + ("no gate found" if found is None else f"{found[1][0]} on {found[0]}"))
                if found is None:
                    break
        final = set(self.differing(start))
        self.settled = set(start) - final
        log(f"eco_rectify: {len(self.gates)} gates settle {len(self.settled)} of {len(start)} differing points")

    def reached(self):
        """The endpoints behind the rectification gates."""
        points = set()
        for gate in self.gates:
            points.update(fanout_points(self.layout, gate["output"]))
        return points

