#!/usr/bin/env python3
"""Bump feed points"""
import re
import sys

BUMP_PITCH_UM = 50.0
PAD_UM = 16.0


def m9_straps(def_text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    section = def_text[def_text.index("\nSPECIALNETS"):def_text.index("END SPECIALNETS")]
    parts = re.split(r"^\s*- (VDD|VSS) ", section, flags=re.M)
    straps = {}
    for index in range(1, len(parts), 2):
        net = parts[index]
        shapes = re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \d+ (\d+) \)", parts[index + 1])
        straps[net] = sorted({(int(x) / units, int(y0) / units, int(y1) / units) for x, y0, y1 in shapes})
    return straps


def feed_points(straps, first_x, first_y):
    # Take every other strap and a bump every 50 um along it
    points = []
    chosen = [strap for strap in straps if strap[0] >= first_x][::2]
    for x, bottom, top in chosen:
        y = first_y
        while y - PAD_UM / 2 < top:
            for offset in (-PAD_UM / 2, 0.0, PAD_UM / 2):
                points.append((x, min(max(y + offset, bottom), top)))
            y += BUMP_PITCH_UM
    return points


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bump_sources.py ROUTED.def")
    straps = m9_straps(open(sys.argv[1]).read())
    if not straps.get("VDD") or not straps.get("VSS"):
        sys.exit("bump_sources: no M9 straps of VDD and VSS in the DEF")

    # Offset VSS from VDD by half a bump pitch in both directions
    vdd = feed_points(straps["VDD"], 0.0, BUMP_PITCH_UM / 2)
    vss = feed_points(straps["VSS"], straps["VDD"][0][0] + BUMP_PITCH_UM / 4, BUMP_PITCH_UM)
    print("[power]")
    for net, points in (("VDD", vdd), ("VSS", vss)):
        cells = ", ".join('["M9", %.2f, %.2f]' % point for point in points)
        print("sources.%s = [%s]" % (net, cells))


if __name__ == "__main__":
    main()
