First detailed route, GDS and whole sign-off
============================================

This run took the netlist of commit fdb39d7 through the whole flow to GDS
and ran the whole sign-off on it (``signoff run signoff/bicm.toml`` with the
configuration of commit 6e3c93e, which changed only the floorplan check). It
is the first routed database of the block.

Layout
------

Global routing ended with overflow against the adjusted capacity only: the
router reported free physical tracks on every crowded edge. Detailed routing
then finished clean in 64 s on eight threads.

::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 13338453 um.
  Design area 6348619 um^2 92% utilization.

======================  ========
stage                   time (s)
======================  ========
floorplan               15
placement               69
clock tree              205
global route            181
detailed route          70
======================  ========

Sign-off
--------

The verdict was SIGNOFF FAIL with 21 checks passed. DRC, LVS, IR drop
(0.11%), routing, power (105 mW on the workload), gate-level simulation and
all function checks passed. These failed:

===========  ==============================================================
check        what failed
===========  ==============================================================
slack        setup -1.189 ns at slow (59 endpoints in eng_write and the
             table capture), hold -0.124 / -0.157 / -0.201 ns at slow, typ
             and fast (239 endpoints at fast, most at scan data inputs)
clocks       clock slew 625 ps at typ against 150 (7669 of 35656 pins)
electrical   slew at SRAM mask pins (1.55 ns at slow), load on capture
             flops and repair buffers (up to 458 fF against 300)
antenna      ring_in_data[0], [1] and [3] on Metal5 at their input buffers
             (ratio about 1000 against 200)
structure    scan_out[0] has two drivers
equiv, rtl   u_tables.ring_state[3] and 395 SRAM inputs differ from the
             synthesized netlist and the RTL
crossings    reset and ring crossings not yet listed in the configuration
record       no earlier sign-off figures for comparison
===========  ==============================================================

The mean clock arrival was 3.98 ns at slow against the 3.0 ns limit, and
clock skew 0.92 ns.

Cause
-----

The setup misses are undersized drivers on long wires, such as an
``inv_1`` with 101 fF in the write side's load decode. Repair could not
size them up because the rows had no room left. The ECO we then tried on
this database reported the same:

::

  [INFO RSZ-9935] Room is short: the rows, or -max_utilization, leave 2 um^2
  for buffers and larger cells.
  [WARNING RSZ-9913] No room was found in the rows for more hold cells.

Cells fill about 93% of the rows that the 20 um halos round all 13 SRAMs
leave. The halos alone took about 0.5 mm2. The clock slew misses come from
``buf_1`` and ``buf_2`` stages deep in the gated engine trees.

The routed timing report of the flow (+0.317 ns) was wrong: the extracted
wires had not reached the timer. It now reads them back through SPEF.

Fixes for the next run
----------------------

* Keep-outs of 5 um on the SRAM edges without pins, 20 um on the pin edge
  (about 0.26 mm2 more for cells).
* Clock tree of ``buf_4`` to ``buf_16`` at 0.2 ns slew. On the placed
  design this took the latest register from 4.17 to 3.55 ns at slow.
* A timing ECO after detailed routing on extracted wires.
* The crossings listed with their schemes, and the second driver on
  ``scan_out[0]`` removed from the stitching.

Not done in this run: the hand-off views, the project's clock checks on
the routed database, and the ECO itself.
