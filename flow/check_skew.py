#!/usr/bin/env python3
"""Fails a clock whose registers at the mean spread wider than the skew limit."""

import argparse
import sys

from clock_data import SCHEDULE, DataError, load, read_schedule, say, scheduled_pins, spread


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", help="check name, such as skew_cts_slow")
    parser.add_argument("arrivals", nargs="+", help="arrival files of one stage and corner")
    parser.add_argument("--limit", type=float, default=0.6, help="skew limit in ns")
    parser.add_argument("--schedule", default=SCHEDULE, help="skew schedule, flow/skew_schedule.tcl by default")
    args = parser.parse_args()
    try:
        schedule = read_schedule(args.schedule)
        passed = True
        seen = set()
        for arrivals in load(args.arrivals):
            scheduled = scheduled_pins(arrivals, schedule)
            for clock in sorted(arrivals.clocks):
                if clock in seen:
                    raise DataError(f"{clock} is in more than one arrival file")
                seen.add(clock)
                tree = spread(arrivals, clock, scheduled)
                detail = (f"{tree['spread']:.3f} ns over {tree['registers']} registers, "
                          f"{tree['first_time']:.3f} ns at {tree['first']} to "
                          f"{tree['last_time']:.3f} ns at {tree['last']}, limit {args.limit:.2f} ns")
                passed &= say(tree["spread"] <= args.limit, clock, detail)
    except DataError as error:
        say(False, "arrivals", str(error))
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
