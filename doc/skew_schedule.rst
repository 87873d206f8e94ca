.. doc/gen_skew_schedule.py generated this file from flow/skew_schedule.tcl
   and the clock check files of run r45, release 1.4 (layout of f6fb992). Run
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

These figures come from run r45, release 1.4 (layout of f6fb992), on the
4_cts database with placement parasitics. Times are in ns. Skew and
insertion in shift mode are those of scan_clk, which drives both trees
there.

====================================  ==============  ==============  =====
figure                                slow            fast            limit
====================================  ==============  ==============  =====
core_clk insertion, latest sink       2.907           1.391           3.0
core_clk registers, mean              2.803           1.317
core_clk SRAM clock pins              1.751 to 1.884  0.776 to 0.883
ring_clk insertion, latest sink       2.910           1.298           3.0
ring_clk registers, mean              2.904           1.296
scan_clk insertion, latest sink       2.917           1.395           3.0
scan_clk registers, mean              2.812           1.321
scan_clk SRAM clock pins              1.759 to 1.892  0.780 to 0.887
core_clk skew, registers at the mean  0.211           0.147           0.6
ring_clk skew, registers at the mean  0.027           0.010           0.6
scan_clk skew, registers at the mean  0.213           0.147           0.6
ring tree against core tree in shift  +0.101          -0.021          0.3
groups within 150 ps                  22 of 22        22 of 22        all
====================================  ==============  ==============  =====

The hold repair left 256 hold buffers of 2,522 um2, 0.08% of the 3,294,947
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
frame_sram_0a   -1.00  -1.012  12    -1.013  -0.50  -0.433  67    -0.433
frame_sram_0b   -1.00  -1.022  22    -1.023  -0.50  -0.442  58    -0.442
frame_sram_1a   -1.00  -0.926  74    -0.926  -0.50  -0.445  55    -0.444
frame_sram_1b   -1.00  -0.927  73    -0.928  -0.50  -0.446  54    -0.446
frame_sram_2a   -1.00  -0.928  72    -0.929  -0.50  -0.434  66    -0.433
frame_sram_2b   -1.00  -0.937  63    -0.938  -0.50  -0.440  60    -0.439
frame_sram_3a   -1.00  -1.045  45    -1.045  -0.50  -0.440  60    -0.440
frame_sram_3b   -1.00  -1.052  52    -1.053  -0.50  -0.447  53    -0.447
table_sram_0    -1.00  -1.023  23    -1.024  -0.50  -0.541  41    -0.541
table_sram_1    -1.00  -1.019  19    -1.020  -0.50  -0.531  31    -0.531
table_sram_2    -1.00  -1.020  20    -1.020  -0.50  -0.524  24    -0.524
table_sram_3    -1.00  -1.018  18    -1.019  -0.50  -0.515  15    -0.515
table_sram_4    -1.00  -0.919  81    -0.919  -0.50  -0.464  36    -0.463
capture_0       +0.00  -0.013  31    -0.013  +0.00  +0.001  33    +0.001
capture_1       +0.00  -0.023  88    -0.023  +0.00  -0.044  72    -0.044
capture_2       +0.00  +0.037  63    +0.036  +0.00  +0.018  36    +0.018
capture_3       +0.00  -0.051  104   -0.052  +0.00  -0.010  48    -0.010
capture_tables  +0.00  -0.032  89    -0.033  +0.00  +0.008  54    +0.008
bit_pointer_0   +0.00  +0.030  57    +0.029  +0.00  +0.016  30    +0.016
bit_pointer_1   +0.00  -0.066  81    -0.067  +0.00  -0.060  67    -0.060
bit_pointer_2   +0.00  +0.011  41    +0.010  +0.00  -0.002  19    -0.002
bit_pointer_3   +0.00  -0.052  90    -0.053  +0.00  -0.038  58    -0.038
==============  =====  ======  ====  ======  =====  ======  ====  ======

Measured on 5_route
-------------------

These figures come from run r45, release 1.4 (layout of f6fb992), on the
5_route database with extracted parasitics. Times are in ns. Skew and
insertion in shift mode are those of scan_clk, which drives both trees
there.

====================================  ==============  ==============  =====
figure                                slow            fast            limit
====================================  ==============  ==============  =====
core_clk insertion, latest sink       2.991           1.354           3.0
core_clk registers, mean              2.840           1.282
core_clk SRAM clock pins              1.797 to 1.948  0.770 to 0.870
ring_clk insertion, latest sink       2.947           1.298           3.0
ring_clk registers, mean              2.940           1.295
scan_clk insertion, latest sink       2.995           1.357           3.0
scan_clk registers, mean              2.844           1.285
scan_clk SRAM clock pins              1.801 to 1.952  0.773 to 0.873
core_clk skew, registers at the mean  0.317           0.162           0.6
ring_clk skew, registers at the mean  0.028           0.011           0.6
scan_clk skew, registers at the mean  0.317           0.162           0.6
ring tree against core tree in shift  +0.100          +0.012          0.3
groups within 150 ps                  22 of 22        22 of 22        all
====================================  ==============  ==============  =====

The hold repair left 7069 hold buffers of 57,770 um2, 1.72% of the
3,360,135 um2 of standard cells.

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
frame_sram_0a   -1.00  -0.997  3     -0.997  -0.50  -0.442  58    -0.442
frame_sram_0b   -1.00  -1.024  24    -1.024  -0.50  -0.456  44    -0.456
frame_sram_1a   -1.00  -0.905  95    -0.906  -0.50  -0.412  88    -0.412
frame_sram_1b   -1.00  -0.921  79    -0.922  -0.50  -0.423  77    -0.423
frame_sram_2a   -1.00  -0.954  46    -0.954  -0.50  -0.428  72    -0.428
frame_sram_2b   -1.00  -0.960  40    -0.961  -0.50  -0.432  68    -0.433
frame_sram_3a   -1.00  -1.019  19    -1.019  -0.50  -0.443  57    -0.443
frame_sram_3b   -1.00  -1.040  40    -1.040  -0.50  -0.454  46    -0.454
table_sram_0    -1.00  -1.043  43    -1.043  -0.50  -0.512  12    -0.512
table_sram_1    -1.00  -1.026  26    -1.027  -0.50  -0.499  1     -0.499
table_sram_2    -1.00  -1.006  6     -1.007  -0.50  -0.485  15    -0.485
table_sram_3    -1.00  -0.988  12    -0.988  -0.50  -0.469  31    -0.470
table_sram_4    -1.00  -0.892  108   -0.892  -0.50  -0.420  80    -0.420
capture_0       +0.00  +0.006  62    +0.005  +0.00  -0.001  22    -0.001
capture_1       +0.00  +0.072  110   +0.072  +0.00  +0.002  29    +0.002
capture_2       +0.00  +0.107  150   +0.107  +0.00  +0.049  68    +0.049
capture_3       +0.00  -0.062  121   -0.062  +0.00  -0.020  72    -0.020
capture_tables  +0.00  -0.033  79    -0.033  +0.00  +0.000  50    +0.000
bit_pointer_0   +0.00  +0.019  48    +0.018  +0.00  +0.003  20    +0.003
bit_pointer_1   +0.00  +0.002  72    +0.002  +0.00  -0.023  32    -0.023
bit_pointer_2   +0.00  +0.001  41    +0.001  +0.00  -0.008  28    -0.008
bit_pointer_3   +0.00  -0.079  148   -0.080  +0.00  -0.046  82    -0.046
==============  =====  ======  ====  ======  =====  ======  ====  ======
