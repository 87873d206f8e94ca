Buffering, area recovery and hold cells
=======================================

This run asks where the layout's cell area beyond the synthesized logic comes
from, and what of it can be given back. It started from the layout of run r13
(commit 57425cc). The one flow build, with the placer's own repair turned off,
was made with ``make place NUM_CORES=6``. The area recovery trials ran the
repair commands in sessions of their own on the saved databases of run r13
(``3_place.odb`` and ``5_2_route_before_eco.odb``), with both corners loaded
as the flow loads them. A session of the routed ECO on the unchanged database
gave the flow's own result (setup +0.928 ns, hold +0.101 ns), so the two
compare.

Where the buffers come from
---------------------------

Synthesis builds a buffer tree for every net over the fanout limit of 8 that
the constraints set, 14,405 buffers in all (127,006 um2). These are handed
over: the floorplan step removes every one of them before the floorplan DEF
is written (``Removed 14405 buffers``), and global placement, being
timing-driven, removes buffers again before it starts. So the floorplan
utilization (81.8%) and the placed area never hold a synthesis buffer.

The layout then builds its own trees. In run r13 the timing-driven placer's
repair, at an overflow of 0.32, added 230,875 um2 in one pass::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 230875.153 um^2 (+7.39%)

That is 21,574 buffers and 10,945 inverters (228,233 um2), nearly twice the
synthesis trees. The run turned that pass off (``GPL_KEEP_OVERFLOW = 0``), so
that the repair after global placement built the trees on the spread cells:

::

    [INFO RSZ-0035] Found 2588 fanout violations.
    [INFO RSZ-0038] Inserted 19216 buffers in 4725 nets.

The repair also spread the tie cells of the 30,000 or so flops without a
reset over 6,265 new tie cells, against 2,219 in run r13. The trees came out
the same size, and the tie cells took up what the inverters gave back. The
change was not kept.

=====================================  ====================  ====================
placed design                          r13                   r15
=====================================  ====================  ====================
standard cells (um2)                   3,374,193             3,370,221
buffers, count / um2                   23,282 / 178,455      22,286 / 175,345
inverters, count / um2                 30,347 / 170,940      24,836 / 141,061
tie cells, count / um2                 2,258 / 16,388        6,316 / 45,839
utilization at floorplan / placed      81.8% / 88.4%         81.8% / 88.3%
WNS at slow, fast (ns)                 +0.997, +3.295        +0.888, +2.866
hold at slow / fast (ns)               +0.281 / +0.084       +0.281 / +0.084
=====================================  ====================  ====================

The synthesis side of the same question is run r17.

Area recovery
-------------

Setup is closed with room at placement (+0.997 ns) and after the routed ECO
(+0.928 ns), so both places were tried. Neither was kept.

===============================================  ===========  ==============  ===========  ==========
trial on the r13 databases                       cells (um2)  saved (um2)     WNS at slow  fast hold
===============================================  ===========  ==============  ===========  ==========
placed, as built                                 3,374,193                    +0.997       +0.084
placed, power recovery with 0.6 ns setup margin  3,367,118    7,075 (0.21%)   +0.718       +0.084
routed ECO, as built                             3,585,614                    +0.928       +0.101
routed ECO with its area recovery round          3,574,256    11,358 (0.32%)  +0.331       +0.101
===============================================  ===========  ==============  ===========  ==========

The placement trial ran ``repair_timing -recover_power 100 -setup_margin 0.6``
and legalized again.

At placement the repair sized 1,395 cells down and 167 up. The routed ECO
with its area recovery round gave slack down to its 0.3 ns setup margin, and
since the sign-off read setup 0.24 ns below the flow's routed figure in run
r13, it would have left about 0.1 ns at sign-off for a third of a percent of area.
Both are small because most of the area is not logic that slack can shrink:
35,468 scan flops, the clock tree (176,811 um2 after the tree) and the
buffers that the fanout limit asks for. The setup repairs already size cells
for area where paths meet (1,665 cells sized down at placement in run r13).

Hold cells
----------

Hold is repaired three times, each to 0.1 ns: after the tree
(``HOLD_SLACK_MARGIN``, 1,190 cells in run r13), after global route (the same
margin, 1,085 cells) and in the routed ECO (``BICM_ECO_HOLD_MARGIN``, about
270 cells). The ECO, which alone times the 0.6 ns floor on the ring crossing
for shift mode, started 0.404 ns short on 150 endpoints, where the same
database reads +0.093 ns at fast under the functional constraints alone. The
sign-off read
hold +0.040 ns, and in run r06 fast hold came out 0.064 ns below the flow's
routed figure, so neither margin was lowered. What does cost cells is the
tree stage timing clock wires differently from the rest of the flow, which
run r16 mends.

Not tried
---------

* Recovery at the tree stage, in ``flow/post_cts.tcl``, which is being
  changed for the tree's insertion delay at the same time.
