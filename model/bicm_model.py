"""Bit-exact reference model of the BICM engine."""

import random

FRAME_WORDS = 1024
TABLE_WORDS = 5120
DIRECTORY_WORDS = 144
RING_NODE = 1

# Revision of the block whose registers and boot load are modelled: 4, the
# block as the sources build it. Revisions 1 to 3 are the released ones before
# it. Functions that take a revision use REVISION when given none.
REVISION = 4
REVISIONS = (1, 2, 3, 4)
POINT_ENTRIES = (1, 4, 16, 64, 8, 16)

WORD_MASK = (1 << 64) - 1


def ceil_div(a, b):
    return -(-a // b)


# Frame parameters

def params(len16k, rate, cons):
    len16k = int(len16k)
    n = 16200 if len16k else 64800
    ngroup = n // 360
    k = n * (rate + 2) // 15
    eta = 2 * (cons + 1)
    nbeats = ceil_div(n, 64)

    if len16k:
        type_b = rate >= 4
        q = 3 * (13 - rate)
    else:
        type_b = rate == 4 or rate >= 6
        q = 12 * (13 - rate)

    qa = 1 if q >= 64 else 0
    qb = q - 64 * qa
    g1 = ngroup // eta
    rtail = ngroup - eta * g1

    return {
        "N": n,
        "ngroup": ngroup,
        "K": k,
        "ginfo": k // 360,
        "eta": eta,
        "ncells": n // eta,
        "nbeats": nbeats,
        "last_beat_bits": n - 64 * (nbeats - 1),
        "type_b": type_b,
        "q": q,
        "p0": ceil_div(k, 64),
        "qa": qa,
        "qb": qb,
        "wband": 16 * qa + ceil_div(qb, 4),
        "whalf": 8 * qa + ceil_div(qb, 8),
        "g1": g1,
        "rtail": rtail,
        "bil_b": block_type_b(len16k, rate, cons),
        "nr2": 360 * rtail // eta,
        "mode": len16k * 72 + rate * 6 + cons,
        # The standard defines 1024 and 4096 points at 64,800 bits only.
        "legal": not (len16k and cons >= 4),
    }


# Block interleaver type by mode, as ATSC A/322, Physical Layer Protocol,
# tabulates it in its block interleaver section: one letter a constellation
# (QPSK to 4096 points) for each code rate. The standard has no 1024 or 4096
# points at 16,200 bits, and those modes keep the older rule, Type B for a
# Type B code. Type B for every code there underruns the read side (mode 89).
BLOCK_TYPES = {
    0: ("AAAAAA", "AAAAAA", "AAAAAA", "ABABBA", "AAABAA", "AABBBB",
        "ABABAA", "ABBABA", "AABBBA", "AAABBA", "AAAAAA", "AABBAA"),
    1: ("AAAAAA", "AAAAAA", "AAAAAA", "AAAAAA", "BBBBBB", "BBBABB",
        "AAAABB", "BBBABB", "AAAABB", "ABABBB", "AAAABB", "ABAABB"),
}


def block_type_b(len16k, rate, cons):
    return BLOCK_TYPES[int(len16k)][rate][cons] == "B"


def all_modes():
    for len16k in (0, 1):
        for rate in range(12):
            for cons in range(6):
                yield len16k, rate, cons


def mode_fields(mode):
    return mode // 72, (mode % 72) // 6, mode % 6


def point_entries(p):
    return POINT_ENTRIES[p["eta"] // 2 - 1]


# Interleavers

def parity_interleave(bits, p):
    if not p["type_b"]:
        return list(bits)
    k = p["K"]
    q = p["q"]
    parity = bits[k:]
    u = list(bits[:k])
    for t in range(q):
        u.extend(parity[t::q])
    return u


def group_interleave(u, p, order):
    y = []
    for j in range(p["ngroup"]):
        start = 360 * order[j]
        y.extend(u[start:start + 360])
    return y


def column_groups(p, c):
    """Indices into Y of the groups that column c reads in part 1."""
    eta = p["eta"]
    g1 = p["g1"]
    if p["bil_b"]:
        return [c + eta * i for i in range(g1)]
    return [c * g1 + i for i in range(g1)]


def tail_groups(p):
    return list(range(p["eta"] * p["g1"], p["ngroup"]))


def column_tail(tail, p, c):
    """Tail bits of column c: in order for Type B, column-wise for Type A."""
    if p["bil_b"]:
        return tail[c::p["eta"]]
    return tail[c * p["nr2"]:(c + 1) * p["nr2"]]


def cell_bits(bits, p, order):
    y = group_interleave(parity_interleave(bits, p), p, order)
    eta = p["eta"]
    tail = y[360 * eta * p["g1"]:]
    columns = []
    for c in range(eta):
        column = []
        for g in column_groups(p, c):
            column.extend(y[360 * g:360 * g + 360])
        column.extend(column_tail(tail, p, c))
        columns.append(column)
    return columns


# Mapper

def to_signed12(value):
    value &= 0xFFF
    return value - 4096 if value & 0x800 else value


def negate12(value):
    return to_signed12(-value)


def cell_word(i_value, q_value):
    return ((i_value & 0xFFF) << 12) | (q_value & 0xFFF)


def level(points, index):
    entry = points[index >> 1]
    return (entry >> 12) & 0xFFF if index % 2 == 0 else entry & 0xFFF


def map_cell(y, p, points):
    """Cell (I, Q) of the bits y_0 .. y_(eta-1): y_0 negates Q, y_1 negates I."""
    eta = p["eta"]
    if eta <= 8:
        index = 0
        for bit in y[2:]:
            index = (index << 1) | bit
        entry = points[index]
        a = to_signed12(entry >> 12)
        b = to_signed12(entry)
        i_value = negate12(a) if y[1] else a
        q_value = negate12(b) if y[0] else b
        return i_value, q_value

    # I from y_1, y_3, ... and Q from y_0, y_2, ..., the sign first
    axes = []
    for axis in (y[1::2], y[0::2]):
        index = 0
        for bit in axis[1:]:
            index = (index << 1) | bit
        magnitude = to_signed12(level(points, index))
        axes.append(negate12(magnitude) if axis[0] else magnitude)
    return axes[0], axes[1]


def map_columns(columns, p, points):
    """Map every cell of the frame; columns as returned by cell_bits."""
    eta = p["eta"]
    if eta <= 8:
        lookup = []
        for entry in points[:point_entries(p)]:
            a = to_signed12(entry >> 12)
            b = to_signed12(entry)
            lookup.append(((a, b), (a, negate12(b)),
                           (negate12(a), b), (negate12(a), negate12(b))))
        index = [0] * p["ncells"]
        for column in columns[2:]:
            index = [(x << 1) | bit for x, bit in zip(index, column)]
        signs = [(si << 1) | sq for si, sq in zip(columns[1], columns[0])]
        return [lookup[x][s] for x, s in zip(index, signs)]

    levels = [to_signed12(level(points, i)) for i in range(1 << (eta // 2 - 1))]
    signed = [(v, negate12(v)) for v in levels]
    axes = []
    for first in (1, 0):
        axis_columns = columns[first::2]
        index = [0] * p["ncells"]
        for column in axis_columns[1:]:
            index = [(x << 1) | bit for x, bit in zip(index, column)]
        axes.append([signed[x][s] for x, s in zip(index, axis_columns[0])])
    return list(zip(axes[0], axes[1]))


def bicm(bits, len16k, rate, cons, order, points):
    p = params(len16k, rate, cons)
    return map_columns(cell_bits(bits, p, order), p, points)


# Frame buffer layout

def band_base(p, k):
    return p["p0"] + k * p["wband"]


def half_base(p):
    return p["p0"] + 22 * p["wband"]


def layout_words(p):
    if not p["type_b"]:
        return p["nbeats"]
    return p["p0"] + 22 * p["wband"] + p["whalf"]


def bits_to_int(bits):
    if not bits:
        return 0
    return int("".join("1" if b else "0" for b in reversed(bits)), 2)


def int_to_bits(value, count):
    text = format(value & ((1 << count) - 1), "0%db" % count)
    return [1 if ch == "1" else 0 for ch in reversed(text)]


class Image:
    def __init__(self):
        self.words = [0] * FRAME_WORDS
        self.masks = [0] * FRAME_WORDS

    def put(self, word, offset, value, length):
        field = ((1 << length) - 1) << offset
        if word >= FRAME_WORDS:
            raise ValueError("frame layout passes word %d" % word)
        if self.masks[word] & field:
            raise ValueError("layout overlap at word %d" % word)
        self.words[word] |= (value << offset) & field
        self.masks[word] |= field

    def put_region(self, word, value, length):
        """Store length bits of value from bit 0 of word upwards."""
        while length > 0:
            part = min(64, length)
            self.put(word, 0, value & WORD_MASK, part)
            value >>= 64
            length -= part
            word += 1

    def result(self):
        return self.words, self.masks


def put_arrival(image, bits, count):
    value = bits_to_int(bits[:count])
    image.put_region(0, value, count)


def buffer_image(bits, p):
    image = Image()
    if not p["type_b"]:
        put_arrival(image, bits, p["N"])
        return image.result()

    k = p["K"]
    q = p["q"]
    put_arrival(image, bits, k)
    u = parity_interleave(bits, p)
    half = half_base(p)
    for t in range(q):
        group = bits_to_int(u[k + 360 * t:k + 360 * t + 360])
        for band in range(22):
            chunk = (group >> (16 * band)) & 0xFFFF
            image.put(band_base(p, band) + t // 4, 16 * (t % 4), chunk, 16)
        image.put(half + t // 8, 8 * (t % 8), group >> 352, 8)
    return image.result()


def pass1_image(bits, p):
    image = Image()
    if not p["type_b"]:
        put_arrival(image, bits, p["N"])
        return image.result()

    k = p["K"]
    q = p["q"]
    qa = p["qa"]
    qb = p["qb"]
    put_arrival(image, bits, k)
    blocks = [(band_base(p, band), 16 * band, 16) for band in range(22)]
    blocks.append((half_base(p), 352, 8))
    for base, first_row, rows in blocks:
        region = 0
        for r in range(rows):
            start = k + q * (first_row + r)
            row = bits_to_int(bits[start:start + q])
            if qa:
                image.put(base + r, 0, row & WORD_MASK, 64)
            region |= (row >> (64 * qa)) << (qb * r)
        image.put_region(base + rows * qa, region, qb * rows)
    return image.result()


def pass2_blocks(p):
    """Pass 2 blocks as (first word, words, rows, first column, whole-row words)."""
    qa = p["qa"]
    remainder = ceil_div(p["qb"], 4)
    blocks = []
    for band in range(22):
        base = band_base(p, band)
        if qa:
            blocks.append((base, 16, 16, 0, 16))
        if remainder:
            blocks.append((base + 16 * qa, remainder, 16, 64 * qa, 0))
    blocks.append((half_base(p), p["whalf"], 8, 0, 8 * qa))
    return blocks


def transpose_block(words, p, rows, first_column, whole_words):
    """Rows of a pass 1 block in, tile words of the same block out."""
    q = p["q"]
    qb = p["qb"]
    lanes = 64 // rows
    whole = words[:whole_words]
    packed = 0
    for i, word in enumerate(words[whole_words:]):
        packed |= word << (64 * i)
    shift = 64 if whole_words else 0
    field = (1 << qb) - 1

    row_values = []
    for r in range(rows):
        value = whole[r] if whole_words else 0
        if len(words) > whole_words:
            value |= ((packed >> (qb * r)) & field) << shift
        row_values.append(value)

    tiles = []
    for i in range(len(words)):
        tile = 0
        for lane in range(lanes):
            t = first_column + lanes * i + lane
            if t >= q:
                continue
            column = t - first_column
            for r in range(rows):
                tile |= ((row_values[r] >> column) & 1) << (rows * lane + r)
        tiles.append(tile)
    return tiles


def pass2_apply(words, p):
    """Run pass 2 on a pass 1 image, block by block, as the write side does."""
    out = list(words)
    if not p["type_b"]:
        return out
    for first, count, rows, first_column, whole_words in pass2_blocks(p):
        block = out[first:first + count]
        out[first:first + count] = transpose_block(block, p, rows, first_column, whole_words)
    return out


# Read chunks

def group_chunks(p, j, first_bit=0, end_bit=360):
    """Chunks of stored group j that hold bits first_bit to end_bit - 1.

    A piece that starts in the upper half of a 16-bit chunk is read as that
    half alone, 8 bits long."""
    chunks = []
    start = 0
    for word, offset, length in whole_group_chunks(p, j):
        if start < end_bit and start + length > first_bit:
            if first_bit >= start + 8:
                chunks.append((word, offset + 8, 8))
            else:
                chunks.append((word, offset, length))
        start += length
    return chunks


def whole_group_chunks(p, j):
    if not p["type_b"] or j < p["ginfo"]:
        first = 360 * j
        chunk = first // 16
        chunks = []
        if first % 16:
            chunks.append((chunk // 4, 16 * (chunk % 4) + 8, 8))
            chunk += 1
        for i in range(22):
            c = chunk + i
            chunks.append((c // 4, 16 * (c % 4), 16))
        if not first % 16:
            c = chunk + 22
            chunks.append((c // 4, 16 * (c % 4), 8))
        return chunks

    t = j - p["ginfo"]
    chunks = [(band_base(p, band) + t // 4, 16 * (t % 4), 16) for band in range(22)]
    chunks.append((half_base(p) + t // 8, 8 * (t % 8), 8))
    return chunks


def column_chunks(p, order, c):
    chunks = []
    for g in column_groups(p, c):
        chunks.extend(group_chunks(p, order[g]))
    return chunks


def tail_chunks(p, order):
    """Chunks of the in-order tail of Type B, which columns 0 and 1 share."""
    if not p["bil_b"]:
        return []
    chunks = []
    for g in tail_groups(p):
        chunks.extend(group_chunks(p, order[g]))
    return chunks


def tail_segments(p, c):
    """Type A tail of column c as (tail group, first bit, end bit), at most two."""
    segments = []
    first = c * p["nr2"]
    end = first + p["nr2"]
    while first < end:
        group = first // 360
        stop = min(end, 360 * group + 360)
        segments.append((group, first - 360 * group, stop - 360 * group))
        first = stop
    return segments


def column_tail_chunks(p, order, c):
    """Chunks of the Type A tail of column c, and the bits of the first
    chunk that lie before it."""
    if p["bil_b"] or not p["rtail"]:
        return [], 0
    base = p["eta"] * p["g1"]
    chunks = []
    for group, first, end in tail_segments(p, c):
        chunks.extend(group_chunks(p, order[base + group], first, end))
    return chunks, (c * p["nr2"]) % 8


def gather(words, masks, chunks):
    parts = []
    for word, offset, length in chunks:
        field = (1 << length) - 1
        if (masks[word] >> offset) & field != field:
            raise ValueError("chunk at word %d bit %d reads undefined bits" % (word, offset))
        value = (words[word] >> offset) & field
        parts.append(format(value, "0%db" % length)[::-1])
    return "".join(parts)


def bit_text(bits):
    return "".join("1" if b else "0" for b in bits)


def check_chunks(bits, p, order, words=None, masks=None):
    """Chunks gathered from the buffer image must give the cell bits."""
    if words is None:
        words, masks = buffer_image(bits, p)
    columns = cell_bits(bits, p, order)
    part1 = 360 * p["g1"]
    for c in range(p["eta"]):
        got = gather(words, masks, column_chunks(p, order, c))
        if got != bit_text(columns[c][:part1]):
            raise AssertionError("column %d differs from the cell bits" % c)
        chunks, skip = column_tail_chunks(p, order, c)
        got = gather(words, masks, chunks)[skip:skip + p["nr2"]]
        if not p["bil_b"] and got != bit_text(columns[c][part1:]):
            raise AssertionError("column %d tail differs from the cell bits" % c)
    if not p["bil_b"]:
        return columns
    stream = gather(words, masks, tail_chunks(p, order))
    expect = []
    for m in range(p["ncells"] - part1):
        for c in range(p["eta"]):
            expect.append(columns[c][part1 + m])
    if stream != bit_text(expect):
        raise AssertionError("tail stream differs from the cell bits")
    return columns


# Table memory

def order_words(order):
    words = [0] * ceil_div(len(order), 4)
    for e, entry in enumerate(order):
        words[e // 4] |= (entry & 0xFF) << (8 * (e % 4))
    return words


def points_words(points):
    n = len(points)
    packed = 0
    for e, entry in enumerate(points):
        packed |= (entry & 0xFFFFFF) << (24 * e)
    return [(packed >> (32 * i)) & 0xFFFFFFFF for i in range(ceil_div(3 * n, 4))]


def table_image(tables):
    """Pack tables {mode: (order, points)} into global table words."""
    image = {}
    bases = {}
    next_word = [DIRECTORY_WORDS]

    def place(words):
        key = tuple(words)
        if key not in bases:
            base = next_word[0]
            if base + len(words) > TABLE_WORDS:
                raise ValueError("tables need more than %d words" % TABLE_WORDS)
            for i, value in enumerate(words):
                image[base + i] = value
            bases[key] = base
            next_word[0] = base + len(words)
        return bases[key]

    for mode in range(DIRECTORY_WORDS):
        image[mode] = 0
    for mode in sorted(tables):
        order, points = tables[mode]
        p = params(*mode_fields(mode))
        if len(order) != p["ngroup"] or len(points) != point_entries(p):
            raise ValueError("mode %d tables have the wrong length" % mode)
        order_base = place(order_words(order))
        points_base = place(points_words(points))
        image[mode] = (1 << 31) | (points_base << 13) | order_base
    return image


def table_words_used(image):
    return max(image) + 1


def read_tables(image, mode):
    """Decode one mode's tables from a table image, as the frame-start copy does."""
    entry = image.get(mode, 0)
    if not entry >> 31:
        return None
    p = params(*mode_fields(mode))
    order_base = entry & 0x1FFF
    points_base = (entry >> 13) & 0x1FFF
    order = []
    for e in range(p["ngroup"]):
        order.append((image[order_base + e // 4] >> (8 * (e % 4))) & 0xFF)
    n = point_entries(p)
    packed = 0
    for i in range(ceil_div(3 * n, 4)):
        packed |= image[points_base + i] << (32 * i)
    points = [(packed >> (24 * e)) & 0xFFFFFF for e in range(n)]
    return order, points


def table_ram_contents(image):
    """Split global words over the five table SRAMs (word g at SRAM g%5, address g/5)."""
    rams = [dict() for _ in range(5)]
    for g, value in image.items():
        rams[g % 5][g // 5] = value
    return rams


def standard_tables(rng):
    """Random tables for the standard's 120 modes, shared as the standard allows.

    Constellation points depend on code rate and constellation only, so the
    16,200-bit modes share the 64,800-bit point tables. Every group order is
    distinct."""
    points_by_rate = {}
    tables = {}
    for len16k, rate, cons in all_modes():
        p = params(len16k, rate, cons)
        if not p["legal"]:
            continue
        key = (rate, cons)
        if key not in points_by_rate:
            points_by_rate[key] = random_points(p, rng)
        tables[p["mode"]] = (random_order(p, rng), points_by_rate[key])
    orders = set(tuple(order) for order, _ in tables.values())
    assert len(orders) == len(tables), "random orders collided"
    return tables


def standard_fit_words(seed=1):
    used = table_words_used(table_image(standard_tables(random.Random(seed))))
    assert used == 3240 + 576 + 984 + 144, used
    assert used <= TABLE_WORDS, used
    return used


# Register ring

def ring_packet(node, cmd, addr, data):
    return [((node & 0xF) << 4) | (cmd & 0xF), (addr >> 8) & 0xFF, addr & 0xFF,
            (data >> 24) & 0xFF, (data >> 16) & 0xFF, (data >> 8) & 0xFF, data & 0xFF]


def ring_write_packet(addr, data):
    return ring_packet(RING_NODE, 1, addr, data)


def ring_read_packet(addr):
    return ring_packet(RING_NODE, 2, addr, 0)


def ring_fields(packet):
    data = (packet[3] << 24) | (packet[4] << 16) | (packet[5] << 8) | packet[6]
    return packet[0] >> 4, packet[0] & 0xF, (packet[1] << 8) | packet[2], data


# Registers and the boot load

ENGINE_ENABLE = 0x8000
ERROR_STATUS = 0x8001
ERROR_COUNT = 0x8002
ID = 0x8003
ALL_ENGINES = 0xF

# ERROR_STATUS: bits 2:0 record the checks at the input, and from revision 3
# bit 3 records the engine wait.
STATUS_CHECKS = 0x7
STATUS_WAIT = 0x8

# A write and its response take seven ring cycles each, one transaction at a time.
RING_CYCLES_PER_WRITE = 14

# name, bits written or read, reset value (ID: the value read) by revision
REGISTERS = {
    ENGINE_ENABLE: ("ENGINE_ENABLE", 0xF, {1: 0xF, 2: 0x0, 3: 0x0, 4: 0x0}),
    ERROR_STATUS: ("ERROR_STATUS", {1: 0x7, 2: 0x7, 3: 0xF, 4: 0xF}, {1: 0, 2: 0, 3: 0, 4: 0}),
    ERROR_COUNT: ("ERROR_COUNT", 0xFFFF, {1: 0, 2: 0, 3: 0, 4: 0}),
    ID: ("ID", 0xFFFFFFFF, {1: 0x42490001, 2: 0x42490002, 3: 0x42490003, 4: 0x42490004}),
}


def revision_of(revision):
    revision = REVISION if revision is None else revision
    if revision not in REVISIONS:
        raise ValueError("revision %r is not one of %s" % (revision, REVISIONS))
    return revision


def register_bits(addr, revision=None):
    """Bits of a register that can be written or read in a revision."""
    bits = REGISTERS[addr][1]
    return bits[revision_of(revision)] if isinstance(bits, dict) else bits


def status_next(status, revision=None, error=0, wait=False, clear=0):
    """ERROR_STATUS after one core cycle: the bits of an input error, the
    engine wait of revision 3 (a first beat at the dispatcher while
    ENGINE_ENABLE is 0) and a write of clear, whose ones clear their bits.
    A bit that is set and cleared in the same cycle stays set. Earlier
    revisions have no wait bit."""
    revision = revision_of(revision)
    set_bits = error & STATUS_CHECKS
    if wait and revision >= 3:
        set_bits |= STATUS_WAIT
    return ((status & ~clear) | set_bits) & register_bits(ERROR_STATUS, revision)


def register_resets(revision=None):
    """{address: value} of the registers after a core reset, alone or with
    the ring reset. A ring reset alone changes none of them."""
    revision = revision_of(revision)
    return {addr: resets[revision] for addr, (_, _, resets) in REGISTERS.items()}


def boot_writes(image, revision=None, tables=True, enables=ALL_ENGINES):
    """Ring writes (address, data) that load a table image after a core reset:
    the table words, then every directory word, then ENGINE_ENABLE, which
    resets to 0. Revision 1 resets it to 0xF and leaves that write out. With
    tables=False only the directory and the enables are written, as after a
    core reset alone."""
    revision = revision_of(revision)
    writes = []
    if tables:
        writes.extend((addr, image[addr]) for addr in sorted(image) if addr >= DIRECTORY_WORDS)
    writes.extend((mode, image.get(mode, 0)) for mode in range(DIRECTORY_WORDS))
    if revision >= 2:
        writes.append((ENGINE_ENABLE, enables))
    return writes


def boot_packets(image, revision=None, tables=True, enables=ALL_ENGINES):
    return [ring_write_packet(addr, data)
            for addr, data in boot_writes(image, revision, tables, enables)]


def apply_writes(writes, revision=None, image=None, waiting=False):
    """The table words and registers after ring writes that follow a core
    reset. The table words start from image (the SRAMs are not reset) with
    every directory entry invalid, and the registers from their reset values.
    The only codeword modelled is one that waits at the dispatcher from the
    start (waiting), which in revision 3 sets the wait bit of ERROR_STATUS
    while ENGINE_ENABLE is 0, so the input's error bits and ERROR_COUNT stay 0.
    ID and the addresses that are not decoded ignore writes."""
    revision = revision_of(revision)
    words = dict(image or {})
    for mode in range(DIRECTORY_WORDS):
        words[mode] = words.get(mode, 0) & 0x7FFFFFFF
    registers = register_resets(revision)
    for addr, data in writes:
        wait = waiting and registers[ENGINE_ENABLE] == 0
        clear = data if addr == ERROR_STATUS else 0
        registers[ERROR_STATUS] = status_next(registers[ERROR_STATUS], revision, wait=wait, clear=clear)
        if addr < TABLE_WORDS:
            words[addr] = data & 0xFFFFFFFF
        elif addr == ENGINE_ENABLE:
            registers[addr] = data & register_bits(addr, revision)
    return words, registers


# Random stimulus

def random_order(p, rng):
    order = list(range(p["ngroup"]))
    rng.shuffle(order)
    return order


def random_points(p, rng):
    return [(rng.randrange(2048) << 12) | rng.randrange(2048) for _ in range(point_entries(p))]


def random_codeword(p, rng):
    return int_to_bits(rng.getrandbits(p["N"]), p["N"])
