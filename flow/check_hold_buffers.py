#!/usr/bin/env python3
"""Fails a database whose hold buffers take more than their share of the standard-cell area."""

import argparse
import sys
from collections import Counter

from clock_data import DataError, hold_cells, load, say


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", help="check name, such as hold_buffers_cts")
    parser.add_argument("arrivals", nargs="+", help="arrival files of one stage")
    parser.add_argument("--limit", type=float, default=2.0, help="largest share in percent")
    parser.add_argument("--pattern", default="hold*", help="instance names given by the hold repair")
    args = parser.parse_args()
    try:
        files = [arrivals for arrivals in load(args.arrivals) if arrivals.cells]
        if not files:
            raise DataError("no arrival file lists the cells")
        hold, area, total = hold_cells(files[0], args.pattern)
    except DataError as error:
        say(False, "arrivals", str(error))
        return 1
    if not hold:
        say(False, "area", f"no standard cell is named {args.pattern}, so the hold buffers were not found")
        return 1
    share = 100 * area / total
    masters = Counter(master for name, master in hold)
    kinds = ", ".join(f"{count} {master}" for master, count in masters.most_common(3))
    detail = f"{len(hold)} cells ({kinds}, ...), {area:.0f} of {total:.0f} um2, {share:.2f}%, limit {args.limit:.2f}%"
    return 0 if say(share < args.limit, "area", detail) else 1


if __name__ == "__main__":
    sys.exit(main())
