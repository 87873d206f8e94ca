#!/usr/bin/env python3
"""Spare cells of a DEF: the list for metal-only changes, and their check."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_g(\d+)_")


def read_lef_pins(paths):
    """Direction of every signal pin, by cell and pin name."""
    pins = {}
    sizes = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
            for pin, pin_body in re.findall(r"\n\s*PIN (\S+)(.*?)\n\s*END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[(macro, pin)] = direction.group(1) if direction else "INPUT"
    return pins, sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    cells = {}
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    nets = {}
    clock_nets = set()
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for entry in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        connections = entry.split("+")[0]
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                      if inst != "PIN"]
        if re.search(r"\+\s+USE\s+CLOCK", entry):
            clock_nets.add(name)
    return cells, nets, clock_nets


def spare_groups(cells, sizes):
    """Centre of each group, by its number."""
    boxes = defaultdict(list)
    for name, (master, x, y, orient) in cells.items():
        match = SPARE.match(name)
        if match:
            width, height = sizes[master]
            boxes[int(match.group(1))].append((x, y, x + width, y + height))
    return {group: ((min(b[0] for b in box) + max(b[2] for b in box)) / 2,
                    (min(b[1] for b in box) + max(b[3] for b in box)) / 2) for group, box in boxes.items()}


def write_list(path, cells, sizes, used):
    with open(path, "w", newline="") as out:
        out.write("# Spare cells of bicm, written by flow/spare_cells.py from the final DEF, without those that "
                  "a metal-only change has taken. x and y are the lower left corner in um.\n")
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["name", "cell", "x_um", "y_um", "orientation", "group"])
        for name in sorted(n for n in cells if SPARE.match(n) and n not in used):
            master, x, y, orient = cells[name]
            writer.writerow([name, master, f"{x:.2f}", f"{y:.2f}", orient, name.split("_")[1]])


def pin_states(cells, nets, clock_nets, pins):
    """For each spare that is not a tie: its inputs off the group's ties, its loaded outputs, and its clock."""
    pin_nets = {}
    for net, members in nets.items():
        for inst, pin in members:
            pin_nets[(inst, pin)] = net
    states = {}
    for name in sorted(n for n in cells if SPARE.match(n)):
        master = cells[name][0]
        if master.startswith("sg13g2_tie"):
            continue
        group = name.split("_")[1]
        state = {"untied": [], "tied": [], "loaded": [], "open": [], "clocked": True}
        for (cell, pin), direction in pins.items():
            if cell != master:
                continue
            net = pin_nets.get((name, pin))
            if direction == "OUTPUT":
                others = [m for m in nets.get(net, []) if m != (name, pin)] if net else []
                state["loaded" if others else "open"].append(pin)
            elif pin == "CLK":
                state["clocked"] = net in clock_nets
            else:
                drivers = [inst for inst, _ in nets.get(net, []) if inst.startswith(f"spare_{group}_tie")]
                state["tied" if drivers else "untied"].append(pin)
        states[name] = state
    return states


def used_spares(states):
    """Spares that a change has taken: an input off the ties or an output with a load."""
    return {name for name, state in states.items() if state["untied"] or state["loaded"]}


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += not passed


def check(cells, nets, clock_nets, pins, sizes, reach, share_limit, allow_used):
    report = Report()
    groups = spare_groups(cells, sizes)
    spares = {n for n in cells if SPARE.match(n)}
    report.item("groups", len(groups) > 0, f"{len(groups)} groups, {len(spares)} cells")

    # Reach of every standard cell outside the spares and fill
    logic = [(name, cell) for name, cell in cells.items()
             if name not in spares and cell[0] in sizes and cell[0].startswith("sg13g2_")
             and not re.match(r"sg13g2_(fill|decap)", cell[0])]
    centres = list(groups.values())
    farthest = (0.0, None)
    beyond = 0
    for name, (master, x, y, orient) in logic:
        width, height = sizes[master]
        cx, cy = x + width / 2, y + height / 2
        distance = min(math.hypot(cx - gx, cy - gy) for gx, gy in centres) if centres else math.inf
        if distance > farthest[0]:
            farthest = (distance, name)
        beyond += distance > reach
    report.item("reach", beyond == 0,
                f"farthest cell {farthest[0]:.0f} um from a group ({farthest[1]}), "
                f"{beyond} of {len(logic)} cells beyond {reach:g} um")

    # Area against the standard cells
    spare_area = sum(sizes[cells[n][0]][0] * sizes[cells[n][0]][1] for n in spares)
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for _, c in logic) + spare_area
    share = spare_area / cell_area if cell_area else math.inf
    report.item("area", share <= share_limit,
                f"{spare_area:.0f} um2, {100 * share:.2f}% of {cell_area:.0f} um2 of standard cells "
                f"(at most {100 * share_limit:g}%)")

    # Free spares: inputs on the group's ties, outputs open. Spares in use:
    # no input left on a tie and every output loaded.
    states = pin_states(cells, nets, clock_nets, pins)
    used = used_spares(states)
    untied = [f"{name}/{pin}" for name, state in states.items() if name not in used for pin in state["untied"]]
    loaded = [f"{name}/{pin}" for name, state in states.items() if name not in used for pin in state["loaded"]]
    half_used = [f"{name}/{pin}" for name in sorted(used) for pin in states[name]["tied"] + states[name]["open"]]
    unclocked = [name for name, state in states.items() if not state["clocked"]]
    scan = [name for name in sorted(spares) if re.match(r"sg13g2_sdf", cells[name][0])]
    report.item("tied", not untied, f"{len(untied)} inputs of free spares not on their group's tie cells {untied[:5]}")
    report.item("open", not loaded, f"{len(loaded)} outputs of free spares drive a load {loaded[:5]}")
    report.item("clocked", not unclocked, f"{len(unclocked)} spare flops off a clock net {unclocked[:5]}")
    report.item("unscanned", not scan, f"{len(scan)} spare scan flops {scan[:5]}")
    if allow_used:
        report.item("used", not half_used, f"{len(used)} spares in use, {len(states) - len(used)} free; "
                    f"{len(half_used)} pins of spares in use still tied or open {half_used[:5]}")
    else:
        report.item("used", not used, f"{len(used)} spares in use in a layout that must have none {sorted(used)[:5]}")
    return report.failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the standard cells")
    parser.add_argument("--csv", help="write the list of spares here")
    parser.add_argument("--check", action="store_true", help="check reach, area, ties, outputs and clocks")
    parser.add_argument("--reach", type=float, default=250.0, help="um from any standard cell to a group")
    parser.add_argument("--share", type=float, default=0.01, help="largest share of standard-cell area")
    parser.add_argument("--allow-used", action="store_true", help="the layout carries a metal-only change")
    args = parser.parse_args()

    pins, sizes = read_lef_pins(args.lef)
    cells, nets, clock_nets = read_def(args.def_file)
    if args.csv:
        write_list(args.csv, cells, sizes, used_spares(pin_states(cells, nets, clock_nets, pins)))
    if args.check:
        sys.exit(1 if check(cells, nets, clock_nets, pins, sizes, args.reach, args.share, args.allow_used) else 0)


if __name__ == "__main__":
    main()
