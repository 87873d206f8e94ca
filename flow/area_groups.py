#!/usr/bin/env python3
"""Counts the flops and cells of a unit's netlist by register group."""

import argparse
import re
import sys
from collections import Counter, defaultdict

# Register groups by unit, first match wins
GROUPS = {
    "eng_write": [
        ("beat registers", r"beat_(cur|prev|prev2)\["),
        ("stage A positions", r"(beat_index|last_beat|in_info|in_parity|straddle|avail|in_half|row_left|seg_left"
                              r"|band|row|band_base|band_next|pack_fill|flush_pending|second|second_append"
                              r"|second_align)\b"),
        ("stage B ops", r"(b_\w+|pack_addr)\b"),
        ("stage C funnel registers", r"c_(data|pack)\["),
        ("stage C ops", r"c_\w+\b"),
        ("combining register", r"combine\["),
        ("write queue", r"(queue_\w+|room_beat|room_second)\b"),
        ("pass 2 loader and drain", r"(read_addr|inflight|load_\w+|pop_pending|drain_\w+|array_\w+)\b"),
        ("transpose array", r"u_transpose\.(g_row\[\d+\]\.)?cells\["),
        ("SRAM port registers", r"w_(en|we|addr|wdata)\b"),
        ("descriptor and constants", r"(desc_q|count_q|cfg_\w+)\b"),
        ("codeword sequence", r"(phase|pass1_open|drop_q|w_alloc|w_commit|w_abort)\b"),
    ],
    "eng_read": [
        ("frame parameters", r"k_\w+\b"),
        ("frame control", r"(state|reading|r_take|r_release|fs_start|fs_mode|c_cons|c_tuser)\b"),
        ("group fetch", r"f_\w+\b"),
        ("order read and group start", r"f[12]_\w+\b"),
        ("next-group registers", r"g_col\[\d+\]\.nx_\w+\b"),
        ("column address generators", r"g_col\[\d+\]\.g_(valid|tail|par|odd|t2|w|e|k|thi)\b"),
        ("read address and tags", r"(r_en|r_addr|tag\d_\w+)\b"),
        ("scheduler and credits", r"(pick_\w+|tdest|g_col\[\d+\]\.(res|level))\b"),
        ("staging", r"g_col\[\d+\]\.(head|s1|s2|hv|v1|v2|l0|l1|l2|upper|g_tail_col\.spare\w*)\b"),
        ("bit pointer and tail", r"(tcur\w*|tail_phase|primed|produced_all|cells)\b"),
        ("bit select and cell output", r"c_(bits|last|valid)\b"),
    ],
}

# Cells of a group that registers of another group feed are listed apart:
# (group, feeding group, row)
FED = {
    "eng_write": [("SRAM port registers", "transpose array", "transpose readout")],
}

CLOCK_PINS = {"CLK"}
RESET_PINS = {"RESET_B", "SET_B"}
SCAN_PINS = {"SCE", "SCD", "SCE_N"}


def read_liberty(path):
    cells = {}
    cell = pin = None
    with open(path) as lib:
        for line in lib:
            line = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                cells[cell] = {"area": 0.0, "outputs": set(), "sequential": False, "gate": False}
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"area\s*:\s*([\d.]+)", line)
            if match and pin is None:
                cells[cell]["area"] = float(match.group(1))
            elif re.match(r'direction\s*:\s*"?output', line) and pin:
                cells[cell]["outputs"].add(pin)
            elif re.match(r"(ff|latch)\s*\(", line):
                cells[cell]["sequential"] = True
            elif line.startswith("clock_gating_integrated_cell"):
                cells[cell]["sequential"] = True
                cells[cell]["gate"] = True
    return cells


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path, top):
    instances = []
    ports = {}
    with open(path) as netlist:
        text = netlist.read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        raise SystemExit(f"module {top} not in {path}")
    body = text[start.start():text.index("endmodule", start.start())]
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M):
        direction, _, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", pins, re.S):
            connections[pin.group(1)] = net_name(pin.group(2))
        instances.append((master, net_name(name), connections))
    if not instances:
        raise SystemExit(f"no instance in {top}")
    return instances, ports


def register_base(name):
    return re.sub(r"\$_\w+$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--shared", type=int, default=8, help="shared combinations listed")
    parser.add_argument("--out", help="file for the table, beside the screen")
    parser.add_argument("--totals", required=True, help="unit table of the same synthesis (cells_by_unit.txt)")
    args = parser.parse_args()

    if args.top not in GROUPS:
        raise SystemExit(f"no register groups for {args.top}")
    patterns = [(group, re.compile(pattern)) for group, pattern in GROUPS[args.top]]
    library = read_liberty(args.liberty)
    instances, ports = read_netlist(args.netlist, args.top)

    # Scan twin of every plain flop
    def scan_area(master):
        twin = master.replace("sg13g2_d", "sg13g2_sd", 1)
        return library[twin]["area"] if twin in library else library[master]["area"]

    # Flops by group
    group_of = {}
    unmatched = []
    drivers = {}
    sinks = defaultdict(list)
    for index, (master, name, connections) in enumerate(instances):
        if master not in library:
            raise SystemExit(f"{master} ({name}) not in the Liberty file")
        cell = library[master]
        for pin, net in connections.items():
            if pin in cell["outputs"]:
                drivers[net] = index
            else:
                sinks[net].append((index, pin))
        if cell["sequential"] and not cell["gate"]:
            base = register_base(name)
            for group, pattern in patterns:
                if pattern.match(base):
                    group_of[index] = group
                    break
            else:
                unmatched.append(name)
    if unmatched:
        print(f"FAIL  {len(unmatched)} flops match no group, such as {unmatched[:5]}")
        return 1

    # Clock gates take the group of the flops they clock
    for index, (master, name, connections) in enumerate(instances):
        if library[master]["gate"]:
            clocked = Counter(group_of[sink] for sink, pin in sinks[connections["GCLK"]]
                              if pin in CLOCK_PINS and sink in group_of)
            if not clocked:
                print(f"FAIL  clock gate {name} clocks no flop of a group")
                return 1
            group_of[index] = clocked.most_common(1)[0][0]

    # Groups reached from each combinational cell, as bit masks
    names = [group for group, _ in GROUPS[args.top]] + ["reset tree", "output ports", "clock and scan"]
    bit = {group: 1 << position for position, group in enumerate(names)}
    reach = {}

    def sink_mask(index, pin):
        if index in group_of:
            if pin in RESET_PINS:
                return bit["reset tree"]
            if pin in CLOCK_PINS or pin in SCAN_PINS:
                return bit["clock and scan"]
            return bit[group_of[index]]
        return None

    for root in range(len(instances)):
        if root in group_of or root in reach:
            continue
        stack = [(root, False)]
        while stack:
            index, expanded = stack.pop()
            if index in reach:
                continue
            master, _, connections = instances[index]
            outputs = [net for pin, net in connections.items() if pin in library[master]["outputs"]]
            if not expanded:
                stack.append((index, True))
                for net in outputs:
                    for sink, pin in sinks[net]:
                        if sink_mask(sink, pin) is None and sink not in reach:
                            stack.append((sink, False))
                continue
            mask = 0
            for net in outputs:
                if ports.get(net) == "output":
                    mask |= bit["output ports"]
                for sink, pin in sinks[net]:
                    direct = sink_mask(sink, pin)
                    mask |= direct if direct is not None else reach.get(sink, 0)
            reach[index] = mask

    # Cells in the output cones of the feeding groups
    order = list(names)
    fed_rows = {}
    for group, feeding, row_name in FED.get(args.top, []):
        cone = set()
        stack = [index for index, name in group_of.items()
                 if name == feeding and not library[instances[index][0]]["gate"]]
        while stack:
            index = stack.pop()
            master, _, connections = instances[index]
            for pin, net in connections.items():
                if pin not in library[master]["outputs"]:
                    continue
                for sink, _ in sinks[net]:
                    if sink not in group_of and sink not in cone:
                        cone.add(sink)
                        stack.append(sink)
        fed_rows[group] = (cone, row_name)
        order.insert(order.index(group) + 1, row_name)

    # Counts by group
    rows = {group: Counter() for group in order + ["shared", "unloaded"]}
    shared = defaultdict(Counter)
    for index, (master, name, connections) in enumerate(instances):
        cell = library[master]
        if index in group_of:
            row = rows[group_of[index]]
            if cell["gate"]:
                row["gates"] += 1
                row["area"] += cell["area"]
            else:
                row["flops"] += 1
                row["area"] += scan_area(master)
            continue
        mask = reach[index]
        reached = [group for group in names if mask & bit[group]]
        kind = "buffers" if re.match(r"sg13g2_buf_", master) else "logic"
        if len(reached) == 1 and reached[0] in fed_rows and index in fed_rows[reached[0]][0]:
            row = rows[fed_rows[reached[0]][1]]
        elif len(reached) == 1:
            row = rows[reached[0]]
        elif not reached:
            row = rows["unloaded"]
        else:
            row = rows["shared"]
            combination = " + ".join(reached)
            shared[combination][kind] += 1
            shared[combination]["area"] += cell["area"]
        row[kind] += 1
        row["area"] += cell["area"]

    total = Counter()
    for row in rows.values():
        total.update(row)
    counted = total["flops"] + total["gates"] + total["logic"] + total["buffers"]

    # Totals as synthesis counted them
    with open(args.totals) as table:
        fields = next(line.split() for line in table if line.startswith("total "))
    logic, buffers, ties, flops = (int(field) for field in fields[1:5])
    expected = {"cells": logic + buffers + ties, "flops": flops, "area": float(fields[6])}

    lines = []
    form = "{:<44} {:>6} {:>6} {:>7} {:>8} {:>11} {:>7}"
    lines.append(form.format("group", "flops", "gates", "logic", "buffers", "area_um2", "share"))
    for group in order + ["shared", "unloaded"]:
        row = rows[group]
        if not any(row.values()):
            continue
        lines.append(form.format(group, row["flops"], row["gates"], row["logic"], row["buffers"],
                                 f"{row['area']:.1f}", f"{100 * row['area'] / expected['area']:.1f}%"))
    lines.append(form.format("total", total["flops"], total["gates"], total["logic"], total["buffers"],
                             f"{total['area']:.1f}", "100.0%"))
    lines.append("")
    lines.append("largest shared combinations")
    for combination, row in sorted(shared.items(), key=lambda item: -item[1]["area"])[:args.shared]:
        lines.append(f"  {row['logic']:6} logic {row['buffers']:5} buffers {row['area']:10.1f} um2  {combination}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text + "\n")

    # The groups must add up to the unit table
    if (counted, total["flops"]) != (expected["cells"], expected["flops"]) \
            or abs(total["area"] - expected["area"]) > 0.5:
        print(f"FAIL  groups hold {counted} cells, {total['flops']} flops and {total['area']:.1f} um2, "
              f"the unit table {expected['cells']}, {expected['flops']} and {expected['area']:.1f} um2")
        return 1
    print(f"PASS  {counted} cells, {total['flops']} flops and {total['area']:.1f} um2 in the groups, "
          f"as in the unit table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
