.. doc/gen_skew_schedule.py generated this file from flow/skew_schedule.tcl
   and the clock check files of run r34, the layout of commit b21202a. Run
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

The tree builder balances the registers alone. Before the tree the flow
takes the SRAM clock pins off their nets (``flow/clock_tree.tcl``), and
after it (``flow/post_cts.tcl``) hangs each of them back on a buffer of
its own: a frame SRAM near the root of its engine gate's tree, a table
SRAM on a chain along the table row from the root buffer. Any group that
then comes out more than 50 ps early is trimmed with buffers on its own
pins. Asked for the early groups directly, the builder delayed every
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

Measured on 5_route
-------------------

These figures come from run r34, the layout of commit b21202a, on the
5_route database with extracted parasitics. Times are in ns. Skew and
insertion in shift mode are those of scan_clk, which drives both trees
there.

====================================  ==============  ==============  =====
figure                                slow            fast            limit
====================================  ==============  ==============  =====
core_clk insertion, latest sink       3.130           1.448           3.0
core_clk registers, mean              2.987           1.367
core_clk SRAM clock pins              1.823 to 2.089  0.861 to 0.945
ring_clk insertion, latest sink       3.078           1.363           3.0
ring_clk registers, mean              3.063           1.358
scan_clk insertion, latest sink       3.164           1.460           3.0
scan_clk registers, mean              3.021           1.379
scan_clk SRAM clock pins              1.857 to 2.123  0.873 to 0.957
core_clk skew, registers at the mean  0.273           0.139           0.6
ring_clk skew, registers at the mean  0.045           0.027           0.6
scan_clk skew, registers at the mean  0.273           0.139           0.6
ring tree against core tree in shift  +0.077          -0.009          0.3
groups within 150 ps                  21 of 22        22 of 22        all
====================================  ==============  ==============  =====

The hold repair left 6634 hold buffers of 51,719 um2, 1.55% of the
3,331,732 um2 of standard cells.

Missed at slow: core_clk insertion, ring_clk insertion, scan_clk
insertion, frame_sram_0a.

Missed at fast: none.

Each group below is given with its offset, the mean of its built offsets
in functional mode, the largest miss of any of its pins in ps, and the
mean of its built offsets in shift mode, where scan_clk drives the trees
and offsets count from the scan_clk mean. The window is judged in
functional mode.

==============  =====  ======  ====  ======  =====  ======  ====  ======
group           slow   built   miss  shift   fast   built   miss  shift
==============  =====  ======  ====  ======  =====  ======  ====  ======
frame_sram_0a   -1.00  -1.163  163   -1.164  -0.50  -0.505  5     -0.505
frame_sram_0b   -1.00  -1.053  53    -1.054  -0.50  -0.465  35    -0.465
frame_sram_1a   -1.00  -0.996  4     -0.996  -0.50  -0.424  76    -0.424
frame_sram_1b   -1.00  -0.976  24    -0.976  -0.50  -0.439  61    -0.439
frame_sram_2a   -1.00  -0.978  22    -0.979  -0.50  -0.435  65    -0.435
frame_sram_2b   -1.00  -0.947  53    -0.947  -0.50  -0.446  54    -0.446
frame_sram_3a   -1.00  -1.078  78    -1.078  -0.50  -0.421  79    -0.421
frame_sram_3b   -1.00  -1.057  57    -1.057  -0.50  -0.454  46    -0.454
table_sram_0    -1.00  -0.949  51    -0.950  -0.50  -0.503  3     -0.503
table_sram_1    -1.00  -0.928  72    -0.928  -0.50  -0.489  11    -0.489
table_sram_2    -1.00  -0.907  93    -0.908  -0.50  -0.475  25    -0.475
table_sram_3    -1.00  -0.898  102   -0.898  -0.50  -0.464  36    -0.464
table_sram_4    -1.00  -0.930  70    -0.931  -0.50  -0.469  31    -0.469
capture_0       +0.00  +0.031  73    +0.031  +0.00  +0.019  40    +0.019
capture_1       +0.00  +0.010  30    +0.010  +0.00  +0.006  31    +0.006
capture_2       +0.00  +0.049  81    +0.049  +0.00  +0.022  37    +0.022
capture_3       +0.00  +0.010  57    +0.010  +0.00  +0.011  29    +0.011
capture_tables  +0.00  -0.058  73    -0.059  +0.00  -0.021  28    -0.021
bit_pointer_0   +0.00  +0.006  79    +0.005  +0.00  +0.004  35    +0.004
bit_pointer_1   +0.00  +0.041  55    +0.040  +0.00  +0.028  37    +0.028
bit_pointer_2   +0.00  +0.037  71    +0.036  +0.00  +0.022  36    +0.022
bit_pointer_3   +0.00  -0.048  54    -0.048  +0.00  -0.015  18    -0.015
==============  =====  ======  ====  ======  =====  ======  ====  ======
