"""Reference self-checks over every mode, then the cycle model."""

import argparse
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bicm_model as bm
import cycle_model as cm


def check_mode(p, rng):
    order = bm.random_order(p, rng)
    points = bm.random_points(p, rng)
    bits = bm.random_codeword(p, rng)

    words, masks = bm.buffer_image(bits, p)
    columns = bm.check_chunks(bits, p, order, words, masks)

    first, _ = bm.pass1_image(bits, p)
    second = bm.pass2_apply(first, p)
    for address, (got, expect, mask) in enumerate(zip(second, words, masks)):
        if (got ^ expect) & mask:
            raise AssertionError("pass 2 of the pass 1 image differs at word %d" % address)

    cells = bm.map_columns(columns, p, points)
    if len(cells) != p["ncells"]:
        raise AssertionError("%d cells instead of %d" % (len(cells), p["ncells"]))
    for i_value, q_value in cells:
        if not (-2047 <= i_value <= 2047 and -2047 <= q_value <= 2047):
            raise AssertionError("cell (%d, %d) outside the table range" % (i_value, q_value))
    for index in range(0, p["ncells"], 101):
        y = [column[index] for column in columns]
        if bm.map_cell(y, p, points) != cells[index]:
            raise AssertionError("cell %d maps differently one at a time" % index)
    return order, points, bits, words, masks


def check_detects(p, order, bits, words, masks):
    """Flip one stored bit that a chunk reads and make sure the check sees it."""
    corrupt = list(words)
    word, offset, _ = bm.column_chunks(p, order, p["eta"] - 1)[-1]
    corrupt[word] ^= 1 << offset
    try:
        bm.check_chunks(bits, p, order, corrupt, masks)
    except AssertionError:
        return
    raise AssertionError("a flipped buffer bit went unnoticed")


def check_tables(tables):
    image = bm.table_image(tables)
    for mode in range(bm.DIRECTORY_WORDS):
        got = bm.read_tables(image, mode)
        expect = tables.get(mode)
        if expect is None:
            if got is not None:
                raise AssertionError("mode %d has a valid directory entry" % mode)
        elif got != (list(expect[0]), list(expect[1])):
            raise AssertionError("mode %d tables do not read back" % mode)
    return bm.table_words_used(image)


def check_packing():
    if bm.order_words([1, 2, 3, 4, 5]) != [0x04030201, 0x05]:
        raise AssertionError("order packing")
    points = [0x111111, 0x222222, 0x333333, 0x444444, 0x555555]
    if bm.points_words(points) != [0x22111111, 0x33332222, 0x44444433, 0x555555]:
        raise AssertionError("points packing")


def check_labels():
    """A few cells worked out by hand from the standard's labelling."""
    cases = (
        (0, [0x2D42D4], [1, 0], (0x2D4, -0x2D4)),
        (0, [0x2D42D4], [0, 1], (-0x2D4, 0x2D4)),
        (1, [0x100200, 0x200100, 0x300400, 0x400300], [1, 0, 0, 0], (0x100, -0x200)),
        (1, [0x100200, 0x200100, 0x300400, 0x400300], [0, 0, 1, 0], (0x300, 0x400)),
        (3, [(0x100 + k) << 12 | (0x200 + k) for k in range(64)], [0, 1, 0, 1, 0, 0, 1, 0], (-0x112, 0x212)),
        (5, [(0x100 + 0x20 * e) << 12 | (0x110 + 0x20 * e) for e in range(16)],
         [0, 1, 1, 0, 0, 1, 0, 0, 0, 0, 0, 1], (-0x190, 0x200)),
    )
    for cons, points, y, expect in cases:
        got = bm.map_cell(y, bm.params(0, 0, cons), points)
        if got != expect:
            raise AssertionError("labels: %d points, y %s maps to %s, not %s" % (4 << 2 * cons, y, got, expect))


def check_ring():
    for addr, data in ((0x0000, 0x80001234), (0x13FF, 0xFFFFFFFF), (0x8001, 0x5A)):
        if bm.ring_fields(bm.ring_write_packet(addr, data)) != (1, 1, addr, data):
            raise AssertionError("write packet fields")
        if bm.ring_fields(bm.ring_read_packet(addr)) != (1, 2, addr, 0):
            raise AssertionError("read packet fields")


def check_boot(image):
    """The boot load of each revision, from a core reset to every mode readable
    and every engine enabled. Returns {revision: (writes, directory-only writes)}."""
    counts = {}
    for revision in bm.REVISIONS:
        resets = bm.register_resets(revision)
        name = "revision %d" % revision
        if resets[bm.ID] != 0x42490000 | revision:
            raise AssertionError("%s: ID reads 0x%08x" % (name, resets[bm.ID]))
        writes = bm.boot_writes(image, revision)
        reload = bm.boot_writes(image, revision, tables=False)
        last_table = max(i for i, (addr, _) in enumerate(writes) if bm.DIRECTORY_WORDS <= addr < bm.TABLE_WORDS)
        first_directory = min(i for i, (addr, _) in enumerate(writes) if addr < bm.DIRECTORY_WORDS)
        if first_directory < last_table:
            raise AssertionError("%s: a directory word is written before a table word" % name)
        packets = bm.boot_packets(image, revision)
        if [bm.ring_fields(packet) for packet in packets] != [(1, 1, a, d) for a, d in writes]:
            raise AssertionError("%s: boot packets differ from the boot writes" % name)

        # From a core reset with unknown tables, and after a core reset alone
        stale = {addr: 0x5A5A5A5A for addr in image}
        for sequence, start in ((writes, stale), (reload, image)):
            words, registers = bm.apply_writes(sequence, revision, start)
            if registers[bm.ENGINE_ENABLE] != bm.ALL_ENGINES:
                raise AssertionError("%s: ENGINE_ENABLE is 0x%x after the boot load"
                                     % (name, registers[bm.ENGINE_ENABLE]))
            for mode in range(bm.DIRECTORY_WORDS):
                if bm.read_tables(words, mode) != bm.read_tables(image, mode):
                    raise AssertionError("%s: mode %d does not read back after the boot load" % (name, mode))
        # The enables are what revision 2 adds: without them no engine runs.
        if revision >= 2:
            _, registers = bm.apply_writes(writes[:-1], revision, stale)
            if registers[bm.ENGINE_ENABLE] != 0:
                raise AssertionError("%s: an engine is enabled without the enable write" % name)
        check_wait(image, revision, reload)
        counts[revision] = (len(writes), len(reload))
    if counts[2][0] != counts[1][0] + 1 or counts[2][1] != counts[1][1] + 1:
        raise AssertionError("revision 2 should add exactly one write to each load")
    if counts[3] != counts[2]:
        raise AssertionError("revision 3 should load as revision 2 does")
    return counts


def check_wait(image, revision, reload):
    """ERROR_STATUS of a revision: bits 2:0 as in revision 2, and the wait bit
    of revision 3 for a codeword that waits through the directory reload."""
    name = "revision %d" % revision
    for status in range(16):
        for error in range(8):
            for clear in range(16):
                for wait in (False, True):
                    got = bm.status_next(status, revision, error, wait, clear)
                    if got & bm.STATUS_CHECKS != ((status & ~clear) | error) & bm.STATUS_CHECKS:
                        raise AssertionError("%s: bits 2:0 of ERROR_STATUS differ from revision 2" % name)
                    if revision < 3 and got & bm.STATUS_WAIT:
                        raise AssertionError("%s: ERROR_STATUS has a wait bit" % name)
                    if revision >= 3 and wait and not got & bm.STATUS_WAIT:
                        raise AssertionError("%s: a clear in the cycle of a wait cleared bit 3" % name)

    # A first beat waits from the core reset until the enable write.
    wait_bit = bm.STATUS_WAIT if revision >= 3 else 0
    _, registers = bm.apply_writes(reload, revision, image, waiting=True)
    if registers[bm.ERROR_STATUS] != wait_bit:
        raise AssertionError("%s: ERROR_STATUS is 0x%x after a reload with a codeword waiting, 0x%x expected"
                             % (name, registers[bm.ERROR_STATUS], wait_bit))
    clear = (bm.ERROR_STATUS, bm.STATUS_WAIT)
    if revision >= 2:
        _, registers = bm.apply_writes(reload[:-1] + [clear], revision, image, waiting=True)
        if registers[bm.ERROR_STATUS] != wait_bit:
            raise AssertionError("%s: a clear while the codeword waits left ERROR_STATUS 0x%x"
                                 % (name, registers[bm.ERROR_STATUS]))
    _, registers = bm.apply_writes(reload + [clear], revision, image, waiting=True)
    if registers[bm.ERROR_STATUS] != 0:
        raise AssertionError("%s: the clear after the wait left ERROR_STATUS 0x%x"
                             % (name, registers[bm.ERROR_STATUS]))
    if registers[bm.ERROR_COUNT] != 0:
        raise AssertionError("%s: the wait was counted" % name)


def reference(seed):
    rng = random.Random(seed)
    failures = []
    for mode_fields in bm.all_modes():
        p = bm.params(*mode_fields)
        try:
            order, points, bits, words, masks = check_mode(p, rng)
            if p["mode"] % 12 == 0:
                check_detects(p, order, bits, words, masks)
        except (AssertionError, ValueError) as error:
            failures.append("mode %d: %s" % (p["mode"], error))

    used = None
    boot = None
    try:
        tables = bm.standard_tables(rng)
        used = check_tables(tables)
        fit = bm.standard_fit_words()
        if used != fit:
            raise AssertionError("%d words loaded, %d expected" % (used, fit))
        check_packing()
        check_labels()
        check_ring()
    except (AssertionError, ValueError) as error:
        failures.append("tables: %s" % error)
    else:
        try:
            boot = check_boot(bm.table_image(tables))
        except (AssertionError, ValueError) as error:
            failures.append("boot: %s" % error)
    return failures, used, boot


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--table", action="store_true", help="print the cycle model for every mode")
    parser.add_argument("--staging", type=int, default=3, help="chunks staged per column")
    parser.add_argument("--room", choices=("ahead", "sum"), default="ahead", help="pass 1 room rule")
    args = parser.parse_args(argv)

    start = time.time()
    failures, table_words, boot = reference(args.seed)
    print("reference: 144 modes, %d failures (%.1f s)" % (len(failures), time.time() - start))
    print("tables: the standard's 120 modes use %s of %d words" % (table_words, bm.TABLE_WORDS))
    for revision, (load, reload) in sorted((boot or {}).items(), reverse=True):
        print("boot, revision %d%s: %d writes (%d ring cycles), after a core reset alone %d (%d)"
              % (revision, " (the block)" if revision == bm.REVISION else "",
                 load, load * bm.RING_CYCLES_PER_WRITE, reload, reload * bm.RING_CYCLES_PER_WRITE))
    for failure in failures:
        print("FAIL", failure)

    start = time.time()
    rows, cycle_failures = cm.run(staging=args.staging, room=args.room, seed=args.seed)
    if args.table:
        cm.print_table(rows)
    cm.print_summary(rows)
    cm.report_failures(cycle_failures)
    print("cycle model: %d failures (%.1f s)" % (len(cycle_failures), time.time() - start))

    failed = failures or cycle_failures
    print("model: %s" % ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
