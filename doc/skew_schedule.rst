.. doc/gen_skew_schedule.py generated this file from flow/skew_schedule.tcl
   and the clock check files of run r41, release 1.3 at 2f841d9 (6_final is the ECO database of revision 2). Run
   python3 doc/gen_skew_schedule.py --checks DIR --run NAME, with --checks
   once for each stage, to refresh it.
   Do not edit by hand.

Skew schedule
=============

core_clk reaches every register of bicm through a trunk laid from the
floorplan and a balanced tree below it, and the tree is built so that
every register sees the same arrival, except for the groups of the
schedule below. An offset is the arrival at a
group's clock pins less the mean arrival over every edge-triggered
register of core_clk, at one corner. An arrival is taken midway between
the early and the late arrival, so the 5% derates cancel. The SRAM clock
pins are not part of the mean.

The tree builder balances the registers alone. Before the tree the flow
takes the SRAM clock pins off their nets (``flow/clock_tree.tcl``), and
after it (``flow/post_cts.tcl``) hangs each of them back on a buffer of
its own: a frame SRAM near the root of its engine gate's tree, a table
SRAM on a chain along the table row from the root buffer. Any group that
then comes out more than 50 ps early is trimmed with buffers on its own
pins. Routing moves the SRAM branches again, so after the routed timing
ECO ``flow/schedule_trim.tcl`` measures every group on the extracted
wires at both corners and trims any SRAM branch that lies more than
120 ps off its offset. Asked for the early groups directly, the builder delayed every
register instead, which cost about 0.3 ns of insertion (runs r26 and
r28). The ring tree is delayed at its root to within 0.05 ns of the core
tree's mean, and each ring output port has a delay cell behind its flop
for its hold in shift mode. The schedule itself is kept once, in
``flow/skew_schedule.tcl``.

Targets
-------

================================================  ==================================
target                                            limit
================================================  ==================================
clock insertion at every sink, offsets included   3.0 ns
skew among the registers at the mean, each clock  0.6 ns
each scheduled pin against its corner's offset    150 ps
hold buffers                                      under 2% of the standard-cell area
================================================  ==================================

Each target applies at the slow and the fast corner, and the insertion
and skew targets apply to scan_clk in shift mode too.

How the offsets were chosen
---------------------------

The SRAMs give their read data 7.27 ns after their clock at slow. With
the 5% late derate that is 7.63 ns, and with 0.26 ns of setup uncertainty
only 0.88 ns of the 8.772 ns period is left for the wire to the capture
flop and its setup, about 0.5 ns once those are paid. Every SRAM read is
therefore captured in a flop at the SRAM pins, and the SRAM clock comes
1.00 ns ahead of the mean, which gives that path its margin back. We took
the figure from the placed timing, where the SRAM reads were the worst
paths with ideal clocks. The paths into the SRAM's address, data and mask
pins pay for the offset with the same 1.00 ns of setup.

The same offset covers the 1.05 ns hold of the address, data and mask
pins at slow. The registers that launch into them sit at the mean, so
with the SRAM clock 1.00 ns earlier the hold window closes 0.05 ns after
the launching edge, and with the 0.05 ns hold uncertainty the launch
path needs only 0.1 ns. Without the offset the launch paths into those
pins would need about 1.1 ns, most of it in delay cells.

An offset that is built from buffer delay shrinks by about half from
slow to fast, so one figure can't serve both corners. The fast figure is
-0.50 ns, which still exceeds the pins' 0.41 ns hold at fast with its
0.05 ns uncertainty.

The capture flops and the read side's bit pointer stay at the mean. The
capture flops pass the read data on to a repeater flop with no slack to
spare, and the bit pointer is a one-cycle loop that drives the staging
select.

Schedule
--------

Offsets are in ns. Each group is one SRAM clock pin or a set of
registers, named as the layout names them.

==============  ===========================================================================================================  =====  =========  =========  ======
group           instances                                                                                                    pin    slow (ns)  fast (ns)  reason
==============  ===========================================================================================================  =====  =========  =========  ======
frame_sram_0a   ``g_eng[0].u_eng.u_buffer.u_ram_a.u_sram``                                                                   A_CLK  -1.00      -0.50      1
frame_sram_0b   ``g_eng[0].u_eng.u_buffer.u_ram_b.u_sram``                                                                   A_CLK  -1.00      -0.50      1
frame_sram_1a   ``g_eng[1].u_eng.u_buffer.u_ram_a.u_sram``                                                                   A_CLK  -1.00      -0.50      1
frame_sram_1b   ``g_eng[1].u_eng.u_buffer.u_ram_b.u_sram``                                                                   A_CLK  -1.00      -0.50      1
frame_sram_2a   ``g_eng[2].u_eng.u_buffer.u_ram_a.u_sram``                                                                   A_CLK  -1.00      -0.50      1
frame_sram_2b   ``g_eng[2].u_eng.u_buffer.u_ram_b.u_sram``                                                                   A_CLK  -1.00      -0.50      1
frame_sram_3a   ``g_eng[3].u_eng.u_buffer.u_ram_a.u_sram``                                                                   A_CLK  -1.00      -0.50      1
frame_sram_3b   ``g_eng[3].u_eng.u_buffer.u_ram_b.u_sram``                                                                   A_CLK  -1.00      -0.50      1
table_sram_0    ``u_tables.u_ram0.u_sram``                                                                                   A_CLK  -1.00      -0.50      2
table_sram_1    ``u_tables.u_ram1.u_sram``                                                                                   A_CLK  -1.00      -0.50      2
table_sram_2    ``u_tables.u_ram2.u_sram``                                                                                   A_CLK  -1.00      -0.50      2
table_sram_3    ``u_tables.u_ram3.u_sram``                                                                                   A_CLK  -1.00      -0.50      2
table_sram_4    ``u_tables.u_ram4.u_sram``                                                                                   A_CLK  -1.00      -0.50      2
capture_0       ``g_eng[0].u_eng.u_buffer.capture_a*`` ``g_eng[0].u_eng.u_buffer.capture_b*``                                CLK    +0.00      +0.00      3
capture_1       ``g_eng[1].u_eng.u_buffer.capture_a*`` ``g_eng[1].u_eng.u_buffer.capture_b*``                                CLK    +0.00      +0.00      3
capture_2       ``g_eng[2].u_eng.u_buffer.capture_a*`` ``g_eng[2].u_eng.u_buffer.capture_b*``                                CLK    +0.00      +0.00      3
capture_3       ``g_eng[3].u_eng.u_buffer.capture_a*`` ``g_eng[3].u_eng.u_buffer.capture_b*``                                CLK    +0.00      +0.00      3
capture_tables  ``u_tables.capture*``                                                                                        CLK    +0.00      +0.00      3
bit_pointer_0   ``g_eng[0].u_eng.u_read.tcur*`` ``g_eng[0].u_eng.u_read.g_col[0].h*`` ``g_eng[0].u_eng.u_read.g_col[1].h*``  CLK    +0.00      +0.00      4
bit_pointer_1   ``g_eng[1].u_eng.u_read.tcur*`` ``g_eng[1].u_eng.u_read.g_col[0].h*`` ``g_eng[1].u_eng.u_read.g_col[1].h*``  CLK    +0.00      +0.00      4
bit_pointer_2   ``g_eng[2].u_eng.u_read.tcur*`` ``g_eng[2].u_eng.u_read.g_col[0].h*`` ``g_eng[2].u_eng.u_read.g_col[1].h*``  CLK    +0.00      +0.00      4
bit_pointer_3   ``g_eng[3].u_eng.u_read.tcur*`` ``g_eng[3].u_eng.u_read.g_col[0].h*`` ``g_eng[3].u_eng.u_read.g_col[1].h*``  CLK    +0.00      +0.00      4
==============  ===========================================================================================================  =====  =========  =========  ======

Reasons:

1. Read data leaves the SRAM 7.27 ns after its clock at slow, so the clock comes early to give the capture flop its margin. The same offset covers the 1.05 ns hold of the address, data and mask pins at slow.
2. The table read path into u_tables.capture is the same as a frame SRAM's, and so is the input hold.
3. Captures the early SRAM's read data and feeds the repeater flop. It stays at the mean, because the early SRAM clock already gives the read path about 1 ns and the path after it has no slack to spare.
4. The bit pointer is a one-cycle loop through the column heads and gains nothing from skew of its own. It stays at the mean so that the staging select that it drives keeps its full cycle.

Checks
------

``make clock-checks STAGE=4_cts`` times a saved stage at each corner,
in functional and shift mode, and runs five checks on the arrivals. The
results go to ``build/checks/clock_4_cts_slow.txt`` and ``_fast.txt``,
and ``CLOCK_RESULTS=DIR`` reads the database from another folder. Each
file has one line an item in the form ``PASS name/item: detail``, with names
such as ``schedule_cts_fast`` that ``signoff/pending`` takes as keys.

============  ==========  ============================================================================================
check         items       fails when
============  ==========  ============================================================================================
insertion     each clock  any register, latch or SRAM clock pin is reached after the limit
skew          each clock  the registers at the mean spread wider than the limit
schedule      each group  any pin of the group misses its corner's offset by more than the window
ring_balance  shift       in shift mode the ring tree's registers are on average more than 0.3 ns from the core tree's
hold_buffers  area        the cells named ``hold*`` take the limit's share or more
============  ==========  ============================================================================================

A check that finds no arrival file, an unread line or an empty group
fails as well. The hold buffers are found by the names that the hold
repair gives them, so the check fails when no such cell exists.

Measured after the clock tree
-----------------------------

These figures come from run r41, release 1.3 at 2f841d9 (6_final is the
ECO database of revision 2), on the 4_cts database with placement
parasitics. Times are in ns. Skew and insertion in shift mode are those of
scan_clk, which drives both trees there.

====================================  ==============  ==============  =====
figure                                slow            fast            limit
====================================  ==============  ==============  =====
core_clk insertion, latest sink       2.848           1.377           3.0
core_clk registers, mean              2.761           1.299
core_clk SRAM clock pins              1.737 to 1.833  0.773 to 0.853
ring_clk insertion, latest sink       2.800           1.268           3.0
ring_clk registers, mean              2.794           1.261
scan_clk insertion, latest sink       2.857           1.381           3.0
scan_clk registers, mean              2.770           1.303
scan_clk SRAM clock pins              1.746 to 1.841  0.777 to 0.857
core_clk skew, registers at the mean  0.191           0.165           0.6
ring_clk skew, registers at the mean  0.026           0.018           0.6
scan_clk skew, registers at the mean  0.191           0.165           0.6
ring tree against core tree in shift  +0.031          -0.039          0.3
groups within 150 ps                  22 of 22        22 of 22        all
====================================  ==============  ==============  =====

The hold repair left 239 hold buffers of 2,635 um2, 0.08% of the 3,273,270
um2 of standard cells.

Missed at slow: none.

Missed at fast: none.

Each group below is given with its offset, the mean of its built offsets
in functional mode, the largest miss of any of its pins in ps, and the
mean of its built offsets in shift mode, where scan_clk drives the trees
and offsets count from the scan_clk mean. The window is judged in
functional mode.

==============  =====  ======  ====  ======  =====  ======  ====  ======
group           slow   built   miss  shift   fast   built   miss  shift
==============  =====  ======  ====  ======  =====  ======  ====  ======
frame_sram_0a   -1.00  -0.929  71    -0.929  -0.50  -0.464  36    -0.464
frame_sram_0b   -1.00  -0.936  64    -0.936  -0.50  -0.469  31    -0.469
frame_sram_1a   -1.00  -0.947  53    -0.947  -0.50  -0.455  45    -0.454
frame_sram_1b   -1.00  -0.953  47    -0.953  -0.50  -0.459  41    -0.458
frame_sram_2a   -1.00  -1.024  24    -1.024  -0.50  -0.463  37    -0.463
frame_sram_2b   -1.00  -1.025  25    -1.025  -0.50  -0.464  36    -0.464
frame_sram_3a   -1.00  -0.995  5     -0.995  -0.50  -0.446  54    -0.445
frame_sram_3b   -1.00  -0.998  2     -0.999  -0.50  -0.448  52    -0.447
table_sram_0    -1.00  -0.990  10    -0.990  -0.50  -0.526  26    -0.526
table_sram_1    -1.00  -0.989  11    -0.989  -0.50  -0.518  18    -0.518
table_sram_2    -1.00  -0.987  13    -0.988  -0.50  -0.510  10    -0.509
table_sram_3    -1.00  -0.986  14    -0.986  -0.50  -0.501  1     -0.501
table_sram_4    -1.00  -1.009  9     -1.009  -0.50  -0.502  2     -0.501
capture_0       +0.00  -0.027  46    -0.028  +0.00  -0.043  54    -0.043
capture_1       +0.00  +0.003  44    +0.002  +0.00  -0.032  51    -0.031
capture_2       +0.00  +0.004  31    +0.003  +0.00  +0.043  59    +0.044
capture_3       +0.00  +0.009  30    +0.009  +0.00  +0.030  47    +0.030
capture_tables  +0.00  -0.027  45    -0.027  +0.00  +0.022  33    +0.022
bit_pointer_0   +0.00  -0.072  96    -0.072  +0.00  -0.069  82    -0.069
bit_pointer_1   +0.00  -0.006  34    -0.006  +0.00  -0.055  63    -0.054
bit_pointer_2   +0.00  -0.007  17    -0.007  +0.00  +0.045  52    +0.045
bit_pointer_3   +0.00  -0.012  33    -0.013  +0.00  -0.011  20    -0.011
==============  =====  ======  ====  ======  =====  ======  ====  ======

Measured on 5_route
-------------------

These figures come from run r41, release 1.3 at 2f841d9 (6_final is the
ECO database of revision 2), on the 5_route database with extracted
parasitics. Times are in ns. Skew and insertion in shift mode are those of
scan_clk, which drives both trees there.

====================================  ==============  ==============  =====
figure                                slow            fast            limit
====================================  ==============  ==============  =====
core_clk insertion, latest sink       2.972           1.327           3.0
core_clk registers, mean              2.797           1.260
core_clk SRAM clock pins              1.713 to 1.909  0.761 to 0.842
ring_clk insertion, latest sink       2.836           1.260           3.0
ring_clk registers, mean              2.831           1.257
scan_clk insertion, latest sink       2.979           1.331           3.0
scan_clk registers, mean              2.805           1.264
scan_clk SRAM clock pins              1.720 to 1.916  0.765 to 0.846
core_clk skew, registers at the mean  0.340           0.124           0.6
ring_clk skew, registers at the mean  0.034           0.023           0.6
scan_clk skew, registers at the mean  0.340           0.124           0.6
ring tree against core tree in shift  +0.032          -0.004          0.3
groups within 150 ps                  22 of 22        22 of 22        all
====================================  ==============  ==============  =====

The hold repair left 1443 hold buffers of 13,606 um2, 0.41% of the
3,301,114 um2 of standard cells.

Missed at slow: none.

Missed at fast: none.

Each group below is given with its offset, the mean of its built offsets
in functional mode, the largest miss of any of its pins in ps, and the
mean of its built offsets in shift mode, where scan_clk drives the trees
and offsets count from the scan_clk mean. The window is judged in
functional mode.

==============  =====  ======  ====  ======  =====  ======  ====  ======
group           slow   built   miss  shift   fast   built   miss  shift
==============  =====  ======  ====  ======  =====  ======  ====  ======
frame_sram_0a   -1.00  -0.888  112   -0.889  -0.50  -0.418  82    -0.418
frame_sram_0b   -1.00  -0.898  102   -0.898  -0.50  -0.423  77    -0.423
frame_sram_1a   -1.00  -0.919  81    -0.919  -0.50  -0.419  81    -0.419
frame_sram_1b   -1.00  -0.920  80    -0.921  -0.50  -0.420  80    -0.420
frame_sram_2a   -1.00  -1.084  84    -1.084  -0.50  -0.473  27    -0.473
frame_sram_2b   -1.00  -1.081  81    -1.081  -0.50  -0.472  28    -0.472
frame_sram_3a   -1.00  -1.042  42    -1.042  -0.50  -0.458  42    -0.458
frame_sram_3b   -1.00  -1.048  48    -1.048  -0.50  -0.461  39    -0.461
table_sram_0    -1.00  -1.023  23    -1.023  -0.50  -0.499  1     -0.499
table_sram_1    -1.00  -1.006  6     -1.006  -0.50  -0.487  13    -0.487
table_sram_2    -1.00  -0.990  10    -0.990  -0.50  -0.475  25    -0.475
table_sram_3    -1.00  -0.979  21    -0.979  -0.50  -0.464  36    -0.464
table_sram_4    -1.00  -1.003  3     -1.004  -0.50  -0.466  34    -0.466
capture_0       +0.00  +0.065  97    +0.065  +0.00  -0.005  20    -0.005
capture_1       +0.00  +0.093  120   +0.093  +0.00  +0.012  45    +0.012
capture_2       +0.00  -0.015  61    -0.016  +0.00  +0.017  27    +0.017
capture_3       +0.00  -0.004  25    -0.004  +0.00  +0.018  29    +0.018
capture_tables  +0.00  -0.066  84    -0.067  +0.00  +0.001  8     +0.001
bit_pointer_0   +0.00  +0.003  68    +0.003  +0.00  -0.034  47    -0.034
bit_pointer_1   +0.00  +0.067  109   +0.066  +0.00  -0.016  34    -0.016
bit_pointer_2   +0.00  -0.049  58    -0.049  +0.00  +0.008  15    +0.008
bit_pointer_3   +0.00  -0.059  79    -0.060  +0.00  -0.026  34    -0.026
==============  =====  ======  ====  ======  =====  ======  ====  ======

Measured on 6_final
-------------------

These figures come from run r41, release 1.3 at 2f841d9 (6_final is the
ECO database of revision 2), on the 6_final database with extracted
parasitics. Times are in ns. Skew and insertion in shift mode are those of
scan_clk, which drives both trees there.

====================================  ==============  ==============  =====
figure                                slow            fast            limit
====================================  ==============  ==============  =====
core_clk insertion, latest sink       2.972           1.327           3.0
core_clk registers, mean              2.797           1.260
core_clk SRAM clock pins              1.713 to 1.909  0.761 to 0.842
ring_clk insertion, latest sink       2.836           1.260           3.0
ring_clk registers, mean              2.831           1.257
scan_clk insertion, latest sink       2.979           1.331           3.0
scan_clk registers, mean              2.805           1.264
scan_clk SRAM clock pins              1.720 to 1.916  0.765 to 0.846
core_clk skew, registers at the mean  0.340           0.124           0.6
ring_clk skew, registers at the mean  0.034           0.023           0.6
scan_clk skew, registers at the mean  0.340           0.124           0.6
ring tree against core tree in shift  +0.032          -0.004          0.3
groups within 150 ps                  22 of 22        22 of 22        all
====================================  ==============  ==============  =====

The hold repair left 1443 hold buffers of 13,606 um2, 0.41% of the
3,301,161 um2 of standard cells.

Missed at slow: none.

Missed at fast: none.

Each group below is given with its offset, the mean of its built offsets
in functional mode, the largest miss of any of its pins in ps, and the
mean of its built offsets in shift mode, where scan_clk drives the trees
and offsets count from the scan_clk mean. The window is judged in
functional mode.

==============  =====  ======  ====  ======  =====  ======  ====  ======
group           slow   built   miss  shift   fast   built   miss  shift
==============  =====  ======  ====  ======  =====  ======  ====  ======
frame_sram_0a   -1.00  -0.888  112   -0.889  -0.50  -0.418  82    -0.418
frame_sram_0b   -1.00  -0.898  102   -0.899  -0.50  -0.423  77    -0.423
frame_sram_1a   -1.00  -0.919  81    -0.919  -0.50  -0.419  81    -0.419
frame_sram_1b   -1.00  -0.920  80    -0.921  -0.50  -0.420  80    -0.420
frame_sram_2a   -1.00  -1.084  84    -1.085  -0.50  -0.473  27    -0.473
frame_sram_2b   -1.00  -1.081  81    -1.081  -0.50  -0.472  28    -0.472
frame_sram_3a   -1.00  -1.042  42    -1.042  -0.50  -0.458  42    -0.458
frame_sram_3b   -1.00  -1.048  48    -1.048  -0.50  -0.461  39    -0.461
table_sram_0    -1.00  -1.023  23    -1.023  -0.50  -0.499  1     -0.499
table_sram_1    -1.00  -1.006  6     -1.006  -0.50  -0.487  13    -0.487
table_sram_2    -1.00  -0.990  10    -0.990  -0.50  -0.475  25    -0.475
table_sram_3    -1.00  -0.979  21    -0.979  -0.50  -0.464  36    -0.464
table_sram_4    -1.00  -1.003  3     -1.004  -0.50  -0.466  34    -0.466
capture_0       +0.00  +0.065  97    +0.065  +0.00  -0.004  20    -0.004
capture_1       +0.00  +0.093  120   +0.093  +0.00  +0.012  45    +0.012
capture_2       +0.00  -0.015  61    -0.016  +0.00  +0.017  27    +0.017
capture_3       +0.00  -0.004  25    -0.004  +0.00  +0.018  29    +0.018
capture_tables  +0.00  -0.066  84    -0.066  +0.00  +0.001  8     +0.001
bit_pointer_0   +0.00  +0.003  69    +0.003  +0.00  -0.034  47    -0.034
bit_pointer_1   +0.00  +0.066  109   +0.066  +0.00  -0.016  35    -0.016
bit_pointer_2   +0.00  -0.049  58    -0.049  +0.00  +0.008  15    +0.008
bit_pointer_3   +0.00  -0.059  79    -0.060  +0.00  -0.026  34    -0.026
==============  =====  ======  ====  ======  =====  ======  ====  ======
