"""Placed DEF reader for the floorplan checks."""

import re
from dataclasses import dataclass, field

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


@dataclass
class Layout:
    units: int = 1000
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    special_layers: set = field(default_factory=set)
    net_layers: set = field(default_factory=set)
    nets: dict = field(default_factory=dict)

    def um(self, value):
        return value / self.units


def sections(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read(path, connections=False):
    with open(path) as handle:
        text = handle.read()
    layout = Layout()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        layout.units = int(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    layout.die = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", text, re.M):
        x, y, _, count, _, step = row.groups()
        layout.rows.append((int(x), int(y), int(count) * int(step)))
    for item in sections(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        layout.components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": ORIENTATIONS.get(place.group(4), place.group(4)) if place else None,
        }
    for item in sections(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        layout.pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        }
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if special:
        layout.special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", special.group(0)))
    nets = re.search(r"^NETS.*?^END NETS", text, re.S | re.M)
    if nets:
        layout.net_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", nets.group(0)))
    if connections:
        # Each net's (instance pin) pairs, read from its head, ahead of any routing; a port is
        # listed as instance PIN.
        for item in sections(text, "NETS"):
            head = re.split(r"\s\+\s", item, maxsplit=1)[0]
            words = head.split()
            if len(words) < 2:
                continue
            layout.nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return layout


def read_settings(path):
    """Plain 'set name value' lines of the flow settings."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def read_sizes(paths):
    """Width and height in um of each MACRO in LEF files."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def natural_key(name):
    """Sort key that orders embedded numbers by value."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]
