#!/usr/bin/env python3
"""Fails a project check's output on any FAIL item that signoff/pending does not list."""

import re
import sys
from pathlib import Path


def own_rows(path):
    """{key: reason} of the rows whose key has no colon: the project's own checks."""
    rows = {}
    for line in Path(path).read_text().splitlines() if Path(path).exists() else []:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if ":" not in key:
            rows[key] = reason.strip()
    return rows


def main():
    if len(sys.argv) != 4:
        print("usage: pending_gate.py CHECK_NAME OUTPUT_FILE EXIT_CODE", file=sys.stderr)
        return 2
    name, output, code = sys.argv[1], Path(sys.argv[2]), int(sys.argv[3])
    text = output.read_text() if output.exists() else ""
    failed = re.findall(r"^FAIL (\S+):", text, re.M)
    passed = re.findall(r"^PASS (\S+):", text, re.M)

    # a crash or an empty report is no pass
    if code != 0 and not failed:
        print(f"{name}: exited {code} with no FAIL item: it did not run")
        return 1
    if not failed and not passed:
        print(f"{name}: no item was reported")
        return 1

    rows = own_rows("signoff/pending")
    keys = {f"{name}/{item}" for item in failed}
    open_items = sorted(key for key in keys if key not in rows)
    stale = sorted(key for key in rows if key.startswith(f"{name}/") and key not in keys)
    for key in sorted(keys - set(open_items)):
        print(f"{name}: pending {key}  {rows[key]}")
    for key in open_items:
        print(f"{name}: FAIL {key} is not listed in signoff/pending")
    for key in stale:
        print(f"{name}: FAIL {key} is listed in signoff/pending but no longer fails: remove the row")
    print(f"{name}: {len(passed)} passed, {len(keys)} failed, {len(open_items) + len(stale)} not accounted for")
    return 1 if open_items or stale else 0


if __name__ == "__main__":
    sys.exit(main())
