#!/usr/bin/env python3
"""Write the expected codeword descriptor of every mode, one hex word a line."""

import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bicm_model as model  # noqa: E402

# Field order and widths of the descriptor, low bits first, with the model's
# names. Q and its derived fields are only meaningful for Type B codes, and the
# descriptor carries them truncated to their widths for Type A.
FIELDS = [
    ("channel", 6), ("rate", 4), ("cons", 3), ("len16k", 1), ("type_b", 1),
    ("bil_b", 1), ("eta", 4), ("q", 7), ("qa", 1), ("qb", 7), ("p0", 10),
    ("ginfo", 8), ("wband", 5), ("whalf", 4), ("g1", 8), ("rtail", 4),
    ("ngroup", 8), ("ncells", 15), ("nbeats", 10),
]


def descriptor(len16k, rate, cons):
    values = dict(model.params(len16k, rate, cons))
    values.update(channel=0, rate=rate, cons=cons, len16k=len16k)
    word = 0
    shift = 0
    for name, width in FIELDS:
        word |= (int(values[name]) & ((1 << width) - 1)) << shift
        shift += width
    assert shift == 107
    return word


def main():
    out = sys.argv[1]
    rows = {}
    for len16k, rate, cons in model.all_modes():
        rows[model.params(len16k, rate, cons)["mode"]] = descriptor(len16k, rate, cons)
    with open(out, "w") as handle:
        for mode in range(144):
            handle.write("%027x\n" % rows[mode])


if __name__ == "__main__":
    main()
