#!/usr/bin/env python3
"""Splits the growth of the standard-cell area between layout stages by the cells each stage added."""

import argparse
import re
import sys
from collections import Counter, defaultdict

# Kinds of cell by instance name, first match wins
KINDS = [
    ("hold cells", r"hold"),
    ("clock tree", r"(clkbuf|clkinv|clkload|cts_)|.*(_clock_trim|ring_clk_balance)"),
    ("timing-driven buffering", r"(rebuffer|split)"),
    ("repair buffers", r"(fanout|load_slew|max_cap|max_length|wire|place|gate_clone)"),
    ("remapped logic", r"remap"),
    ("port buffers", r"(input|output)\d"),
    ("scan", r"scan_"),
]


def kind_of(name, master, kind, synthesized=()):
    if kind == "BLOCK":
        return "macros"
    if kind == "CORE_SPACER" or re.search(r"_(fill|decap)", master):
        return "fill and decap"
    if kind == "CORE_ANTENNACELL" or "antenna" in master:
        return "antenna diodes"
    if kind.startswith("CORE_") or "tap" in master:
        return "taps and end caps"
    if name in synthesized:
        return "synthesis buffers" if "_buf_" in master else "synthesis cells"
    if "tie" in master:
        return "tie cells"
    for label, pattern in KINDS:
        if re.match(pattern, name):
            return label
    return "other"


def load(path):
    cells = {}
    dbu = None
    with open(path) as dump:
        for line in dump:
            if line.startswith("# dbu"):
                dbu = int(line.split()[2])
                continue
            name, master, kind, width, height, _ = line.rstrip("\n").split("\t")
            cells[name] = (master, kind, int(width) * int(height))
    if not dbu or not cells:
        raise SystemExit(f"{path} holds no database dump")
    scale = 1.0 / dbu ** 2
    return {name: (master, kind, area * scale) for name, (master, kind, area) in cells.items()}


def counted(entry):
    # Standard cells as utilization counts them
    master, kind, _ = entry
    return kind == "CORE"


def std_area(cells):
    return sum(entry[2] for entry in cells.values() if counted(entry))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stages", nargs="+", help="STAGE=DUMP in flow order, from flow/stage_cells.tcl")
    parser.add_argument("--base", help="stage from which the growth is split, the first unless given")
    parser.add_argument("--out", help="file for the tables, beside the screen")
    args = parser.parse_args()

    stages = [item.split("=", 1) for item in args.stages]
    lines = []
    form = "{:<26} {:<26} {:>8} {:>12} {:>8} {:>12} {:>7} {:>11} {:>11}"
    lines.append(form.format("stage", "kind", "added", "added_um2", "removed", "removed_um2",
                             "resized", "resize_um2", "net_um2"))
    previous = None
    by_kind = defaultdict(Counter)
    origin = {}
    failed = False
    base = args.base or stages[0][0]
    if base not in [stage for stage, _ in stages]:
        raise SystemExit(f"{base} is not among the stages")
    growing = False
    for stage, path in stages:
        cells = load(path)
        area = std_area(cells)
        if previous is None:
            first_area = area
            growing = stage == base
            lines.append(f"{stage}: {sum(map(counted, cells.values()))} standard cells, {area:.0f} um2")
            origin = {name: stage for name in cells}
            synthesized = set(cells)
            previous, previous_stage = cells, stage
            continue
        rows = defaultdict(Counter)
        for name, entry in cells.items():
            if name not in previous:
                origin[name] = stage
                row = rows[kind_of(name, entry[0], entry[1], synthesized)]
                row["added"] += 1
                row["added_um2"] += entry[2] if counted(entry) else 0.0
                row["other_um2"] += 0.0 if counted(entry) else entry[2]
            elif previous[name][0] != entry[0]:
                swap = previous[name][0].replace("sg13g2_d", "sg13g2_sd", 1) == entry[0]
                row = rows["scan swap" if swap else "resizing"]
                row["resized"] += 1
                row["resize_um2"] += entry[2] - previous[name][2]
        for name, entry in previous.items():
            if name not in cells:
                row = rows[kind_of(name, entry[0], entry[1], synthesized)]
                row["removed"] += 1
                row["removed_um2"] += entry[2] if counted(entry) else 0.0
        if "other" in rows:
            lines.append(f"FAIL  {stage}: {rows['other']['added']} added cells of no known kind")
            failed = True
        net_stage = 0.0
        for kind in sorted(rows, key=lambda label: -abs(rows[label]["added_um2"] - rows[label]["removed_um2"]
                                                         + rows[label]["resize_um2"])):
            row = rows[kind]
            net = row["added_um2"] - row["removed_um2"] + row["resize_um2"]
            net_stage += net
            if growing:
                by_kind[kind].update({"cells": row["added"] - row["removed"], "resized": row["resized"],
                                      "net_um2": net})
            lines.append(form.format(stage, kind, row["added"], f"{row['added_um2']:.0f}", row["removed"],
                                     f"{row['removed_um2']:.0f}", row["resized"], f"{row['resize_um2']:.0f}",
                                     f"{net:.0f}"))
            if row["other_um2"]:
                lines.append(f"{'':26} {'':26} ({row['other_um2']:.0f} um2 outside the standard-cell area)")
        # The rows of a stage must add up to its change of area
        if abs(area - std_area(previous) - net_stage) > 0.5:
            lines.append(f"FAIL  {stage}: rows add up to {net_stage:.0f} um2, the area changed by "
                         f"{area - std_area(previous):.0f}")
            failed = True
        lines.append(f"{stage}: {sum(map(counted, cells.values()))} standard cells, {area:.0f} um2, "
                     f"{area - std_area(previous):+.0f} um2")
        previous, previous_stage = cells, stage
        if stage == base:
            growing, first_area = True, area

    lines.append("")
    lines.append(f"growth from {base} to {previous_stage}: {first_area:.0f} to {area:.0f} um2, "
                 f"{area - first_area:+.0f} um2 ({100 * (area - first_area) / first_area:+.1f}%)")
    lines.append("{:<40} {:>9} {:>8} {:>11} {:>8}".format("kind", "cells", "resized", "net_um2", "share"))
    summed = 0.0
    for kind, row in sorted(by_kind.items(), key=lambda item: -abs(item[1]["net_um2"])):
        lines.append("{:<40} {:>9} {:>8} {:>11.0f} {:>7.1f}%".format(
            kind, row["cells"], row["resized"], row["net_um2"], 100 * row["net_um2"] / (area - first_area)))
        summed += row["net_um2"]
    if abs(summed - (area - first_area)) > 0.5:
        lines.append(f"FAIL  the kinds add up to {summed:.0f} um2, the growth is {area - first_area:.0f}")
        failed = True

    # Cells of the last stage by the stage that added them
    lines.append("")
    lines.append(f"cells of {previous_stage} by the stage that added them")
    table = defaultdict(Counter)
    for name, entry in previous.items():
        key = (origin[name], kind_of(name, entry[0], entry[1], synthesized))
        if key[1] == "macros":
            continue
        table[key]["cells"] += 1
        table[key]["um2"] += entry[2]
    order = {stage: position for position, (stage, _) in enumerate(stages)}
    for (stage, kind), row in sorted(table.items(), key=lambda item: (order[item[0][0]], -item[1]["um2"])):
        lines.append("{:<26} {:<26} {:>9} {:>12.0f}".format(stage, kind, row["cells"], row["um2"]))

    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
