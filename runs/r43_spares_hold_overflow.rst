Spare cells, hold of the ungated registers and global-route overflow
====================================================================

Release 1.4 is the first base layout of revision 2. Before it, we built
revision 2's RTL with release 1.2's flow as a baseline, then tried the
changes of the plan one layout at a time (trials 1 to 7 below). Every
layout was built from synthesis to GDS at six threads in a working tree of
its own. Sign-off figures come from ``signoff run --only slack`` (and, for
trial 7, structure, equivalence and crossings) on that layout's final DEF.

Baseline
--------

Revision 2 with release 1.2's flow, unchanged, gave the following.

* Global route ended at 8 tracks over, at the lower corners of frame
  SRAMs (x 360 to 381 um and 1,656 um) and at the foot of the gap.
* Sign-off setup was +0.801 ns and fast hold +0.029 ns. Of the 99 hold
  endpoints under 0.1 ns, 93 were fed by an engine's ``held_desc`` or
  ``held_count`` and captured behind the engine's gate (``desc_a``,
  ``desc_b``, write-side configuration). The flow's routed repair had left
  them at 0.1 ns or more.
* The routed clock checks failed: the latest register at slow was at
  3.070 ns (scan_clk 3.090) against 3.0 ns, and ``capture_1`` was 155 ps
  off its window. Release 1.2's 2.979 ns had 21 ps to spare, and the RTL
  change alone used it up.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 50 10 40

   * - trial
     - change against the one before
     - overflow
     - result
   * - 1
     - 53 spare groups (flops left unclocked by a fault of the script, fixed in trial 2); all 662 ungated registers of each engine on a root at the engine's tap
     - 96
     - capture groups up to 0.2 ns apart after the tree
   * - 2a
     - spare flops clocked
     - 50
     - 17 tracks in the strip over the top SRAMs
   * - 2b
     - SRAM west and pin edges on the 7.2 um gcell grid, strap phase
     - 36
     - 
   * - 3
     - spares 40 um clear of SRAMs, lattice points dropped within 100 um, 36-cell mix; only ``held_desc``, ``held_count`` and ``hold`` at the taps; routed hold margin 0.2 ns
     - 112
     - 74 tracks in the north strip at SRAM a's corner
   * - 4
     - no cells in the north strip over the top SRAMs
     - 149
     - the gcell grid moved the tables 5 um up and the frame rows by up to 3.6 um
   * - 4b
     - as 4, SRAMs back on the row grid
     - 11
     - hold buffers 6.09% (25,527 buf_1), latest register 3.235 ns; sign-off hold -0.044 ns (``fifo_data`` to ``beat_cur``), shift reset recovery -0.207 ns
   * - 5
     - no roots at the taps; routed hold margin 0.1 ns, and 0.15 ns of hold uncertainty on the 3,382 registers fed by the held registers (``flow/hold_margins.tcl``)
     - 9
     - latest register 3.128 ns, capture groups up to 284 ps off; hold buffers 1.12%; sign-off hold +0.025 ns (724 endpoints under 0.1 ns)
   * - 6
     - inner clock gates split by region (10 copies)
     - 13
     - all clock checks pass, latest register 2.894 ns, hold buffers 0.81%; sign-off setup +0.368 ns (shift reset recovery), func +0.574 ns, hold +0.066 ns
   * - 7
     - Metal3 reserve 0.30; shift's reset bound in func (5.5 ns from the synchronizers, ``flow/reset_bound.tcl``)
     - 11
     - all clock checks pass, latest register 2.856 ns, hold buffers 1.16%; sign-off setup +0.472 ns (engine 3's gate enable at slow), shift reset recovery +1.81 ns, hold +0.078 ns (24 endpoints under 0.1 ns); structure, equivalence, rtl, crossings and electrical pass

Roots at the engine taps
~~~~~~~~~~~~~~~~~~~~~~~~

The plan hung each engine's ungated registers at the engine's trunk tap, so
that they share the trunk with the registers they feed. Three layouts
(trials 1, 3 and 4b) show why that does not hold up here. With all 662 a
engine at the tap, the input FIFO's writer, the dispatcher, stays by the
mux, and the FIFO sits in the west band 1,000 um from the tap. With the
held registers alone at the tap (104 a engine), they are spread over
1,000 um or more of two stripes, so the engine roots' trees are deep. In
both cases the builder balanced the engines' gated trees 0.2 ns apart, the
latest register went to 3.24 ns, and the worst fast hold at sign-off moved
to the FIFO's read into the write side, -0.044 ns. A hold margin of 0.2 ns
on every endpoint, tried alongside, took 25,527 buffers (6.09% of the cell
area, against 2%).

What the roots were for is now done by the repair: the registers that the
held registers reach get 0.1 ns more hold uncertainty during the routed
repair, in its session only. That is the difference that sign-off measured
on the baseline between the repair's figure and its own on those paths. In
trial 7 sign-off's fast hold was +0.078 ns, with 24 endpoints under
0.1 ns, all of them the input FIFO's read into the write side
(``fifo_data`` to ``beat_cur``), which crosses the same two roots. The
input FIFO therefore joins the launch registers (5,764 registers in all)
in the release layout, run r44.

Inner gates split by region
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial 5 still had the capture groups up to 284 ps off and the latest
register at 3.13 ns, with no root at the taps. The cause was a few small
inner gates of the read side. The take and init gates of engines 0, 1 and 3
drive 53 to 74 registers spread over 1,050 to 2,240 um along x:

.. code-block:: text

   G 53 2239 351 {g_eng\[1\].u_eng.u_read.u_init_gate.u_icg}
   G 74 2091 536 {g_eng\[1\].u_eng.u_read.u_take_gate.u_icg}
   G 74 1212 529 {g_eng\[3\].u_eng.u_read.u_take_gate.u_icg}

(registers, spread in x and y in um, gate). Their trees took five levels
below the gate, and the builder balanced every engine against them. The
clock trunk script now copies such a gate until each copy drives registers
within 600 um along x (10 copies). After the tree every capture and bit
pointer group was within 63 ps of the mean at slow, and routed the latest
register was at 2.894 ns (trial 6) and 2.856 ns (trial 7).

Shift reset recovery
~~~~~~~~~~~~~~~~~~~~

In trial 6 sign-off's worst setup was the shift mode's bound on the reset
ports, +0.368 ns: core_rst_n reached engine 3's write side in 7.31 ns
against 8.0 ns, the last 2.9 ns on seven buf_1 with fanouts of 6 to 8. The
repairs time func alone, where the same tree has 1.3 ns of recovery slack.
Trial 7 gives the repairs the bound in func as well, from the reset
synchronizers (``BICM_RESET_BOUND``, 5.5 ns), and the tree's recovery
slack at slow rose from 1.3 to 3.7 ns in the flow's report.

Global route
~~~~~~~~~~~~

Three causes were treated, each judged on the flow's own global route.

* The strip between the top SRAM row and the north edge. Cells there can
  route out only along the strip: 74 tracks over at SRAM a's corner in
  trial 3. It gets no cells over the SRAMs now.
* The TopMetal1 straps. A strap's via stacks down to the rails cut a gcell
  column's vertical capacity from 18 to 12 tracks, and a strap stood 17 um
  west of every SRAM a, where the channel wires turn north. The straps now
  take the phase farthest from the frame SRAMs' side edges (21.6 um).
* The foot of the gap, where engine 0's channel and the south band meet
  it. On trial 6's tree database, a global route with a Metal3 reserve of
  0.30 instead of 0.35 left 5 tracks instead of 14, all at the SRAM
  corners; with Metal2 at 0.60 as well it left 7.

Putting the SRAMs' edges on the gcell grid did not help: 149 tracks with
the tables moved (trial 4) and 10 with only the frame rows moved (trial 7
with that change, not kept). Trial 7 ends with 11 tracks on 11 gcell edges,
all of one or two tracks at SRAM corners: SRAM a's west corners of engines
1 and 3 (x 345 to 381 um), the gap's sides at engine 2's pin edge (x 1,159
and 1,656 um), SRAM b's east corner of engine 2 (x 2,448 um) and the south
band above table 4 (x 2,088 um). The row ``grt/overflow`` stays in
``signoff/pending`` with the release's figure.

Not run or not met
------------------

* The trials' sign-off figures are from ``--only`` runs, not whole
  sign-offs; the release run is run r44.
* Trials 1 to 4b were judged at global route or at the routed clock checks
  and stopped there where they had already failed.
* The engine roots at the taps, the plan's first form of the hold fix,
  were not kept (three trials).
