Channel mouths and hold after the tree
======================================

This run takes on the two misses of run r13 between placement and routing:
1,153 tracks of global-route overflow and -0.025 ns of hold at fast after the
tree and its repair. It was built from the netlist of run r13 with ``make grt
NUM_CORES=6`` at commit 7a55c7b, twice, with the same figures. Detailed
routing was not started, since global route still ends with overflow.

Overflow at the channel mouths
------------------------------

The map of run r13 (``doc/gen_congestion_map.py`` over its congestion report)
has most of the overflow at the east end of the channel under engine 2's
SRAM a, where it opens into the gap. By distance west of the mouth, that
channel's horizontal overflow was 375 tracks within 50 um and 156 in the next
50 um, and almost nothing further west. The nets that cross the mouth are the
engine's own: capture registers, read side and the repair's buffer trees.
Before this run the cells filled 54% to 88% of the last 100 um of every
channel, so the mouth's tracks also carried the wiring of the cells that
stood in it.

Each frame SRAM now gets a soft blockage over the last 100 um of its channel
before the gap (the east end under SRAM a, the west end under SRAM b), below
the pin-edge keep-out (``flow/macros.tcl``, ``BICM_CHANNEL_MOUTH``). Global
placement keeps out of them, and later legalizing may still put repair and
hold cells there. The cells in the eight boxes fell from 54% to 88% of their
area to 6% to 12%.

.. image:: ../doc/congestion_r16.png

The grey boxes below the frame SRAMs' pin-edge keep-outs are the new soft
blockages.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          368006        198110           53.83%             0 /  6 / 61
    Metal3          853934        405613           47.50%             2 /  0 / 62
    Metal4          895105        406434           45.41%             0 /  1 / 13
    Metal5         1728375        507240           29.35%             1 /  0 / 38
    Total          3845420       1517397           39.46%             3 /  7 / 174

Every one of the 151 edges still has free tracks beyond the adjusted
capacity, by the router's own count, and its tightest area is at 111% of
what detailed routing can fill (120% in run r13).

What is left is mostly one or two tracks on single gcells (the worst is 7
over, between two table SRAMs), at the mouths
of engine 0's SRAM a and engine 2's SRAM b channels, which the through traffic
still fills, beside the corners of the frame SRAMs and in the 10 um gaps
between the table SRAMs at their pin edge.

Hold after the tree
-------------------

The five ends that missed hold at fast after the tree were scan data pins of
the read side's ``k_*`` registers of engine 1, behind the read side's clock
gates and among the latest registers of the tree. The worst is fed along its
chain by a register of engine 3 with an earlier clock::

    Startpoint: g_eng[3].u_eng.u_read.fs_mode[0]$_DFFE_PN0P_
    Endpoint: g_eng[1].u_eng.u_read.k_count[0]$_DFF_P_ (SCD)
       1.279   clock network delay (propagated), launch
       1.582   clock network delay (propagated), capture
      -0.025   slack (VIOLATED)

The repair after the tree had reported +0.100 ns on these. It runs in the
tree step's session, where ``flow/clock_tree.tcl`` prices clock wires on
Metal4 and Metal5 for the tree builder, while the stage report, global route
and the routed design price them as the flow does. On the tree builder's
values the same path reads +0.109 ns (launch 1.387 ns, capture 1.560 ns).
Against the extracted routed tree of run r13 (881 registers, before the ECO,
at fast), the flow's values are closer where skew is concerned:

=======================================  ==================  ==================
clock arrival at fast against routed     flow's wire values  tree builder's
=======================================  ==================  ==================
mean offset (ns)                         -0.051              +0.021
standard deviation (ns)                  0.015               0.026
skew between two registers, deviation    0.022               0.039
skew, 1st to 99th percentile (ns)        -0.061 to +0.046    -0.082 to +0.087
=======================================  ==================  ==================

The repair now sources the flow's wire values again just before it runs
(``flow/post_cts.tcl``); the schedule trims and the ring balance before it
are left on the tree builder's values.

Results
-------

=========================================  ==================  ==================
figure                                     r13                 r16
=========================================  ==================  ==================
utilization at floorplan / placed          81.8% / 88.4%       81.8% / 88.3%
placed WNS at slow, fast (ns)              +0.997, +3.295      +0.930, +3.175
placed hold, slow / fast (ns)              +0.281 / +0.084     +0.282 / +0.084
placed standard cells (um2)                3,374,193           3,368,907
tree WNS at slow, fast (ns)                +0.435, +3.105      +0.796, +3.003
tree hold, slow / fast (ns)                +0.039 / -0.025     +0.228 / +0.097
hold cells after the tree                  1,190 (11,656 um2)  817 (7,769 um2)
standard cells after the tree (um2)        3,564,173           3,545,784
hold cells added at global route           1,085               1,000
global-route overflow, tracks / edges      1,153 / 846         174 / 151
tightest area, of what routing can fill    120%                111%
=========================================  ==================  ==================

The clock checks on the tree stage (``make clock-checks STAGE=4_cts``) pass
every schedule group at both corners in both runs. Ring balance in shift is
+0.242 / +0.080 ns (r13 at the same stage +0.224 / +0.009, limit 0.3), skew
of core_clk at slow 0.248 ns (r13 0.132 ns, limit 0.6, its earliest sink now
a lockup latch), and the latest register at slow 3.108 ns (r13 3.130 ns).

Tried and failed
----------------

Each trial ran the global route alone on this run's tree database, where the
overflow came out at 151 tracks against the flow's 174.

==================================================  ========
global route on the r16 tree                        tracks
==================================================  ========
as in the flow                                      151
Metal3 adjustment 0.30 in place of 0.35             74
Metal2 0.60, Metal3 0.30                            45
Metal2 0.60, Metal3 0.30, Metal5 0.10               22
Metal2 0.60, Metal3 0.30, Metal4 0.10, Metal5 0.10  15
60 or 100 congestion iterations in place of 30      151
==================================================  ========

Lower adjustments everywhere take room that the cells' pin access needs
across the whole core, and even the lowest left overflow, so none was taken.
A region adjustment can't give room back: on this router it cuts capacity
on top of the layer's adjustment (Metal3 in a large region at 0.1 raised the
overflow to 393 tracks).

Not checked
-----------

Detailed routing, the routed ECO, the routed clock checks (insertion,
schedule and ring balance on the routed tree), the equivalence proof and the
sign-off were not run on this layout. The hold figures after the tree and at
global route are the flow's own, not the sign-off's.
