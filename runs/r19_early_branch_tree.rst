Clock tree with the early groups on a branch of their own
=========================================================

This run rebuilt the clock tree, global route and detailed route of run
r13 (placement unchanged) with the clock tree hooks of commit 9c5eab4, six
threads. The trials that led to it are in run r18.

Cause
-----

In run r13 the tree builder was asked for the schedule's offsets as
latencies on the SRAM clock pins, and it built them by delaying every
register instead of clocking the SRAMs early: the same tree without the
offsets came out 0.27 ns earlier. The frame SRAMs could not simply leave
the tree early either, because their clocks come through the engine gates,
and the placer put those gates amid their registers, so the branches to
the far registers ran back past the gate from the middle of the core. The
ring tree then followed the core mean with 0.12 ns to spare, so ring_clk
and scan_clk came 0.2 ns past the core tree's mean.

Fix
---

* The offsets are taken off the builder before the tree
  (``flow/clock_tree.tcl``), so every group is built at the mean.
* Each frame SRAM clock pin gets a copy of its engine gate beside the pin,
  on the same enable, clock and test enable (``sram_clock_gate_0`` to
  ``_7``).
* Each gate on the clock root goes to the point of its loads' 5% to 95%
  box that is nearest the clock mux. Gates behind gates stay put.
* After the tree (``flow/post_cts.tcl``) the early groups get a branch of
  their own: two root buffers, one on the clock mux for the seven farthest
  groups and one on the first buffer after it, and a chain of
  ``sg13g2_buf_16`` every millimetre at most to each SRAM pin or gate copy.
  The existing trim then delays each group to its offset, with
  ``sg13g2_dlygate4sd1_1`` steps while more than 0.3 ns early.
* The ring tree is delayed only to within 0.05 ns of the core mean, and each
  ring output port gets an ``sg13g2_dlygate4sd3_1`` behind its flop for the
  shift-mode hold that the later ring tree used to give. The cells are
  named ``hold_ring_out*``, so the hold buffer check counts them.
* A leaf buffer more than 0.1 ns past the mean is fed from a nearby earlier
  node of its own branch. It moved no leaf in this run.

Results
-------

Clock checks at slow (``make clock-checks``), in ns::

  FAIL insertion_route_slow/core_clk: 3.018 ns at g_eng[1].u_eng.u_read.k_half[8]$_DFF_P_/CLK,
       registers mean 2.761 ns and max 3.018 ns over 35248, SRAM clock pins 1.610 to 1.783 ns
  PASS insertion_route_slow/ring_clk: 2.825 ns at u_ring.ring_out_valid$_DFF_PP0_/CLK
  FAIL insertion_route_slow/scan_clk: 3.051 ns at g_eng[1].u_eng.u_read.k_half[8]$_DFF_P_/CLK
  FAIL schedule_route_slow/frame_sram_3a: -1.151 ns against -1.00 ns, 151 ps off, window 150 ps
  FAIL schedule_route_slow/capture_0: mean +0.100 ns, +0.021 to +0.192 ns over 128 pins, 192 ps off

=======================================  ===================  ===================
figure                                   r13 (f0214e9)        r19 (9c5eab4)
=======================================  ===================  ===================
latest register at slow, tree stage      3.130                2.822
register mean at slow, tree stage        3.065                2.719
ring_clk / scan_clk at slow, tree stage  3.294 / 3.357        2.750 / 2.856
tree WNS at slow, hold at fast (ns)      +0.435, -0.025       -0.023, -0.013
global route overflow (tracks / edges)   1,153 / 846          1,055 / 784
routed WNS at slow, hold at fast (ns)    +0.928, +0.101       +0.729, +0.092
router violations, route check           0, 7 of 7            0, 7 of 7
latest register at slow, routed          3.293                3.018
register mean at slow, routed            3.135                2.761
ring_clk / scan_clk at slow, routed      3.332 / 3.380        2.825 / 3.051
latest register at fast, routed          1.551                1.401
skew of registers, slow / fast, routed   0.277 / 0.177        0.396 / 0.234
groups within 150 ps, slow / fast        22 / 22              20 / 22
ring tree against core in shift          +0.192 / +0.021      +0.021 / -0.033
hold buffers, share of cell area         0.70%                0.59%
=======================================  ===================  ===================

At the tree stage every clock check passed. Routing added 0.196 ns to the
latest register (0.163 ns in run r13) and 0.042 ns to the mean, and widened
the skew from 0.230 to 0.396 ns, so the latest register and scan_clk are
still 18 and 51 ps over the limit. The flow's own shift-mode timing of the
routed database at fast (extracted, ``constraints/shift.sdc``) reads the
ring's output ports at +0.15 ns of hold and the worst hold of the mode at
+0.045 ns (``cell2_tuser[9]``), against +0.040 ns for run r13 at sign-off.

The tree stage's slow WNS of -0.023 ns is an SRAM read into
``g_eng[1].u_eng.u_buffer.capture_b[50]``, which the routed ECO mends.

What failed or went unchecked
-----------------------------

* Insertion at slow still misses: 3.018 ns (core_clk) and 3.051 ns
  (scan_clk) against 3.0 ns. ring_clk passes.
* Two schedule groups left their window at slow after routing:
  frame_sram_3a (151 ps early) and capture_0 (192 ps late). Both were
  within 72 and 46 ps at the tree stage. Run r13 had all 22.
* The equivalence proof of the routed netlist (``make equiv``), which run
  r13 passed in 28 s. The gate copies have no partner in the RTL, and the
  checker ended without an answer (exit 2) in every form tried: with the
  job of run r13 on the tree-stage netlist ("the designs differ from some
  power-up, but no difference was found after a reset"), with clock gates
  compared as enables (the same), and on the routed netlist with both
  resets named and held for two cycles ("the designs differ if the clocks
  do not tick in step at first", after 1,026 s). ``tools/equiv.sh`` is
  therefore unchanged, and the check fails on this layout. The four-state
  reset simulation passes on the routed netlist (``make reset-x``).
* Not run: the sign-off and the hand-off views of this layout. The scan
  chains come from the placement of run r13, whose shift simulation was not
  repeated. The sign-off's own equivalence
  check treats clock gates as enables and was not tried on the copies.
* The routed ECO reported one pin at or over its limit in every round, an
  SRAM read enable whose slew sits at the repair's aim of 0.357 ns, under
  the SRAM's limit; the stage report lists no violator.
