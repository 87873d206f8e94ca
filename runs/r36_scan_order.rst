Scan chains ordered by clock branch
===================================

Run r36 is the layout of commit f1b3816, built with ``make route
NUM_CORES=6`` from placement on the floorplan of run r34. Only
``flow/scan_chains.tcl`` changed. Two more builds from placement, at
9e6dc92 and at 84fc883 (which changes a comment of the script only), gave
the same scan netlist, routed netlist and DEF byte for byte.

Cause
-----

The routed hold buffers had grown from 2,548 cells in release 1.0 to 6,634
(1.55% of the cell area) in run r34. We counted them on the routed database
by the pin that each string of hold cells ends at: 5,689 of the 6,634 end on
a scan data pin (``SCD``). The chains were 32 strips of equal flop count,
each running south then north through the whole die, so a chain took the
flops in the order they lay, and 36% of its hops changed clock branch.
The ECO buffered 33% of the hops whose clocks part below an engine gate and
65% of those that part at the core mux, against 0.8% of the hops within one
branch.

The nominal skew across a branch change is small (the mean is within 1 ps),
but the hold check at fast sees the unshared part of both clock paths with
the 5% derates, and the ungated branch of the core mux can reach its flops
later than an engine branch does. In one buffered hop of run r36, from
engine 0's gate to the core mux's own branch, the capture clock comes
0.094 ns after the launch clock at fast, and only 0.048 ns of it is given
back as common path::

    g_eng[0].u_eng.u_write.queue_data[3][44]/CLK    1.246  (engine 0 gate)
    g_eng[0].u_eng.fifo_last[7]/CLK                 1.340  (core mux branch)
    clock reconvergence pessimism                  -0.048

Fix
---

``flow/scan_chains.tcl`` now orders each chain by clock branch, taken as the
flop's clock net before the tree. A branch of at most half a chain (533
flops) goes whole into one chain. The core mux's own branch (4,788 flops)
and the four engine gates' branches (2,002 each) cover the die, so their
flops are taken one by one and grouped in bands of 600 um. The items run
west to east, a small branch at its mean x, and are cut into 32 pieces of
equal flop count. Each chain runs south through the groups west of its
middle and north through the rest, each group in columns whose count suits
its shape. Synchronizer first stages still go just ahead of their second
stage, and the ring flops form one branch, so only one chain passes between
the ring and the core tree, through 2 lockup latches in place of 22. The
script stops if two chains differ by more than one flop.

We did not put lockup latches on the branch changes between core branches.
A ``sg13g2_dllrq_1`` with its tie cell covers 36.3 um2, and the 198 changes
whose clocks part at the core mux took 151 hold cells of about 7.3 um2.

The floorplan check's strip item required the chains' median flops to run
west to east in port order. The timing-driven placement pulls the flops of
a branch together and moves them further than before (113 um at the median
from the first placement, against 37 um in run r34), so the medians of
neighbouring chains in the dense east cross by up to 95 um. That item is
replaced by ``scan/branches``, which fails when more than 3% of the hops
change branch, and ``scan/ports``, which keeps the north edge rule. It was
seen to fail on the strip chains (12,276 of 34,140 hops, 36.0%).

Results
-------

Routed figures are at slow unless marked. The hold cells by end pin and by
crossing come from a one-off count on the routed databases, which is not
part of the flow.

==========================================  ====================  ====================
figure                                      r34 (release 1.1)     r36
==========================================  ====================  ====================
hops that change clock branch               12,276 (36.0%)        578 (1.7%)
lockup latches                              22                    2
hold buffers, cells and share               6,634, 1.55%          1,484, 0.39%
hold cells on scan data pins                5,689                 363
hold cells on other pins                    945                   1,121
chain wire, flop to flop (Manhattan)        875 mm                1,034 mm
global-route wire                           13,346,777 um         13,623,298 um
overflow, tracks / gcell edges              8 / 7                 7 / 7
placed WNS, hold slow / fast (ns)           +1.071, +0.281 /      +1.032, +0.285 /
                                            +0.084                +0.085
tree WNS, hold slow / fast (ns)             +0.713, +0.233 /      +0.643, +0.154 /
                                            +0.056                +0.039
routed WNS, hold slow / fast (ns)           +0.758, +0.224 /      +0.678, +0.208 /
                                            +0.092                +0.137
core_clk latest register / mean (ns)        3.130 / 2.987         2.997 / 2.832
ring_clk / scan_clk latest register (ns)    3.078 / 3.164         2.978 / 3.005
skew of core_clk, slow / fast (ns)          0.273 / 0.139         0.355 / 0.156
ring tree against core in shift (ns)        +0.077 / -0.009       +0.135 / +0.008
groups within 150 ps, slow / fast           21 / 22               21 / 22
standard-cell area, routed (um2)            3,331,732             3,283,739
route check, scan shift                     7 of 7, 32 of 32      7 of 7, 32 of 32
equivalence, routed netlist to RTL          proved, 20 s          proved, 22 s
==========================================  ====================  ====================

The 1,484 cells of run r36 by where they end::

    PASS hold_buffers_route/area: 1484 cells (1223 sg13g2_buf_1,
        182 sg13g2_dlygate4sd3_1, 43 sg13g2_dlygate4sd1_1, ...),
        12940 of 3283739 um2, 0.39%, limit 2.00%

==========================================  ==========  ============  ============
hop of a chain, as traced                   hops        buffered      hold cells
==========================================  ==========  ============  ============
within one branch                           33,401      110           128
clocks part below an engine gate            369         34            39
clocks part at the core mux                 198         74            151
ring tree to core tree                      2           2             7
==========================================  ==========  ============  ============

The reorder takes the share below release 1.0's 0.70%. Of the 363 cells left
on scan data pins, 151 sit on the 198 changes whose clocks part at the core
mux and 128 on hops within one branch. Most of the remaining cells are on
functional pins (595 on ``D``, 379 on ``B1``), which the chain
order can't reach. The worst routed setup path is still a table capture
(``u_tables.capture[1][9]``, +0.678 ns, +0.76 ns in run r34), not a scan
path.

Global route stays at 7 tracks on 7 edges with 2.1% more wire.

Three sign-off checks ran on the final DEF of this layout (``make gds``,
then ``signoff run signoff/bicm.toml --only crossings,slack,electrical``).
All three pass. No chain ends on a synchronizer's first stage::

    PASS  crossings    10 of 10 items passed, 199 s
    PASS  electrical   19 of 19 items passed, 530 s
    PASS  slack        39 of 39 items passed, 535 s

=================================  ===================  ===================
sign-off slack (ns)                r34                  r36
=================================  ===================  ===================
setup, func at slow                +0.974               +0.834
setup, shift at slow               +0.585               +1.575
hold, worst (fast)                 +0.079               +0.121
=================================  ===================  ===================

Not checked or open
-------------------

* ``frame_sram_0a`` ends 201 ps early at slow after routing, against 163 ps
  in run r34. The other groups are within their windows after routing.
* At the tree stage ``frame_sram_3a`` is 382 ps late at slow and 452 ps at
  fast, and 18 ps off after routing. The tree-stage clock checks are not
  gated, and run r34's tree-stage figure was not measured here.
* The clock figures moved with the placement, not with the tree scripts.
  core_clk and ring_clk insertion now pass at slow, so their rows leave
  ``signoff/pending``, and scan_clk misses by 5 ps.
* Not run: the whole sign-off beyond the three checks above, the hand-off
  views and the model check, and the four-state reset check (its netlist is
  the synthesis netlist, which did not change).
* Shift-mode setup at slow rose from +0.585 to +1.575 ns. The reset path
  from ``core_rst_n`` still sets it, now at
  ``g_eng[3].u_eng.u_read.g_col[11].l2``. We did not look into why the
  new placement gives its buffer tree a shorter delay.
* The specification (Scan) still describes the chains as strips of equal
  flop count.
