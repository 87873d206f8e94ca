Release 1.4
===========

This is the first sign-off of release 1.4, the first base layout of
revision 2, built by the normal flow from revision 2's RTL, with spare cell
groups, a larger hold repair on the paths that cross from the root by the
mux into the engines, inner clock gates split by region and the
global-route causes of run r43 treated. It was commit c968e33. Its layout
was built from a clean clone of fa972a8, whose flow inputs are those of
c968e33; the two differ in the IR feed points and the equivalence script
only. It missed the release's setup target, and release 1.4 was built and
signed off again with that mended (run r45), so c968e33 is not a release.

The run
-------

In a clean clone of fa972a8, ``make signoff SIGNOFF_FLAGS="--record -j
12"`` built the layout from the sources, wrote the hand-off views and ran
the sign-off. That sign-off stopped at the IR check, whose feed points in
``signoff/bicm.power.toml`` were still those of the straps before their
new phase, and was stopped. The same clone was then brought to c968e33,
which changes only the feed points (made by ``make power-sources`` from
this layout) and the equivalence script, and ``make signoff`` ran again.
Every flow stage and the views were up to date by content and were not
redone. The sign-off then passed:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 4 s
   PASS  slack        39 of 39 items passed, 619 s
   PASS  ir           2 of 2 items passed, 2493 s
   PASS  lvs          11 of 11 items passed, 2747 s
   PASS  drc          3 of 3 items passed, 3137 s
   SIGNOFF PASS bicm: 29 passed; not applicable: lock, frozen, levels, faults, record

``lock`` is not applicable in a clone, where ``../shared`` is absent;
``signoff lock`` passes from the project folder. The project's checks that
``make signoff`` runs after the sign-off passed or stand in
``signoff/pending`` (utilization), and the target ended with exit 0. The
14 figures that ``--record`` wrote are in ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - target
     - release 1.3 (run r41)
     - release 1.4
   * - sign-off
     - SIGNOFF PASS
     - PASS, 30 checks
     - PASS, 29 checks
   * - setup at slow, worst (ns)
     - at least +0.720
     - +0.740 (shift)
     - +0.472 (func)
   * - setup at slow, shift (ns)
     -
     - +0.740
     - +1.809
   * - hold at fast (ns)
     - at least +0.100
     - +0.051
     - +0.116
   * - latest register at slow, core / ring / scan (ns)
     - at most 3.0
     - 2.972 / 2.836 / 2.979
     - 2.856 / 2.813 / 2.858
   * - unscheduled skew at slow / fast (ns)
     - at most 0.6
     - 0.340 / 0.124
     - 0.240 / 0.154
   * - skew schedule
     - 22 of 22, both corners
     - 22 of 22
     - 22 of 22
   * - hold buffers
     - under 2%
     - 0.41% (1,443 cells)
     - 1.74% (7,111 cells)
   * - global-route overflow (tracks)
     - 0
     - 6 (release 1.2's flow)
     - 11 (open)
   * - utilization at floorplan
     - 62%
     - 76.0%
     - 76.6% with spares (open)
   * - spare cells
     - at most 1% of cell area
     - none
     - 60 groups, 2,160 cells, 22,861 um2, 0.79%
   * - power (mW) / IR drop
     - IR within 3%
     - 84.2 / 0.11%
     - 85.9 / 0.09%
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - bench (Mcells/s), coverage, mutants
     - 440, 90%, 85% and 70%
     - 452.6, 99.8/99.7%, 27/30 and 16/20
     - 452.6, 99.8/99.7%, 90% and 80%
   * - equivalence, reset, chains
     - proved, clean, 32 of 32
     - proved, clean, 32 of 32
     - proved (26 s), clean, 32 of 32

The worst setup is now a clock-gating check at slow: the enable of engine
3's gate from ``u_write.phase[2]`` reaches ``g_eng[3].u_eng.u_clock_gate.u_icg``
with 0.472 ns to spare, since the gate's clock pin sits at its trunk tap,
about 1.3 ns ahead of the registers behind it. The flow's routed repair
aims at 0.3 ns of setup (``BICM_ECO_SETUP_MARGIN``), and sign-off's slow
corner, with 11% more RC, reads less. In the trials of run r43 the worst
functional setup was between +0.472 and +0.574 ns, and the shift mode's
reset bound, which was the worst in trial 6 (+0.368 ns), now has 1.8 ns.
No attempt was made on the functional figure, so the setup target of the
release is missed and stands in ``signoff/pending``.

Spare cells
-----------

The 60 groups stand where ``flow/spare_cells.tcl`` put them before global
placement (specification, Floorplan). ``make signoff`` checks them on the
final DEF (``flow/spare_cells.py``):

.. code-block:: text

   PASS groups: 60 groups, 2160 cells
   PASS reach: farthest cell 248 um from a group (u_enc_rx._2293_), 0 of 110361 cells beyond 260 um
   PASS area: 22861 um2, 0.79% of 2911702 um2 of standard cells (at most 1%)
   PASS tied: 0 inputs not on their group's tie cells []
   PASS open: 0 outputs drive a load []
   PASS clocked: 0 spare flops off a clock net []
   PASS unscanned: 0 spare scan flops []

On a copy of the final DEF with one spare input taken off its tie and a
spare output given a load, the same check failed ``tied`` and ``open``
and exited 1. The sign-off's structure, equivalence and rtl checks pass
with the spares in, with no entry for them. ``views/spare_cells.csv``
lists every spare, and the close-up below shows the table node's group
(right) and engine 0's control group (left) at the foot of the gap, made
by ``make spare-image``.

.. image:: ../doc/spares_r44.png

Equivalence with the gate copies
--------------------------------

The project's proof of the routed netlist (``make equiv``) first ended
with no answer: the equivalence checker found no partner for the six
copies of inner clock gates. The equivalence script now joins each copy
(``NAME_partK``) to its original in the netlist copy after checking that
both have the same enable, and the proof passes in 22 to 26 s. A netlist
in which one copy had another enable stopped the script. The sign-off's
own equivalence and rtl checks passed on the netlist as it is.

ECO stage on this base
----------------------

CI makes the ECO of ``tests/eco`` (revision 1's register values) on the
database it routes. On this base the patch first stopped, because it gave
a new load to two ``ring_state`` flops that already drive 8 pins.
``flow/eco_netlist.py`` now gives such a register's new loads to a buffer
of the layout that it drives and has room, or else to a new buffer that
also takes one of its loads. The ECO then routed clean, kept +0.361 ns of
setup and +0.134 ns of hold in the flow's reports, and its netlist was
proved equal to the patched RTL (24 s); the four-state reset check and all
32 chains passed on it.

Global route
------------

The flow's own global route ends with 11 tracks over on 11 gcell edges,
one or two each at SRAM corners (``doc/congestion_r44.png``, drawn by
``doc/gen_congestion_map.py`` from this layout's congestion report). The
three causes that run r43 treated are in the release, and the row
``grt/overflow`` stays open with this figure. Detailed routing ends with
no violation.

.. image:: ../doc/congestion_r44.png

CI
--

``.ci/run`` from a clean clone of 5cf6fda with an empty HOME passed in 18
minutes: the function checks of the sign-off, the model, the flow to GDS
with the project's checks after each stage (global-route overflow held to
its pending row), the spare check, the equivalence proof, the reset and
scan simulations, and the ECO of ``tests/eco`` with its route check, slack
and proof.

Not run or not met
------------------

* Setup at slow (+0.472 ns) is under release 1.3's by 0.27 ns, against
  the 20 ps allowed; functional setup was not worked on.
* Global-route overflow of 11 tracks and utilization of 76.6% stand in
  ``signoff/pending``.
* The release bars (``--release``) were not run, since the pending rows
  fail them by rule.
* The sign-off ran twice in the same clone, the second time without
  redoing the flow stages, as said above.
