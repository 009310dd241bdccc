#!/usr/bin/env python3
"""Bump feed points"""
import re
import sys

BUMP_PITCH_UM = 50.0
PAD_UM = 16.0
SOURCE_UM = 1.6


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


def feed_points(straps, first_pad, first_y):
    # Put a pad every 50 um, midway between two straps of the net where both fit under it, and
    # feed each strap under it
    # at three points along its length. Points whose source square would leave the strap are
    # dropped, because that part of the pad lies outside the block.
    pitch = straps[1][0] - straps[0][0]
    step = max(1, round(BUMP_PITCH_UM / pitch))
    points = []
    for pad in range(first_pad, len(straps), step):
        pad_x = straps[pad][0] + pitch / 2 if pitch < PAD_UM else straps[pad][0]
        covered = [strap for strap in straps if abs(strap[0] - pad_x) <= PAD_UM / 2]
        pad_y = first_y
        while pad_y - PAD_UM / 2 < max(strap[2] for strap in straps):
            for x, bottom, top in covered:
                for offset in (-(PAD_UM - SOURCE_UM) / 2, 0.0, (PAD_UM - SOURCE_UM) / 2):
                    y = pad_y + offset
                    if bottom + SOURCE_UM / 2 <= y <= top - SOURCE_UM / 2:
                        points.append((x, y))
            pad_y += BUMP_PITCH_UM
    return points


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bump_sources.py ROUTED.def")
    straps = m9_straps(open(sys.argv[1]).read())
    if len(straps.get("VDD", [])) < 2 or len(straps.get("VSS", [])) < 2:
        sys.exit("bump_sources: fewer than two M9 straps of VDD or VSS in the DEF")

    # Stagger the VSS pads half a bump pitch from the VDD pads in the same columns, from a row on
    # the south edge, shifted east by half a strap pitch so that each pad covers two straps of
    # its own net
    vdd = feed_points(straps["VDD"], 0, BUMP_PITCH_UM / 2)
    vss_straps = straps["VSS"]
    target = (straps["VDD"][0][0] + straps["VDD"][1][0]) / 2 + (straps["VDD"][1][0] - straps["VDD"][0][0]) / 2
    first = min(range(len(vss_straps) - 1),
                key=lambda k: abs((vss_straps[k][0] + vss_straps[k + 1][0]) / 2 - target))
    vss = feed_points(vss_straps, first, 0.0)
    print("[power]")
    for net, points in (("VDD", vdd), ("VSS", vss)):
        cells = ", ".join('["M9", %.2f, %.2f]' % point for point in points)
        print("sources.%s = [%s]" % (net, cells))


if __name__ == "__main__":
    main()
