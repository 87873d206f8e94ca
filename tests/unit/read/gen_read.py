#!/usr/bin/env python3
"""Write the read-side unit bench vectors from the reference model."""

import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bicm_model as model  # noqa: E402

# (name, len16k, rate index, constellation index)
MODES = [
    ("64800_2-15_qpsk", 0, 0, 0),
    ("64800_8-15_qpsk", 0, 6, 0),
    ("64800_3-15_16", 0, 1, 1),
    ("64800_9-15_16", 0, 7, 1),
    ("64800_10-15_64", 0, 8, 2),
    ("64800_4-15_256", 0, 2, 3),
    ("64800_8-15_256", 0, 6, 3),
    ("64800_6-15_256", 0, 4, 3),
    ("64800_7-15_1024", 0, 5, 4),
    ("64800_11-15_1024", 0, 9, 4),
    ("64800_5-15_4096", 0, 3, 5),
    ("64800_12-15_4096", 0, 10, 5),
    ("64800_13-15_4096", 0, 11, 5),
    ("16200_6-15_16", 1, 4, 1),
    ("16200_2-15_256", 1, 0, 3),
    ("16200_13-15_qpsk", 1, 11, 0),
    ("16200_9-15_64", 1, 7, 2),
    ("16200_11-15_256", 1, 9, 3),
    ("64800_5-15_4096", 0, 3, 5),
]

PRESSURE = [
    ("64800_8-15_256", 0, 6, 3),
    ("16200_6-15_16", 1, 4, 1),
    ("16200_2-15_256", 1, 0, 3),
    ("64800_11-15_1024", 0, 9, 4),
    ("64800_12-15_4096", 0, 10, 5),
    ("16200_13-15_qpsk", 1, 11, 0),
    ("64800_9-15_16", 0, 7, 1),
    ("64800_4-15_256", 0, 2, 3),
]

POINTS = ("qpsk", "16", "64", "256", "1024", "4096")


def random_modes(count, seed, tail_only):
    rng = random.Random(seed)
    result = []
    while len(result) < count:
        len16k = rng.randrange(2)
        rate = rng.randrange(12)
        cons = rng.randrange(4 if len16k else 6)
        if tail_only and model.params(len16k, rate, cons)["rtail"] == 0:
            continue
        name = "%d_%d-15_%s" % (16200 if len16k else 64800, rate + 2, POINTS[cons])
        result.append((name, len16k, rate, cons))
    return result


def wide_modes(rounds):
    # 16,200 bits at 1024 and 4096 points lie outside the standard, but the
    # hardware accepts them: tails of 5 and 9 groups with 10- and 12-bit cells
    result = []
    for _ in range(rounds):
        for rate in range(12):
            for cons in (4, 5):
                result.append(("16200_%d-15_%s" % (rate + 2, POINTS[cons]), 1, rate, cons))
    return result


def every_mode():
    result = []
    for len16k, rate, cons in model.all_modes():
        if model.params(len16k, rate, cons)["legal"]:
            name = "%d_%d-15_%s" % (16200 if len16k else 64800, rate + 2, POINTS[cons])
            result.append((name, len16k, rate, cons))
    return result


def type_a_tails():
    # Every mode whose Type A block interleaver has a tail, twice
    result = []
    for len16k, rate, cons in model.all_modes():
        p = model.params(len16k, rate, cons)
        if p["rtail"] and not p["bil_b"]:
            name = "%d_%d-15_%s" % (16200 if len16k else 64800, rate + 2, POINTS[cons])
            result.extend([(name, len16k, rate, cons)] * 2)
    return result


RUNS = {
    "modes": MODES,
    "pressure": PRESSURE,
    "every": every_mode(),
    "tails": random_modes(40, 12, True),
    "wide": wide_modes(2),
    "type_a_tails": type_a_tails(),
}


def desc_offsets():
    text = open(os.path.join(ROOT, "rtl", "bicm_desc.vh")).read()
    return {name.lower(): int(value)
            for name, value in re.findall(r"localparam\s+DESC_([A-Z0-9_]+)\s*=\s*(\d+);", text)}


def descriptor(p, channel, rate, cons, len16k, offsets):
    fields = {
        "channel": channel, "rate": rate, "cons": cons, "len16k": len16k,
        "type_b": int(p["type_b"]), "bil_b": int(p["bil_b"]), "eta": p["eta"],
        "q": p["q"], "qa": p["qa"], "qb": p["qb"], "p0": p["p0"], "ginfo": p["ginfo"],
        "wband": p["wband"], "whalf": p["whalf"], "g1": p["g1"], "rtail": p["rtail"],
        "ngroup": p["ngroup"], "ncells": p["ncells"], "nbeats": p["nbeats"],
    }
    # The parity fields of a Type A code are never read, and the write side
    # leaves them truncated, so they are cut to width here too.
    value = 0
    for name, field in fields.items():
        width = offsets.get(name + "_w", 1)
        if p["type_b"] or name not in ("q", "qa", "qb", "p0", "wband", "whalf"):
            assert 0 <= field < (1 << width), name
        value |= (field & ((1 << width) - 1)) << offsets[name]
    assert value < (1 << offsets["w"])
    return value


def groups(words, rng):
    count = model.ceil_div(len(words), 5)
    padded = list(words) + [rng.getrandbits(32) for _ in range(5 * count - len(words))]
    result = []
    for g in range(count):
        value = 0
        for j in range(5):
            value |= padded[5 * g + j] << (32 * j)
        result.append(value)
    return result


def write_frame(folder, index, spec, rng, offsets):
    name, len16k, rate, cons = spec
    p = model.params(len16k, rate, cons)
    order = model.random_order(p, rng)
    points = model.random_points(p, rng)
    bits = model.random_codeword(p, rng)
    channel = rng.randrange(48)
    count = rng.randrange(16)

    words, masks = model.buffer_image(bits, p)
    image = [(w & m) | (rng.getrandbits(64) & ~m & model.WORD_MASK) for w, m in zip(words, masks)]
    cells = model.bicm(bits, len16k, rate, cons, order, points)
    order_groups = groups(model.order_words(order), rng)
    point_groups = groups(model.points_words(points), rng)
    tuser = (count << 6) | channel

    prefix = os.path.join(folder, "frame%02d" % index)
    with open(prefix + "_img.hex", "w") as out:
        for word in image:
            out.write("%016x\n" % word)
    with open(prefix + "_tbl.hex", "w") as out:
        for value in order_groups + point_groups:
            out.write("%040x\n" % value)
    with open(prefix + "_cells.hex", "w") as out:
        for i, (i_value, q_value) in enumerate(cells):
            last = 1 if i == len(cells) - 1 else 0
            out.write("%09x\n" % ((last << 34) | (tuser << 24) | model.cell_word(i_value, q_value)))
    header = [descriptor(p, channel, rate, cons, len16k, offsets), count, p["mode"], p["ncells"],
              len(order_groups), len(point_groups), model.layout_words(p)]
    with open(prefix + "_hdr.hex", "w") as out:
        for value in header:
            out.write("%032x\n" % value)
    return name


def main():
    build = sys.argv[1]
    offsets = desc_offsets()
    for run, specs in RUNS.items():
        folder = os.path.join(build, run)
        os.makedirs(folder, exist_ok=True)
        rng = random.Random(run)
        with open(os.path.join(folder, "names.txt"), "w") as out:
            for index, spec in enumerate(specs):
                out.write(write_frame(folder, index, spec, rng, offsets) + "\n")
        print("%s: %d frames in %s" % (run, len(specs), folder))


if __name__ == "__main__":
    main()
