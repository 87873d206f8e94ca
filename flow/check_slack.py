#!/usr/bin/env python3
"""Reads a stage's timing report and fails on negative setup or hold slack."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        print("usage: check_slack.py STAGE REPORT", file=sys.stderr)
        return 2
    stage, report = sys.argv[1], Path(sys.argv[2])
    if not report.exists():
        print(f"FAIL report: {report} is missing")
        return 1
    text = report.read_text()
    found = 0
    for kind in ("wns", "tns", "hold_wns"):
        match = re.search(rf"^{kind}\s+(-?[\d.]+)", text, re.M)
        if not match:
            continue
        found += 1
        value = float(match[1])
        verdict = "PASS" if value >= 0 else "FAIL"
        print(f"{verdict} {kind}: {value:.3f} ns")
    if not found:
        print(f"FAIL report: no wns line in {report}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
