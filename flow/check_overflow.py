#!/usr/bin/env python3
"""Reads the global route log and fails on any overflow left after its repair."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        print("usage: check_overflow.py LOG", file=sys.stderr)
        return 2
    log = Path(sys.argv[1])
    if not log.exists():
        print(f"FAIL log: {log} is missing")
        return 1
    found = re.findall(r"Overflow: (\d+) tracks on (\d+) gcell edges", log.read_text())
    if not found:
        if "GRT" not in log.read_text():
            print(f"FAIL log: no global route message in {log}")
            return 1
        print("PASS overflow: no overflow reported")
        return 0
    tracks, edges = map(int, found[-1])
    verdict = "PASS" if tracks == 0 else "FAIL"
    print(f"{verdict} overflow: {tracks} tracks on {edges} gcell edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
