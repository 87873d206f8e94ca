First layout of the slimmer write side
======================================

This run took the RTL of run r21 through the layout twice, each time from
synthesis to detailed routing with six threads. The first build (commit
4929cd6) used the floorplan of run r16. The second (commit 6221c88) added
the table gaps, corner blockages and wider south band of runs r22 and r23,
and the port buffer script that the first build showed was needed. Both
took about five minutes of flow.

Utilization and timing
----------------------

The floorplan check gives 76.0% of the free rows with scan flops against
81.8% for release 1.0, and 71.4% of the core less the macros. The placed
figure is 81.6%. Setup and hold keep their margins at every stage:

==========================================  =================  =================
figure                                      first build        second build
==========================================  =================  =================
utilization at floorplan / placed           76.0% / 81.6%      76.0% / 81.7%
placed slow WNS, hold slow / fast (ns)      +0.970, +0.281 /   +1.071, +0.281 /
                                            +0.084             +0.084
tree WNS slow, hold fast (ns)               +0.906, +0.058     +0.834, +0.089
global-route overflow (tracks / edges)      193 / 171          11 / 11
routed slow WNS, hold fast (ns)             +0.901, +0.100     +0.885, +0.114
latest register at slow, core_clk (ns)      3.241              3.374
ring_clk / scan_clk at slow (ns)            3.278 / 3.300      3.545 / 3.566
schedule groups at slow in window           20 of 22           not read
hold buffers, share of cell area            0.57%              1.73%
==========================================  =================  =================

The overflow fixes of runs r22 and r23 carry over to the new netlist (193
to 11 tracks). The clock tree does not: its insertion is over the
specification's 3.0 ns in both builds, and in the second one the routed ECO
found 238 hold ends at -0.405 ns and put in 5,286 hold buffers. The worst
of them are scan-data pins between registers of different engines, whose
gated branches end 0.3 ns apart at fast. Runs r25 and r28 and the runs after
them work on the tree.

Port buffer
-----------

The sign-off's timing and electrical checks (``signoff run
signoff/bicm.toml --only slack,clocks,electrical``) on the first build
passed slack (39 of 39) and failed one electrical item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The netlist showed ``core_rst_n`` driving a ``rebuffer`` cell of the
tree-stage repair and, beside it, the first stage of the core reset
synchronizer and of the CDC's reset synchronizer. The repair had taken the
port's buffer into a tree of its own. ``flow/port_buffers.tcl`` now runs
after detailed placement: every input port that reaches anything other than
a buffer, a delay cell or an antenna diode gets a buffer in front of all its
loads, and the input port nets are then kept from later repair. In the
second build it buffered ``test_mode`` (the clock mux selects) and nothing
else, and the routed netlist has no input port that reaches logic directly.
The sign-off's electrical check was not run again on that build.
