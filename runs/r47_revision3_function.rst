Revision 3: function checks of the ECO patch set
================================================

Revision 3 adds bit 3 of ``ERROR_STATUS``, set while a codeword waits at
the dispatcher with every engine disabled, and makes ``ID`` read
0x42490003. It is made as a metal-only ECO of release 1.4, so ``rtl/`` and
``tb/`` stay revision 2 and the change stands in ``eco/``:
``rev3_rtl.patch``, ``rev3_tb.patch`` and ``rev3_bench.json``, which puts
the new ``engine_wait`` test into the run of ``reset_values`` and
``pre_enable`` (the sign-off takes twelve runs, and ``design.json`` has
twelve). We ran the function checks of the sign-off on the patched copy at
commit 0db3a79::

    make eco-sources && signoff run signoff/bicm_eco2.toml \
        --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/eco2-function

Results
-------

::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        17 of 17 items passed, 100 s
          note: the runs took 68 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 104 s
  PASS  mutants      2 of 2 items passed, 739 s
  figures: bench_mcells_per_s=452.6
  SIGNOFF PARTIAL bicm_eco2 (not signed off): 5 passed; not run: gatesim, size, ...

=======================  ===========  =====================  ======================
figure                   bar          run r42 (revision 2)   this run (revision 3)
=======================  ===========  =====================  ======================
bench runs               all pass     17 of 17               17 of 17
``bench_mcells_per_s``   440 or more  452.6                  452.6
lines                    90%          99.81% (1566 of 1569)  99.81% (1567 of 1570)
branches                 90%          99.75% (787 of 789)    99.75% (787 of 789)
mutants, all             85%          27 of 30, 1 set aside  27 of 30, 1 set aside
mutants, control         70%          16 of 20               16 of 20
=======================  ===========  =====================  ======================

The draw is the one of run r42, with the same seven survivors, because the
draw follows each expression's text and the patch leaves the old
expressions as they were. None of its 50 mutants lies in the new logic.
One caught mutant is now first caught by the engine wait run,
``bicm_enc_rx.v:218`` (``head_last`` stuck at 0), through the one-beat
codeword.

For a mutant in the new logic we ran review draws, one seed at a time::

    signoff run signoff/bicm_eco2.toml --only mutants --seed N -j 8 \
        --out build/signoff/eco2-mutants-seedN

Draws 1 to 13 had none there, with 1 to 6 mutants in ``bicm_tables.v``
and 1 to 4 in ``bicm_dispatch.v`` each. Draw 14 has one, and the
``reset_values+pre_enable+engine_wait`` run catches it::

  4,all,caught,test=reset_values+pre_enable+engine_wait,"...rtl/bicm_dispatch.v:126:
    u_tables.engine_enable[3] inverted in 'engine_enable == 4'h0', in the logic of
    u_dispatch.engine_wait (Yosys's $logic_not, pin A, bit 3 of 4)"
  FAIL pre_enable at 76400.0 ns: read 8001 gave 00000000, expected 00000008 (mask ffffffff)

Draw 14 passes both bars (28 of 30, 19 of 20).

The engine wait test
--------------------

The test reads only the ports. A codeword's wait is measured as the stalls
at the encoder port until its fourth beat is taken: one for a dispatch
with an engine enabled, and one more for each cycle that the first beat
spends at the head. To hit single cycles, the trials start one clock-phase
repeat apart (109.65 us, 12,500 core and 2,193 ring cycles), where a
ring write reaches the registers in the same core cycle after its first
byte. A first trial sends the codeword with the write of 0xF and waits 55
cycles. The next ones send it 54 cycles later (one cycle of wait, bit 3
set), 55 cycles later (none, bit clear) and, with a write of 0 instead, 54
cycles later (it leaves on the old enables, bit clear).

Each check was run once against a wrong copy of the patched RTL. Every copy
failed, and the right copy passes again.

====================================  ==========  ===========================================
wrong copy                            failures    first check that failed
====================================  ==========  ===========================================
set removed                           16          pre-enable run, bit 3 of a held codeword
clear inverted                        9           writes without bit 3 clear it
set only at the start of a wait       4           clear while the codeword waits
set one cycle late (two cycles        2           the trial with one cycle of wait
needed)
bit 3 without reset                   7           pre-enable run, bit 3 kept through a core
                                                  reset
wait counted in ``ERROR_COUNT``       22          ``ERROR_COUNT`` in the pre-enable run
set with an engine enabled            9           pre-enable run, codeword sent with an
                                                  engine enabled
enables taken a cycle late            2           the trial that arrives after the write
``rx_valid`` left out                 2           empty head after a one-beat codeword
``sending`` left out                  3           the trial with the write of 0
``ID`` 0x42490002                     11          ``reset_values``, and 2 in the ``ring`` run
====================================  ==========  ===========================================

``tb/reset_x_tb.sv`` needs no change. It reads ``ERROR_STATUS`` as a whole
word after the reset, so an unknown bit 3 fails it:
``RESET_X_RTL=build/eco/src/rtl RESET_X_TB=build/eco/src/tb/reset_x_tb.sv
tools/reset_x.sh`` passes on the patched RTL (``ERROR_STATUS`` 00000004)
and fails on the copy without the reset (``ERROR_STATUS is 0000000X``).
Revision 2's bench, built with the sign-off's Verilator options, still
passes all twelve runs on ``rtl/`` and ``tb/``. The patched bench also
passes all twelve runs in the project's own simulator, in four states
(``tools/README.rst`` names it).

Open
----

* The sign-off's own draw has no mutant in the new logic, and of 14
  review draws only draw 14 has one. The wrong copies above cover the rest
  of the new logic.
* Review draws 4, 7, 9 and 13 catch 25, 25, 23 and 25 of 30 over all
  modules, under the 85% bar, with survivors in revision 2's logic that we
  have not examined. One of them (draw 9, ``bicm_tables.v:496``) drops an
  input error that meets a write of ``ERROR_STATUS`` in the same cycle,
  which no run brings about, so the rule that the error wins is not
  exercised for bits 2:0 either.
* A clear that meets the last cycle of a wait is not seen at the ports.
  The bit would be set again in the next cycle while the codeword still
  waits, and a wait ends only at a write of ``ENGINE_ENABLE`` or a core
  reset, so no ring read can fall in between. The bench checks that a
  clear during a wait leaves the bit set, and the reference model checks
  the rule itself.
* Gate-level simulation and the layout checks were not run here.
