Release 1.1 layout and sign-off
===============================

This run is the layout of release 1.1, commit b21202a. A clean clone of
commit e23155a was built with ``make gds handoff`` at six threads (8
minutes), its text views were committed as 78abd20 and the IR check's feed
points as fc03def. A working-tree build at 9ef5ca7, whose stage inputs are
the same, gave the same routed netlist and DEF byte for byte.

The first whole sign-off on that build stopped in its netlist checks::

    ERROR rtl  ... final.v:171272: ERROR: Cannot add cell `\frame_sram_0a_clock_branch'
               because a signal with the same name was already ...

The script that hangs the SRAM clock pins on branches of their own (run
r28) gave each new buffer and its output net one name, 14 of them in all,
which the netlist reader of the sign-off refuses. Commit b21202a names the
nets apart. The clone was brought to b21202a and rebuilt from the clock
tree on: every timing figure, clock check and committed view came out the
same. ``signoff run --only rtl`` then passed (6 of 6), and ``make signoff
SIGNOFF_FLAGS="--record -j 10"`` ran the whole sign-off and the project's
own checks on that build in 58 minutes.

What changed since run r13
--------------------------

* RTL: the slimmer write side (run r21) after its review, and the read
  side's fetch assertions. 112,554 logic cells and 12,418 synthesis buffers
  against 130,358 and 14,405; 3.008 mm2 with scan flops against 3.247.
* Floorplan: soft blockages at the SRAM channel mouths and pin-edge corners,
  table SRAMs 20 um apart, a south row of 400 um, and 0.10 of Metal4 and
  Metal5 kept for the router (runs r16, r22, r23).
* Placement: every input port drives a buffer of its own after the repairs
  (run r24).
* Clock tree: the SRAM clock pins are taken off the tree and get branches of
  their own after it (run r28); the ring tree stops within 0.05 ns of the
  core mean, with a delay cell behind each ring output port (run r32); hold
  repair after the tree on the flow's wire values (run r16).

Figures by stage
----------------

=====================================  =====================  =====================
figure                                 r13 (release 1.0)      r34 (release 1.1)
=====================================  =====================  =====================
utilization at floorplan, scan flops   81.8%                  76.0%
placed slow WNS, hold slow / fast      +0.997, +0.281 /       +1.071, +0.281 /
(ns)                                   +0.084                 +0.084
tree slow WNS, hold slow / fast (ns)   +0.435, +0.039 /       +0.713, +0.233 /
                                       -0.025                 +0.056
global-route overflow, tracks          1,153                  8
routed slow WNS, hold slow / fast      +0.928, - / +0.101     +0.758, +0.224 /
(ns)                                                          +0.092
router violations, antenna nets        0, 0                   0, 0
latest register at slow, core_clk      3.293                  3.130
ring_clk / scan_clk at slow            3.332 / 3.380          3.078 / 3.164
register mean at slow, core_clk        3.135                  2.987
groups within 150 ps, slow / fast      22 / 22                21 / 22
ring tree against core in shift        +0.192 / +0.021        +0.077 / -0.009
hold buffers, share of cell area       0.70%                  1.55%
standard-cell area, routed (um2)       3,585,628              3,331,732
=====================================  =====================  =====================

The hold buffers grew from 2,548 to 6,634 cells, most of them ``buf_1`` that
the routed ECO put on scan-data pins between registers of different gated
branches (run r24). They stay under the 2% of the specification.

Sign-off
--------

::

    PASS  rebuilt      9 of 9       PASS  slack        39 of 39
    PASS  design       14 of 14     PASS  crossings    10 of 10
    PASS  size         2 of 2       PASS  exceptions   3 of 3
    PASS  placement    3 of 3       PASS  clocks       13 of 13
    PASS  bench        17 of 17     PASS  constrained  19 of 19
    PASS  grid         7 of 7       PASS  sdc          24 of 24
    PASS  antenna      1 of 1       PASS  gatesim      24 of 24
    PASS  structure    7 of 7       PASS  power        5 of 5
    PASS  coverage     3 of 3       PASS  rtl          6 of 6
    PASS  equiv        6 of 6       PASS  routing      6 of 6
    PASS  parasitics   3 of 3       PASS  mutants      2 of 2
    PASS  electrical   19 of 19     PASS  ir           2 of 2
    PASS  macros       11 of 11     PASS  lvs          11 of 11
    PASS  corners      12 of 12     PASS  drc          3 of 3
    PASS  goals        2 of 2
    SIGNOFF PASS bicm: 29 passed; not applicable: lock, frozen, levels, faults, record

Lock is not applicable in a clone outside the project folder; from the
project folder ``signoff run --only lock`` passes 3 of 3.

=================================  ===================  ===================
sign-off figure                    r13 (release 1.0)    r34 (release 1.1)
=================================  ===================  ===================
setup slack, worst (ns)            +0.689 (func slow)   +0.585 (shift slow)
setup slack, func at slow (ns)     +0.689               +0.974
hold slack, worst (ns)             +0.040 (shift fast)  +0.079 (shift fast)
power, bench workload (mW)         112.8                85.5
IR drop                            0.11%                0.09%
clock slew (ps), port skew (ns)    62, 0.208            69, 0.178
cell area (um2)                    3,585,628            3,331,732
bench, Mcells/s                    452.8                452.6
coverage, lines and branches       99.8%, 99.7%         99.8%, 99.7%
mutants, all and control           27 of 30, 16 of 20   27 of 30, 16 of 20
=================================  ===================  ===================

Setup is lower than in release 1.0, and the cause is one path: in shift
mode ``core_rst_n`` passes the reset synchronizer's bypass and a tree of 41
buffers to the asynchronous resets of the engines, and reaches
``g_eng[1].u_eng.u_map.cell_tdata[22]`` after 7.10 ns against the 8.0 ns
bound of the resets, with 0.31 ns of recovery. Functional setup at slow
rose from +0.689 to +0.974 ns. Hold rose to +0.079 ns.

The project's checks after the sign-off, on the same build: floorplan 33 of
34 (utilization, pending); route check 7 of 7; routed slack at slow and
fast; the clock checks with the three insertion misses and frame_sram_0a,
all pending; the routed netlist proved equal to the RTL (exit 0 in 20 s);
the four-state reset check on RTL and netlist; all 32 chains shift (1,067
or 1,068 flops, 22 lockup latches); the timing models within 10 ps of flat
timing at every corner and mode (6 of 6). The pending gate accounted for
every miss.

Not done or open
----------------

* Insertion at slow stays over 3.0 ns, frame_sram_0a ends 163 ps early, and
  global route leaves 8 tracks, each with its row in ``signoff/pending``.
* The release bars (``--release``) were not run on this layout, because the
  list still holds open rows, which they fail by rule.
* The typical-corner clock arrivals are not measured by the project's
  checks.
