.. doc/gen_skew_schedule.py generated this file from flow/skew_schedule.tcl
   and the clock check files of the flow at fdb39d7. Run
   python3 doc/gen_skew_schedule.py --checks DIR --run NAME, with --checks
   once for each stage, to refresh it.
   Do not edit by hand.

Skew schedule
=============

core_clk reaches every register of bicm through one balanced tree, and
the tree is built so that every register sees the same arrival, except
for the groups of the schedule below. An offset is the arrival at a
group's clock pins less the mean arrival over every edge-triggered
register of core_clk, at one corner. An arrival is taken midway between
the early and the late arrival, so the 5% derates cancel. The SRAM clock
pins are not part of the mean.

The flow asks the tree builder for the early groups before the tree
(``flow/clock_tree.tcl``) and trims any group that comes out more than
50 ps early with buffers on its own pins after it (``flow/post_cts.tcl``).
The schedule itself is kept once, in ``flow/skew_schedule.tcl``.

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
in functional and shift mode, and runs four checks on the arrivals. The
results go to ``build/checks/clock_4_cts_slow.txt`` and ``_fast.txt``,
and ``CLOCK_RESULTS=DIR`` reads the database from another folder. Each
file has one line an item in the form ``PASS name/item: detail``, with names
such as ``schedule_cts_fast`` that ``signoff/pending`` takes as keys.

============  ==========  =======================================================================
check         items       fails when
============  ==========  =======================================================================
insertion     each clock  any register, latch or SRAM clock pin is reached after the limit
skew          each clock  the registers at the mean spread wider than the limit
schedule      each group  any pin of the group misses its corner's offset by more than the window
hold_buffers  area        the cells named ``hold*`` take the limit's share or more
============  ==========  =======================================================================

A check that finds no arrival file, an unread line or an empty group
fails as well. The hold buffers are found by the names that the hold
repair gives them, so the check fails when no such cell exists.

Measured after the clock tree
-----------------------------

These figures come from the flow at fdb39d7, on the 4_cts database with
placement parasitics. Times are in ns. Skew and insertion in shift mode
are those of scan_clk, which drives both trees there.

====================================  ==============  ==============  =====
figure                                slow            fast            limit
====================================  ==============  ==============  =====
core_clk insertion, latest sink       4.129           1.942           3.0
core_clk registers, mean              3.460           1.569
core_clk SRAM clock pins              2.375 to 2.636  1.083 to 1.234
ring_clk insertion, latest sink       3.448           1.524           3.0
ring_clk registers, mean              3.425           1.510
scan_clk insertion, latest sink       4.135           1.946           3.0
scan_clk registers, mean              3.466           1.573
scan_clk SRAM clock pins              2.382 to 2.642  1.087 to 1.237
core_clk skew, registers at the mean  0.903           0.478           0.6
ring_clk skew, registers at the mean  0.052           0.039           0.6
scan_clk skew, registers at the mean  0.903           0.478           0.6
groups within 150 ps                  18 of 22        19 of 22        all
====================================  ==============  ==============  =====

The hold repair left 989 hold buffers of 9,988 um2, 0.28% of the 3,532,504
um2 of standard cells.

Missed at slow: core_clk insertion, ring_clk insertion, scan_clk
insertion, core_clk skew, scan_clk skew, frame_sram_2a, capture_1,
capture_2, capture_3.

Missed at fast: frame_sram_2a, frame_sram_3b, capture_3.

Each group below is given with its offset, the mean of its built offsets
and the largest miss of any of its pins in ps.

==============  =====  ======  ====  =====  ======  ====
group           slow   built   miss  fast   built   miss
==============  =====  ======  ====  =====  ======  ====
frame_sram_0a   -1.00  -1.085  85    -0.50  -0.487  13
frame_sram_0b   -1.00  -0.961  39    -0.50  -0.433  67
frame_sram_1a   -1.00  -0.967  33    -0.50  -0.429  71
frame_sram_1b   -1.00  -0.966  34    -0.50  -0.429  71
frame_sram_2a   -1.00  -0.825  175   -0.50  -0.349  151
frame_sram_2b   -1.00  -1.027  27    -0.50  -0.448  52
frame_sram_3a   -1.00  -1.045  45    -0.50  -0.388  112
frame_sram_3b   -1.00  -0.924  76    -0.50  -0.336  164
table_sram_0    -1.00  -0.928  72    -0.50  -0.421  79
table_sram_1    -1.00  -1.045  45    -0.50  -0.470  30
table_sram_2    -1.00  -0.994  6     -0.50  -0.429  71
table_sram_3    -1.00  -0.991  9     -0.50  -0.427  73
table_sram_4    -1.00  -1.010  10    -0.50  -0.430  70
capture_0       +0.00  -0.008  100   +0.00  -0.015  76
capture_1       +0.00  +0.070  154   +0.00  +0.013  59
capture_2       +0.00  -0.042  184   +0.00  -0.053  85
capture_3       +0.00  -0.071  669   +0.00  +0.012  373
capture_tables  +0.00  +0.019  85    +0.00  +0.018  41
bit_pointer_0   +0.00  +0.001  49    +0.00  -0.040  59
bit_pointer_1   +0.00  +0.061  82    +0.00  -0.021  44
bit_pointer_2   +0.00  -0.034  76    +0.00  -0.068  87
bit_pointer_3   +0.00  -0.038  61    +0.00  +0.044  58
==============  =====  ======  ====  =====  ======  ====

Measured after global routing
-----------------------------

These figures come from the flow at fdb39d7, on the 5_1_grt database with
global routing parasitics. Times are in ns. Skew and insertion in shift
mode are those of scan_clk, which drives both trees there.

====================================  ==============  ==============  =====
figure                                slow            fast            limit
====================================  ==============  ==============  =====
core_clk insertion, latest sink       4.683           2.265           3.0
core_clk registers, mean              3.969           1.836
core_clk SRAM clock pins              2.653 to 3.110  1.203 to 1.538
ring_clk insertion, latest sink       3.691           1.650           3.0
ring_clk registers, mean              3.657           1.637
scan_clk insertion, latest sink       4.689           2.269           3.0
scan_clk registers, mean              3.973           1.839
scan_clk SRAM clock pins              2.659 to 3.116  1.207 to 1.542
core_clk skew, registers at the mean  1.029           0.624           0.6
ring_clk skew, registers at the mean  0.144           0.106           0.6
scan_clk skew, registers at the mean  1.136           0.722           0.6
groups within 150 ps                  9 of 22         13 of 22        all
====================================  ==============  ==============  =====

The hold repair left 997 hold buffers of 10,112 um2, 0.29% of the
3,536,137 um2 of standard cells.

Missed at slow: core_clk insertion, ring_clk insertion, scan_clk
insertion, core_clk skew, scan_clk skew, frame_sram_2a, frame_sram_2b,
table_sram_2, table_sram_3, table_sram_4, capture_0, capture_1, capture_2,
capture_3, capture_tables, bit_pointer_1, bit_pointer_2, bit_pointer_3.

Missed at fast: core_clk skew, scan_clk skew, frame_sram_0a,
frame_sram_0b, frame_sram_3a, frame_sram_3b, table_sram_0, capture_0,
capture_2, capture_3, bit_pointer_2.

Each group below is given with its offset, the mean of its built offsets
and the largest miss of any of its pins in ps.

==============  =====  ======  ====  =====  ======  ====
group           slow   built   miss  fast   built   miss
==============  =====  ======  ====  =====  ======  ====
frame_sram_0a   -1.00  -0.932  68    -0.50  -0.334  166
frame_sram_0b   -1.00  -0.859  141   -0.50  -0.329  171
frame_sram_1a   -1.00  -1.137  137   -0.50  -0.557  57
frame_sram_1b   -1.00  -1.130  130   -0.50  -0.551  51
frame_sram_2a   -1.00  -1.157  157   -0.50  -0.574  74
frame_sram_2b   -1.00  -1.316  316   -0.50  -0.633  133
frame_sram_3a   -1.00  -1.013  13    -0.50  -0.298  202
frame_sram_3b   -1.00  -0.986  14    -0.50  -0.332  168
table_sram_0    -1.00  -0.915  85    -0.50  -0.337  163
table_sram_1    -1.00  -1.009  9     -0.50  -0.375  125
table_sram_2    -1.00  -1.170  170   -0.50  -0.534  34
table_sram_3    -1.00  -1.164  164   -0.50  -0.527  27
table_sram_4    -1.00  -1.207  207   -0.50  -0.535  35
capture_0       +0.00  +0.233  623   +0.00  +0.142  429
capture_1       +0.00  +0.102  209   +0.00  -0.004  121
capture_2       +0.00  -0.087  232   +0.00  -0.096  192
capture_3       +0.00  -0.014  714   +0.00  +0.054  406
capture_tables  +0.00  -0.044  184   +0.00  -0.040  86
bit_pointer_0   +0.00  -0.053  83    +0.00  -0.089  101
bit_pointer_1   +0.00  +0.133  191   +0.00  -0.034  67
bit_pointer_2   +0.00  -0.141  193   +0.00  -0.146  169
bit_pointer_3   +0.00  -0.156  175   +0.00  +0.014  22
==============  =====  ======  ====  =====  ======  ====
