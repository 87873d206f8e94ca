Write side after its review
===========================

This run builds the slimmer write side that the specification now describes
(Write side) and checks it with the function gates, synthesis, equivalence
and the four-state reset check. The RTL is commit 1557a12, and the unit
testbench that checks it is commit 9c06bfe. No layout was built.

Change
------

The write side stood at 2,373 flops and 0.264 mm2 an engine in release 1.0,
against a plan of 2,050 flops and 0.20 mm2, and the block fills 81.8% of its
free rows at the floorplan against 62%. Four changes take eng_write down to
its plan. Pass 1 cuts each whole word from the last two beats through the
128-to-64 funnel of run r07, and merges the packed remainder at a byte
rotation that is fixed for the band. The 16 rows of the transpose array load
through clock gates of their own, which ``scan_en`` forces on, so they hold
without feedback muxes. The write queue keeps four words in place of six.
The descriptor comes from the engine's held copy, which stays until the
commit because the dispatcher waits for ``eng_ready``.

With four words the room rule of release 1.0 no longer fits, because it
added the words in flight without the two pops before a new beat's words
land. The new rule is that of the specification, m = f(f(n, d), a) with
f(x, w) = max(x - 1, 0) + w, and a beat is taken while m is 3 or less. The
review of the change found that a packed band can end on the last bit of a
beat (beat 107 at 16,200 bits, 6/15). The RTL leaves the band's last word to
the next beat's flush and counts that beat as two words, so the fix went
into the specification and the cycle model. Two assertions in
``eng_write`` check that the queue never holds more than four words
(``a_queue_depth``) and that no op pushes more words than the rule counted
(``a_room_count``). Each was seen to fail on a temporary bad edit, the first
with the queue skipping pops, the second with packed beats counted as zero.

Pass 2 issues a read in the cycle in which an extract frees a queue slot,
which gives four reads in five cycles. With the count taken from flops
alone, a trial gave 1,646 cycles of pass 2 at Q = 108 and 2,664 for the
write side, and the unit testbench failed it on both limits. A rebuild of the
array as one vector written from 16 gated clocks drew a multiple-driver
warning in the lint, so each row is now a register of its own generate
block.

The unit testbench now follows the engine's rules for the descriptor (first
beat only when the write side is idle, a wrong descriptor after the commit),
runs all 15 Type B pairs a second time with random gaps in ``in_valid``, and
checks every codeword without gaps against the specification's limits: the
stream held for at most its words over beats and cut bands, pass 2 within
1,500 cycles, and the write side within 2,520 cycles, or 800 at 16,200
bits.

The figures before the arrows are those of release 1.0's RTL in the
testbench as it stood before this change.

=====================================  =============  =============  ==============
codeword (unit testbench, no gaps)     stalls         pass 2         write side
=====================================  =============  =============  ==============
64,800 bits, 6/15, Q = 108             0              1,244 → 1,491  2,263 → 2,509
64,800 bits, 8/15, Q = 84              0              1,020 → 1,109  2,039 → 2,127
64,800 bits, 10/15, Q = 60             0              705 → 885      1,723 → 1,903
16,200 bits, 6/15, Q = 27              16             525            800
16,200 bits, 9/15, Q = 18              22             480            761
=====================================  =============  =============  ==============

The stalls at 16,200 bits stay 16, 0, 17, 22, 17, 0, 16 and 22 for Q = 27
down to 6, as with six words. The cycle model gives 1,482 and 2,499 cycles
at Q = 108 and 798 at Q = 27, within ten cycles of the RTL.

Synthesis
---------

``make synth NUM_CORES=4``, slow corner, with release 1.0's table
(``/var/cache/rel/bicm/build/flow/synth/cells_by_unit.txt``) as before.
Engine rows are engine 0, and the four engines are alike. Area takes every
flop as a scan flop.

=====================  ==================  ===========  ===============  =====================
unit                   logic cells         buffers      flops            um2 with scan flops
=====================  ==================  ===========  ===============  =====================
eng_write              13,667 → 9,207      1,333 → 835  2,373 → 2,049    263,609 → 204,496
eng_read               7,716 → 7,640       719 → 732    1,696            171,234 → 170,487
eng_tables             3,065               324          2,986            193,050 → 193,052
eng_map                2,097 → 2,110       281 → 270    138              31,037 → 31,002
eng_buffer             1,453 → 1,509       251 → 247    422              37,793 → 38,163
engine wrapper         1,967 → 1,980       224 → 230    662              55,949 → 55,706
total, block           130,358 → 112,554   14,405 →     35,468 →         3,247,018 → 3,007,968
                                           12,418       34,172
=====================  ==================  ===========  ===============  =====================

eng_write loses 4,460 logic cells, 498 buffers, 324 flops and 59,113 um2
(22%) an engine, and the block 19,791 cells and 239,050 um2 (7.4%). The
16 row gates are among the logic cells. eng_write alone (``make synth-unit
UNIT=eng_write``) gives 2,049 flops, 9,807 cells and 201,373 um2, the same
as the trial of all four changes, which kept the old room rule. The other
units move by a few cells, as synthesis optimizes across them.

On release 1.0's floorplan, with 3,121,122 um2 of cells in 3,815,553 um2 of
free rows, the same rows would be filled to about 75.5%. That is still far
over 62%. An engine comes to 0.693 mm2 against the plan's 0.61, and the
specification's Area and outline section now says that even the plan is over
the 7 mm2 cap at 62%.

The synthesis estimate misses the clock by 0.33 ns on the encoder port path
into ``u_enc_rx``, against 0.35 ns for release 1.0. No path of eng_write
leads.

Gates
-----

All gates ran on the RTL of commit 1557a12. The two sign-off groups were::

    signoff run signoff/bicm.toml --only lock,design,bench --out build/so-bench -j 4
    signoff run signoff/bicm.toml --only lock,design,bench,coverage,mutants --out build/so-mut -j 6

==========================================  ============================================
gate                                        result
==========================================  ============================================
``make -C tests/unit/write sim``            pass, 41 codewords, 38 commits, 3 aborts,
                                            every limit met
sign-off ``lock,design,bench`` (so-bench)   17 of 17, bench_mcells_per_s 452.6
                                            (452.8 in release 1.0)
sign-off ``...,coverage,mutants`` (so-mut)  17 of 17 again, coverage 99.81% of lines
                                            and 99.75% of branches, mutants 27 of 30
                                            (90%) and 16 of 20 in control (80%), in
                                            766 s
``make model``                              pass, 144 modes, cycle model 0 failures
``make synth NUM_CORES=4``                  124,982 cells, 34,172 flops, table above
``make equiv NUM_CORES=4``                  equivalent, exit 0 in 27 s
``make reset-x``                            pass, RTL and netlist
``tests/unit/read/run.sh``                  pass, 7 runs
``tests/unit/top/run.sh``                   pass, both testbenches
==========================================  ============================================

Coverage leaves out the same two places as release 1.0: the default arm of
the table copy state (``bicm_tables.v:263``) and the held allocation request
of ``eng_buffer`` (line 83). The mutant rates equal release 1.0's. Seven
mutants survive, one in eng_write and six in eng_read:

=====  ==========================  ===================================================
no.    place                       change, and why no test catches it
=====  ==========================  ===================================================
18     ``eng_write.v:506``,        A second push into the queue is not stored. The
       engine 2                    unit testbench catches it at slots 0 and 1, and
                                   at slots 2 and 3 it passes, because no op with two
                                   words ever meets a queue of two or more in pass 1
                                   (the cycle model's peak is two words). It is
                                   release 1.0's survivor 18 (run r10) with four
                                   slots in place of six.
20     ``eng_read.v:917``          As survivor 20 of run r10.
25     ``eng_read.v:344``          As survivor 31 of run r10, by its text.
94     ``eng_read.v:831``          As survivor 94 of run r10.
97     ``eng_read.v:816``          As survivor 97 of run r10.
106    ``eng_read.v:562``          The tail's column 1 is taken as done while its
                                   next group is still fetched, as survivor 104 of
                                   run r10.
108    ``eng_read.v:491``,         ``t_avail`` stuck at 1, so a tail cell would not
       engine 0                    wait for its chunks. The tail never runs dry, so
                                   nothing changes. The read-side unit testbench
                                   passes all seven runs with it in place.
=====  ==========================  ===================================================

eng_read is not touched by this change. Its survivors 25, 106 and 108 are new
draws because the draw follows the text of every module, and survivor 109 of
run r10 (the final flush of the old pass 1) is gone with its line. No test
was added, because none of the seven can be reached by an input that the
design accepts.

Not checked or failing
----------------------

No layout was built, so the floorplan's utilization, the wire lengths of
the pass 2 read bus, placed timing and the clock tree with 16 more gates an
engine (64 in all) are unchecked. Review findings W1 and W3 stay open on
these. The clock insertion delay is already open at 3.29 ns against 3.0.

``tests/unit/top/lint.sh`` failed on a SYNCASYNCNET warning for the engine's
``rst_n``, which the ``disable iff`` of the read side's assertions raised
before this change, and the new assertions of ``eng_write`` use the same
form. Commit 4929cd6 waives that warning around both sets of assertions,
which sample the reset only to stand down in it, and the lint is clean again
at 4, 3 and 2 engines.

The bench runs take 57 to 70 s together, over the 40 s that the sign-off
asks for, which slows the mutant runs. The gate-level simulation, scan shift
and the whole sign-off were not run.
