Revision 2 tests: engines enabled by the host
==============================================

Revision 2 makes ``ENGINE_ENABLE`` reset to 0x0 and ``ID`` read 0x42490002
(``eco/rev2_rtl.patch``). This run adds the testbench half of the ECO,
``eco/rev2_tb.patch``, which ``make eco-sources`` applies after the RTL
patch to the copy under ``build/eco/src``, and lists the bench's runs in
``eco/design.json``. ``tb/``, ``tests/`` and ``rtl/`` are unchanged, so
``signoff lock`` still passes. The patch changes only ``tb/bicm_tb.sv``.
``tb/reset_x_tb.sv`` stays right for revision 2: the codeword it sends
after reset has no valid directory entry and is still dropped, and
``RESET_X_RTL=build/eco/src/rtl tools/reset_x.sh`` passes on the
revision 2 RTL (254 of 254 beats dropped, ``ERROR_STATUS`` 4,
``ERROR_COUNT`` 1). ``tb/scan_shift_tb.sv`` reads no register.

All runs below were made on commit afb0414, whose patch and
``eco/design.json`` this record describes.

The testbench patch
-------------------

* ``ID_VALUE`` is 0x42490002, and a new ``ENABLE_RESET`` (0x0) is the
  value that the bench expects of ``ENGINE_ENABLE`` after power-up and
  after a core reset, and starts its own engine mask from.
* Every test that sends codewords calls ``enable_engines()`` (a ring write
  of 0xF) after ``load_tables()``, and ``run_core_reset`` and
  ``run_min_reset`` also after each ``load_directory()`` that follows a
  core reset. ``run_ring`` and ``run_core_reset`` already wrote their own
  enables before sending and are left as they were.
* ``reset_values`` (new): ``ENGINE_ENABLE`` and ``ID`` after power-up, a
  core reset alone, a ring reset alone and both resets. Before each reset
  the host writes a non-zero enable (0xA, 0x5, 0x6, 0x9), so that a read
  of 0 can only come from the reset. Each value is read twice. The first
  read comes as early as the ring allows. For a core reset, with or
  without the ring reset, the read packet is sent while the core is held
  in reset. It waits in the node and is done in the first core cycles
  after the release, before any other access, so it returns the register
  as it stood at the release. After a ring reset, or both resets released
  together, the first byte meets the third ring edge after the release.
  The second read comes once both domains have settled.
* ``pre_enable`` (new): codewords sent before the enable. It runs on the
  ``min_reset`` vectors in four parts: after power-up with the tables
  loaded; after a core reset alone; after both resets, with the ring
  released first; and after a ring reset alone. In the first three parts
  no engine is enabled. In the two core-reset parts the directory write is
  sent while the core is in reset, so it is done first thing after the
  release, and the codeword follows as soon as the write is answered. That
  is the earliest point at which a codeword can reach the dispatcher,
  since a core reset clears the directory. The bench then watches the
  ports for 2,000 core cycles. It checks that at most 3 beats are taken,
  that ``enc_tready`` is low, that no cell is valid, that
  ``ENGINE_ENABLE`` reads 0 and that ``ERROR_STATUS`` and ``ERROR_COUNT``
  read 0. It checks again that no further beat was taken before the
  enable. Then it writes the enables (0xF, 0x4, 0x2), and every frame must
  leave with cells, ``tlast``, channel and count checked as in the other
  tests. Each frame must also leave on an engine that the write enabled.
  After the core reset, a second codeword of the same channel waits behind
  the first and leaves with count 1. After a ring reset alone the enable
  0x8 stays, and the next codeword goes straight on to engine 3.
* A run may now name several tests, ``+test=first+second``. Each later
  test starts from a clean bench (``restart_bench``) and powers the block
  up again, and ``power_up`` counts its reset length from its own start.
  Up to 20 failures are printed for each test.

The sign-off allows twelve bench runs, and release 1.2 already has twelve
(run r10). So the two new tests share one run,
``+test=reset_values+pre_enable`` (1.3 to 1.9 s), and the two shortest
data-path runs share another, ``+test=review+wide_tail``. All the other
runs are as in release 1.2.

The patch was made with::

    cp tb/bicm_tb.sv build/ecotb/b/tb/bicm_tb.sv      # then edited there
    diff -u --label a/tb/bicm_tb.sv --label b/tb/bicm_tb.sv \
        tb/bicm_tb.sv build/ecotb/b/tb/bicm_tb.sv > eco/rev2_tb.patch
    make eco-sources        # patch -p1 -F0: "build/eco/src: patched"

The copy under ``build/eco/src/tb`` is byte for byte the same as the
edited file.

What revision 2 does at the ports
---------------------------------

The tests pin down the RTL as it is. Two points differ from the ECO's own
summary:

* The input takes 3 beats of a waiting codeword before ``enc_tready``
  falls: the first beat in the output register of ``bicm_enc_rx``, in
  front of the dispatcher, and two beats in the skid buffer. "No beat
  accepted" is therefore not what the block does. The interface allows it,
  since ``enc_tready`` can go low at any beat. ``pre_enable`` allows at
  most these 3 beats and saw exactly 3 in each part.
* The directory check is in ``bicm_enc_rx``, ahead of the dispatcher, and
  the ECO leaves it unchanged. After a core reset, a codeword whose first
  beat arrives before the directory is written is still taken in full,
  dropped with bit 2 and counted, whatever ``ENGINE_ENABLE`` holds.
  Codewords wait only if the directory is written and ``ENGINE_ENABLE``
  is not. ``core_reset`` (its codeword in the first cycle after the reset)
  and the reset check above show this on revision 2. So "codewords wait
  until the host has written the directory and ENGINE_ENABLE" holds only
  for codewords that arrive after the directory write.

No port shows the dispatcher in the first cycle after a core reset.
``enc_tready`` stays low for two edges after the release, which the
bench's output monitor already checks. The first beat after that meets the
cleared directory. So ``pre_enable`` checks the dispatcher from the first
point at which it could take a codeword, and ``reset_values`` checks the
register at the release.

``doc/interface.rst`` still gives the release 1.2 values: reset 0xF and ID
0x42490001 in the register table, and "``ENGINE_ENABLE`` returns to 0xF"
under Resets. It needs revision 2's values. That file is outside this
change.

Runs
----

Each run is named by its command, and its output folder is under
``build/signoff``::

    eco1-bench              make eco-bench
                            (= signoff run signoff/bicm_eco1.toml --only lock,design,bench
                               --out build/signoff/eco1-bench)
    eco1-cross-tb2-rtl12    signoff run build/ecotb/cross/tb2_on_rtl12.toml --only lock,design,bench
                               -j 8 --out build/signoff/eco1-cross-tb2-rtl12
    eco1-cross-tb12-rev2    signoff run build/ecotb/cross/tb12_on_rev2.toml --only lock,design,bench
                               -j 8 --out build/signoff/eco1-cross-tb12-rev2
    eco1-function           signoff run signoff/bicm_eco1.toml --only coverage,mutants -j 8
                               --out build/signoff/eco1-function

=======================  ==================================================  ==============================
run                      verdict line                                        checks
=======================  ==================================================  ==============================
eco1-bench               SIGNOFF PARTIAL bicm_eco1 (not signed off):         lock 3 of 3, design 14 of 14
                         3 passed                                            (12 runs), bench 17 of 17,
                                                                             bench_mcells_per_s 452.6
eco1-cross-tb2-rtl12     SIGNOFF FAIL tb2_on_rtl12 (not signed off):         bench 12 of 17: 5 runs fail
                         2 passed; failed: bench
eco1-cross-tb12-rev2     SIGNOFF FAIL tb12_on_rev2 (not signed off):         bench 6 of 17: 11 runs fail
                         2 passed; failed: bench
eco1-function            SIGNOFF PARTIAL bicm_eco1 (not signed off):         coverage 3 of 3 (117 s),
                         2 passed                                            mutants 2 of 2 (715 s)
=======================  ==================================================  ==============================

The two cross configurations are uncommitted copies under
``build/ecotb/cross``. ``tb2_on_rtl12.json`` is ``eco/design.json`` with
its files and include folder at ``rtl/``, and so is release 1.2's RTL with
the patched bench in ``build/eco/src/tb``. ``tb12_on_rev2.json`` is
``eco/design.json`` with the bench section of the root ``design.json``, and
so is the locked bench with its own twelve runs on the revision 2 copy.
Each ``.toml`` is ``signoff/bicm_eco1.toml`` with only its ``design`` line
changed. Their lock check has 2 items, since no locked limits file carries
their names. The bench runs took 76 s together in ``eco1-bench``, against
81 s for release 1.2's twelve runs in the same tree (``signoff run
signoff/bicm.toml --only lock,design,bench -j 8``, 17 of 17, 452.6). Both
are over the 40 s that the sign-off asks for, as in run r21.

Patched bench on release 1.2's RTL
----------------------------------

Five runs fail. ``workload``, ``stress``, ``errors``, ``burst``,
``review+wide_tail``, ``counts`` and ``sweep`` pass, since on release 1.2
the added enable writes only repeat the reset value.

=================================  ==================================================
run                                failures and reason
=================================  ==================================================
``reset_values+pre_enable``        37. ``reset_values``, 18: every ``ENGINE_ENABLE``
                                   read after power-up, a core reset or both resets
                                   gives 0000000f where 0 is expected, at the release
                                   and after it, and every ``ID`` read gives 42490001
                                   (first at 1.55 us). After the ring reset alone only
                                   the ID reads fail, since 0x5 is kept.
                                   ``pre_enable``, 19: in each of its three held parts,
                                   the codeword is taken whole (254 of 254 beats, at
                                   most 3 allowed), ``enc_tready`` is 1, cells leave
                                   within 1,147 of the 2,000 cycles, from an engine
                                   not enabled in the bench's mask (0 or 1),
                                   ``ENGINE_ENABLE`` reads 0000000f, and the frame has
                                   gone on before the enable write (first at 63.9 us).
``ring``                           3: ``ID`` 42490001 at 1.8 and 8.5 us,
                                   ``ENGINE_ENABLE`` 0000000f after power-up at 3.1 us.
``core_reset``                     3: ``ENGINE_ENABLE`` 0000000f after the core reset
                                   (284.9 us) and after the shift-mode resets
                                   (397.3 us), ``ID`` 42490001 (396.05 us).
``ring_reset``                     8: ``ID`` 42490001 after the ring reset at each of
                                   the 8 offsets.
``min_reset``                      247: ``ID`` 42490001 in each of the 247 ID reads
                                   (2 after the resets, 245 in the three sweeps).
=================================  ==================================================

Locked bench on revision 2's RTL
--------------------------------

Eleven of twelve runs fail. In every watchdog case below, the report shows
the first codeword stopped at beat 3 with ``enc_tready`` at 0 and no cell
out. No engine is ever enabled, so the dispatcher never takes it.

=================================  ==================================================
run                                failures and reason
=================================  ==================================================
``workload``, ``stress``,          1 each: watchdog. The test loads the tables and
``burst``, ``review``,             sends without writing ``ENGINE_ENABLE``, and its
``counts``, ``wide_tail``          first codeword waits at beat 3 for ever.
``errors``                         1: watchdog at frame 1. Frame 0, sent in the first
                                   cycle after power-up, is still dropped with the
                                   directory error, which is not a difference.
``min_reset``                      1: watchdog at frame 0, the first codeword.
``ring``                           3: ``ID`` 42490002 (1.8, 8.5 us) and
                                   ``ENGINE_ENABLE`` 00000000 after power-up
                                   (3.1 us). Its codewords pass, since the test writes
                                   the enables before sending.
``core_reset``                     2: ``ENGINE_ENABLE`` 00000000 after the core reset
                                   (284.9 us), then a watchdog. The codewords sent
                                   after ``load_directory`` wait, since nothing
                                   re-enables the engines.
``ring_reset``                     10: ``ID`` 42490002 after each of the 8 ring
                                   resets, ``ENGINE_ENABLE`` 00000000 (347.7 us),
                                   and a watchdog. Its codewords never start.
``sweep`` (passes)                 Each of its frames writes its own one-engine
                                   enable before it is sent.
=================================  ==================================================

Coverage and mutants
--------------------

=================================  =====================  =====================
figure                             release 1.2 (r38)      revision 2 (this run)
=================================  =====================  =====================
lines                              99.81% (1566 of 1569)  99.81% (1566 of 1569)
branches                           99.75% (787 of 789)    99.75% (787 of 789)
mutants, all                       27 of 30 (90%)         27 of 30 (90%), 1 set
                                                          aside
mutants, control                   16 of 20 (80%)         16 of 20 (80%)
survivors                          18, 20, 25, 94, 97,    18, 20, 25, 94, 97,
                                   106, 108               106, 108
``bench_mcells_per_s``             452.6                  452.6
=================================  =====================  =====================

Release 1.2's coverage column comes from the same tree (``signoff run
signoff/bicm.toml --only coverage -j 8 --out
build/signoff/scratch-base-coverage``, 3 of 3). Run r38 gives only the
rounded 99.8% and 99.7%. Both leave out the same places: the default arm
of the table copy state (``bicm_tables.v:263``, line 264 after the RTL
patch's comment line) and the held allocation request of ``eng_buffer``
(lines 83 and 84).

The same seven mutants survive, with the same numbers and changes, as
those argued in run r21 (after run r10). They are 18 in
``eng_write.v:506``, and 20, 25, 94, 97, 106 and 108 in ``eng_read.v``.
The ``eng_read.v`` lines are 4 later than in r21's table, because of the
lint waiver lines of 4929cd6. The ECO does not touch those modules, and
the arguments stand. No new survivor appeared, so no survivor is argued
here. ``mutants.csv`` names the new run as the catching run for 32 of the
43 caught mutants.

The draw put no mutant on the ECO's own logic (the reset of
``engine_enable`` and the dispatcher's enable term). Three hand mutants in
copies of ``build/eco/src/rtl`` were therefore run through
``+test=reset_values+pre_enable``, and the run fails on each:

=================================================================  ========
mutant                                                             failures
=================================================================  ========
``engine_enable`` resets to 0x1                                    27
``engine_enable`` keeps its value in reset (lost reset)            25
dispatcher ignores ``engine_enable`` (``eligible`` without it)     17
=================================================================  ========

Not done
--------

``runs/runs.csv`` has no row for this run. Its columns are layout
figures, and this run built no layout. Gate-level simulation, the layout
ECO and the rest of the ECO sign-off were not run.
