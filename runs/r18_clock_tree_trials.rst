Clock tree trials on the placement of run r13
=============================================

These trials ran the clock tree step alone on the placed database of run
r13 (commit f0214e9), six threads, and read the tree builder's latency
report (placement parasitics, slow corner). The flow's own clock tree step
with its hooks followed for the settings that looked worth it, each judged
with ``make clock-checks STAGE=4_cts``. The figures of run r13 at that stage
were 3.130 ns for the latest register, 3.065 ns for the mean, 3.294 ns for
ring_clk and 3.357 ns for scan_clk.

Where the time went
-------------------

The latest register of run r13 at the tree stage,
``g_eng[1].u_eng.u_tables.g_point[5].slice[91]``, sits at (3001, 814) um.
Its path at slow, late arrivals, with each stage's hop from the stage
before::

  u_core_clk_mux.u_mux/X             (28, 25)       0.365
  clkbuf_3_0__f__0905_/X             (1180, 1125)   1.008   hop 1222 um
  clkbuf_leaf_0__0905_/X             (678, 894)     1.188   hop 732 um
  g_eng[1].u_eng.u_clock_gate.u_icg  (565, 920)     1.403
  clkbuf_5_10__f_g_eng_1_...         (2476, 709)    2.354
  g_eng[1]...g_point[5].u_gate.u_icg (2554, 667)    2.702
  clkbuf_leaf_25_g_eng_1_..._0006_   (2987, 815)    3.283

The top tree runs through the middle of the core and back west to the
engine gate, and the gate then sends every branch 2.4 mm east. A register
beside the clock pin, ``g_eng[0].u_eng.u_write.u_transpose.cells[606]`` at
(22, 17) um, was reached at 3.213 ns after a walk from the root to the
middle of the core, east to x = 1829 um and back, with single-fanout stages
of 6 to 28 um at its end: the builder balances every register to the
latest branch, and pads with detours as well as with buffers.

The trials showed what sets that latest branch. Without the schedule's
offsets the same tree came out at 2.597 to 2.865 ns in place of 2.010 to
3.130 ns: the builder builds an early SRAM clock by delaying every register
behind it, which cost about 0.27 ns. Frame SRAM clocks also come through
the engine gates, so they cannot leave the tree before the gate.

=========================================================  ===================
tree step on the placement of run r13                      latency, min - max
=========================================================  ===================
run r13's settings                                         2.010 - 3.130 ns
builder's gate copies allowed (gates dont_touch)           same tree
builder's gate copies allowed, gates freed                 1.995 - 3.154 ns
engine gates to the 5% corner of their loads               1.918 - 2.992 ns
the same at the 15% corner                                 2.103 - 3.230 ns
a gate copy beside each frame SRAM clock pin               2.086 - 3.211 ns
copies and engine gates moved                              1.816 - 2.981 ns
no offsets asked of the builder                            2.597 - 2.865 ns
no offsets, engine gates moved                             2.542 - 2.828 ns
no offsets, copies, engine gates moved                     2.443 - 2.737 ns
and every gate moved to its loads' corner                  2.672 - 2.968 ns
and gates behind gates moved toward the gate before them   2.480 - 2.840 ns
the same only for gates with loads over 400 um             2.476 - 2.773 ns
-max_skew 0.15 in place of 0.3                             2.515 - 2.724 ns
-distance_between_buffers 600 / 1500 / 2500 um             2.984 - 3.355 /
                                                           2.482 - 2.811 /
                                                           same tree
=========================================================  ===================

Flow runs
---------

The clock tree step of the flow then ran with the offsets taken off the
builder, a gate copy for each frame SRAM and the engine gates moved, and
with the early groups fed from the finished tree in the hook after it.
Every run below was judged by the clock checks at the tree stage.

===========================================  =======  =======  =======  =======  ========  ==============
flow clock tree step                         latest   mean     ring     scan     WNS slow  misses
===========================================  =======  =======  =======  =======  ========  ==============
run r13                                      3.130    3.065    3.294    3.357    +0.435    insertion (3)
SRAMs tapped from tree nodes, ring +0.12     2.936    2.787    3.040    3.112    +0.321    ring, scan
as above, ring at the mean, port delay       2.875    2.726    2.731    2.924    +0.604    none
early groups on a branch of their own        2.759    2.658    2.657    2.798    +0.231    frame_sram_3b
                                                                                           fast, 162 ps
far root on the clock mux (run r19)          2.822    2.719    2.750    2.856    -0.023    none
===========================================  =======  =======  =======  =======  ========  ==============

Times are in ns at slow. The first tapped run used 0.25 ns a millimetre for
the wire to each SRAM and found no node early enough for frame SRAMs 2b and
3b, which stayed at the mean, and the routed ECO would have had to mend
their read paths (slow WNS +0.002). Taps on the builder's nodes also loaded
them: five on one ``sg13g2_buf_8`` of the top tree made 0.2 ns more on the
registers behind it, and ``repair_clock_nets`` split the builder's own long
nets as well as the taps' wires, 0.15 ns more on the latest register. With
a node limited to one or two taps, too few nodes were early enough. The
early groups therefore got a branch of their own.

Taking frame SRAMs 3a and 3b onward from the clock mux brought frame SRAM 3b
into its fast window (145 ps off) but cost 0.06 ns on the mean, not the
0.02 ns estimated, and the slow WNS of the step fell to -0.023 ns on
``g_eng[1].u_eng.u_buffer.capture_b[50]``, an SRAM read that the routed ECO
is left to mend.

Not tried
---------

Non-default rules on more of the tree (the builder rules the upper half of
its levels already), a trunk built by hand on Metal4 and Metal5, and
removing the builder's padding where the skew budget allows. The latest
registers came within 0.1 ns of the mean in the flow runs, so padding
removal had little left to take: a step that feeds late leaf buffers from
earlier nodes of their own branch moved 15 leaves in a trial and no
latest register, and none at all in the flow runs.
