Release 1.2 layout and sign-off
===============================

This run is the layout of release 1.2. A clean clone of commit 60e8ab7 was
built with ``make gds handoff NUM_CORES=6`` (8 minutes of flow), its text
views were committed as 93d5a1d, and the skew schedule and layout picture
as 84ada8b. The IR check's feed points came out unchanged from its routed
DEF, since the grid is that of run r34. In the same clone at 84ada8b,
``signoff run --only rtl`` passed 6 of 6, and ``make signoff
SIGNOFF_FLAGS="--record -j 10"`` ran the whole sign-off and the project's
own checks on that build in 63 minutes. A working-tree build of the
same stage inputs, with the same flow at six threads, gave the same timing,
clock checks and schedule trim figures, and CI (``.ci/run`` from a clean
clone of 60e8ab7 with an empty home folder) passed.

What changed since run r34
--------------------------

* Clock trunk (run r37): four ``sg13g2_buf_16`` stages of about 810 um from
  the clock mux along the south band and up the middle gap, laid from the
  floorplan and kept by the tree builder, with each engine gate at its tap
  and each second gate moved to the middle of its registers before the tree.
* The scan_clk port buffer is a buf_16, kept from repair (it had been
  sized to buf_1).
* An engine gate that feeds its SRAM branches directly does so through one
  buf_4, so that the branches don't slow the gate's own tree.
* Scan chains ordered by clock branch (run r36).
* The schedule trim after the routed ECO (run r35), which made no change
  in this layout: every group was already within 120 ps of its offset.

Figures by stage
----------------

=====================================  =====================  =====================
figure                                 r34 (release 1.1)      r38 (release 1.2)
=====================================  =====================  =====================
utilization at floorplan, scan flops   76.0%                  76.0%
placed slow WNS, hold slow / fast      +1.071, +0.281 /       +1.032, +0.285 /
(ns)                                   +0.084                 +0.085
tree slow WNS, hold slow / fast (ns)   +0.713, +0.233 /       +0.743, +0.161 /
                                       +0.056                 +0.069
latest register after the tree, slow   3.083                  2.848
global-route overflow, tracks          8                      6
routed slow WNS, hold slow / fast      +0.758, +0.224 /       +0.706, +0.313 /
(ns)                                   +0.092                 +0.140
router violations, antenna nets        0, 0                   0, 0
latest register at slow, core_clk      3.130                  2.972
ring_clk / scan_clk at slow            3.078 / 3.164          2.836 / 2.979
register mean at slow, core_clk        2.987                  2.797
skew of core_clk, slow / fast          0.273 / 0.139          0.340 / 0.124
groups within 150 ps, slow / fast      21 / 22                22 / 22
ring tree against core in shift        +0.077 / -0.009        +0.032 / -0.004
hold buffers, share of cell area       1.55% (6,634 cells)    0.41% (1,443 cells)
=====================================  =====================  =====================

The trunk nets were routed at 839, 807, 876 and 818 um against 809, 802,
841 and 814 um of half-perimeter, so the trunk stays on its plan. The
tree's skew at slow widens from 0.191 ns after the tree to 0.340 ns after
routing, mostly in the engine trees, which cross half the 3,000 um band.

Sign-off
--------

The sign-off ends in **SIGNOFF PASS** with 29 checks passed (lock,
frozen, levels, faults and record not applicable in the clone)::

    PASS  slack        39 of 39 items passed, 690 s
    PASS  clocks       13 of 13 items passed, 1439 s
    PASS  routing      6 of 6 items passed, 2500 s
    PASS  drc          3 of 3 items passed, 3124 s
    SIGNOFF PASS bicm: 29 passed; not applicable: lock, frozen, levels, faults, record

=====================================  =====================  =====================
sign-off figure                        r34 (release 1.1)      r38 (release 1.2)
=====================================  =====================  =====================
worst setup (shift, slow), ns          +0.585                 +0.740
functional setup at slow, ns           +0.974                 +0.802
worst hold (fast), ns                  +0.079                 +0.051
power on the bench workload, mW        85.5                   84.3
IR drop at typ                         0.09%                  0.11%
clock slew at typ, ps                  69                     67
port skew, ns                          0.178                  0.226
exceptions, endpoints covered          15, 6,544              15, 6,504
coverage, lines / branches             99.8% / 99.7%          99.8% / 99.7%
mutants caught                         27 of 30, 16 of 20     27 of 30, 16 of 20
bench throughput, Mcells/s             452.6                  452.6
DRC, LVS                               0, clean               0, clean
=====================================  =====================  =====================

The worst setup is still the shift-mode reset recovery from ``core_rst_n``
through the reset synchronizer's bypass, now with 0.74 ns to spare. Two
figures fell below release 1.1's, and the causes are these.

* Functional setup at slow, +0.802 ns: the table broadcast from
  ``u_tables.tbl_data[60]`` in the south row to
  ``g_eng[3].u_eng.u_tables.g_order[3].slice[60]``, the farthest engine, a
  data path of 7.1 ns. The same family of paths was the worst functional
  setup in run r34. The scan chains ordered by clock branch alone took it
  from +0.974 to +0.834 ns (run r36), because placement now pulls each
  branch's flops together. How much of the rest the trunk's tree costs
  was not taken apart.
* Hold at fast, +0.051 ns: ``g_eng[3].u_eng.held_desc[51]`` to
  ``g_eng[3].u_eng.u_buffer.desc_b[51]``. The launch register has no gate
  and hangs on the ungated root beside the mux, the capture register is
  behind engine 3's gate on the trunk. The two clock paths share only the
  port buffer and the mux, so the common-path credit is 15 ps, where the
  old tree shared its top levels. The capture clock comes 0.29 ns after the
  launch clock at fast. The routed ECO met its 0.1 ns hold margin on the
  flow's extraction, and the sign-off's fast corner, with 11% less RC,
  reads 0.05 ns less. A larger ECO hold margin, or the ungated registers of
  each engine hung at their engine's tap, would restore it; neither was
  built in this release.

Own checks on the same build
----------------------------

``make signoff`` then ran the project's checks on the same build, and
every one passes or stands in ``signoff/pending``: the routed netlist is
proved equal to the RTL (21 s, ``scan_en`` and ``test_mode`` at 0, 13
macros at their pins), the four-state reset check knows every output after
reset, all 32 chains shift (1,067 or 1,068 flops, 2 lockup latches), the
timing models agree with flat timing at 6 of 6 corners and modes, the route
check passes 7 of 7 items, and the clock checks pass at both corners. The
floorplan check fails only its utilization item, and global route its
overflow, both pending.

Open
----

* Utilization at the floorplan, 76.0% against 62% (unchanged, as in run r34).
* Global-route overflow of 6 tracks on 5 gcell edges at the lower corners
  of four frame SRAMs and in the south band. Detailed routing ends clean.
* The latest scan_clk register has 21 ps left under 3.0 ns at slow, and
  routing added 0.12 ns to the tree stage's latest register, so a layout
  change can take it over again. Run r37 names what limits it.
* Hold at fast, +0.051 ns, and functional setup at slow, +0.802 ns, are
  below release 1.1's, for the causes above.
* Not run: the release bars (``--release``), since the pending rows fail
  them by rule.
