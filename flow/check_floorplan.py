#!/usr/bin/env python3
"""Holds the floorplan and placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

# Targets of the floorplan
UTILIZATION = 0.62
UTILIZATION_BAND = 0.015
ASPECT = 1.3
ASPECT_BAND = 0.02
MAX_AREA_MM2 = 7.0
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
ENGINES = 4
TABLES = 5
SCAN_CHAINS = 32

FRAME = re.compile(r"^g_eng\\?\[(\d+)\\?\][./]u_eng[./]u_buffer[./]u_ram_([ab])[./]u_sram$")
TABLE = re.compile(r"^u_tables[./](?:g_ram\\?\[(\d+)\\?\][./]u_ram|u_ram(\d+))[./]u_sram$")
SOUTH_PORTS = ["core_clk", "core_rst_n", "scan_clk", "test_mode", "scan_en", "ring_clk", "ring_rst_n",
               "ring_in_valid", "ring_in_data", "ring_out_valid", "ring_out_data"]


def read_config(path):
    """Variables of a make file given as NAME = VALUE, with or without export or override."""
    values = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        found = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            values[found[1]] = found[2]
    return values


def read_lef(paths):
    """{macro: (width, height, class, output pins)} in microns."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = [0.0, 0.0, "", set()]
            elif name and words[0] == "CLASS" and not masters[name][2]:
                masters[name][2] = words[1]
            elif name and words[0] == "SIZE":
                masters[name][0:2] = float(words[1]), float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name][3].add(pin)
            elif name and words[:2] == ["END", name]:
                name = pin = None
    return {name: (width, height, kind, frozenset(outputs)) for name, (width, height, kind, outputs) in masters.items()}


def read_def(path):
    """Die, components, pins and net connections of a DEF, in microns."""
    design = {"components": {}, "pins": {}, "supply_pins": {}, "nets": {}, "wired": set()}
    text = Path(path).read_text(errors="replace")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found[1] if found else ""

    for entry in section("COMPONENTS").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", found[3])
        location = (int(place[2]) / units, int(place[3]) / units, place[4]) if place else None
        design["components"][found[1]] = (found[2], location)

    for entry in section("PINS").split(";"):
        found = re.match(r"\s*-\s+(\S+)", entry)
        if not found:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        location = (int(place[2]) / units, int(place[3]) / units) if place else None
        supply = bool(re.search(r"\+\s+USE\s+(POWER|GROUND)", entry))
        design["supply_pins" if supply else "pins"][found[1]] = (layer[1] if layer else None, location)

    for entry in section("NETS").split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        body = found[2]
        design["nets"][found[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
        design["wired"] |= set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body))
    return design


def union_area(boxes):
    """Area covered by a list of (x0, y0, x1, y1) boxes."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def bus_name(name):
    return re.sub(r"\\?\[\d+\\?\]$", "", name)


def macros_of(design, masters):
    """{name: (x0, y0, x1, y1, orient)} of the placed block instances."""
    found = {}
    for name, (master, location) in design["components"].items():
        if masters.get(master, (0, 0, ""))[2] == "BLOCK" and location:
            width, height = masters[master][:2]
            if location[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            found[name] = (location[0], location[1], location[0] + width, location[1] + height, location[2])
    return found


def check(args):
    config = read_config(args.config)
    masters = read_lef(args.lef)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    report = Report()

    # Flow settings against the targets
    utilization = float(config.get("BICM_UTILIZATION", "nan"))
    aspect = float(config.get("BICM_ASPECT", "nan"))
    report.item("settings/utilization", abs(utilization - UTILIZATION) < 1e-6, f"{utilization:g} (target {UTILIZATION:g})")
    report.item("settings/aspect", abs(aspect - ASPECT) < 1e-6, f"{aspect:g} (target {ASPECT:g})")
    report.item("settings/area", float(config.get("BICM_MAX_AREA_MM2", "inf")) <= MAX_AREA_MM2,
                f"{config.get('BICM_MAX_AREA_MM2')} mm2 (at most {MAX_AREA_MM2:g})")
    layers = (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER"))
    report.item("settings/layers", layers == (SIGNAL_LAYERS[0], TOP_SIGNAL_LAYER), f"{layers[0]} to {layers[1]}")

    # Outline
    x0, y0, x1, y1 = placed["die"]
    width, height = x1 - x0, y1 - y0
    area = width * height / 1e6
    report.item("outline/area", area <= MAX_AREA_MM2 + 1e-9, f"{width:.2f} x {height:.2f} um, {area:.3f} mm2 (at most {MAX_AREA_MM2:g})")
    report.item("outline/ratio", abs(width / height - ASPECT) <= ASPECT_BAND, f"{width / height:.3f} east-west (target {ASPECT:g} within {ASPECT_BAND:g})")
    margin_x, margin_y = (float(value) for value in config["BICM_CORE_MARGIN"].split())
    core = (x0 + margin_x, y0 + margin_y, x1 - margin_x, y1 - margin_y)
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # Macros by engine stripe and south row
    halo = float(config["BICM_MACRO_HALO"])
    side_halo = float(config["BICM_MACRO_SIDE_HALO"])
    south_row = float(config["BICM_SOUTH_ROW"])
    stripe = (core_height - south_row) / ENGINES
    macros = macros_of(placed, masters)
    frames, tables, strange = {}, {}, []
    for name, box in macros.items():
        if found := FRAME.match(name):
            frames[int(found[1]), found[2]] = box
        elif found := TABLE.match(name):
            tables[int(found[1] or found[2])] = box
        else:
            strange.append(name)
    report.item("macros/names", not strange and len(frames) == 2 * ENGINES and len(tables) == TABLES,
                f"{len(frames)} frame and {len(tables)} table SRAMs" + (f", unknown {strange}" if strange else ""))
    for (engine, side), box in sorted(frames.items()):
        low = core[1] + south_row + engine * stripe
        inside = low <= box[1] - halo and box[3] + side_halo <= low + stripe + 1e-6
        report.item(f"macros/frame/{engine}{side}", box[4] == "N" and inside,
                    f"orient {box[4]} (pins down is N), y {box[1]:.2f} to {box[3]:.2f} in stripe {low:.2f} to {low + stripe:.2f}")
    gap = float(config["BICM_SRAM_GAP"])
    for engine in range(ENGINES):
        if (engine, "a") in frames and (engine, "b") in frames:
            a, b = frames[engine, "a"], frames[engine, "b"]
            apart = b[0] - a[2]
            report.item(f"macros/gap/{engine}", a[1] == b[1] and abs(apart - gap) <= 0.1 * gap,
                        f"A and B side by side {apart:.2f} um apart (about {gap:g})")
    row = [tables[index] for index in sorted(tables)]
    for index, box in sorted(tables.items()):
        report.item(f"macros/table/{index}", box[4] == "FS" and abs(box[1] - core[1]) < 1e-6 and box[3] + halo <= core[1] + south_row,
                    f"orient {box[4]} (pins up is FS), y {box[1]:.2f} to {box[3]:.2f} in the south row below {core[1] + south_row:.2f}")
    report.item("macros/row", all(left[2] <= right[0] for left, right in zip(row, row[1:])), "table SRAMs in one row, west to east")

    # Utilization at floorplan, beside macros and halos
    def cell_area(design):
        total = 0.0
        for master, location in design["components"].values():
            size = masters.get(master)
            if size and size[2] == "CORE" and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
                total += size[0] * size[1]
        return total

    def clip(box):
        return (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))

    # deep on the pin edge: down for a frame SRAM (N), up for a table SRAM (FS)
    def keepout(box):
        below = halo if box[4] == "N" else side_halo
        above = halo if box[4] == "FS" else side_halo
        return clip((box[0] - side_halo, box[1] - below, box[2] + side_halo, box[3] + above))

    kept = [keepout(box) for box in macros.values()]
    free = core_width * core_height - union_area(kept)
    at_floorplan = cell_area(floorplan) / free
    report.item("utilization/floorplan", abs(at_floorplan - UTILIZATION) <= UTILIZATION_BAND,
                f"{100 * at_floorplan:.1f}% of {free:.0f} um2 outside macros and halos (target {100 * UTILIZATION:g} within {100 * UTILIZATION_BAND:g})")
    print(f"NOTE utilization/placed: {100 * cell_area(placed) / free:.1f}% after placement and repair")

    # The same cells over the core less the macros alone, without keep-outs
    cells = cell_area(floorplan)
    beside_macros = core_width * core_height - union_area([clip(box) for box in macros.values()])
    print(f"NOTE utilization/core: {100 * cells / beside_macros:.1f}%, {cells:.0f} um2 of standard cells (scan flops in) "
          f"over {beside_macros:.0f} um2 of core less the macros")

    # Keep-outs
    inside = []
    for name, (master, location) in placed["components"].items():
        size = masters.get(master)
        if not size or size[2] != "CORE" or not location:
            continue
        x, y = location[0], location[1]
        for box in kept:
            if x < box[2] and x + size[0] > box[0] and y < box[3] and y + size[1] > box[1]:
                inside.append(name)
                break
    report.item("keepouts", not inside, f"{len(inside)} cells inside a macro keep-out ({halo:g} um on the pin edge, {side_halo:g} um on the others)" + (f", such as {inside[:3]}" if inside else ""))

    # Pins by interface
    def side(location):
        x, y = location
        return min((abs(x - x0), "west"), (abs(x1 - x), "east"), (abs(y - y0), "south"), (abs(y1 - y), "north"))[1]

    wrong, layers_used = [], set()
    south = []
    for name, (layer, location) in placed["pins"].items():
        if not location:
            wrong.append(f"{name} unplaced")
            continue
        layers_used.add(layer)
        bus, where, y = bus_name(name), side(location), location[1]
        if bus.startswith("enc_"):
            good = where == "west" and abs(y - (y0 + height / 2)) < height / 4
        elif found := re.match(r"cell(\d)_", bus):
            low = core[1] + south_row + int(found[1]) * stripe
            good = where == "east" and low <= y <= low + stripe
        elif bus in SOUTH_PORTS:
            good = where == "south" and location[0] < x0 + width / 4
            south.append((location[0], bus))
        elif bus in ("scan_in", "scan_out"):
            good = where == "north"
        else:
            good = False
        if not good:
            wrong.append(f"{name} on the {where} edge at ({location[0]:.1f}, {y:.1f})")
    report.item("pins/sides", not wrong, f"{len(placed['pins'])} pins" + (f", misplaced {wrong[:4]}" if wrong else " on their interface's edge"))
    first = min(south)[1] if south else None
    report.item("pins/core_clk", first == "core_clk", f"westmost pin of the south edge is {first}")
    supply = sorted({layer for layer, _ in placed["supply_pins"].values()})
    report.item("pins/supply", supply == ["TopMetal1"], f"supply pins on {supply} (TopMetal1 only)")

    # Routing layers
    above = sorted((layers_used | placed["wired"]) - set(SIGNAL_LAYERS) - {None, "Metal1"})
    report.item("layers", not above, f"signal pins and wires on {sorted(layers_used)}" + (f", above {TOP_SIGNAL_LAYER}: {above}" if above else ""))

    # Scan chains
    chains, faults = trace_chains(placed, masters)
    lengths = [len(chain["flops"]) for chain in chains.values()]
    scan_flops = {name for name, (master, _) in placed["components"].items() if chain_cell(master)[1] == "flop"}
    on_chains = [flop for chain in chains.values() for flop in chain["flops"]]
    problems = [f"{port} {fault}" for port, fault in sorted(faults.items(), key=lambda item: port_index(item[0]))]
    problems += [f"{port} reaches {chain['scan_in']}" for port, chain in chains.items()
                 if port_index(port) != port_index(chain["scan_in"])]
    if len(on_chains) != len(scan_flops) or set(on_chains) != scan_flops:
        problems.append(f"{len(scan_flops - set(on_chains))} scan flops on no chain, {len(on_chains) - len(set(on_chains))} on two")
    report.item("scan/chains", len(chains) == SCAN_CHAINS and not problems,
                f"{len(chains)} chains traced (target {SCAN_CHAINS}), "
                f"{len(set(on_chains))} of {len(scan_flops)} scan flops on them" + (f", {'; '.join(problems[:3])}" if problems else ""))
    if not chains:
        return report.failed
    report.item("scan/balance", max(lengths) - min(lengths) <= 1, f"lengths {min(lengths)} to {max(lengths)} flops")

    # Order by clock branch
    # A branch is a flop's clock net before the tree. The routed hold repair
    # buffers most hops between branches, so at most 3% of the hops may
    # change branch. Chains are cut west to east at the first placement only,
    # and the timing-driven placement may shift their medians past each other.
    clock_net = {}
    for net, connections in placed["nets"].items():
        for component, pin in connections:
            if pin == "CLK":
                clock_net[component] = net
    hops = changes = 0
    off_north = []
    for port, chain in sorted(chains.items(), key=lambda item: port_index(item[0])):
        branches = [clock_net.get(flop) for flop in chain["flops"]]
        chain_changes = sum(1 for west, east in zip(branches, branches[1:]) if west != east)
        hops += len(branches) - 1
        changes += chain_changes
        xs = sorted(placed["components"][flop][1][0] for flop in chain["flops"] if placed["components"][flop][1])
        ends = [placed["pins"].get(name, (None, None))[1] for name in (chain["scan_in"], port)]
        if any(end is None or abs(end[1] - y1) > 1.0 for end in ends):
            off_north.append(port)
        span = f"x {xs[0]:.0f} to {xs[-1]:.0f} um (median {xs[len(xs) // 2]:.0f})" if xs else "no placed flops"
        print(f"NOTE scan/chain/{port_index(port)}: {len(chain['flops'])} flops, {chain['latches']} lockup latches"
              f"{', inverted' if chain['inverted'] else ''}, {chain_changes} branch changes, {span}")
    share = 100 * changes / max(hops, 1)
    report.item("scan/branches", share <= 3.0, f"{changes} of {hops} hops change clock branch, {share:.1f}% (limit 3%)")
    report.item("scan/ports", not off_north,
                f"ports off the north edge: {off_north[:4]}" if off_north else "every chain starts and ends on the north edge")
    return report.failed


# Cells a chain may pass: input pin, role, inverts
CHAIN_CELLS = {
    "sdfrbpq": ("SCD", "flop", False),
    "dllrq": ("D", "latch", False),
    "buf": ("A", "buffer", False),
    "dlygate": ("A", "buffer", False),
    "inv": ("A", "buffer", True),
}


def chain_cell(master):
    found = re.match(r"sg13g2_([a-z]+)", master)
    return CHAIN_CELLS.get(found[1] if found else "", (None, None, False))


def port_index(port):
    return int(re.search(r"(\d+)\\?\]$", port)[1])


def trace_chains(design, masters):
    """({scan_out port: chain}, {scan_out port: where its trace stopped})."""
    drivers, inputs = {}, {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                continue
            inputs.setdefault(component, {})[pin] = net
            master = design["components"].get(component, ("",))[0]
            if pin in masters.get(master, (0, 0, "", frozenset()))[3]:
                drivers[net] = component

    # Trace back from scan_out, since every net has a single driver. Forwards,
    # a flop's output also feeds its logic, and repair puts buffers and
    # inverter pairs on such nets, so the next scan input is hard to pick out.
    chains, faults = {}, {}
    for net, connections in design["nets"].items():
        end = next((pin for component, pin in connections if component == "PIN" and bus_name(pin) == "scan_out"), None)
        if end is None:
            continue
        flops, latches, inverted, seen = [], 0, False, set()
        while True:
            start = next((pin for component, pin in design["nets"].get(net, [])
                          if component == "PIN" and bus_name(pin) == "scan_in"), None)
            if start:
                chains[end] = {"scan_in": start, "flops": flops[::-1], "latches": latches, "inverted": inverted}
                break
            if net in seen:
                faults[end] = f"loops at net {net}"
                break
            seen.add(net)
            component = drivers.get(net)
            master = design["components"][component][0] if component else "no cell"
            pin, role, inverts = chain_cell(master)
            if pin is None:
                faults[end] = f"stops {len(flops)} flops back at net {net}, driven by {master} {component or ''}".rstrip()
                break
            if role == "flop":
                flops.append(component)
            elif role == "latch":
                latches += 1
            inverted ^= inverts
            net = inputs[component].get(pin)
            if net is None:
                faults[end] = f"stops {len(flops)} flops back at {component}, whose {pin} is open"
                break
    return chains, faults


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--floorplan", required=True, help="DEF written after the power grid")
    parser.add_argument("--placed", required=True, help="DEF written after detailed placement")
    parser.add_argument("--lef", action="append", default=[str(platform / "sg13g2_stdcell.lef"),
                        str(sram / "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"), str(sram / "RM_IHPSG13_1P_1024x32_c2_bm_bist.lef")])
    failed = check(parser.parse_args())
    print(f"{'FAILED' if failed else 'PASSED'}: {failed} items failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
