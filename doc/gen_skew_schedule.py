#!/usr/bin/env python3
"""Write doc/skew_schedule.rst from flow/skew_schedule.tcl and the clock check files of one run."""

import argparse
import os
import sys
import textwrap

DOC = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(DOC, "..", "flow"))

from clock_data import (Arrivals, DataError, group_offsets, hold_cells, insertion, ring_balance,  # noqa: E402
                        read_schedule, scheduled_pins, spread)

CORNERS = ("slow", "fast")
STAGES = {"4_cts": "after the clock tree", "5_1_grt": "after global routing"}
INSERTION_NS = 3.0
SKEW_NS = 0.6
WINDOW_NS = 0.150
RING_BALANCE_NS = 0.3
HOLD_SHARE_PCT = 2.0


def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, 74) + [""]


def literal(names):
    return " ".join("``%s``" % name for name in names)


def schedule_section(schedule):
    reasons = []
    rows = []
    for entry in schedule:
        if entry["reason"] not in reasons:
            reasons.append(entry["reason"])
        rows.append((entry["group"], literal(entry["instances"]), entry["pin"],
                     "%+.2f" % entry["offset"]["slow"], "%+.2f" % entry["offset"]["fast"],
                     str(reasons.index(entry["reason"]) + 1)))
    out = simple_table(("group", "instances", "pin", "slow (ns)", "fast (ns)", "reason"), rows)
    out += ["", "Reasons:", ""]
    for number, reason in enumerate(reasons, 1):
        out.append("%d. %s" % (number, reason))
    return out + [""]


def measured_section(schedule, checks, run):
    files = {}
    for mode in ("func", "shift"):
        for corner in CORNERS:
            files[mode, corner] = Arrivals(os.path.join(checks, "%s_%s.txt" % (mode, corner)))
    stage = files["func", "slow"].stage
    parasitics = files["func", "slow"].header["parasitics"].replace("_", " ")

    def both(mode, figure):
        return tuple(figure(files[mode, corner]) for corner in CORNERS)

    rows = []
    missed = {corner: [] for corner in CORNERS}
    for mode, clock in (("func", "core_clk"), ("func", "ring_clk"), ("shift", "scan_clk")):
        trees = both(mode, lambda arrivals: insertion(arrivals, clock))
        for corner, tree in zip(CORNERS, trees):
            if tree["time"] > INSERTION_NS:
                missed[corner].append("%s insertion" % clock)
        rows.append(("%s insertion, latest sink" % clock,) + tuple("%.3f" % tree["time"] for tree in trees)
                    + ("%.1f" % INSERTION_NS,))
        rows.append(("%s registers, mean" % clock,) + tuple("%.3f" % tree["mean"] for tree in trees) + ("",))
        if trees[0]["macros"]:
            rows.append(("%s SRAM clock pins" % clock,)
                         + tuple("%.3f to %.3f" % (tree["macros"][0], tree["macros"][-1]) for tree in trees)
                         + ("",))
    for mode, clock in (("func", "core_clk"), ("func", "ring_clk"), ("shift", "scan_clk")):
        spreads = both(mode, lambda arrivals: spread(arrivals, clock, scheduled_pins(arrivals, schedule)))
        for corner, tree in zip(CORNERS, spreads):
            if tree["spread"] > SKEW_NS:
                missed[corner].append("%s skew" % clock)
        rows.append(("%s skew, registers at the mean" % clock,)
                     + tuple("%.3f" % tree["spread"] for tree in spreads) + ("%.1f" % SKEW_NS,))

    group_rows = []
    met = dict.fromkeys(CORNERS, 0)
    for entry in schedule:
        row = [entry["group"]]
        for corner in CORNERS:
            target = entry["offset"][corner]
            built = group_offsets(files["func", corner], entry)
            miss = max(abs(offset - target) for offset in built.values())
            met[corner] += miss <= WINDOW_NS
            if miss > WINDOW_NS:
                missed[corner].append(entry["group"])
            shift = group_offsets(files["shift", corner], entry)
            row += ["%+.2f" % target, "%+.3f" % (sum(built.values()) / len(built)), "%.0f" % (1000 * miss),
                    "%+.3f" % (sum(shift.values()) / len(shift))]
        group_rows.append(tuple(row))
    balances = []
    for corner in CORNERS:
        means, clock = ring_balance(files["func", corner], files["shift", corner])
        balance = means["ring_clk"][0] - means["core_clk"][0]
        if abs(balance) > RING_BALANCE_NS:
            missed[corner].append("ring balance")
        balances.append("%+.3f" % balance)
    rows.append(("ring tree against core tree in shift",) + tuple(balances) + ("%.1f" % RING_BALANCE_NS,))
    rows.append(("groups within %.0f ps" % (1000 * WINDOW_NS),)
                 + tuple("%d of %d" % (met[corner], len(schedule)) for corner in CORNERS) + ("all",))

    hold, area, total = hold_cells(files["func", "slow"], "hold*")
    share = 100 * area / total
    if share >= HOLD_SHARE_PCT:
        missed["slow"].append("hold buffers")

    title = "Measured %s" % STAGES.get(stage, "on " + stage)
    out = [title, "-" * len(title), ""]
    out += paragraph("These figures come from %s, on the %s database with %s parasitics. "
                     "Times are in ns. Skew and insertion in shift mode are those of scan_clk, "
                     "which drives both trees there." % (run, stage, parasitics))
    out += simple_table(("figure", "slow", "fast", "limit"), rows)
    out.append("")
    out += paragraph("The hold repair left %d hold buffers of %s um2, %.2f%% of the %s um2 of "
                     "standard cells." % (len(hold), format(round(area), ","), share,
                                          format(round(total), ",")))
    for corner in CORNERS:
        out += paragraph("Missed at %s: %s." % (corner, ", ".join(missed[corner]) or "none"))
    out += paragraph("Each group below is given with its offset, the mean of its built offsets "
                     "in functional mode, the largest miss of any of its pins in ps, and the mean "
                     "of its built offsets in shift mode, where scan_clk drives the trees and "
                     "offsets count from the scan_clk mean. The window is judged in functional "
                     "mode.")
    out += simple_table(("group", "slow", "built", "miss", "shift", "fast", "built", "miss", "shift"),
                        group_rows)
    return out + [""]


def build(schedule_path, checks, run):
    schedule = read_schedule(schedule_path)
    out = [
        ".. doc/gen_skew_schedule.py generated this file from flow/skew_schedule.tcl",
        "   and the clock check files of %s. Run" % run,
        "   python3 doc/gen_skew_schedule.py --checks DIR --run NAME, with --checks",
        "   once for each stage, to refresh it.",
        "   Do not edit by hand.",
        "",
        "Skew schedule",
        "=============",
        "",
        "core_clk reaches every register of bicm through a trunk laid from the",
        "floorplan and a balanced tree below it, and the tree is built so that",
        "every register sees the same arrival, except for the groups of the",
        "schedule below. An offset is the arrival at a",
        "group's clock pins less the mean arrival over every edge-triggered",
        "register of core_clk, at one corner. An arrival is taken midway between",
        "the early and the late arrival, so the 5% derates cancel. The SRAM clock",
        "pins are not part of the mean.",
        "",
        "The tree builder balances the registers alone. Before the tree the flow",
        "takes the SRAM clock pins off their nets (``flow/clock_tree.tcl``), and",
        "after it (``flow/post_cts.tcl``) hangs each of them back on a buffer of",
        "its own: a frame SRAM near the root of its engine gate's tree, a table",
        "SRAM on a chain along the table row from the root buffer. Any group that",
        "then comes out more than 50 ps early is trimmed with buffers on its own",
        "pins. Routing moves the SRAM branches again, so after the routed timing",
        "ECO ``flow/schedule_trim.tcl`` measures every group on the extracted",
        "wires at both corners and trims any SRAM branch that lies more than",
        "120 ps off its offset. Asked for the early groups directly, the builder delayed every",
        "register instead, which cost about 0.3 ns of insertion (runs r26 and",
        "r28). The ring tree is delayed at its root to within 0.05 ns of the core",
        "tree's mean, and each ring output port has a delay cell behind its flop",
        "for its hold in shift mode. The schedule itself is kept once, in",
        "``flow/skew_schedule.tcl``.",
        "",
        "Targets",
        "-------",
        "",
    ]
    out += simple_table(("target", "limit"), (
        ("clock insertion at every sink, offsets included", "%.1f ns" % INSERTION_NS),
        ("skew among the registers at the mean, each clock", "%.1f ns" % SKEW_NS),
        ("each scheduled pin against its corner's offset", "%.0f ps" % (1000 * WINDOW_NS)),
        ("hold buffers", "under %.0f%% of the standard-cell area" % HOLD_SHARE_PCT),
    ))
    out += [
        "",
        "Each target applies at the slow and the fast corner, and the insertion",
        "and skew targets apply to scan_clk in shift mode too.",
        "",
        "How the offsets were chosen",
        "---------------------------",
        "",
        "The SRAMs give their read data 7.27 ns after their clock at slow. With",
        "the 5% late derate that is 7.63 ns, and with 0.26 ns of setup uncertainty",
        "only 0.88 ns of the 8.772 ns period is left for the wire to the capture",
        "flop and its setup, about 0.5 ns once those are paid. Every SRAM read is",
        "therefore captured in a flop at the SRAM pins, and the SRAM clock comes",
        "1.00 ns ahead of the mean, which gives that path its margin back. We took",
        "the figure from the placed timing, where the SRAM reads were the worst",
        "paths with ideal clocks. The paths into the SRAM's address, data and mask",
        "pins pay for the offset with the same 1.00 ns of setup.",
        "",
        "The same offset covers the 1.05 ns hold of the address, data and mask",
        "pins at slow. The registers that launch into them sit at the mean, so",
        "with the SRAM clock 1.00 ns earlier the hold window closes 0.05 ns after",
        "the launching edge, and with the 0.05 ns hold uncertainty the launch",
        "path needs only 0.1 ns. Without the offset the launch paths into those",
        "pins would need about 1.1 ns, most of it in delay cells.",
        "",
        "An offset that is built from buffer delay shrinks by about half from",
        "slow to fast, so one figure can't serve both corners. The fast figure is",
        "-0.50 ns, which still exceeds the pins' 0.41 ns hold at fast with its",
        "0.05 ns uncertainty.",
        "",
        "The capture flops and the read side's bit pointer stay at the mean. The",
        "capture flops pass the read data on to a repeater flop with no slack to",
        "spare, and the bit pointer is a one-cycle loop that drives the staging",
        "select.",
        "",
        "Schedule",
        "--------",
        "",
        "Offsets are in ns. Each group is one SRAM clock pin or a set of",
        "registers, named as the layout names them.",
        "",
    ]
    out += schedule_section(schedule)
    out += [
        "Checks",
        "------",
        "",
        "``make clock-checks STAGE=4_cts`` times a saved stage at each corner,",
        "in functional and shift mode, and runs five checks on the arrivals. The",
        "results go to ``build/checks/clock_4_cts_slow.txt`` and ``_fast.txt``,",
        "and ``CLOCK_RESULTS=DIR`` reads the database from another folder. Each",
        "file has one line an item in the form ``PASS name/item: detail``, with names",
        "such as ``schedule_cts_fast`` that ``signoff/pending`` takes as keys.",
        "",
    ]
    out += simple_table(("check", "items", "fails when"), (
        ("insertion", "each clock", "any register, latch or SRAM clock pin is reached after the limit"),
        ("skew", "each clock", "the registers at the mean spread wider than the limit"),
        ("schedule", "each group", "any pin of the group misses its corner's offset by more than the window"),
        ("ring_balance", "shift", "in shift mode the ring tree's registers are on average more than "
                                  "0.3 ns from the core tree's"),
        ("hold_buffers", "area", "the cells named ``hold*`` take the limit's share or more"),
    ))
    out += [
        "",
        "A check that finds no arrival file, an unread line or an empty group",
        "fails as well. The hold buffers are found by the names that the hold",
        "repair gives them, so the check fails when no such cell exists.",
        "",
    ]
    for folder in checks:
        out += measured_section(schedule, folder, run)
    return "\n".join(out).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--checks", required=True, action="append",
                        help="folder of the arrival files of one stage, such as build/checks/clock_4_cts")
    parser.add_argument("--run", required=True, help="the run that built the database, such as 'flow at fdb39d7'")
    parser.add_argument("--schedule", default=os.path.join(DOC, "..", "flow", "skew_schedule.tcl"))
    parser.add_argument("--out", default=os.path.join(DOC, "skew_schedule.rst"))
    args = parser.parse_args()
    try:
        text = build(args.schedule, args.checks, args.run)
    except DataError as error:
        print("gen_skew_schedule.py: %s" % error, file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
