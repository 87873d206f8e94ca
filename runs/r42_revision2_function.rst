Revision 2 in the sources: function checks
==========================================

From this commit on, ``rtl/`` and ``tb/`` hold revision 2 itself (the ECO's
RTL and testbench patches applied), and ``design.json`` lists the twelve
bench runs of run r39, where ``review`` and ``wide_tail`` share a run and
``reset_values`` and ``pre_enable`` another. We ran the function checks of the
sign-off on that tree, at commit 21490ab with a clean working tree::

    signoff run signoff/bicm.toml --only lock,design,bench,coverage,mutants -j 4 \
        --out build/signoff/src-function

Every group passed, and the figures are those of run r39, where the same
RTL and bench were checked as a patched copy under ``build/eco/src``. The
reference model now takes revision 2 when it is given no revision, and the
ring unit testbench expects revision 2's ``ID`` and ``ENGINE_ENABLE``
reset. Neither is read by these checks.

Results
-------

::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        17 of 17 items passed, 198 s
          note: the runs took 85 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 253 s
  PASS  mutants      2 of 2 items passed, 1321 s
          note: all: set aside by rule, without proof, and redrawn: 8. Each changes
          only a RAM's idle pins, unused reads or order of words, or scan mode
  figures: bench_mcells_per_s=452.6
  SIGNOFF PARTIAL bicm (not signed off): 5 passed; not run: gatesim, size, ...

=======================  ===================  =====================  ====================
figure                   bar                  run r39 (ECO copy)     this run (sources)
=======================  ===================  =====================  ====================
bench runs               all pass             17 of 17               17 of 17
``bench_mcells_per_s``   440 or more          452.6                  452.6
lines                    90%                  99.81% (1566 of 1569)  99.81% (1566 of 1569)
branches                 90%                  99.75% (787 of 789)    99.75% (787 of 789)
mutants, all             85%                  27 of 30 (90%),        27 of 30 (90%),
                                              1 set aside            1 set aside
mutants, control         70%                  16 of 20 (80%)         16 of 20 (80%)
survivors                                     18, 20, 25, 94, 97,    18, 20, 25, 94, 97,
                                              106, 108               106, 108
=======================  ===================  =====================  ====================

Coverage leaves out the same places as before: the default arm of the
table copy state (``bicm_tables.v:264``) and the held allocation request
of ``eng_buffer`` (lines 83 and 84).

Survivors
---------

The draw gave the same seven survivors, with the same numbers and lines,
as run r39. ``eng_read.v`` and ``eng_write.v`` are byte for byte those of
release 1.2, since the ECO changed only ``bicm_tables.v``. We still argued
each one again on this RTL and the revision 2 bench, because the bench now
holds codewords at the input until the host enables an engine. That changes
nothing inside an engine, whose input still takes at most one beat a cycle.

=====  ====================================  ======================================================
no.    line and change                       why no test at the ports can tell it apart
=====  ====================================  ======================================================
18     ``eng_write.v:506``, engine 2: a      Outside pass 2 the queue pops a word in every cycle
       second push (the merged remainder     that it holds one, so the second word of an op lands
       word) is not stored in                in slot 2 or 3 only if the queue already holds two
       ``queue_data``                        words with a first push, or three without. The queue
                                             never holds more than two words there: the cycle
                                             model's pass 1 peak over all 144 modes is 2, input
                                             gaps only add idle cycles, which can only empty the
                                             queue further, and the probes below saw second
                                             pushes into slots 0 and 1 only. The unit testbench
                                             catches the same change at slots 0 and 1 (run r21).
20     ``eng_read.v:921``, engine 3: column  Column 5 keeps two chunks staged or in flight instead
       5 counts as full at two chunks        of three. Only the read schedule changes, and a port
       (``res[0]`` stuck at 1)               would see it only if the column ran dry in part 1
                                             (the tail uses columns 0 and 1 only). A chunk lasts 8
                                             or 16 cells and a read reaches the staging about five
                                             cycles after it is picked, and the lowest level wins
                                             the pick. Over the twelve runs column 5 was held at
                                             two chunks for 513,346 cycles (four engines) and never
                                             ran dry.
25     ``eng_read.v:348``, engine 1: the     A column issued at chunk 13 to 15 while column 0 is
       issued column's chunk count takes     at chunk 16 or more stores 30, 31 or 0 instead of 14
       bit 4 of column 0's count             to 16. Neither the chunk length (tested at 0 and 22)
       (``sel_mux[0]`` stuck at 1)           nor the group end (22) is met on those counts, and the
                                             next issues heal the count: 30 and 31 step to 31 and
                                             0, and 0 is read as 16 while column 0 keeps bit 4,
                                             which gives 17. It would stay wrong only if column 0
                                             started its
                                             next group while another column was still at chunk 15
                                             or lower, 8 chunks behind, but three-chunk staging
                                             keeps the columns within 3 chunks. No issue with bit 4
                                             taken had its own count below 13.
94     ``eng_read.v:835``, engine 0: column  The head stays valid after a pop only where the column
       3's head valid stays set after a      pops with no chunk behind it and none arriving. A part
       pop (``v1`` stuck at 1)               1 column does that only at the last cell of part 1,
                                             where every column ends together. After it column 3
                                             is read by nothing (``p1_avail`` is for part 1), and
                                             the next frame's setup clears the bit.
97     ``eng_read.v:820``, engine 2: column  Equivalent at the ports. The bit is read only in the
       4's head valid has no reset           run state (``p1_avail``, ``primed_v``), or with a chunk
                                             arriving, which needs a read that only the run state
                                             issues. Every frame passes the setup state, which
                                             clears it, before the run state. The same holds after
                                             a core reset in mid-frame.
106    ``eng_read.v:566``, engine 2: column  The change acts only while the fetcher is in the tail,
       1 counts as done while its next       column 1's next group is fetched but not loaded, and
       group is being fetched                its generator is empty. The fetcher keeps every
       (``nx_busy_v[1]`` stuck at 0)         column's next group ready a whole group ahead (360
                                             cells, against the few cycles of a fetch), so the
                                             generator never empties between part 1 groups.
108    ``eng_read.v:495``, engine 0:         The change acts only where a tail cell waits for its
       ``t_avail`` stuck at 1                chunks. The tail never waits, as one cell a cycle
                                             requires. The read-side unit testbench fails a frame
                                             with a gap at full ready, and it passes on every mode.
=====  ====================================  ======================================================

Evidence
--------

All of it was run on copies of ``rtl/`` under ``build/survivors``, none of
which is committed. Each mutant was written by hand into its own copy and
acts in all four engines, a harder case than the sign-off's single engine.
Mutant 18 was written once for slot 2 and once for slot 3, since the note
does not say which slot of the loop was drawn. The copies were built with
the simulator and the flags that the sign-off's bench build uses, with a
bound module that folds every core-side output port into a hash each core
cycle and ``ring_out`` each ring cycle.

* Port traces. For each of the eight mutant copies, all twelve runs of
  ``design.json`` pass and give the hash of the unchanged copy, cycle for
  cycle, at the end of every run. A control copy whose read side takes each
  frame one cycle later also passes all twelve runs, and its hash differs
  in all twelve.
* Probes, in a copy of the unchanged RTL over the twelve runs and the
  read-side and write-side unit testbenches:

  ==============================================  ======================  ==================
  probe                                           bench, twelve runs      unit testbenches
  ==============================================  ======================  ==================
  second pushes into slots 0, 1, 2, 3             58,598, 11,491, 0, 0    3,592, 1,319, 0, 0
  queue peak outside pass 2                       2                       2
  part 1 column with an empty head after its      0                       0
  first cell
  pop with nothing behind before the last cell    0                       0
  of part 1, columns 2 to 11
  issues taking column 0's bit 4, own count       34,930, 0               16,514, 0
  below 13
  column 1 counted done while fetching            0                       0
  tail cycles waiting for chunks                  0                       0
  ==============================================  ======================  ==================

* Unit testbenches. ``tests/unit/read/run.sh`` (all 120 legal modes, the
  tails, the 48 wide-tail frames and three pressure runs) passes on the
  copies of mutants 20, 25, 94, 97, 106 and 108, with every frame's cycle
  count equal to the unchanged copy's. ``make -C tests/unit/write sim``
  (41 codewords, every Type B length and rate) passes on both copies of
  mutant 18.

No test was added. Mutant 97 is equivalent. The other six change nothing
that a port shows unless the read side or the write queue leaves the bounds
above, and a test that passes with the mutant in place pins nothing down.
The bench also already has the twelve runs that the sign-off allows, and
``tb/bicm_tb.sv`` is locked.

Not checked
-----------

The arguments for mutants 18, 20, 25, 94 and 106 rest on bounds of the
read schedule and the write queue that the cycle model and simulation show
on every mode and the orders tried, not on a proof over every group order.
No proof was run in this record (see run r10 for the attempt on mutant 97).
The bench runs take 85 s, over the 40 s that the sign-off asks for, as in
runs r21 and r39. Gate-level simulation, the layout and the rest of the
sign-off were not run.
