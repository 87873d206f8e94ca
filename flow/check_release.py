#!/usr/bin/env python3
"""Holds the sign-off's figures to those of the release before, release 1.5 (run r46)."""

import json
import sys

# figure, bound, at least (True) or at most (False), as release 1.5 signed off
BOUNDS = [
    ("setup", "setup_slack_ns", 0.784, True),
    ("hold", "hold_slack_ns", 0.115, True),
    ("ir", "ir_drop_pct", 0.11, False),
]


def main():
    if len(sys.argv) != 2:
        print("usage: check_release.py SIGNOFF_REPORT_JSON", file=sys.stderr)
        return 2
    with open(sys.argv[1]) as report:
        figures = json.load(report)["figures"]
    failed = 0
    for item, name, bound, at_least in BOUNDS:
        entry = figures.get(name)
        value = entry.get("value") if isinstance(entry, dict) else entry
        if not isinstance(value, (int, float)):
            print(f"FAIL {item}: the report has no figure {name}")
            failed += 1
            continue
        good = value >= bound if at_least else value <= bound
        word = "at least" if at_least else "at most"
        print(f"{'PASS' if good else 'FAIL'} {item}: {name} {value:.4g} ({word} {bound}, release 1.5)")
        failed += not good
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
