#!/usr/bin/env python3
"""Fails a clock whose tree reaches any sink later than the insertion limit."""

import argparse
import sys

from clock_data import DataError, insertion, load, say


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", help="check name, such as insertion_cts_slow")
    parser.add_argument("arrivals", nargs="+", help="arrival files of one stage and corner")
    parser.add_argument("--limit", type=float, default=3.0, help="insertion limit in ns")
    args = parser.parse_args()
    try:
        passed = True
        seen = set()
        for arrivals in load(args.arrivals):
            for clock in sorted(arrivals.clocks):
                if clock in seen:
                    raise DataError(f"{clock} is in more than one arrival file")
                seen.add(clock)
                tree = insertion(arrivals, clock)
                detail = (f"{tree['time']:.3f} ns at {tree['pin']}, registers mean {tree['mean']:.3f} ns "
                          f"and max {tree['register_max']:.3f} ns over {tree['registers']}")
                if tree["macros"]:
                    detail += (f", SRAM clock pins {tree['macros'][0]:.3f} to {tree['macros'][-1]:.3f} ns "
                               f"over {len(tree['macros'])}")
                passed &= say(tree["time"] <= args.limit, clock, f"{detail}, limit {args.limit:.2f} ns")
    except DataError as error:
        say(False, "arrivals", str(error))
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
