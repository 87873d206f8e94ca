#!/usr/bin/env python3
"""Fails a schedule group whose built offset strays from its corner's figure."""

import argparse
import sys

from clock_data import SCHEDULE, DataError, group_offsets, load, read_schedule, say


def check(arrivals, entry, window):
    group = entry["group"]
    target = entry["offset"][arrivals.corner]
    try:
        built = group_offsets(arrivals, entry)
    except DataError as error:
        return say(False, group, str(error))
    worst = max(built, key=lambda pin: abs(built[pin] - target))
    miss = abs(built[worst] - target)
    if len(built) == 1:
        detail = f"{built[worst]:+.3f} ns against {target:+.2f} ns, {1000 * miss:.0f} ps off"
    else:
        mean = sum(built.values()) / len(built)
        detail = (f"mean {mean:+.3f} ns, {min(built.values()):+.3f} to {max(built.values()):+.3f} ns "
                  f"over {len(built)} pins against {target:+.2f} ns, {1000 * miss:.0f} ps off at {worst}")
    return say(miss <= window, group, f"{detail}, window {1000 * window:.0f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", help="check name, such as schedule_cts_slow")
    parser.add_argument("arrivals", nargs="+", help="arrival files of one stage and corner")
    parser.add_argument("--window", type=float, default=0.150, help="allowed miss in ns")
    parser.add_argument("--schedule", default=SCHEDULE, help="skew schedule, flow/skew_schedule.tcl by default")
    args = parser.parse_args()
    try:
        files = [arrivals for arrivals in load(args.arrivals) if arrivals.mode == "func"]
        if len(files) != 1:
            raise DataError(f"{len(files)} functional-mode arrival files given, not one")
        arrivals = files[0]
        schedule = read_schedule(args.schedule)
        passed = True
        for entry in schedule:
            passed &= check(arrivals, entry, args.window)
        # Groups that the database was built with but the schedule lacks
        for group in sorted(set(arrivals.members) - {entry["group"] for entry in schedule}):
            passed &= say(False, group, f"in the database's schedule but not in {args.schedule}")
    except DataError as error:
        say(False, "arrivals", str(error))
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
