Revision 4: the block interleaver's Type A tail and its type by mode
====================================================================

Revision 3 chose the block interleaver type as ``type_b && rtail != 0`` in
``bicm_enc_rx.v`` and read every tail as eta consecutive bits a cycle. ATSC
A/322, Physical Layer Protocol, writes part 2 of a Type A block interleaver
column-wise, like part 1. With Nr2 = 360 rtail/eta rows, bit c of tail cell
360 g1 + m is T[c Nr2 + m], and only Type B takes T[m eta + c]. The standard
also gives the type mode by mode in a table that does not follow the code
type. The two rules differ in 36 of the 120 standard modes, among them
modes 45 and 63 (64,800 bits, 9/15 and 12/15, 256 points) and every 16,200-bit
mode of 8/15, 10/15 and 12/15. Tail bits move inside groups, so no group order
could mend the output.

What we could check against the standard
----------------------------------------

The copy of A/322 that we could reach gave its title pages only.
Neither the block interleaver section nor its table of types could be read,
and no section number was confirmed, so the documents name the section by
its subject. The table is that of the open gr-atsc3 transmitter. The version
of its interleaver source that we could read was an early one without the
table, so its transcription is unchecked too. Both rules therefore stand
unchecked against the standard's own text. Two other open implementations
that we read write part 2 of a Type A block interleaver column-wise as
well: the ATSC bit interleaver of sigcom (``bititlv_long.py``, 64,800 bits
at 256 points, Nr1 = 7920 and Nr2 = 180) and InterleaverATSC
(``atsc_interleaver.cpp``, whose Type A write puts tail bit c Nr2 + m in
row m of column c). InterleaverATSC also sets the block interleaver type
by mode. Where we read it (64,800 bits at 64 and 256 points, 16,200 bits at
QPSK, 16 and 256 points) it agrees with the table used here in every mode.
At 16,200 bits and 64 points it sets Type B at the head of the case for
every rate, while its lines for the rates mark Type B at 6/15, 7/15 and 9/15
alone, as the table here does. Its 64,800-bit QPSK and 16-point entries
were not read.

The 16,200-bit modes with 1024 and 4096 points lie outside the standard. We
kept revision 3's rule for them, Type B for a Type B code and Type A
otherwise. With Type B for every code there, the cycle model lost one cycle
after the first cell in mode 89 (16,200 bits, 4/15, 4096 points).

Fix
---

The descriptor bit now comes from ``block_type_b`` in
``rtl/bicm_block_type.vh``, which only ``bicm_enc_rx.v`` includes. The
include and the descriptor line are the only changes in that file. In ``eng_read.v`` a Type A
tail goes on down the part 1 columns. The fetcher makes two passes over the
columns and gives each one the piece of the tail groups that holds its bits,
at most two pieces. A generator counts down the chunks of its piece, and a
piece that starts in the upper half of a 16-bit chunk reads that half as an
8-bit chunk. Each column reads its head (c Nr2) mod 8 bits ahead of the cell
count. The Type B tail keeps the bit pointer over columns 0 and 1.

The first version of this read lost one or two cycles at the start of the
tail in five frames of the read-side unit bench (16,200 bits, 256 points at
8/15, 10/15 and 12/15, 1024 points at 5/15 and 4096 points at 5/15, at
cells 1801, 1802, 1444 and 1082). A column whose first tail chunk held one
bit counted that chunk as a whole byte and was served last. The scheduler
now weighs a column whose tail bits start past the middle of a byte half a
byte less, and that is enough in every frame of the unit bench. Comparing
exact bit offsets also worked, with comparators twice as wide.

The model takes the type from the same table, puts the Type A tail
column-wise in ``cell_bits`` and lists each column's tail chunks for the
chunk check and the cycle model. The read-side unit bench gets every mode
with a Type A tail, twice, at full and jittered ready.

Results
-------

The new ``block_interleaver`` test sends mode 72 with tail bit 15841 set and
mode 45 with bit 360 set, and checks that the bit lands in cell 7921 and
cell 360 and that every other cell is the plain entry. The labelling of
revision 4 is on another branch, so the carrying cell may take either
labelling's value of y0. On revision 3's RTL (``rtl/`` of 7e5d0ae in
``build/old_rtl``, built in Verilator with this bench and vectors)::

  FAIL block_interleaver ... frame 0 (... 16200 bits rate 2/15 4 points) cell 7920 is 2d4d2c, not the plain entry 2d42d4
  FAIL block_interleaver ... frame 1 (... 64800 bits rate 9/15 256 points) cell 0 is 110210, not the plain entry 100200
  BENCH FAIL (8 failures)

On this branch, in the ``review+wide_tail+block_interleaver`` run::

  frame 0 (channel 45 count 0, 16200 bits rate 2/15 4 points): cell 7921 d2c2d4, 0 other cells off the plain entry
  frame 1 (channel 46 count 0, 64800 bits rate 9/15 256 points): cell 360 120220, 0 other cells off the plain entry

The sign-off functions ran as
``signoff run signoff/bicm.toml --only lock,design,bench,coverage,mutants -j 4``.
The first run gave::

  PASS  bench        17 of 17 items passed, 109 s
  PASS  coverage     3 of 3 items passed, 105 s
  PASS  mutants      2 of 2 items passed, 829 s
  figures: bench_mcells_per_s=452.6

That run had the table in ``bicm_desc.vh``, where the three other units that
include it counted its rows as uncovered branches (94.0%, 28 of 30 and 17 of
20 mutants). The table then moved to a header of its own, the fetcher's new
pass and position flops got the reset branch that they lacked, and the run
was repeated once on that RTL (commit e8b8419)::

  PASS  coverage     3 of 3 items passed, 133 s
  PASS  bench        17 of 17 items passed, 144 s
  PASS  mutants      2 of 2 items passed, 822 s
  figures: bench_mcells_per_s=452.6

The four-state reset check of the RTL (``tools/reset_x.sh``) also passes.

==============================  ==================  ===================
figure                          revision 3          this run
==============================  ==================  ===================
``block_interleaver`` test      FAIL (8)            PASS
bench runs                      17 of 17 (r47)      17 of 17
``bench_mcells_per_s``          452.6 (r47)         452.6
bench run time                  42 s                40 s (first run)
cycle model, standard modes     446.7 to 455.5      446.7 to 455.5
read-side unit bench            7 runs              9 runs, no lost cycle
lines                           99.81% (r47)        99.82% (1636/1639)
branches                        99.75% (r47)        99.76% (831/833)
mutants, all                    27 of 30 (r47)      28 of 30, 1 aside
mutants, control                16 of 20 (r47)      17 of 20
``eng_read`` cells              8,310               9,341
``eng_read`` flops              1,696               1,833
``eng_read`` area, scan         169,528 um2         186,642 um2
==============================  ==================  ===================

The ``eng_read`` figures are ``make synth-unit UNIT=eng_read`` before and
after. Four engines add about 68,500 um2, 2.0% of release 1.5's 3,360,135
um2 of cells, which would put the floorplan near 78% from 76.6%.

Open
----

* Neither the table of types nor the column-wise tail was checked against
  the standard's text.
* The half-byte weight was shown enough only on the orders of the unit
  bench and the bench. The cycle model weighs exact bits and cannot see it.
* Mutant survivor 25 (bit 0 of column 10's tail offset stuck at 0) is
  equivalent, because column 10's offset is even in every mode.
* The test takes either labelling's value for the cell that carries the
  bit. For QPSK with equal I and Q entries the two labellings cannot be told
  apart, so y0 against y1 in cell 7921 is checked only through the model's
  cells, which follow revision 3's labelling on this branch.
* The ``tb_ring`` unit bench expects revision 2's ID and fails on revision
  4 as it did before this change. Gate-level simulation, equivalence and
  layout were not run, and the area growth is unchecked in the floorplan.
