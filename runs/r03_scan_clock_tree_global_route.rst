Scan, clock tree and global route
=================================

This run took the placed block through scan insertion, the clock tree with
its skew schedule, and global routing (commit e88701a). It stopped before
detailed routing, because global routing left overflow and missed the core
clock by 3.8 ns.

Scan and clock tree
-------------------

All 35,636 flops were swapped for their scan twins after the floorplan and
stitched into 32 chains of 1113 to 1117 flops, with 22 lockup latches where
a chain changes between the ring and core trees. The first swap lost every
timing exception that named a flop, because the flops are built again under
their own names. The constraints are now read again after the swap, which
took placed WNS from -1.48 ns (ring to core paths timed without their 8.0 ns bound)
back to the real paths.

The tree builder met the schedule once the SRAM offsets were set as pin
latencies before the tree. Every SRAM clock came out within 85 ps of its
slow offset and within 80 ps of its fast one:

::

  mean core_clk arrival: slow 3.072 ns, fast 1.409 ns
  mean ring_clk arrival: slow 2.993 ns, fast 1.351 ns
  frame_sram_0a        1     -1.00    -0.981     -0.50    -0.424
  table_sram_4         1     -1.00    -0.916     -0.50    -0.430
  capture_2          128      0.00    -0.016      0.00    -0.028

The tree reported a register latency of up to 3.44 ns at slow and 474 ps of
skew among registers, both with placement wires.

=====================  ==========  ==========  ============
figure (slow)          placed      clock tree  global route
=====================  ==========  ==========  ============
setup WNS (ns)         -1.611      +0.481      -3.817
setup TNS (ns)         -14.4       0           -544.3
hold WNS (ns)          -0.525      +0.214      -0.464
hold WNS at fast (ns)  -0.219      +0.079      not run
utilization            91%         92%         92%
=====================  ==========  ==========  ============

Global route
------------

With the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above,
global routing ended with 4854 tracks over the adjusted capacity on 3183
gcell edges, most of it on Metal3:

::

  Metal2   371216   201027   54.15%    0 /  6 /  510
  Metal3   642148   395262   61.55%    8 /  0 / 3617
  Metal5  1733946   570602   32.91%    3 /  0 / 1078
  [INFO GRT-9011] Tightest area (1670.4, 835.2) (1699.2, 864.0) um: 120% of
  what detailed routing can fill; 1.4% of the die is above 100%.

The tightest area is the gap between engine 0's two frame SRAMs. We routed
the clock tree database again with smaller adjustments to see how much of
this is the reserve and how much the cells:

=======================  =====================  ======================
Metal2 / Metal3 reserve  tracks over capacity   gcell edges over
=======================  =====================  ======================
0.65 / 0.5               4725                   2778
0.4 / 0.3                904                    631
0.3 / 0.25               422                    339
=======================  =====================  ======================

Every one still overflows, though all the edges keep free physical tracks.
The cause is density: scan added 14.5 um2 to each flop, and the cells fill
92% of the area outside the macros and their halos against the planned 62%.

The worst setup path at global route is the core reset recovery from
``u_core_rst_sync.stage2_q`` to a far register in engine 2, with a launching
clock arrival of 4.3 ns. Global-route wires put the whole tree about 1 ns
later than the placement estimate, so the 3.0 ns insertion limit is missed
too.

Not done
--------

Detailed routing, antenna repair, fill and the GDS were not run, and no
final DEF exists, so signoff's slack, electrical and clocks checks were not
run either. The layout picture in doc/ is of the clock tree database. Hold in
shift mode is not repaired by the flow, which times only the functional
mode. The scan chains have not been flushed in simulation.
