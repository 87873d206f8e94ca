#!/usr/bin/env python3
"""Decap cells of a routed layout: how much of the wide fill outside the placement blockages they are."""

import argparse
import re
import sys

from spare_cells import read_lef_pins


def read_def(path):
    units = None
    fillers = []
    blockages = []
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "BLOCKAGES"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            master = words[2]
            if master.startswith(("sg13g2_decap_", "sg13g2_fill_")):
                place = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                fillers.append((master, int(place.group(1)), int(place.group(2))))
        elif section == "BLOCKAGES" and "PLACEMENT" in words and "RECT" in words:
            points = [int(value) for value in re.findall(r"-?\d+", line)]
            blockages.append(tuple(points[-4:]))
    return units, fillers, blockages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--share", type=float, default=0.90,
                        help="least share of decap cells in the fill of four sites or wider (default %(default)s)")
    args = parser.parse_args()

    _, sizes = read_lef_pins([args.lef])
    units, fillers, blockages = read_def(args.def_file)
    if units is None:
        print("FAIL decap/read: the DEF gives no units")
        return 1
    decap_area = 0.0
    wide_fill_area = 0.0
    narrow_fill_area = 0.0
    decaps = 0
    for master, x, y in fillers:
        if master not in sizes:
            print(f"FAIL decap/read: the LEF has no size for {master}")
            return 1
        width, height = sizes[master]
        x_max = x + width * units
        y_max = y + height * units
        if any(x < bx_max and x_max > bx_min and y < by_max and y_max > by_min
               for bx_min, by_min, bx_max, by_max in blockages):
            continue
        area = width * height
        if master.startswith("sg13g2_decap_"):
            decaps += 1
            decap_area += area
        elif width >= sizes["sg13g2_decap_4"][0]:
            wide_fill_area += area
        else:
            narrow_fill_area += area
    share = decap_area / (decap_area + wide_fill_area) if decap_area + wide_fill_area else 0.0
    good = decaps > 0 and share >= args.share
    print(f"{'PASS' if good else 'FAIL'} decap/rows: {decaps} decap cells, {decap_area:.0f} um2, "
          f"{100 * share:.1f}% of the fill of four sites or wider outside the placement blockages "
          f"(at least {100 * args.share:.0f}%), {wide_fill_area:.0f} um2 of such plain fill, "
          f"{narrow_fill_area:.0f} um2 of narrower fill, {len(blockages)} blockages")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
