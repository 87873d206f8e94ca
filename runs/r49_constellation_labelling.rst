Revision 4: the constellation labelling
=======================================

Cause
-----

The mapper labelled a cell the wrong way round. It indexed a 2D point with
y_0 to y_(eta-3), negated I with y_(eta-2) and Q with y_(eta-1), and at 1024
and 4096 points took I from the even bits with the last bit as the sign. The
labelling of ATSC A/322, Physical Layer Protocol (its section on mapping bits
to constellations), as revision 4 states it, starts from the front of the
cell: (y_0, y_1) = (0, 0) gives the first-quadrant point w_k, (0, 1) gives
-conj(w_k), (1, 0) gives conj(w_k) and (1, 1) gives -w_k, with k = y_2 ..
y_(eta-1), y_2 the MSB. At 1024 and 4096 points I takes y_1, y_3, ... with
y_1 its sign, and Q takes y_0, y_2, ... with y_0 its sign, and the bits after
the sign are the axis's level label. In part 1 a host could have hidden the
fault only with group orders that no document describes. In the tail of every
16,200-bit mode and of the 64,800-bit 256-point modes the bits of a cell are
consecutive, and no table can hide it.

Fix
---

In ``eng_map.v`` the signs are now y_1 (I) and y_0 (Q) for every
constellation, and the case over ``cons`` sets only the indices and the
level halves: y_2 .. y_(eta-1) for QPSK to 256 points, and y_3, y_5, ... for
I and y_2, y_4, ... for Q at 1024 and 4096 points, the last bit of each label
picking the half of the level entry. The registers and the pipeline are as
they were. The model's ``map_cell`` and ``map_columns`` follow the same rule,
``run_model.py`` checks six cells worked out by hand, and ``gen_cases.py``
rewrote the four ``*_cells.hex`` files (the tables, beats and lists did not
change). The specification's Mapper section gives the new rule and example.

The test
--------

``test=labels`` (in the ``review+wide_tail+labels`` run) loads an identity
group order and its own point tables, sends one codeword of each
constellation at 64,800 bits and 2/15, and expects 30 cells typed in from the
rule, among them the two cells of the revision 4 rule (``0x100E00`` at 16
points with point 0 = (0x100, 0x200), and ``0x2D4D2C`` at QPSK). Every other
cell of those codewords is all zero and must come out as point 0 or level 0,
unsigned. Rate 2/15 takes the Type A block interleaver at every constellation
in both the old and the revised choice of type, and the test uses part 1
only, so its cells do not depend on the tail order. The 1024 and 4096-point
cells set single bits of each label and sign, and the 64 and 256-point cells
set y_2 and y_(eta-1) alone, so a swapped axis, a swapped sign or a reversed
label shows.

On the revision 3 RTL (``rtl/`` of 7e5d0ae copied under ``build/oldrtl``)
with the new testbench, in the simulator, the test fails in all six frames::

  FAIL labels at 177378.6 ns: frame 0 (... 4 points) cell 0 on cell0: data d2c2d4 tuser 000, model 2d4d2c tuser 000
  FAIL labels at 186326.1 ns: frame 1 (... 16 points) cell 0 on cell1: data 300400 tuser 001, model 100e00 tuser 001
  FAIL labels at 213107.0 ns: frame 4 (... 1024 points) cell 0 on cell2: data 100180 tuser 004, model f00100 tuser 004
  FAIL labels at 222098.3 ns: frame 5 (... 4096 points) cell 0 on cell3: data 100200 tuser 005, model f00100 tuser 005
  ...
  checks 158912, failures 12, cells 79380, core cycles 63473
  BENCH FAIL (12 failures)

The message says "model" for the expected cell, but in this test the
expected cells are the typed ones. On the revised RTL the same command gives
``checks 158912, failures 0`` and ``BENCH PASS``. The old RTL gives the two
wrong cells that the revision 4 rule lists (``0x300400`` and ``0xD2C2D4``).

Results
-------

::

  signoff run signoff/bicm.toml --only lock,design,bench -j 4 --out build/signoff/map

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        17 of 17 items passed, 58 s
          note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
  figures: bench_mcells_per_s=452.6

Then, once, with coverage and mutants at commit f5112d2::

  signoff run signoff/bicm.toml --only lock,design,bench,coverage,mutants -j 4 \
      --out build/signoff/map-mut

  PASS  bench        17 of 17 items passed, 144 s
          note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 149 s
  PASS  mutants      2 of 2 items passed, 913 s
          note: all: set aside by rule, without proof, and redrawn: 8. Each changes
          only a RAM's idle pins, unused reads or order of words, or scan mode

=======================  ===========  =====================  =====================
figure                   bar          run r47 (revision 3)   this run
=======================  ===========  =====================  =====================
bench runs               all pass     17 of 17               17 of 17
``bench_mcells_per_s``   440 or more  452.6                  452.6
lines                    90%          99.81% (1567 of 1570)  99.81% (1551 of 1554)
branches                 90%          99.75% (787 of 789)    99.75% (787 of 789)
mutants, all             85%          27 of 30, 1 set aside  27 of 30, 1 set aside
mutants, control         70%          16 of 20               16 of 20
survivors                             18, 20, 25, 94, 97,    18, 20, 25, 94, 97,
                                      106, 108               106, 108
=======================  ===========  =====================  =====================

The mapper's case is shorter, so there are 16 fewer lines to cover. The
uncovered places are the ones of run r42: the default arm of the copy state
(now ``bicm_tables.v:265``) and ``eng_buffer.v`` lines 83 and 84. The draw
has two mutants in ``eng_map.v``, both caught by the ``core_reset`` run,
among them ``in_bits[1]`` stuck at 0 on its way to the I sign. No mutant of
the draw was first caught by the new test. The seven survivors are those
argued in runs r10, r21 and r42, all in ``eng_read.v`` and ``eng_write.v``,
which this change does not touch. The twelve runs took 40 to 42 s of
simulation, as before the test was added. The ``review+wide_tail+labels``
run took 3.4 s of it.

Unit synthesis of ``eng_map`` alone (``make synth-unit UNIT=eng_map``, slow
corner) shows the lookup a little smaller and faster, because the signs no
longer pass through the case:

=====================  =====================  ===========
figure                 revision 3 (7e5d0ae)   this run
=====================  =====================  ===========
cells                  2,347                  2,309
area                   28,747 um2             28,428 um2
worst setup slack      +3.378 ns              +3.640 ns
=====================  =====================  ===========

Not checked
-----------

We could not read the standard's own text. Searches of the public pages,
documents and code found no copy of A/322's mapping section, so the rule
above is taken as revision 4 states it. The open gr-atsc3 transmitter's
modulator agrees for the 2D constellations: its QPSK path puts y_0 in the
index MSB, and its tables give w_k, -conj(w_k), conj(w_k) and -w_k for the
index's top two bits 00, 01, 10 and 11, with k in the low bits. For 16 to 256
points its packing passes through a bit permutation whose definition we did
not see. It has no 1024 or 4096-point mapping, so the 1D rule (I from the
odd bits, y_1 its sign) rests on the rule alone.

The whole block was not synthesized or laid out again, and no timing of the
block was run. The test does not reach the tail, so tail cells are checked
only through the regenerated bench cells, which come from the model. The
bench cells will change again when the block interleaver's fix is merged, and
must then be regenerated from the merged model.
