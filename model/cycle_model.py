"""Cycle model of the engine's write side, read scheduler and four-engine throughput."""

import argparse
import heapq
import random
import sys

import bicm_model as bm

CLOCK_NS = 8.772
QUEUE_DEPTH = 4
READ_LATENCY = 5
READ_LOOP = 5
COPY_CYCLES = 30
MAP_HANDOFF = 1
ENGINES = 4

# Pass 2 at Q = 108 reads 608 words at 4 words a read loop of 5 cycles (760
# cycles) and writes 608 tiles. The bound that matters is the shortest read of
# the other buffer (5400 cycles).
PASS1_BOUND = 1013
PASS2_BOUND = 1500
WRITE_BOUND = 2520
MCELLS_TARGET = 440.0


# Write side, pass 1

def pass1_completions(p):
    """Beat index at which each pass 1 word receives its last bit."""
    done = {}
    limit = p["K"] if p["type_b"] else p["N"]
    for word in range(bm.ceil_div(limit, 64)):
        done[word] = (min(64 * word + 63, limit - 1)) // 64
    if not p["type_b"]:
        return done

    k = p["K"]
    q = p["q"]
    qa = p["qa"]
    qb = p["qb"]
    blocks = [(bm.band_base(p, band), 16 * band, 16) for band in range(22)]
    blocks.append((bm.half_base(p), 352, 8))
    for base, first_row, rows in blocks:
        if qa:
            for r in range(rows):
                done[base + r] = (k + q * (first_row + r) + 63) // 64
        region_bits = qb * rows
        for i in range(bm.ceil_div(region_bits, 64)):
            last = min(64 * i + 64, region_bits) - 1
            row = first_row + last // qb
            done[base + rows * qa + i] = (k + q * row + 64 * qa + last % qb) // 64
    return done


def pass1_starts(p):
    """Beat index at which each pass 1 word receives its first bit."""
    start = {}
    limit = p["K"] if p["type_b"] else p["N"]
    for word in range(bm.ceil_div(limit, 64)):
        start[word] = word
    if not p["type_b"]:
        return start

    k = p["K"]
    q = p["q"]
    qa = p["qa"]
    qb = p["qb"]
    blocks = [(bm.band_base(p, band), 16 * band, 16) for band in range(22)]
    blocks.append((bm.half_base(p), 352, 8))
    for base, first_row, rows in blocks:
        if qa:
            for r in range(rows):
                start[base + r] = (k + q * (first_row + r)) // 64
        for i in range(bm.ceil_div(qb * rows, 64)):
            first = 64 * i
            row = first_row + first // qb
            start[base + rows * qa + i] = (k + q * row + 64 * qa + first % qb) // 64
    return start


def open_words(p):
    """Most words that are partly filled between two beats."""
    done = pass1_completions(p)
    start = pass1_starts(p)
    crossing = [0] * (p["nbeats"] + 1)
    for word, last in done.items():
        for beat in range(start[word] + 1, last + 1):
            crossing[beat] += 1
    return max(crossing)


def pass1_ops(p):
    """Input ops of pass 1 as (words written, words the room rule counts).

    A beat writes the words that it completes. Where a packed band ends inside
    a beat (Q not a multiple of 4 and below 64), the rest of the beat starts
    the next band in a second op, which takes an input cycle and writes the
    band's last word. Where such a band ends on the last bit of a beat, its
    last word is flushed by the next beat's op. The room rule counts a
    packed-band beat as its arrival-order word and its flush, each known from
    a flop, and one word for the append, whose count is decoded too late."""
    writes = [0] * p["nbeats"]
    for beat in pass1_completions(p).values():
        writes[beat] += 1
    cuts = set()
    flushes = set()
    packed = p["type_b"] and not p["qa"]
    if packed and p["q"] % 4:
        for band in range(1, 23):
            end = p["K"] + 16 * p["q"] * band
            if end % 64:
                cuts.add(end // 64)
            else:
                writes[end // 64 - 1] -= 1
                writes[end // 64] += 1
                flushes.add(end // 64)
    ops = []
    p["cuts"] = len(cuts)
    for beat in range(p["nbeats"]):
        parity = p["type_b"] and 64 * beat + 63 >= p["K"]
        info = 64 * beat < p["K"]
        if packed and parity:
            counted = int(info) + int(beat in flushes) + 1
        else:
            counted = writes[beat]
        if beat in cuts:
            ops.append((writes[beat] - 1, counted, True))
            ops.append((1, 1, False))
        else:
            ops.append((writes[beat], counted, True))
    for pushes, weight, _ in ops:
        if pushes > weight:
            raise AssertionError("an op pushes %d words and is counted as %d" % (pushes, weight))
    return ops


def after_pop(count, pushes):
    return max(count - 1, 0) + pushes


def simulate_pass1(p, queue_depth=QUEUE_DEPTH, rule="ahead"):
    """Pass 1 cycle by cycle, as the RTL pipelines it.

    An op taken in cycle t is decoded in t + 1 and its words enter the queue
    at the end of t + 2. The queue writes its head word to the SRAM in every
    cycle that it holds one. The room flop for cycle t + 1 is set in cycle t.
    rule "ahead" counts the pops of cycles t + 1 and t + 2 and asks that the
    queue hold at most depth - 1 words before the new op's pushes, and rule
    "sum" adds the words in flight without those pops (release 1.0)."""
    ops = pass1_ops(p)
    count = 0
    decode = 0
    stage_c = 0
    room_beat = True
    room_second = True
    index = 0
    cycle = 0
    last_accept = 0
    last_write = -1
    writes = 0
    peak = 0
    while index < len(ops) or decode or stage_c or count:
        taken = 0
        counted = 0
        if index < len(ops):
            pushes, weight, is_beat = ops[index]
            if (room_beat if is_beat else room_second):
                taken = pushes
                counted = weight
                index += 1
                if is_beat:
                    last_accept = cycle
        if count:
            writes += 1
            last_write = cycle
        count_next = after_pop(count, stage_c)
        if count_next > queue_depth:
            raise AssertionError("pass 1 queue overflows")
        peak = max(peak, count_next)
        if rule == "ahead":
            ahead = after_pop(after_pop(count_next, decode), counted)
            room_beat = ahead <= queue_depth - 1
            room_second = ahead <= queue_depth
        else:
            committed = max(count_next - 1, 0) + decode + counted
            room_beat = committed + 2 <= queue_depth
            room_second = committed + 1 <= queue_depth
        count = count_next
        stage_c = decode
        decode = taken
        cycle += 1

    bus = last_accept + 1
    return {"bus": bus, "stall": bus - p["nbeats"], "end": last_write + 1,
            "writes": writes, "open": open_words(p), "peak": peak, "cuts": p["cuts"]}


# Write side, pass 2

def pass2_extracts(p):
    """Extracts of each pass 2 block as (words needed, words popped).

    A whole-row block takes one 64-bit row an extract. A remainder block
    takes a row of qb bits, or a pair of rows where Q is 64 or more, from a
    bit pointer into the head of the queue."""
    blocks = []
    for _, count, rows, _, whole in bm.pass2_blocks(p):
        if whole:
            blocks.append((count, [(1, 1)] * rows))
            continue
        length = 2 * p["qb"] if p["qa"] else p["qb"]
        steps = rows // 2 if p["qa"] else rows
        pointer = 0
        extracts = []
        for step in range(steps):
            end = pointer + length
            need = 3 if end > 128 else (2 if end > 64 else 1)
            pops = end // 64
            if step == steps - 1:
                pops += 1 if end % 64 else 0
                pointer = 0
            else:
                pointer = end % 64
            extracts.append((need, pops))
        if sum(pops for _, pops in extracts) != count:
            raise AssertionError("pass 2 block pops %d of %d words" % (
                sum(pops for _, pops in extracts), count))
        blocks.append((count, extracts))
    return blocks


def simulate_pass2(p, queue_depth=QUEUE_DEPTH):
    """Pass 2 cycle by cycle, as the RTL runs it.

    Reads go out while the queue and the reads in flight hold fewer than
    queue_depth words and no tile is being written. A read issued in cycle t
    is in the queue from cycle t + READ_LOOP. An extract needs its words at
    the head of the queue and a free array, and the queue pops one word a
    cycle, so an extract that frees two words blocks the next cycle. The
    tile writes of a block start two cycles after its last extract, and the
    array takes the next block's first row in the cycle of the last write."""
    if not p["type_b"]:
        return {"cycles": 0, "accesses": 0, "blocks": 0, "peak": 0}
    blocks = pass2_extracts(p)
    total_words = sum(words for words, _ in blocks)
    arrivals = {}
    count = 0
    inflight = 0
    reads = 0
    block = 0
    step = 0
    pop_pending = False
    array_busy = False
    drain_wait = 0
    drain_left = 0
    peak = 0
    cycle = 0
    while True:
        drain_last = drain_left == 1
        array_free = not array_busy or drain_last
        if drain_last and block == len(blocks):
            break

        pops = 0
        wait = 0
        if pop_pending:
            pops = 1
            pop_pending = False
        elif block < len(blocks) and array_free:
            need, words = blocks[block][1][step]
            if count >= need:
                pops = min(words, 1)
                pop_pending = words == 2
                step += 1
                if step == len(blocks[block][1]):
                    wait = blocks[block][0]
                    block += 1
                    step = 0
        issue = reads < total_words and not drain_left and count + inflight - pops < queue_depth

        arrived = arrivals.pop(cycle, 0)
        count += arrived - pops
        inflight += int(issue) - arrived
        peak = max(peak, count)
        if count > queue_depth:
            raise AssertionError("pass 2 queue overflows")
        if issue:
            reads += 1
            arrivals[cycle + READ_LOOP - 1] = 1
        if drain_left:
            drain_left -= 1
            if not drain_left:
                array_busy = False
        if drain_wait:
            drain_left = drain_wait
        drain_wait = wait
        if wait:
            array_busy = True
        cycle += 1

    # The last tile write leaves in the next cycle, and the commit follows.
    return {"cycles": cycle + 2, "accesses": 2 * total_words, "blocks": len(blocks),
            "peak": peak}


# Read scheduler

TAIL_COLUMNS = 2


def tail_bits_used(p, order, c):
    """Bits that column c takes from each chunk of its Type A tail.

    The first chunk can start before the column's first tail bit and the last
    one run past its end. The read side never pops such a last chunk, which
    the frame start clears."""
    chunks, skip = bm.column_tail_chunks(p, order, c)
    used = [length for _, _, length in chunks]
    if used:
        used[0] -= skip
        used[-1] -= sum(used) - p["nr2"]
    return used


def simulate_read(p, order, staging=3, latency=READ_LATENCY):
    """One chunk read a cycle into the column stagings.

    A part 1 column holds at most `staging` chunks, staged or in flight. A
    Type A tail goes on down the same columns. A Type B tail chunk m goes to
    column m mod 2, and those two columns hold one chunk more. Such a tail
    read goes out in a cycle with no part 1 read, once column 0 and the tail
    chunk's own column have issued all their part 1 chunks."""
    eta = p["eta"]
    columns = [[length for _, _, length in bm.column_chunks(p, order, c)] for c in range(eta)]
    tail = [length for _, _, length in bm.tail_chunks(p, order)]
    part1_cells = 360 * p["g1"]
    if not p["bil_b"]:
        for c in range(eta):
            columns[c].extend(tail_bits_used(p, order, c))
        part1_cells = p["ncells"]
    ncells = p["ncells"]

    issued = [0] * eta
    slots = [0] * eta
    staged = [0] * eta
    flight = [0] * eta
    heads = [[] for _ in range(eta)]
    head_used = [0] * eta

    tail_issued = 0
    tail_staged = 0
    tail_heads = []
    tail_head_used = 0
    tail_target = []

    arrivals = {}
    cycle = 0
    cells = 0
    first_cell = None
    underrun = 0
    last_arrival = 0
    part1_pending = sum(len(chunks) for chunks in columns)

    while cells < ncells:
        # Chunks landing in the staging
        for kind, c, length in arrivals.pop(cycle, ()):
            last_arrival = cycle
            if kind == 0:
                staged[c] += length
                flight[c] -= length
                heads[c].append(length)
            else:
                tail_staged += length
                tail_heads.append(length)

        # Prefetch one chunk
        best = -1
        if part1_pending:
            best_bits = None
            for c in range(eta):
                if slots[c] < staging and issued[c] < len(columns[c]):
                    bits = staged[c] + flight[c]
                    if best_bits is None or bits < best_bits:
                        best = c
                        best_bits = bits
            if best >= 0:
                length = columns[best][issued[best]]
                issued[best] += 1
                slots[best] += 1
                flight[best] += length
                part1_pending -= 1
                arrivals.setdefault(cycle + latency, []).append((0, best, length))
        if best < 0 and tail_issued < len(tail):
            c = tail_issued % TAIL_COLUMNS
            if issued[0] == len(columns[0]) and issued[c] == len(columns[c]) and slots[c] < staging + 1:
                length = tail[tail_issued]
                tail_issued += 1
                slots[c] += 1
                tail_target.append(c)
                arrivals.setdefault(cycle + latency, []).append((1, c, length))

        # Cell
        if cells < part1_cells:
            ready = min(staged) >= 1
            if ready:
                for c in range(eta):
                    staged[c] -= 1
                    head_used[c] += 1
                    if head_used[c] == heads[c][0]:
                        heads[c].pop(0)
                        head_used[c] = 0
                        slots[c] -= 1
        else:
            ready = tail_staged >= eta
            if ready:
                tail_staged -= eta
                need = eta
                while need:
                    take = min(need, tail_heads[0] - tail_head_used)
                    tail_head_used += take
                    need -= take
                    if tail_head_used == tail_heads[0]:
                        tail_heads.pop(0)
                        tail_head_used = 0
                        slots[tail_target.pop(0)] -= 1

        if ready:
            cells += 1
            if first_cell is None:
                first_cell = cycle
        elif first_cell is not None:
            underrun += 1
        cycle += 1

    if part1_pending or tail_issued < len(tail) or any(staged) or tail_staged or any(slots):
        raise AssertionError("read model ended with chunks left over")
    return {"cycles": cycle, "first_cell": first_cell, "underrun": underrun,
            "release": last_arrival + 1}


def stress_order(p):
    """Group order that alternates even and odd stored groups down each column.

    Every even arrival-order group ends in a half chunk and every odd one starts
    with one, so this order puts two half chunks back to back at the group
    boundaries of every column at once."""
    stored = p["ginfo"] if p["type_b"] else p["ngroup"]
    evens = list(range(0, stored, 2))
    odds = list(range(1, stored, 2))
    sequence = []
    while evens or odds:
        if evens:
            sequence.append(evens.pop(0))
        if odds:
            sequence.append(odds.pop(0))
    sequence.extend(range(stored, p["ngroup"]))

    positions = []
    for c in range(p["eta"]):
        positions.extend(bm.column_groups(p, c))
    positions.extend(bm.tail_groups(p))
    order = [0] * p["ngroup"]
    for position, group in zip(positions, sequence):
        order[position] = group
    return order


# Four engines on one encoder stream

def simulate_engines(p, pass1, write_cycles, read, frames=96, engines=ENGINES,
                     copy_cycles=COPY_CYCLES):
    """Event model at frame level. Returns cells per cycle over the steady window."""
    period_read = read["cycles"]
    events = []
    sequence = [0]

    def post(time, kind, engine):
        sequence[0] += 1
        heapq.heappush(events, (time, sequence[0], kind, engine))

    free_buffers = [2] * engines
    writing = [False] * engines
    complete = [0] * engines
    read_busy = [False] * engines
    read_ready_at = [0] * engines
    copy_waiting = []
    copy_busy = [False]
    bus_free = [0]
    dispatched = [0]
    finishes = [[] for _ in range(engines)]

    def try_dispatch(now):
        if dispatched[0] >= frames or bus_free[0] > now:
            return
        for e in range(engines):
            if not writing[e] and free_buffers[e]:
                writing[e] = True
                free_buffers[e] -= 1
                dispatched[0] += 1
                bus_free[0] = now + pass1["bus"]
                post(now + pass1["bus"], "bus", e)
                post(now + write_cycles, "commit", e)
                return

    def try_read(now):
        for e in range(engines):
            if not read_busy[e] and complete[e] and read_ready_at[e] <= now:
                read_busy[e] = True
                complete[e] -= 1
                copy_waiting.append(e)
        if not copy_busy[0] and copy_waiting:
            e = min(copy_waiting)
            copy_waiting.remove(e)
            copy_busy[0] = True
            post(now + copy_cycles, "copied", e)

    post(0, "bus", 0)
    while events:
        now, _, kind, e = heapq.heappop(events)
        if kind == "commit":
            writing[e] = False
            complete[e] += 1
        elif kind == "copied":
            copy_busy[0] = False
            post(now + read["release"], "release", e)
            post(now + period_read - 1, "last", e)
        elif kind == "release":
            free_buffers[e] += 1
        elif kind == "last":
            finishes[e].append(now)
            read_busy[e] = False
            read_ready_at[e] = now + MAP_HANDOFF
            post(now + MAP_HANDOFF, "wake", e)
        try_dispatch(now)
        try_read(now)

    total = 0.0
    for e in range(engines):
        times = sorted(finishes[e])[2:-2]
        if len(times) < 3:
            raise ValueError("too few frames per engine for a steady window")
        total += (len(times) - 1) * p["ncells"] / (times[-1] - times[0])
    return total


def mcells(cells_per_cycle):
    return cells_per_cycle / (CLOCK_NS * 1e-3)


# Report

def run(staging=3, latency=READ_LATENCY, queue=QUEUE_DEPTH, room="ahead", seed=1):
    rng = random.Random(seed)
    failures = []
    rows = []
    pass_cache = {}

    for len16k, rate, cons in bm.all_modes():
        p = bm.params(len16k, rate, cons)
        mode = p["mode"]
        words = bm.layout_words(p)
        if words > bm.FRAME_WORDS:
            failures.append("mode %d layout uses %d words" % (mode, words))

        key = (len16k, rate)
        if key not in pass_cache:
            pass_cache[key] = (simulate_pass1(p, queue, room), simulate_pass2(p, queue))
        pass1, pass2 = pass_cache[key]
        write_cycles = pass1["end"] + pass2["cycles"]
        if pass1["writes"] != words:
            failures.append("mode %d pass 1 writes %d of %d words" % (mode, pass1["writes"], words))
        if pass1["open"] > 2:
            failures.append("mode %d keeps %d words open in pass 1" % (mode, pass1["open"]))

        reads = []
        for order in (list(range(p["ngroup"])), bm.random_order(p, rng), stress_order(p)):
            reads.append(simulate_read(p, order, staging=staging, latency=latency))
        read = max(reads, key=lambda r: (r["underrun"], r["cycles"]))
        if read["underrun"]:
            failures.append("mode %d underruns %d cycles after the first cell" % (mode, read["underrun"]))

        # A buffer must be complete before the other one is read out.
        if write_cycles >= read["cycles"]:
            failures.append("mode %d write side %d cycles outlasts the read %d" % (
                mode, write_cycles, read["cycles"]))

        rate_cells = mcells(simulate_engines(p, pass1, write_cycles, read))
        if p["legal"] and rate_cells < MCELLS_TARGET:
            failures.append("mode %d gives %.1f Mcells/s" % (mode, rate_cells))

        if not len16k and pass1["bus"] > PASS1_BOUND:
            failures.append("mode %d pass 1 holds the stream %d cycles" % (mode, pass1["bus"]))
        if pass1["stall"] > max(words - p["nbeats"], 0) + pass1["cuts"]:
            failures.append("mode %d pass 1 stalls %d cycles, over %d words and %d cuts" % (
                mode, pass1["stall"], words - p["nbeats"], pass1["cuts"]))
        if pass2["cycles"] > PASS2_BOUND:
            failures.append("mode %d pass 2 takes %d cycles" % (mode, pass2["cycles"]))
        if write_cycles > WRITE_BOUND:
            failures.append("mode %d write side takes %d cycles" % (mode, write_cycles))

        rows.append({
            "mode": mode, "len16k": len16k, "rate": rate, "cons": cons,
            "legal": p["legal"], "words": words,
            "pass1": pass1["bus"], "stall": pass1["stall"], "pass1_end": pass1["end"],
            "pass2": pass2["cycles"], "pass2_accesses": pass2["accesses"],
            "queue_pass1": pass1["peak"], "queue_pass2": pass2["peak"], "write": write_cycles,
            "read": read["cycles"], "first_cell": read["first_cell"],
            "underrun": read["underrun"], "mcells": rate_cells,
        })
    return rows, failures


def mode_name(row):
    return "%s r%-2d c%d" % ("16k" if row["len16k"] else "64k", row["rate"], row["cons"])


def print_table(rows):
    print("mode name          words pass1 stall p1end pass2 write  read first under Mcells/s")
    for row in rows:
        print("%4d %-11s %s %5d %5d %5d %5d %5d %5d %5d %5d %5d %8.1f" % (
            row["mode"], mode_name(row), " " if row["legal"] else "*", row["words"],
            row["pass1"], row["stall"], row["pass1_end"], row["pass2"], row["write"],
            row["read"], row["first_cell"], row["underrun"], row["mcells"]))
    print("(* outside the standard)")


def print_summary(rows):
    labels = (("words", "frame buffer words"), ("pass1", "pass 1 stream cycles"),
              ("stall", "pass 1 stall cycles"), ("pass1_end", "pass 1 last write"),
              ("pass2", "pass 2 cycles"), ("queue_pass1", "pass 1 queue words"),
              ("queue_pass2", "pass 2 queue words"),
              ("write", "write side cycles"), ("first_cell", "first cell after start"),
              ("underrun", "underrun cycles"))
    for field, label in labels:
        row = max(rows, key=lambda r: r[field])
        print("worst %-24s %6d  mode %3d (%s)" % (label, row[field], row["mode"], mode_name(row)))
    for legal, label in ((True, "standard modes"), (False, "other modes")):
        group = [row for row in rows if row["legal"] == legal]
        low = min(group, key=lambda r: r["mcells"])
        high = max(group, key=lambda r: r["mcells"])
        print("four engines, %-15s %.1f (mode %d, %s) to %.1f (mode %d, %s) Mcells/s" % (
            label, low["mcells"], low["mode"], mode_name(low),
            high["mcells"], high["mode"], mode_name(high)))


def report_failures(failures, limit=20):
    for failure in failures[:limit]:
        print("FAIL", failure)
    if len(failures) > limit:
        print("FAIL ... %d more" % (len(failures) - limit))


def options(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--staging", type=int, default=3, help="chunks staged per column")
    parser.add_argument("--latency", type=int, default=READ_LATENCY, help="read address to staging")
    parser.add_argument("--queue", type=int, default=QUEUE_DEPTH, help="pass 1 write queue entries")
    parser.add_argument("--room", choices=("ahead", "sum"), default="ahead",
                        help="pass 1 room rule")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--table", action="store_true", help="print every mode")
    return parser.parse_args(argv)


def main(argv=None):
    args = options(argv)
    rows, failures = run(staging=args.staging, latency=args.latency, queue=args.queue,
                         room=args.room, seed=args.seed)
    if args.table:
        print_table(rows)
        print()
    print_summary(rows)
    report_failures(failures)
    print("cycle model: %s" % ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
