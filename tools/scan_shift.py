#!/usr/bin/env python3
"""Scan shift check: traces the chains of a stitched netlist, then shifts them in the simulator."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 32

# Cells a chain may pass: (input pin, inverts, counts as a shift stage)
PASSES = {
    "buf": ("A", False, False),
    "dlygate": ("A", False, False),
    "inv": ("A", True, False),
    "sdfrbpq": ("SCD", False, True),
    "dllrq": ("D", False, False),
}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def kind_of(cell):
    match = re.match(r"sg13g2_([a-z]+)", cell)
    return match.group(1) if match and match.group(1) in PASSES else None


def read_netlist(path):
    """Drivers of single-bit nets, assigns, and the scan flops."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    drivers = {}
    aliases = {}
    scan_flops = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        assign = re.match(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*$", statement)
        if assign:
            aliases[assign.group(1)] = assign.group(2)
            continue
        instance = re.match(r"(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            continue
        cell, name, body = instance.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^(){},]*?)\s*\)", body)}
        if cell.startswith("sg13g2_sdfrbpq"):
            scan_flops.add(name)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (cell, name, pins)
    return drivers, aliases, scan_flops


def trace(chain, drivers, aliases):
    """(length, inverted, flops, latches) of a chain, or an error text."""
    net = f"scan_out[{chain}]"
    inverted = False
    flops = []
    latches = 0
    seen = set()
    while net != f"scan_in[{chain}]":
        if net in seen:
            return f"loop at net {net}"
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net.startswith("scan_in["):
            return f"reaches {net}"
        if net not in drivers:
            return f"net {net} has no driver that the trace knows"
        cell, name, pins = drivers[net]
        kind = kind_of(cell)
        if kind is None:
            return f"passes {cell} {name}"
        pin, inverts, shifts = PASSES[kind]
        if pin not in pins or not pins[pin]:
            return f"{cell} {name} has pin {pin} open"
        inverted ^= inverts
        if shifts:
            flops.append(name)
        if kind == "dllrq":
            latches += 1
        net = pins[pin]
    return len(flops), inverted, flops, latches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if not Path(args.netlist).exists():
        print(f"FAIL chains: no stitched netlist at {args.netlist}; the layout flow writes it after global placement")
        return 1

    # Trace
    drivers, aliases, scan_flops = read_netlist(args.netlist)
    results = [trace(chain, drivers, aliases) for chain in range(CHAINS)]
    failures = 0
    lines = []
    on_chains = {}
    for chain, result in enumerate(results):
        if isinstance(result, str):
            print(f"scan: chain {chain} not traced: {result}")
            lines.append("00000")
            continue
        length, inverted, flops, latches = result
        print(f"scan: chain {chain}: {length} flops, {latches} lockup latches{', inverted' if inverted else ''}")
        lines.append(f"{(int(inverted) << 16) | length:05x}")
        for flop in flops:
            on_chains[flop] = on_chains.get(flop, 0) + 1
    chain_file = out / "chains.hex"
    chain_file.write_text("\n".join(lines) + "\n")

    off_chains = sorted(scan_flops - set(on_chains))
    twice = sorted(flop for flop, count in on_chains.items() if count > 1)
    if off_chains or twice:
        failures += 1
        print(f"FAIL flops: {len(off_chains)} of {len(scan_flops)} scan flops on no chain, {len(twice)} on two "
              f"(first: {(off_chains + twice)[:3]})")
    else:
        print(f"PASS flops: every one of the {len(scan_flops)} scan flops is on exactly one chain")

    # Simulation
    # The kit's SRAM models need FUNCTIONAL, or their timing checks stand in
    # for the behaviour.
    sram = Path(os.environ["SRAM_DIR"])
    kit = sram.parent
    options = [
        "+define+FUNCTIONAL",
        str(Path(args.netlist).resolve()),
        str(kit / "sg13g2_stdcell/verilog/sg13g2_udp.v"),
        "-v", str(kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
        "-v", str(sram / "verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"),
        "-v", str(sram / "verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"),
        "-v", str(sram / "verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        str(Path("tb/scan_shift_tb.sv").resolve()),
    ]
    (out / "files.f").write_text("\n".join(options) + "\n")
    command = ["poppy", "sim", "-f", str(out / "files.f"), "--top", "scan_shift_tb", "-nospecify",
               "--seed", str(args.seed), "--threads", "4", f"+chains={chain_file}"]
    start = time.time()
    with open(out / "sim.log", "w") as log:
        code = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    text = (out / "sim.log").read_text()
    items = re.findall(r"^(PASS|FAIL) (\S+): (.*)$", text, re.M)
    for verdict, name, detail in items:
        print(f"{verdict} {name}: {detail}")
    passed = sum(1 for verdict, name, _ in items if verdict == "PASS" and name.startswith("chain"))
    print(f"scan: simulation exit {code} in {seconds:.0f} s, {passed} of {CHAINS} chains shift")

    if code != 0 or passed != CHAINS:
        failures += 1
        if not any(verdict == "FAIL" for verdict, _, _ in items):
            print(f"FAIL chains: the simulation ended with exit {code} and {passed} chains passed (see {out / 'sim.log'})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
