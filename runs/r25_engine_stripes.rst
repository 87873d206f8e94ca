Engines in their stripes
========================

With the slimmer write side (run r21) each engine has room in its own
stripe, so this run holds every engine to its stripe through placement, as
the floorplan plans it, and puts the engine's clock gate in the middle of
its stripe. Run r24 is the layout of the same netlist without stripes, and
its figures are those of its own build. Run r25 was built with ``make cts
NUM_CORES=6`` and checked with ``make clock-checks STAGE=4_cts``. Runs r26
are trials of the tree builder alone on the placement of run r25.

Room in a stripe
----------------

A stripe runs from the channel under its SRAMs to the next stripe's
channel, across the whole core, and has 855,376 um2 of free rows. An engine
is 25,513 cells of 670,071 um2 (scan flops in) when the regions are made, and
669,500 to 669,900 um2 after placement, so it fills 78% of its stripe before
the placer's buffers. In run r12 an engine was about 0.84 mm2 against
0.88 mm2 of rows, and detailed placement ended 9,352 sites short.

Fences
------

``flow/stripes.tcl`` runs before the first placement step. It finds each
engine's stripe from its two frame SRAMs, makes a region and a group for it,
puts every instance of ``g_eng[N]`` into the group, and places the engine's
gate (``u_eng.u_clock_gate.u_icg``) fixed in the middle of the gap between
its SRAMs, halfway up the stripe. ``flow/stripes_legalize.tcl`` runs before
detailed placement.

Two things about the placer decided the shape of these scripts:

* The legalizer keeps every cell without a group out of every region, an
  inclusive one too. On the placement of run r24 with empty regions it
  ended 1,514,720 sites short, and with the engines grouped 39,954 short.
* Global placement places each region on its own and every cell without a
  group outside the regions.

The buffers of the placer's own repair mostly went into the stripes (21,595
of 29,759). Before legalizing, the 4,143 cells without a group that stood in
a stripe join that stripe's group, and once the stripes are legal the
regions are removed, since the tree and every later repair add cells that
join no group. After placement every engine cell stood in its own stripe:

::

    Stripes: 4143 cells without a group joined the stripe they stand in
    Stripes: stripe_0 holds 25555 of the 25555 cells of its engine
    Stripes: stripe_3 holds 25541 of the 25541 cells of its engine

The shared units now all stand in the south row, where run r24 had
``u_dispatch`` and ``u_enc_rx`` in stripes 1 and 2. The south row is
crowded, and the worst placed path is now a table SRAM read into
``u_tables.capture[0][2]`` (+0.820 ns).

Results
-------

=========================================  ====================  ====================
figure                                     r24                   r25
=========================================  ====================  ====================
utilization at floorplan / placed          76.0% / 81.6%         76.0% / 82.3%
placed WNS at slow (ns)                    +0.970                +0.820
placed hold, slow / fast (ns)              +0.281 / +0.084       +0.281 / +0.084
tree WNS at slow (ns)                      +0.906                +0.699
tree hold, slow / fast (ns)                +0.185 / +0.058       +0.184 / +0.085
tree builder's latency, core_clk (ps)      2,048 to 3,131        2,190 to 3,288
clock buffers of core_clk                  6,992                 7,338
latest register / mean at slow (ns)        3.241 / 3.077 routed  3.288 / 3.215 tree
ring_clk, scan_clk at slow (ns)            3.278, 3.300 routed   3.461, 3.507 tree
skew of core_clk, slow / fast (ns)         0.318 routed          0.134 / 0.139 tree
groups within 150 ps, slow / fast          20 / not given        22 / 22 tree
ring balance in shift, slow / fast (ns)    +0.181 routed         +0.241 / +0.054 tree
hold buffers, share of cell area           0.57% routed          0.12% tree
=========================================  ====================  ====================

Run r24 has no clock checks at the tree stage, so its clock figures are the
routed ones. Routing adds to the tree's figures: in run r13 the latest
register read 3.130 ns at the tree stage and 3.293 ns routed.

Why the tree did not get shorter
--------------------------------

The latest register, ``g_eng[3].u_eng.u_write.u_transpose.g_row[10].cells[36]``,
is reached through the engine gate, a row gate and 15 buffers. Eight of
them drive a single load, and three of these stand beside their driver and
only pad the branch. The tree builder puts each SRAM
clock pin 1.00 ns before the register mean, as the schedule asks, and the
SRAM pins behind the engine gates come no earlier than 2.19 to 2.29 ns, so
the registers are padded to 3.2 ns. Without the SRAM offsets the same
placement gives a tree 0.44 ns earlier. Each trial below ran the tree
builder on the placement of run r25, read at slow on placement wire values.
The first row gives the figures of the flow again:

=====================================  ==============  ===============  =============  =============
trial (run r26)                        SRAM pins (ns)  gates out (ns)   register mean  latest
=====================================  ==============  ===============  =============  =============
as in the flow, gates in the gap       2.190 - 2.290   1.366 - 1.652    3.215          3.290
no SRAM offsets asked                  2.518 - 2.759   1.279 - 1.405    2.774          2.848
gates at the channel's height          2.100 - 2.230   1.425 - 1.663    3.192          3.255
no offsets, SRAM pins hung on a        tables 1.28 -   1.954 - 2.080    3.508          3.615
buffer of their own                    1.41, frames
                                       2.31 - 2.52
=====================================  ==============  ===============  =============  =============

In the last trial each table SRAM got a buffer from the core clock mux, and
each frame SRAM a buffer from the first buffer below its engine gate. The
table SRAMs came to 1.3 ns, but the engine gates' outputs came 0.7 ns
later than before, and why was not found. The tree meets 3.0 ns only where
the frame SRAM clock pins get a path that is about 0.4 ns shorter than the
tree builder gives them.

Not checked
-----------

Global route, detailed routing and the routed clock checks were not run,
because the tree was no shorter than that of run r24. A west band for the
shared units (``BICM_STRIPE_WEST``, 0 here), which would take the crowding
out of the south row, was not tried. The trials of run r26 are not part of
the flow. ``flow/stripes.tcl`` was later changed in one comment and in how
the name pattern is written (the same expression), without a new build.
