#!/usr/bin/env python3
"""Design file of the ECO's patched copy: design.json with rtl/ and tb/ read from the copy."""

import json
import sys
from pathlib import Path


def moved(value, copy):
    if isinstance(value, dict):
        return {key: moved(item, copy) for key, item in value.items()}
    if isinstance(value, list):
        return [moved(item, copy) for item in value]
    if isinstance(value, str) and value.split("/")[0] in ("rtl", "tb"):
        return f"{copy}/{value}"
    return value


# The sign-off takes at most twelve bench runs, and design.json has twelve,
# so a patch set names its new tests in a run that is already there. Each
# entry of "runs" gives a run of design.json and the one that replaces it.
def renamed(design, bench_file):
    runs = json.loads(bench_file.read_text())["runs"]
    plusargs = design["bench"]["plusargs"]
    for old, new in runs.items():
        if old not in plusargs:
            raise SystemExit(f"{bench_file}: design.json has no run {old!r}")
        plusargs[plusargs.index(old)] = new
    return design


def main():
    if len(sys.argv) < 4:
        print("usage: eco_design.py DESIGN COPY TARGET [RUNS.json ...]", file=sys.stderr)
        return 2
    design, copy, target = Path(sys.argv[1]), sys.argv[2].rstrip("/"), Path(sys.argv[3])
    data = moved(json.loads(design.read_text()), copy)
    for bench_file in sys.argv[4:]:
        data = renamed(data, Path(bench_file))
    target.write_text(json.dumps(data, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
