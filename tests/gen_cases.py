#!/usr/bin/env python3
"""Write the testbench vectors in tests/cases/ from the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bicm_model as model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
HEADER = "// tests/gen_cases.py generated this file"

POOL_IDS = {"main": 0, "burst": 1, "review": 2, "sweep": 3}

ERROR_ILLEGAL = 1
ERROR_LENGTH = 2
ERROR_DIRECTORY = 4

FLAG_CHECK_ENGINE = 1
FLAG_WAIT_IDLE = 2

# Bench constants that the vectors must agree with
BEATS_MAX = 1 << 17
CELLS_MAX = 1 << 19
LIST_MAX = 1 << 12
FRAMES_MAX = 1024

# Shared tables: placement in global table words. The bases fall on every
# residue modulo 5, and the 16-point table takes the last word of SRAMs 2 to 4.
ORDER_BASE = {0: 146, 1: 192}
POINTS_BASE = {0: 205, 2: 208, 3: 224, 4: 273, 5: 281, 1: 5117}
SPARE_WORDS = (1000, 1001, 1002, 1003, 1004, 4000, 4444, 5115, 5116)


def mode_of(len16k, rate, cons):
    return model.params(len16k, rate, cons)["mode"]


def tuser(channel, rate, cons, len16k):
    return (int(len16k) << 13) | (cons << 10) | (rate << 6) | channel


class Tables:
    def __init__(self, rng):
        self.order = {
            0: model.random_order(model.params(0, 0, 0), rng),
            1: model.random_order(model.params(1, 0, 0), rng),
        }
        self.points = {}
        for cons in range(6):
            self.points[cons] = model.random_points(model.params(0, 0, cons), rng)

        self.words = {}
        for len16k, base in ORDER_BASE.items():
            for i, value in enumerate(model.order_words(self.order[len16k])):
                self.words[base + i] = value
        for cons, base in POINTS_BASE.items():
            for i, value in enumerate(model.points_words(self.points[cons])):
                assert base + i not in self.words
                self.words[base + i] = value
        assert max(self.words) < model.TABLE_WORDS
        assert not set(SPARE_WORDS) & set(self.words)

    def directory(self, mode):
        len16k, _, cons = model.mode_fields(mode)
        return (1 << 31) | (POINTS_BASE[cons] << 13) | ORDER_BASE[len16k]

    def writes(self, modes, lengths=(0, 1), constellations=range(6)):
        """Ring writes that load the tables of the given modes, directory last."""
        out = []
        for len16k in lengths:
            base = ORDER_BASE[len16k]
            count = len(model.order_words(self.order[len16k]))
            out.extend((base + i, self.words[base + i]) for i in range(count))
        for cons in constellations:
            base = POINTS_BASE[cons]
            count = len(model.points_words(self.points[cons]))
            out.extend((base + i, self.words[base + i]) for i in range(count))
        image = dict(self.words)
        for mode in sorted(modes):
            image[mode] = self.directory(mode)
            out.append((mode, self.directory(mode)))
        loaded = set(addr for addr, _ in out)
        for mode in modes:
            entry = image[mode]
            assert entry & 0x1FFF in loaded and (entry >> 13) & 0x1FFF in loaded
            order, points = model.read_tables(image, mode)
            len16k, _, cons = model.mode_fields(mode)
            assert order == self.order[len16k] and points == self.points[cons]
        return out


class Pool:
    """Codewords and their expected cells, shared by the runs that name the pool."""

    def __init__(self, name, tables, rng):
        self.name = name
        self.tables = tables
        self.rng = rng
        self.beats = []
        self.cells = []
        self.entries = []

    def add(self, len16k, rate, cons, order=None, points=None, bits=None):
        p = model.params(len16k, rate, cons)
        if bits is None:
            bits = model.random_codeword(p, self.rng)
        if order is None:
            order = self.tables.order[int(len16k)]
        if points is None:
            points = self.tables.points[cons]
        cells = model.bicm(bits, len16k, rate, cons, order, points)
        assert len(cells) == p["ncells"]

        beat_base = len(self.beats)
        for b in range(p["nbeats"]):
            self.beats.append(model.bits_to_int(bits[64 * b:64 * b + 64]))
        # Bits above the codeword end in the last beat carry no meaning.
        pad = 64 - p["last_beat_bits"]
        self.beats[-1] |= self.rng.getrandbits(pad) << p["last_beat_bits"]

        cell_base = len(self.cells)
        self.cells.extend(model.cell_word(i, q) for i, q in cells)
        entry = {"len16k": int(len16k), "rate": rate, "cons": cons, "p": p,
                 "beat_base": beat_base, "cell_base": cell_base}
        self.entries.append(entry)
        return entry

    def write(self):
        assert len(self.beats) <= BEATS_MAX, (self.name, len(self.beats))
        assert len(self.cells) <= CELLS_MAX, (self.name, len(self.cells))
        write_hex(self.name + "_beats.hex", ["%016x" % b for b in self.beats])
        write_hex(self.name + "_cells.hex", ["%06x" % c for c in self.cells])


class List:
    """One run's table writes and codeword sequence."""

    def __init__(self, name, pool):
        self.name = name
        self.pool = pool
        self.table_writes = []
        self.frames = []
        self.next_count = {}
        self.split = 0

    def restart_counts(self):
        self.next_count = {}

    def mark_split(self):
        self.split = len(self.frames)

    # enable: ENGINE_ENABLE written before the codeword, 0 to keep the last
    def frame(self, entry, channel, gap=0, flags=0, enable=0):
        p = entry["p"]
        count = self.next_count.get(channel, 0)
        self.next_count[channel] = (count + 1) % 16
        self.frames.append({
            "tuser": tuser(channel, entry["rate"], entry["cons"], entry["len16k"]),
            "beats": p["nbeats"], "beat_base": entry["beat_base"],
            "cell_base": entry["cell_base"], "ncells": p["ncells"],
            "error": 0, "count": count, "gap": gap, "flags": flags, "enable": enable,
        })

    def bad_frame(self, user, beats, beat_base, error, gap=0, flags=0, enable=0):
        self.frames.append({
            "tuser": user, "beats": beats, "beat_base": beat_base, "cell_base": 0,
            "ncells": 0, "error": error, "count": 0, "gap": gap, "flags": flags,
            "enable": enable,
        })

    def length_error(self, entry, channel, beats, enable=0):
        user = tuser(channel, entry["rate"], entry["cons"], entry["len16k"])
        self.bad_frame(user, beats, entry["beat_base"], ERROR_LENGTH, enable=enable)

    def write(self):
        header = (self.split << 48) | (POOL_IDS[self.pool.name] << 32) | \
            (len(self.frames) << 16) | len(self.table_writes)
        lines = ["%032x" % header]
        for addr, data in self.table_writes:
            lines.append("%032x" % ((addr << 32) | data))
        assert len(self.frames) <= FRAMES_MAX
        for f in self.frames:
            assert f["beat_base"] + f["beats"] <= len(self.pool.beats)
            assert f["cell_base"] + f["ncells"] <= len(self.pool.cells)
            assert f["beats"] < 2048 and f["gap"] < 65536
            word = (f["enable"] << 124) | (f["flags"] << 120) | (f["gap"] << 104) | \
                (f["count"] << 100) | \
                (f["error"] << 96) | (f["ncells"] << 80) | (f["cell_base"] << 56) | \
                (f["beat_base"] << 32) | (f["beats"] << 16) | f["tuser"]
            lines.append("%032x" % word)
        assert len(lines) <= LIST_MAX
        write_hex(self.name + ".hex", lines)


def write_hex(name, lines):
    with open(os.path.join(CASES, name), "w") as out:
        out.write(HEADER + "\n")
        out.write("\n".join(lines))
        out.write("\n")


def own_table_writes(mode_tables):
    """Ring writes of a run whose modes have tables of their own, directory last."""
    image = model.table_image(mode_tables)
    out = [(addr, image[addr]) for addr in sorted(image) if addr >= model.DIRECTORY_WORDS]
    out.extend((mode, image[mode]) for mode in sorted(mode_tables))
    for mode, tables in mode_tables.items():
        assert model.read_tables(image, mode) == (list(tables[0]), list(tables[1]))
    assert not set(SPARE_WORDS) & set(image)
    return out


def order_shifts(size, count, rng):
    """Shifts s for which the orders (order[e] + s) mod size give every entry
    both values of each bit that a group number below size can have."""
    width = (size - 1).bit_length()
    while True:
        shifts = [0] + rng.sample(range(1, size), count - 1)
        if all(len({((v + s) % size) >> b & 1 for s in shifts}) == 2
               for v in range(size) for b in range(width)):
            return shifts


def shifted(order, shift):
    return [(entry + shift) % len(order) for entry in order]


def complement(points):
    return [((2047 - (entry >> 12)) << 12) | (2047 - (entry & 0xFFF)) for entry in points]


def modes_of(lst):
    modes = set()
    for f in lst.frames:
        if f["error"] == 0:
            user = f["tuser"]
            modes.add(mode_of((user >> 13) & 1, (user >> 6) & 15, (user >> 10) & 7))
    return modes


# Sweep run: every parity row length at 64,800 bits (Q = 108 to 24, with 72
# ending its packed remainder on a word boundary), then the tail at 2 to 8
# bits a cell at 16,200 bits.
SWEEP_MIX = [
    (0, 4, 3), (0, 6, 5), (0, 7, 4), (0, 8, 5), (0, 9, 3), (0, 10, 4), (0, 11, 5),
    (1, 4, 0), (1, 6, 1), (1, 9, 2), (1, 5, 3), (1, 10, 3), (1, 11, 3),
]

# Tails of 10 and 12 bits a cell, which only 16,200-bit frames have
WIDE_TAIL_MIX = [(1, 0, 4), (1, 4, 5), (1, 8, 4), (1, 11, 5)]

# Workload mix, both block interleaver types and every constellation

WORKLOAD_MIX = [
    (0, 1, 0),    # 64800 4/15 QPSK, Type A
    (0, 9, 1),    # 64800 11/15 16 points
    (0, 3, 2),    # 64800 5/15 64 points, Type A
    (0, 6, 3),    # 64800 8/15 256 points, Type B block interleaver
    (0, 7, 5),    # 64800 9/15 4096 points
    (0, 2, 3),    # 64800 4/15 256 points, Type A with tail
    (0, 10, 4),   # 64800 12/15 1024 points
    (1, 5, 0),    # 16200 7/15 QPSK
    (0, 11, 5),   # 64800 13/15 4096 points
    (1, 8, 1),    # 16200 10/15 16 points
    (0, 4, 4),    # 64800 6/15 1024 points
    (1, 2, 2),    # 16200 4/15 64 points, Type A
    (0, 0, 5),    # 64800 2/15 4096 points
    (1, 6, 3),    # 16200 8/15 256 points, Type B block interleaver
    (0, 8, 2),    # 64800 10/15 64 points
    (1, 0, 1),    # 16200 2/15 16 points
    (0, 5, 5),    # 64800 7/15 4096 points
    (1, 9, 3),    # 16200 11/15 256 points
    (1, 11, 2),   # 16200 13/15 64 points
    (0, 9, 4),    # 64800 11/15 1024 points
    (1, 3, 3),    # 16200 5/15 256 points, Type A
    (1, 7, 3),    # 16200 9/15 256 points
    (0, 3, 5),    # 64800 5/15 4096 points
    (1, 10, 3),   # 16200 12/15 256 points
]

REVIEW_MIX = [
    (0, 0, 5),    # 2/15, Type A
    (0, 5, 4),    # 7/15, Type A
    (0, 4, 5),    # 6/15, Type B
    (0, 6, 3),    # 8/15 at 256 points, Type B block interleaver
    (0, 8, 4),    # Q = 60
    (0, 11, 5),   # Q = 24
    (1, 4, 1),    # Q = 27, 16 points, Type B block interleaver with tail
    (1, 10, 3),   # Q = 9
    (1, 11, 2),   # Q = 6
    (1, 11, 0),   # Q = 6 at QPSK
    (1, 0, 3),    # Type A with tail
    (0, 7, 3),    # Q = 72, one whole word and a remainder a row
    (1, 7, 1),    # 16 points from the far end of the striping
]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", type=int, choices=model.REVISIONS, default=model.REVISION,
                        help="block revision whose runs get vectors (default %(default)s)")
    args = parser.parse_args(argv)

    rng = random.Random(20261223)
    tables = Tables(rng)
    main_pool = Pool("main", tables, rng)
    burst_pool = Pool("burst", tables, rng)
    review_pool = Pool("review", tables, rng)
    lists = []

    # workload and the back-pressure run share one sequence
    workload = List("workload", main_pool)
    channels = [rng.randrange(48) for _ in range(12)]
    for i, mode in enumerate(WORKLOAD_MIX):
        workload.frame(main_pool.add(*mode), channels[i % len(channels)])
    lists.append(workload)
    work_entries = list(main_pool.entries)

    # small codewords for the error, ring and reset runs
    small = [main_pool.add(1, 6, 3) for _ in range(14)]
    small += [main_pool.add(1, 4, 1) for _ in range(6)]
    medium = [main_pool.add(0, 3, 1) for _ in range(3)]

    # errors
    errors = List("errors", main_pool)
    base = small[0]["beat_base"]
    errors.bad_frame(tuser(7, 6, 3, 1), 254, base, ERROR_DIRECTORY)
    errors.mark_split()
    errors.frame(small[1], 3)
    errors.bad_frame(tuser(48, 6, 3, 1), 254, base, ERROR_ILLEGAL)
    errors.frame(small[2], 3)
    errors.bad_frame(tuser(3, 12, 3, 1), 40, base, ERROR_ILLEGAL)
    errors.frame(small[3], 3)
    errors.bad_frame(tuser(3, 6, 6, 1), 1, base, ERROR_ILLEGAL)
    errors.frame(small[4], 9)
    errors.bad_frame(tuser(63, 15, 7, 1), 3, base, ERROR_ILLEGAL)
    errors.frame(small[5], 3)
    errors.bad_frame(tuser(3, 6, 3, 1), 100, base, ERROR_LENGTH)
    errors.frame(small[6], 3)
    errors.bad_frame(tuser(3, 6, 3, 1), 253, base, ERROR_LENGTH)
    errors.frame(small[7], 9)
    errors.bad_frame(tuser(9, 6, 3, 1), 294, base, ERROR_LENGTH)
    errors.frame(small[8], 9)
    errors.bad_frame(tuser(9, 6, 3, 1), 255, base, ERROR_LENGTH)
    errors.frame(small[9], 3)
    errors.bad_frame(tuser(3, 3, 1, 0), 1012, work_entries[0]["beat_base"], ERROR_LENGTH)
    errors.bad_frame(tuser(3, 3, 1, 0), 1014, work_entries[0]["beat_base"], ERROR_LENGTH)
    errors.frame(small[10], 3)
    # 64800 2/15 QPSK is left out of the directory
    errors.bad_frame(tuser(3, 0, 0, 0), 1013, work_entries[0]["beat_base"], ERROR_DIRECTORY)
    errors.frame(small[11], 3)
    errors.bad_frame(tuser(9, 1, 2, 1), 254, base, ERROR_DIRECTORY)
    errors.frame(small[12], 9)
    # short, long and one-beat codewords on each engine in turn, on a channel
    # that has no good codeword here, each followed by a good one
    for engine in range(4):
        enable = 1 << engine
        errors.length_error(small[1], 12, 100, enable=enable)
        errors.frame(small[2 + engine], 13)
        errors.length_error(small[3], 12, 300)
        errors.frame(small[6 + engine], 13)
        errors.length_error(small[4], 12, 1)
        errors.frame(small[10], 13)
    errors.frame(medium[0], 3, enable=0xF)
    errors.frame(small[13], 3)
    lists.append(errors)

    # ring: dispatcher choice under an engine mask, then with every engine
    ring = List("ring", main_pool)
    ring.frame(medium[0], 20, flags=FLAG_CHECK_ENGINE | FLAG_WAIT_IDLE)
    ring.frame(small[0], 21, gap=3000, flags=FLAG_CHECK_ENGINE)
    ring.frame(small[1], 22, gap=3000, flags=FLAG_CHECK_ENGINE)
    ring.frame(small[2], 23, gap=3000, flags=FLAG_CHECK_ENGINE)
    ring.frame(small[3], 20)
    ring.frame(small[4], 21)
    ring.mark_split()
    ring.frame(medium[1], 30, flags=FLAG_CHECK_ENGINE | FLAG_WAIT_IDLE)
    ring.frame(small[5], 31, gap=3000, flags=FLAG_CHECK_ENGINE)
    ring.frame(small[6], 32, gap=3000, flags=FLAG_CHECK_ENGINE)
    ring.frame(small[7], 30)
    ring.frame(small[8], 33)
    # held while every engine is disabled
    ring.frame(small[9], 34)
    lists.append(ring)

    # core reset in mid-traffic
    core_reset = List("core_reset", main_pool)
    for i, entry in enumerate(work_entries[12:20]):
        core_reset.frame(entry, (5 * i) % 48)
    core_reset.mark_split()
    core_reset.restart_counts()
    core_reset.bad_frame(tuser(5, 6, 3, 1), 254, small[0]["beat_base"], ERROR_DIRECTORY)
    for i, entry in enumerate(small[1:9]):
        core_reset.frame(entry, (5 * i) % 48)
    lists.append(core_reset)

    # ring reset in mid-traffic
    ring_reset = List("ring_reset", main_pool)
    for i, entry in enumerate(work_entries[8:20]):
        ring_reset.frame(entry, (7 * i) % 48)
    lists.append(ring_reset)

    # resets at minimum length from a random start
    min_reset = List("min_reset", main_pool)
    for i, entry in enumerate(small[14:20]):
        if i != 2:
            min_reset.restart_counts()
        min_reset.frame(entry, 11)
    lists.append(min_reset)

    # one channel's burst over engines of unequal load
    burst = List("burst", burst_pool)
    burst.frame(burst_pool.add(0, 1, 0), 5, flags=FLAG_CHECK_ENGINE | FLAG_WAIT_IDLE)
    for i in range(20):
        burst.frame(burst_pool.add(1, 6 + i % 6, 3), 5)
        if i % 5 == 4:
            burst.frame(burst_pool.add(1, 4, 1), 6)
    lists.append(burst)

    # review cases
    review = List("review", review_pool)
    for i, mode in enumerate(REVIEW_MIX):
        review.frame(review_pool.add(*mode), 40 + i % 4)
    lists.append(review)

    # New runs draw from a generator of their own, so that the older vectors
    # stay as they were.
    rng_new = random.Random(20261224)
    sweep_pool = Pool("sweep", tables, rng_new)

    # In the counts and sweep runs each mode has its own group order, the
    # shared one shifted, and the points or their complement. Over the modes
    # that an engine takes, each order bank bit and each point bank bit below
    # the top of its half then holds both values in some frame.
    def own_tables(modes):
        shifts = {0: order_shifts(180, 7, rng_new), 1: order_shifts(45, 12, rng_new)}
        used = {0: 0, 1: 0}
        flips = {}
        out = {}
        for len16k, rate, cons in modes:
            order = shifted(tables.order[len16k], shifts[len16k][used[len16k]])
            used[len16k] += 1
            points = tables.points[cons]
            if flips.get(cons, False):
                points = complement(points)
            flips[cons] = not flips.get(cons, False)
            out[mode_of(len16k, rate, cons)] = (order, points)
        return out

    # counts: 17 good codewords on each channel, 16,200 bits at 256 points
    # and every rate, and a dropped codeword now and then
    count_tables = own_tables([(1, rate, 3) for rate in range(12)])
    count_entries = [sweep_pool.add(1, rate, 3, *count_tables[mode_of(1, rate, 3)])
                     for rate in range(12)]
    counts = List("counts", sweep_pool)
    drops = 0
    for round_index in range(17):
        channels = list(range(48))
        rng_new.shuffle(channels)
        for channel in channels:
            entry = count_entries[(channel + 5 * round_index) % len(count_entries)]
            if rng_new.randrange(24) == 0:
                beats = (100, 300, 1)[drops % 3]
                counts.length_error(entry, channel, beats)
                drops += 1
            counts.frame(entry, channel)
    counts.table_writes = own_table_writes(count_tables)
    new_lists = [counts]

    # sweep: the mix on each engine in turn, frame by frame
    sweep_tables = own_tables(SWEEP_MIX)
    sweep = List("sweep", sweep_pool)
    for i, mode in enumerate(SWEEP_MIX):
        entry = sweep_pool.add(*mode, *sweep_tables[mode_of(*mode)])
        for engine in range(4):
            sweep.frame(entry, (i * 4 + engine) % 48, enable=1 << engine)
    sweep.table_writes = own_table_writes(sweep_tables)
    new_lists.append(sweep)

    wide_tail = List("wide_tail", sweep_pool)
    for i, mode in enumerate(WIDE_TAIL_MIX):
        wide_tail.frame(sweep_pool.add(*mode), 44 + i)
    wide_tail.table_writes = tables.writes(modes_of(wide_tail))
    new_lists.append(wide_tail)

    # Block interleaver: identity orders and codewords of zeros with one bit
    # set, in tail group Y_44 of mode 72 (bit 15841) and in information group
    # Y_1 of mode 45 (bit 360). The bench also checks the cells these give.
    block_tables = {
        mode_of(1, 0, 0): (list(range(45)), [(0x2D4 << 12) | 0x2D4]),
        mode_of(0, 7, 3): (list(range(180)), [((0x100 + k) << 12) | (0x200 + k) for k in range(64)]),
    }
    block = List("block_interleaver", sweep_pool)
    for channel, (mode, one) in enumerate(((mode_of(1, 0, 0), 15841), (mode_of(0, 7, 3), 360))):
        len16k, rate, cons = model.mode_fields(mode)
        bits = [0] * model.params(len16k, rate, cons)["N"]
        bits[one] = 1
        block.frame(sweep_pool.add(len16k, rate, cons, *block_tables[mode], bits=bits), 45 + channel)
    block.table_writes = own_table_writes(block_tables)
    new_lists.append(block)

    # table writes
    all_modes = set()
    for lst in lists:
        all_modes |= modes_of(lst)
    common = tables.writes(all_modes)
    for lst in lists:
        lst.table_writes = list(common)
    assert mode_of(0, 0, 0) not in all_modes and mode_of(1, 1, 2) not in all_modes
    min_reset.table_writes = tables.writes(modes_of(min_reset), lengths=(1,), constellations=(1,))
    ring.table_writes = common + [(word, rng.getrandbits(32)) for word in SPARE_WORDS]
    for lst in new_lists:
        assert mode_of(0, 0, 0) not in modes_of(lst) and mode_of(1, 1, 2) not in modes_of(lst)
    lists += new_lists

    # Revision 3's engine wait run takes codewords of the pools as they are,
    # so the vectors of the other runs do not change.
    if args.revision >= 3:
        engine_wait = List("engine_wait", main_pool)
        engine_wait.frame(small[0], 40)
        engine_wait.length_error(small[0], 40, 1)
        engine_wait.bad_frame(tuser(40, 5, 3, 1), 254, small[0]["beat_base"], ERROR_DIRECTORY)
        for entry in small[1:3]:
            engine_wait.frame(entry, 40)
        engine_wait.restart_counts()
        for entry in small[3:7]:
            engine_wait.frame(entry, 40)
        engine_wait.table_writes = tables.writes(modes_of(engine_wait), lengths=(1,), constellations=(3,))
        assert mode_of(1, 5, 3) not in modes_of(engine_wait)
        lists.append(engine_wait)

    os.makedirs(CASES, exist_ok=True)
    for pool in (main_pool, burst_pool, review_pool, sweep_pool):
        pool.write()
    for lst in lists:
        lst.write()

    total = 0
    for name in sorted(os.listdir(CASES)):
        total += os.path.getsize(os.path.join(CASES, name))
    print("tests/cases: %d bytes" % total)


if __name__ == "__main__":
    main()
