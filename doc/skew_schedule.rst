.. doc/gen_skew_schedule.py generated this file from flow/skew_schedule.tcl
   and the clock check files of run r44, release 1.4 (layout of fa972a8 and c968e33). Run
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

These figures come from run r44, release 1.4 (layout of fa972a8 and
c968e33), on the 4_cts database with placement parasitics. Times are in
ns. Skew and insertion in shift mode are those of scan_clk, which drives
both trees there.

====================================  ==============  ==============  =====
figure                                slow            fast            limit
====================================  ==============  ==============  =====
core_clk insertion, latest sink       2.819           1.401           3.0
core_clk registers, mean              2.705           1.282
core_clk SRAM clock pins              1.657 to 1.777  0.773 to 0.841
ring_clk insertion, latest sink       2.777           1.263           3.0
ring_clk registers, mean              2.771           1.258
scan_clk insertion, latest sink       2.822           1.403           3.0
scan_clk registers, mean              2.709           1.283
scan_clk SRAM clock pins              1.661 to 1.781  0.775 to 0.843
core_clk skew, registers at the mean  0.206           0.177           0.6
ring_clk skew, registers at the mean  0.023           0.011           0.6
scan_clk skew, registers at the mean  0.206           0.177           0.6
ring tree against core tree in shift  +0.062          -0.026          0.3
groups within 150 ps                  22 of 22        22 of 22        all
====================================  ==============  ==============  =====

The hold repair left 301 hold buffers of 3,518 um2, 0.11% of the 3,297,710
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
frame_sram_0a   -1.00  -1.017  17    -1.018  -0.50  -0.498  2     -0.498
frame_sram_0b   -1.00  -1.017  17    -1.018  -0.50  -0.499  1     -0.498
frame_sram_1a   -1.00  -1.044  44    -1.044  -0.50  -0.482  18    -0.482
frame_sram_1b   -1.00  -1.048  48    -1.048  -0.50  -0.485  15    -0.485
frame_sram_2a   -1.00  -1.015  15    -1.015  -0.50  -0.441  59    -0.440
frame_sram_2b   -1.00  -1.030  30    -1.030  -0.50  -0.455  45    -0.454
frame_sram_3a   -1.00  -1.040  40    -1.041  -0.50  -0.443  57    -0.442
frame_sram_3b   -1.00  -0.983  17    -0.983  -0.50  -0.451  49    -0.451
table_sram_0    -1.00  -0.932  68    -0.932  -0.50  -0.509  9     -0.508
table_sram_1    -1.00  -0.930  70    -0.930  -0.50  -0.500  0     -0.500
table_sram_2    -1.00  -0.928  72    -0.929  -0.50  -0.491  9     -0.491
table_sram_3    -1.00  -0.927  73    -0.928  -0.50  -0.483  17    -0.483
table_sram_4    -1.00  -0.950  50    -0.951  -0.50  -0.483  17    -0.483
capture_0       +0.00  -0.011  34    -0.012  +0.00  -0.004  39    -0.003
capture_1       +0.00  -0.017  46    -0.017  +0.00  -0.013  35    -0.013
capture_2       +0.00  +0.021  61    +0.021  +0.00  +0.024  62    +0.024
capture_3       +0.00  -0.002  39    -0.003  +0.00  +0.016  35    +0.016
capture_tables  +0.00  -0.028  58    -0.029  +0.00  +0.008  57    +0.008
bit_pointer_0   +0.00  -0.007  22    -0.008  +0.00  -0.023  35    -0.023
bit_pointer_1   +0.00  -0.077  92    -0.078  +0.00  -0.050  56    -0.050
bit_pointer_2   +0.00  -0.027  45    -0.027  +0.00  +0.008  39    +0.009
bit_pointer_3   +0.00  -0.036  52    -0.037  +0.00  -0.003  33    -0.003
==============  =====  ======  ====  ======  =====  ======  ====  ======

Measured on 5_route
-------------------

These figures come from run r44, release 1.4 (layout of fa972a8 and
c968e33), on the 5_route database with extracted parasitics. Times are in
ns. Skew and insertion in shift mode are those of scan_clk, which drives
both trees there.

====================================  ==============  ==============  =====
figure                                slow            fast            limit
====================================  ==============  ==============  =====
core_clk insertion, latest sink       2.856           1.340           3.0
core_clk registers, mean              2.711           1.232
core_clk SRAM clock pins              1.656 to 1.820  0.742 to 0.807
ring_clk insertion, latest sink       2.813           1.255           3.0
ring_clk registers, mean              2.801           1.250
scan_clk insertion, latest sink       2.858           1.342           3.0
scan_clk registers, mean              2.714           1.234
scan_clk SRAM clock pins              1.658 to 1.822  0.744 to 0.808
core_clk skew, registers at the mean  0.240           0.154           0.6
ring_clk skew, registers at the mean  0.030           0.011           0.6
scan_clk skew, registers at the mean  0.240           0.154           0.6
ring tree against core tree in shift  +0.087          +0.016          0.3
groups within 150 ps                  22 of 22        22 of 22        all
====================================  ==============  ==============  =====

The hold repair left 7111 hold buffers of 58,560 um2, 1.74% of the
3,357,288 um2 of standard cells.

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
frame_sram_0a   -1.00  -1.047  47    -1.048  -0.50  -0.486  14    -0.486
frame_sram_0b   -1.00  -1.055  55    -1.055  -0.50  -0.490  10    -0.490
frame_sram_1a   -1.00  -1.005  5     -1.005  -0.50  -0.472  28    -0.472
frame_sram_1b   -1.00  -0.956  44    -0.957  -0.50  -0.452  48    -0.452
frame_sram_2a   -1.00  -0.986  14    -0.986  -0.50  -0.454  46    -0.454
frame_sram_2b   -1.00  -0.999  1     -1.000  -0.50  -0.463  37    -0.463
frame_sram_3a   -1.00  -1.023  23    -1.024  -0.50  -0.456  44    -0.456
frame_sram_3b   -1.00  -1.026  26    -1.027  -0.50  -0.457  43    -0.457
table_sram_0    -1.00  -0.931  69    -0.931  -0.50  -0.469  31    -0.469
table_sram_1    -1.00  -0.916  84    -0.917  -0.50  -0.458  42    -0.458
table_sram_2    -1.00  -0.894  106   -0.895  -0.50  -0.443  57    -0.443
table_sram_3    -1.00  -0.997  3     -0.997  -0.50  -0.482  18    -0.482
table_sram_4    -1.00  -0.891  109   -0.892  -0.50  -0.425  75    -0.426
capture_0       +0.00  +0.039  53    +0.039  +0.00  +0.014  38    +0.014
capture_1       +0.00  +0.030  62    +0.030  +0.00  +0.002  26    +0.002
capture_2       +0.00  +0.025  71    +0.024  +0.00  +0.013  48    +0.013
capture_3       +0.00  +0.023  65    +0.023  +0.00  +0.037  66    +0.036
capture_tables  +0.00  +0.019  64    +0.019  +0.00  +0.020  40    +0.020
bit_pointer_0   +0.00  +0.006  26    +0.006  +0.00  -0.014  23    -0.014
bit_pointer_1   +0.00  -0.063  78    -0.063  +0.00  -0.040  46    -0.040
bit_pointer_2   +0.00  -0.073  92    -0.073  +0.00  -0.018  25    -0.018
bit_pointer_3   +0.00  -0.019  26    -0.020  +0.00  +0.031  55    +0.031
==============  =====  ======  ====  ======  =====  ======  ====  ======
