Synthesis trees kept for the layout
===================================

Synthesis builds its buffer trees as placeholders. In a design of over 30,000
gates at a given clock, every tree that the fanout limit of 8 asks for is
built of plain buffers that placement is expected to remove and build anew,
by a setting of the synthesis tool's layout estimate. The flow does remove
them (run r15), so this run asks
the opposite question: whether trees that synthesis builds to be kept leave
less for the layout's repair to add.

The run set synthesis to build trees that are meant to stay, in
``tools/synth.tcl``, and placed the result with
the flow of run r16 (commit 7a55c7b), by ``make place NUM_CORES=6``. The
other logic of the netlist came out the same cell for cell (109,648 cells,
2,492,525 um2). The trees were built mostly of inverter pairs, which the
floorplan step does not remove:

===========================================  ====================  ====================
figure                                       r16                   r17
===========================================  ====================  ====================
synthesis buffers, count / um2               14,405 / 127,006      2,640 / 19,162
synthesis inverters, count / um2             20,720 / 113,772      30,687 / 170,350
cells at the floorplan, scan flops in (um2)  3,121,122             3,177,700
utilization at floorplan                     81.8%                 83.3%
placer's repair in global placement (um2)    232,448               167,739
placed standard cells (um2)                  3,368,907             3,364,201
utilization after placement                  88.3%                 88.1%
placed WNS at slow, fast (ns)                +0.930, +3.175        +0.826, +3.200
placed hold, slow / fast (ns)                +0.282 / +0.084       +0.281 / +0.084
===========================================  ====================  ====================

The placed design is 4,706 um2 (0.14%) smaller, about what two placements of
the same netlist differ by (runs r13 and r15 differ by 3,972 um2), and setup
at slow is 0.10 ns worse. The utilization that the specification judges, at
the floorplan, rises by 1.5 points, since the inverter trees count there and
the buffers did not. The change was taken out of ``tools/synth.tcl`` again,
so the netlist of run r13 stands, and the equivalence proof was not run for
this netlist.

Not tried: the global route and later stages of this netlist.
