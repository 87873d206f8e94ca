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


def main():
    if len(sys.argv) != 4:
        print("usage: eco_design.py DESIGN COPY TARGET", file=sys.stderr)
        return 2
    design, copy, target = Path(sys.argv[1]), sys.argv[2].rstrip("/"), Path(sys.argv[3])
    target.write_text(json.dumps(moved(json.loads(design.read_text()), copy), indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
