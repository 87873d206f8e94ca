Clock trunk laid from the floorplan
===================================

Run r34's tree reached its latest core_clk register at 3.083 ns at slow
after the tree stage and 3.130 ns after routing, against 3.0 ns. The tree
builder's top levels run diagonally from the southwest corner to the die
centre and back down to each engine gate, in four buf_16 stages that reach
the gates at 1.18 to 1.25 ns. Run r37 lays a trunk from the floorplan
instead (``flow/clock_trunk.tcl``, sourced by ``flow/clock_tree.tcl``), and
tries five ways of building below it. Every trial starts from run r34's
placement, builds the tree with ``make cts NUM_CORES=6`` and is judged with
``make clock-checks STAGE=4_cts``. Those worth routing went on through
``make route`` and ``make clock-checks STAGE=5_route``.

The trunk
---------

Four ``sg13g2_buf_16`` stages of about 810 um run from the mux up the west
end to the south band, east along it and up the middle gap between the frame
SRAMs, where a vertical wire can cross the SRAM rows. The derivation of the
spacing is in the specification (Clock tree and schedule). Each engine gate
is moved to the gap at its engine's channel and hangs on the trunk there.
Arrivals at slow, placement estimate, midway between early and late::

    u_core_clk_mux.u_mux/X        0.341
    clock_trunk_0/X               0.499
    clock_trunk_1/X               0.661
    clock_trunk_2/X               0.830
    clock_trunk_3/X               0.992
    engine 0 to 2 gates, CLK      0.998 to 1.012
    engine 3 gate, CLK            1.122

The routed trunk nets came out 843, 832 and 878 um long against 819, 825
and 850 um of half-perimeter, so routing keeps to the plan.

Trials below the trunk
----------------------

=====  ==============================================  =================================================
trial  below the trunk                                 result at slow
=====  ==============================================  =================================================
a      builder keeps the trunk (dont_touch) and        tree 2.887 ns, mean 2.783, skew 0.202; routed
       balances all below it                           3.029 ns, mean 2.801, skew 0.399
b      builder on named nets only (``-clk_nets``,      engines and ungated registers built apart: skew
       each gate's output listed, inner gates first)   1.613 ns; padded at the roots after the tree,
                                                       registers direct on an engine gate stay 0.5 ns
                                                       ahead of those behind a second gate
c      as b, each engine gate split into a root for    second gates reached at 2.16 to 2.41 ns, so the
       its second gates and one for its registers      gated registers came last (2.67 to 2.94 ns) and
                                                       the registers were padded to them
d      as a, second gates moved after the tree next    tree 2.994 ns, routed 3.048 ns: the move spoils
       to their tree's root buffer (194 gates)         the balance that the builder had made
e      as a, the layout tool's clock tree              its round was undone: it counts the schedule's
       repair on the routed design, -max_skew 0.25     SRAM offsets as skew (1.38 ns)
f      as a, second gates moved before the tree to     routed 3.035 ns, mean 2.846, skew 0.316; hold
       the middle of their registers (396 gates)       buffers 1.36% against 1.74% in a
=====  ==============================================  =================================================

Trial f is kept (commit f06f84a). Trial a is at commit cfba3a4. A tighter
``-max_skew`` of 0.15 ns on run r34's tree gave the same tree, and the
builder's obstruction-aware buffering is always on in this builder, so
neither is in the flow.

What limits the trunk
---------------------

The routed path to the latest register of trial a, at slow on extracted
wires (late arrival at each net's load)::

    net                                          HPWL  routed   arrival
    clock_trunk_2_net                             850     878     0.906
    g_eng[1].u_eng._3417_ (engine gate output)     46      46     1.331
    clknet_2_0_0_g_eng_1__u_eng__3417_          1,911   1,921     1.758
    clknet_leaf_2_g_eng_1__u_eng__3417_           596     711     2.213
    g_eng[1].u_eng.u_read._00031_ (second gate)   272     273     2.788
    register clock pin                                            3.181

Against the tree stage's estimate, the trunk is the same within 10 ps. The
engine tree crosses half the 3,000 um engine band (a net of 1.9 mm) and is
0.07 ns later, and the second gate (``sg13g2_slgcp_1``) driving 272 um to
its tree's root is 0.15 ns later. Trial f shortens those gate wires, but
the engine tree's reach across the band stays. The trunk saves about
0.2 ns up to the engine gates. Below them, about 0.9 ns to the second gates
and 0.6 ns through a second gate and its tree are set by each engine being
as wide as the core.

Results
-------

Routed, at slow unless marked.

===========================================  ===========  ===========  ===========
figure                                       r34          r37 a        r37 f
===========================================  ===========  ===========  ===========
core_clk latest register / mean              3.130/2.987  3.029/2.801  3.035/2.846
ring_clk latest register                     3.078        2.935        2.936
scan_clk latest register                     3.164        3.063        3.071
skew of core_clk, slow / fast                0.273/0.139  0.399/0.208  0.316
groups within 150 ps, slow / fast            21 / 22      21 / 22      21 / 22
routed WNS at slow, hold at fast             0.758/0.092  0.751/0.098  0.630/0.108
hold buffers, share of cell area             1.55%        1.74%        1.36%
overflow, tracks                             8            5            4
===========================================  ===========  ===========  ===========

The group out of its window is a register group in each trial (capture_1
209 ps late in a, capture_0 150 ps late in f), which the routed trim of
run r35 cannot move, since it trims only the SRAM branches.

Not checked: trials b to e were not routed, and no trial went to sign-off.
The combination with the scan chain order of run r36 is run r38.
