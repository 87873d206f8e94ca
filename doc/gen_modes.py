#!/usr/bin/env python3
"""Write doc/modes.rst, the per-mode table, from the reference model."""

import os
import sys

DOC = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(DOC, "..", "model"))

from bicm_model import all_modes, params  # noqa: E402

FRAME_WORDS = 1024
TABLE_WORDS = 5120
DIRECTORY_WORDS = 144
POINTS = ("QPSK", "16", "64", "256", "1024", "4096")
POINT_ENTRIES = (1, 4, 16, 64, 8, 16)

COLUMNS = ("mode", "rate", "points", "code", "Q", "block", "columns",
           "groups per column", "tail groups", "cells", "buffer words",
           "words over beats", "standard")


def ceil_div(a, b):
    return -(-a // b)


def buffer_words(p):
    if p["type_b"]:
        return p["p0"] + 22 * p["wband"] + p["whalf"]
    return p["nbeats"]


def order_words(p):
    return ceil_div(p["ngroup"], 4)


def points_words(cons):
    return ceil_div(3 * POINT_ENTRIES[cons], 4)


def mode_row(p, rate, cons):
    words = buffer_words(p)
    return (
        str(p["mode"]),
        "%d/15" % (rate + 2),
        POINTS[cons],
        "B" if p["type_b"] else "A",
        str(p["q"]) if p["type_b"] else "",
        "B" if p["bil_b"] else "A",
        str(p["eta"]),
        str(p["g1"]),
        str(p["rtail"]),
        str(p["ncells"]),
        str(words),
        str(max(0, words - p["nbeats"])),
        "yes" if p["legal"] else "no",
    )


def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def storage():
    """Words of the table memory for the standard's modes."""
    orders = 0
    for len16k, rate, cons in all_modes():
        p = params(len16k, rate, cons)
        if p["legal"]:
            orders += order_words(p)
    # One point table for each (rate, constellation), shared by both lengths
    points = 12 * sum(points_words(cons) for cons in range(6))
    return orders, points


def build():
    rows = {0: [], 1: []}
    worst = 0
    for len16k, rate, cons in all_modes():
        p = params(len16k, rate, cons)
        rows[len16k].append(mode_row(p, rate, cons))
        worst = max(worst, buffer_words(p))
    if worst > FRAME_WORDS:
        raise SystemExit("a mode needs %d frame buffer words" % worst)

    orders, points = storage()
    total = orders + points + DIRECTORY_WORDS
    if total > TABLE_WORDS:
        raise SystemExit("the standard's tables need %d words" % total)

    out = [
        ".. doc/gen_modes.py generated this file from model/bicm_model.py.",
        "   Run python3 doc/gen_modes.py to refresh it. Do not edit by hand.",
        "",
        "Modes",
        "=====",
        "",
        "Every (frame length, code rate, constellation) that the sideband can name",
        "is listed here with the figures that the fixed logic derives from it. The",
        "rules behind each column are given in the specification. The mode number",
        "is the directory index, 72 times len16k plus 6 times the rate index plus",
        "the constellation index.",
        "",
        "The columns are the LDPC code type, the parity row length Q (Type B codes",
        "only), the block interleaver type, the number of block interleaver",
        "columns (bits per cell), the groups in each column of part 1, the groups",
        "of the tail, the cells of the frame, the frame buffer words used, and how",
        "many more words pass 1 writes than the codeword has beats. The last",
        "column says whether the standard defines the mode.",
        "",
        "The worst frame buffer use is %d of %d words." % (worst, FRAME_WORDS),
        "",
    ]
    for len16k, title in ((0, "64,800-bit frames"), (1, "16,200-bit frames")):
        out += [title, "-" * len(title), ""]
        out += simple_table(COLUMNS, rows[len16k])
        out.append("")

    point_rows = [(POINTS[cons], str(POINT_ENTRIES[cons]), str(points_words(cons)))
                  for cons in range(6)]
    out += [
        "Table memory",
        "------------",
        "",
        "A group order takes %d words at 64,800 bits and %d words at 16,200 bits."
        % (ceil_div(180, 4), ceil_div(45, 4)),
        "Point tables take these words:",
        "",
    ]
    out += simple_table(("points", "entries", "words"), point_rows)
    out += [
        "",
        "The standard's 120 modes need %d words of group orders, %d words of"
        % (orders, points),
        "point tables (one for each code rate and constellation, shared by both",
        "frame lengths) and the %d directory words, %d of the %d words."
        % (DIRECTORY_WORDS, total, TABLE_WORDS),
        "",
    ]
    return "\n".join(out)


def main(argv):
    path = argv[1] if len(argv) > 1 else os.path.join(DOC, "modes.rst")
    with open(path, "w") as handle:
        handle.write(build())
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
