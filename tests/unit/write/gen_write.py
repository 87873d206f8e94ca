#!/usr/bin/env python3
"""Vectors for the write-side unit testbench, from the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bicm_model as model  # noqa: E402
import cycle_model  # noqa: E402

# Descriptor fields, low to high, with their widths
DESC_FIELDS = (
    ("channel", 6), ("rate", 4), ("cons", 3), ("len16k", 1), ("type_b", 1),
    ("bil_b", 1), ("eta", 4), ("q", 7), ("qa", 1), ("qb", 7), ("p0", 10),
    ("ginfo", 8), ("wband", 5), ("whalf", 4), ("g1", 8), ("rtail", 4),
    ("ngroup", 8), ("ncells", 15), ("nbeats", 10),
)

# Codewords with the stream always valid, one per (length, rate). These give
# the cycle figures. Every Type B pair is here, and three Type A ones.
TIMED = [(0, rate) for rate in (0, 4, 5, 6, 7, 8, 9, 10, 11)] + \
        [(1, rate) for rate in (0, 4, 5, 6, 7, 8, 9, 10, 11)]

# Codewords with gaps in in_valid
GAPPED = [(0, 8), (1, 4), (0, 7), (1, 11), (0, 4)]

# Every Type B pair again with gaps, so that the room rule meets random
# queue states in every mode
TYPE_B = [(0, rate) for rate in (4, 6, 7, 8, 9, 10, 11)] + [(1, rate) for rate in range(4, 12)]


def descriptor(p, channel, rate, cons, len16k):
    values = dict(p)
    values.update(channel=channel, rate=rate, cons=cons, len16k=int(len16k),
                  type_b=int(p["type_b"]), bil_b=int(p["bil_b"]))
    word = 0
    offset = 0
    for name, width in DESC_FIELDS:
        value = values[name]
        # The Q fields of a Type A code are unused and may not fit.
        if not p["type_b"]:
            value &= (1 << width) - 1
        assert 0 <= value < (1 << width), (name, value)
        word |= value << offset
        offset += width
    assert offset == 107
    return word


class Script:
    def __init__(self, rng):
        self.rng = rng
        self.beats = []
        self.descs = []
        self.commits = []
        self.aborts = 0

    def codeword(self, len16k, rate, gaps=False, drop_at=None, extra_beat=False):
        rng = self.rng
        cons = rng.randrange(4 if len16k else 6)
        p = model.params(len16k, rate, cons)
        channel = rng.randrange(48)
        count = rng.randrange(16)
        bits = model.random_codeword(p, rng)
        value = model.bits_to_int(bits)
        nbeats = p["nbeats"]
        index = len(self.descs)
        self.descs.append(descriptor(p, channel, rate, cons, len16k))

        sent = nbeats if drop_at is None else drop_at
        for b in range(sent):
            gap = 0
            if gaps and rng.random() < 0.15:
                gap = rng.choice((1, 1, 2, 3, 7, 20))
            first = b == 0
            last = (b == nbeats - 1) and drop_at is None and not extra_beat
            drop = 0
            data = (value >> (64 * b)) & model.WORD_MASK
            if drop_at is not None and b == sent - 1:
                last, drop, data = True, 1, rng.getrandbits(64)
            self.beats.append((gap, first, last, drop, count, data))
        if extra_beat:
            self.beats.append((0, False, True, 1, count, rng.getrandbits(64)))

        if drop_at is None and not extra_beat:
            words, masks = model.buffer_image(bits, p)
            # The stream may be held for the mode's words over beats and
            # its cut bands.
            pass1 = cycle_model.simulate_pass1(p)
            hold = max(model.layout_words(p) - nbeats, 0) + pass1["cuts"]
            self.commits.append((index, count, words, masks, int(gaps), hold))
        else:
            self.aborts += 1


def build(rng):
    script = Script(rng)
    for len16k, rate in TIMED:
        script.codeword(len16k, rate)
    script.codeword(0, 4, drop_at=500)
    for len16k, rate in GAPPED[:3]:
        script.codeword(len16k, rate, gaps=True)
    script.codeword(1, 10, extra_beat=True)
    script.codeword(1, 6, drop_at=1)
    for len16k, rate in GAPPED[3:]:
        script.codeword(len16k, rate, gaps=True)
    for len16k, rate in TYPE_B:
        script.codeword(len16k, rate, gaps=True)
    return script


def write(script, out, wrong):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "beats.hex"), "w") as f:
        for gap, first, last, drop, count, data in script.beats:
            flags = (int(first) << 6) | (int(last) << 5) | (drop << 4) | count
            f.write("%02x%02x%016x\n" % (gap, flags, data))
    with open(os.path.join(out, "desc.hex"), "w") as f:
        for desc in script.descs:
            f.write("%027x\n" % desc)
    with open(os.path.join(out, "commits.hex"), "w") as f:
        for index, count, _, _, gapped, hold in script.commits:
            f.write("%02x%02x%x%x\n" % (hold, index, count, gapped))
    with open(os.path.join(out, "image.hex"), "w") as f:
        for n, (_, _, words, masks, _, _) in enumerate(script.commits):
            if wrong and n == len(script.commits) // 2:
                word = next(w for w in range(len(masks)) if masks[w] >> 63)
                words = list(words)
                words[word] ^= 1 << 63
            for word, mask in zip(words, masks):
                f.write("%016x%016x\n" % (mask, word))
    with open(os.path.join(out, "counts.hex"), "w") as f:
        f.write("%x\n%x\n%x\n%x\n" % (len(script.beats), len(script.descs),
                                     len(script.commits), script.aborts))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--wrong", action="store_true",
                        help="flip one care bit of one expected image")
    args = parser.parse_args(argv)
    script = build(random.Random(args.seed))
    write(script, args.out, args.wrong)
    print("%d beats, %d codewords, %d commits, %d aborts" % (
        len(script.beats), len(script.descs), len(script.commits), script.aborts))


if __name__ == "__main__":
    main()
