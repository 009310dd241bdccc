#!/usr/bin/env python3
"""Splice the routed nets of the spare-cell change into the layout of the change."""

import argparse
import re
import sys


def net_entries(path):
    """The NETS section of a DEF as an ordered mapping from net name to its lines."""
    entries = {}
    order = []
    before = []
    after = []
    section = "before"
    name = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section == "before":
                before.append(line)
                if re.match(r"NETS \d+ ;", stripped):
                    section = "nets"
                continue
            if section == "nets":
                if stripped == "END NETS":
                    section = "after"
                    after.append(line)
                    continue
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    entries[name] = []
                    order.append(name)
                if name is None:
                    raise ValueError(f"{path}: line outside a net: {stripped}")
                entries[name].append(line)
                continue
            after.append(line)
    if section != "after":
        raise ValueError(f"{path}: no complete NETS section")
    return before, order, entries, after


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("unrouted", help="layout with the change and the touched nets unrouted")
    parser.add_argument("routed", help="scratch layout in which the touched nets were routed")
    parser.add_argument("nets", help="the touched nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    before, order, entries, after = net_entries(args.unrouted)
    _, _, routed, _ = net_entries(args.routed)
    for name in touched:
        key = name.replace("[", "\\[").replace("]", "\\]") if name not in entries else name
        if key not in entries:
            raise SystemExit(f"eco2_splice: {name} is missing from {args.unrouted}")
        if key not in routed:
            raise SystemExit(f"eco2_splice: {name} is missing from {args.routed}")
        if not any("ROUTED" in line for line in routed[key]):
            raise SystemExit(f"eco2_splice: {name} has no wire in {args.routed}")
        if any("ROUTED" in line for line in entries[key]):
            raise SystemExit(f"eco2_splice: {name} still has a wire in {args.unrouted}")
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", "".join(routed[key])))
        if not layers <= {"M1", "M2", "M3", "M4"}:
            raise SystemExit(f"eco2_splice: {name} is routed on {sorted(layers)}")
        entries[key] = routed[key]
        print(f"eco2_splice: {name} routed on {', '.join(sorted(layers))}")
    with open(args.out, "w") as handle:
        handle.writelines(before)
        for name in order:
            handle.writelines(entries[name])
        handle.writelines(after)
    print(f"eco2_splice: {len(touched)} nets spliced into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
