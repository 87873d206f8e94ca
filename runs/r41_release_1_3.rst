Release 1.3 sign-off: release 1.2 rebuilt, and revision 2 on its layout
=========================================================================

This run signs off both configurations from one clean clone. At commit
5d0e9c3, ``make signoff SIGNOFF_FLAGS="--record -j 12"`` built release
1.2 from the sources (about 6 minutes of flow at six threads) and signed
it off, then built revision 2 and started its sign-off. That sign-off
failed ``electrical`` on a fanout of 9 (run r40), so it was stopped. The
fix, commit 2f841d9, changes only the ECO's patch generator, goals and
views, and the Makefile's split of ``make signoff`` into its two halves.
The same clone was brought to 2f841d9, and ``make signoff-eco
SIGNOFF_FLAGS="--record -j 12"``, the revision 2 half of ``make
signoff``, rebuilt the patch, the ECO stage and the views and signed them
off in 60 minutes. The release 1.2 half's inputs did not change, so it was
not run again.

Release 1.2, rebuilt
--------------------

.. code-block:: text

   SIGNOFF PASS bicm: 29 passed; not applicable: lock, frozen, levels, faults, record

The figures are those recorded for release 1.2 (run r38): setup +0.740 ns
(shift, slow), functional setup +0.802 ns at slow, hold +0.051 ns (fast),
power 84.3 mW, IR drop 0.11%, bench 452.6 Mcells/s, port skew 0.226 ns,
clock slew 67 ps, 15 exceptions over 6,504 endpoints, DRC 0, LVS clean.
The views rebuilt equal the committed ones (``rebuilt`` 9 of 9), and every
own check passed but the utilization row that ``signoff/pending`` holds:
route check 7 of 7, slack at both corners, clock checks at both corners,
the routed netlist proved equal to the RTL (21 s), four-state reset, 32 of
32 chains and the model check 6 of 6.

Revision 2
----------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 528 s
   PASS  frozen       8 of 8 items passed, 1258 s
   PASS  drc          3 of 3 items passed, 3159 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS bicm_eco1: 30 passed; not applicable: lock, levels, faults, record

``lock`` has nothing to compare in a clone outside the project's folder;
``signoff lock`` in the working tree passes. ``record`` had no earlier
figures of ``bicm_eco1``, and ``runs/signoff.csv`` now holds them.

================================  ======================  ==========================
figure                            release 1.2 (run r38)   revision 2 (this run)
================================  ======================  ==========================
setup, worst (shift, slow)        +0.740 ns               +0.740 ns
functional setup, slow            +0.802 ns               +0.802 ns
hold, worst (fast)                +0.051 ns               +0.051 ns
power, bench workload             84.3 mW                 84.2 mW
IR drop                           0.11%                   0.11%
bench                             452.6 Mcells/s          452.6 Mcells/s
coverage, lines and branches      99.8%, 99.7%            99.8%, 99.7%
mutants caught                    27 of 30, 16 of 20      27 of 30, 16 of 20
port skew                         0.226 ns                0.226 ns
cells added, removed, moved       n/a                     20, 10, 0
nets rerouted                     n/a                     74
================================  ======================  ==========================

The goals of the ECO configuration all hold: no cell moved or resized, 20
added, 10 removed and 74 nets rerouted, each at its bound, and setup and
hold within 20 ps of release 1.2's. ``frozen`` keeps ports, pins, pin
order, outline, placement, the clock tree and TopMetal1. Metal5 is not
kept (run r40).

Own checks on the ECO database (``make eco-checks``, and the model check
on ``build/eco/handoff``): route check 7 of 7; flow slack +0.706 and
+0.313 ns at slow, +2.872 and +0.140 ns at fast; latest register at slow
2.972 ns (core_clk), 2.836 ns (ring_clk) and 2.979 ns (scan_clk); skew
0.340 and 0.124 ns; 22 of 22 schedule groups at both corners; ring balance
+0.032 and -0.004 ns; 1,443 hold buffers, 0.41%; the routed netlist proved
equal to the patched RTL in 16 s; four-state reset clean on the patched
RTL and netlist; 32 of 32 chains shift; model check 6 of 6.

Against release 1.2's routed checks of the same clone, no clock figure
moved by more than 1 ps. The schedule groups that moved by 1 ps are
bit_pointer_0 and bit_pointer_1 at slow and capture_0 and bit_pointer_1 at
fast, all in engines 0 and 1, whose clock leaf net
``clknet_leaf_227_g_eng_0__u_eng__3417_`` the router moved. The skew
schedule (``doc/skew_schedule.rst``) carries the ECO database's arrivals
as a section of their own.

Not run
-------

The release bars (``--release``) were not run, since the open pending rows
of release 1.2 (utilization and global-route overflow) fail them by rule.
The global-route overflow of the ECO database was read afterwards, by hand
on this clone's databases with ``flow/eco_overflow.tcl`` (a fresh global
route of every net, saving nothing): 1 track on 1 gcell edge for revision
2, and 4 tracks on 4 edges for release 1.2's database read the same way.
``make eco-checks`` runs it now as ``eco_grt``, held to
``signoff/pending``.
