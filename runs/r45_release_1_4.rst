Release 1.4, setup mended
=========================

Release 1.4's first sign-off (run r44) passed with setup at slow of
+0.472 ns, 0.27 ns under release 1.3's worst where the release allows
20 ps. This run found why, mended it in the layout flow, and signed release
1.4 off again from a clean clone. Release 1.4 is now commit f6fb992.

Cause
-----

We timed r44's layout again with the sign-off's own netlist, parasitics and
constraints and listed every endpoint under 1.0 ns at slow: 231, of which
22 were under the +0.72 ns target. They fell into three kinds.

* The enables of engine 3's and engine 0's clock gates (+0.472 and
  +0.648 ns). The paths run through a ``nand2_1`` into 0.13 to 0.18 pF, a
  ``nor2b_1`` into 0.12 pF and a ``nand4_1``, with slews of 1.2 to 1.6 ns.
* Table data broadcast to the engines' slices (+0.547 ns at engine 3).
  ``u_tables.tbl_data[47]`` reaches engine 3 through twelve ``buf_1``
  repeaters in a row, each 0.4 to 0.8 ns.
* SRAM reads (+0.609 ns at engine 1's SRAM B, +0.622 ns at table SRAM 0).
  The capture flops did not stand at the SRAM pins, as the plan has them.
  Table SRAM 0's stood 1.6 mm away at the table node, and the wire sat in
  the 7.3 ns read path.

The first two kinds are weak cells on long wires that the routed repair
left alone, since it aimed at 0.3 ns and read these paths above that. Its
own figure for r44's worst path was +0.694 ns, 0.22 ns over sign-off's. At
engine 0's gate enable the gap was 0.59 ns (+1.219 ns in the flow's
extraction against +0.629 ns at sign-off, trial 1), because the sign-off's
11% more RC moves a weak driver's delay and slew far more than a strong
one's.

Trials
------

Each trial built the whole layout from the same synthesis with six threads,
and its sign-off slack was read with ``signoff run --only slack``.

.. list-table::
   :header-rows: 1
   :widths: 8 52 12 12 12

   * - trial
     - change
     - flow (ns)
     - sign-off (ns)
     - overflow
   * - r44
     - release 1.4's first layout
     - +0.571
     - +0.472
     - 11
   * - 1
     - routed repair's setup margin from 0.3 to 1.0 ns
     - +0.722
     - +0.629
     - 11
   * - 2
     - 1, and each SRAM's capture flops in a strip at its pin edge (``flow/capture_regions.tcl``)
     - +0.967
     - +0.784
     - 15
   * - 3
     - 2, with the enable gates in the strips, the strips clear of the channel mouths and the chains ordered after them
     - +1.060
     - +0.707
     - 6
   * - 4
     - 3, with inner gates split at an SRAM
     - +0.807
     - not run
     - 4
   * - 5
     - 3, with such a gate moved to its nearest register
     - +0.764
     - not run
     - 10

The flow column is the flow's own routed report at slow. Trial 2 left 32
endpoints under 1.0 ns at sign-off, against 231 in r44, and none under
+0.78 ns. Its schedule trim at first left ``frame_sram_0a`` 152 ps off: the
trim's guard held the slow corner's shift of any trim cell against the
fast corner's input hold (0.21 ns), and refused every move. The guard now
takes each corner's shift against that corner's slack (worst path per
corner), and the SRAM took a ``buf_1`` and came within 3 ps.

Trial 3 mended what a review of trial 2 found (specification's design
review, C1 to C3) and lowered the overflow to 6 tracks, but sign-off read
+0.707 ns at a new path of ``buf_4`` into 0.44 pF in engine 1's mapper, and
one take gate of engine 2, whose registers lay on both sides of an SRAM,
was legalized at the SRAM's edge and drove 0.16 pF, so its registers came
at 3.485 ns. Trials 4 and 5 mended that gate two ways, and each threw the
tree out of balance (latest register 3.19 and 3.13 ns, seven and eight
schedule groups out). Trial 2's flow went to the release.

The run
-------

In a clean clone of f6fb992, ``make signoff SIGNOFF_FLAGS="--record -j
12"`` built the layout from the sources, wrote the hand-off views and ran
the sign-off and the project's checks, in 77 minutes:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 4 s
   PASS  slack        39 of 39 items passed, 868 s
   PASS  ir           2 of 2 items passed, 2706 s
   PASS  lvs          11 of 11 items passed, 3219 s
   PASS  drc          3 of 3 items passed, 3706 s
   figures: ... power_mw=85.991 period_ns=8.772 setup_slack_ns=0.78361 hold_slack_ns=0.11468 ...
   SIGNOFF PASS bicm: 29 passed; not applicable: lock, frozen, levels, faults, record

``lock`` is not applicable in a clone; ``signoff lock`` passes in the
project. The project's checks all passed or stand in ``signoff/pending``
(utilization), and the target ended with exit 0. The views that the
``rebuilt`` check compared had been committed from trial 2's layout, and
were the same. Later commits change comments, documents and the capture
script's count check, not the layout.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20 20

   * - figure
     - target
     - release 1.3 (run r41)
     - first 1.4 (run r44)
     - release 1.4
   * - sign-off
     - SIGNOFF PASS
     - PASS, 30 checks
     - PASS, 29 checks
     - PASS, 29 checks
   * - setup at slow, worst (ns)
     - at least +0.720
     - +0.740 (shift)
     - +0.472 (func)
     - +0.784 (func)
   * - setup at slow, shift (ns)
     -
     - +0.740
     - +1.809
     - +2.105
   * - hold at fast (ns)
     - at least +0.100
     - +0.051
     - +0.116
     - +0.115
   * - latest register at slow, core / ring / scan (ns)
     - at most 3.0
     - 2.972 / 2.836 / 2.979
     - 2.856 / 2.813 / 2.858
     - 2.991 / 2.947 / 2.995
   * - unscheduled skew at slow / fast (ns)
     - at most 0.6
     - 0.340 / 0.124
     - 0.240 / 0.154
     - 0.317 / 0.162
   * - skew schedule
     - 22 of 22, both corners
     - 22 of 22
     - 22 of 22
     - 22 of 22
   * - hold buffers
     - under 2%
     - 0.41% (1,443 cells)
     - 1.74% (7,111 cells)
     - 1.72% (7,069 cells)
   * - global-route overflow (tracks)
     - 0
     - 6 (release 1.2's flow)
     - 11
     - 15 (open)
   * - utilization at floorplan
     - 62%
     - 76.0%
     - 76.6%
     - 76.6% (open)
   * - spare cells
     - at most 1% of cell area
     - none
     - 60 groups, 0.79%
     - 60 groups, 0.79%, 251 um reach
   * - power (mW) / IR drop
     - IR within 3%
     - 84.2 / 0.11%
     - 85.9 / 0.09%
     - 86.0 / 0.11%
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
   * - bench (Mcells/s), coverage, mutants
     - 440, 90%, 85% and 70%
     - 452.6, 99.8/99.7%, 27/30 and 16/20
     - 452.6, 99.8/99.7%, 27/30 and 16/20
     - 452.6, 99.8/99.7%, 27/30 and 16/20
   * - equivalence, reset, chains
     - proved, clean, 32 of 32
     - proved, clean, 32 of 32
     - proved, clean, 32 of 32
     - proved (26 s), clean, 32 of 32

The latest register at slow is 2.991 ns for core_clk and 2.995 ns for
scan_clk, 9 and 5 ps inside the 3.0 ns target: the tree comes 0.13 ns later
on average than in r44 (mean 2.840 against 2.711 ns), with the capture
flops spread along the SRAMs' pin edges. The sign-off's own clock latency
figure is 3.051 ns (2.924 in r44); it has no limit.

The worst path at sign-off is now a write queue address of engine 1
(``u_write.queue_addr[0][8]``, +0.784 ns), then table data into engine 3's
slices (+0.915 ns). The clock gate enables are above 1.0 ns.

.. code-block:: text

   PASS area: 7069 cells (6127 sg13g2_buf_1, 285 sg13g2_dlygate4sd2_1, 246 sg13g2_dlygate4sd3_1, ...), 57770 of 3360135 um2, 1.72%, limit 2.00%
   PASS core_clk: 2.991 ns at g_eng[2].u_eng.u_write.beat_cur[43]$_DFFE_PP_/CLK, registers mean 2.840 ns and max 2.991 ns over 34072, ...
   PASS scan_clk: 2.995 ns at g_eng[2].u_eng.u_write.beat_cur[43]$_DFFE_PP_/CLK, registers mean 2.844 ns and max 2.995 ns over 34292, ...
   PASS netlist: .../5_route.v is equivalent to the RTL (exit 0 in 26 s, scan_en and test_mode at 0, 13 macros at their pins)
   PASS reach: farthest cell 251 um from a group (u_enc_rx._2293_), 0 of 110320 cells beyond 260 um

Global route
------------

The flow's global route ends with 15 tracks over on 14 gcell edges, all at
SRAM corners and in the pin keep-outs beside the gap and the west band
(``doc/congestion_r45.png``), against 11 in r44. The capture strips sit
just below the frame SRAMs' pin keep-outs, so more wires turn at those
corners. Trial 3's strips, which leave the channel mouths clear and take
the enable gates, gave 6, with the losses above. Detailed routing ends with
no violation.

.. image:: ../doc/congestion_r45.png

CI
--

``.ci/run`` from a clean clone of a0239d0 with an empty HOME passed in 14
minutes at the start of this work. The run that closed the previous work
had failed when the disk filled during the ECO stage (``No space left on
device``), not on a check. The CI of this release's commits is named in the
release notes.

Equivalence of the gate copies
------------------------------

The equivalence script joined a clock gate copy to its original after
checking only their enables. It now also traces both gates' clock and test
enable through buffers and delay cells to one source. Release 1.4's routed
netlist passes that (six copies, proof in 24 s), and a copy whose clock was
moved to another engine's tree stopped the script.

Not run or not met
------------------

* Global-route overflow (15 tracks) and utilization (76.6%) stand in
  ``signoff/pending``.
* The capture strips keep other cells out (1.4% of the free rows stand
  empty in them), the enable gates of the read data stand outside, and
  the scan chains are ordered before the strips exist, with hops to the
  capture flops of 238 um at the median (review C1 to C3). Trial 3 mended
  these and was not kept.
* The flow still reads weak-cell paths up to 0.59 ns better than the
  sign-off; the margin covers the worst path's 0.22 ns only, so the next
  layout's figure can fall below the target with no change in the margin.
* Trials 4 and 5 were not timed at sign-off, since the project's own clock
  checks failed them.
* The release bars (``--release``) were not run, since the pending rows
  fail them by rule.
