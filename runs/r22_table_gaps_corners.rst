Table gaps, SRAM corners and the band under the mouths
======================================================

Run r16 left 174 tracks of global-route overflow on 151 gcell edges. This
run reads where each kind of hot spot comes from and treats the three kinds
in the floorplan. It was built from the netlist of run r13 with ``make grt
NUM_CORES=6`` at commit 5128a19. Detailed routing was not started.

Causes
------

The congestion report of run r16 names the nets on every edge, and the route
guides show their paths:

=======================================  =========  ======  ======
hot spot (run r16)                       direction  edges   tracks
=======================================  =========  ======  ======
band between the tables and engine 0     H          42      51
beside the frame SRAMs                   V          38      51
other channels and mouths                H          39      49
10 um gaps between the table SRAMs       V          9       23
=======================================  =========  ======  ======

*Gaps between the table SRAMs.* Every overflowing edge is the top gcell of a
gap, just under the tables' pin edge. The nets there do not reach the
tables. They are long nets of the tables' logic (1,100 to 2,460 um along
the south row), the ring ports at the west end of the south edge and a few
clock nets, which the router runs on Metal5 over the tables. The tables
block Metal2 and most of Metal4, so each such wire can only climb back out
through a gap. The guide of ``ring_in_data[0]`` runs over tables 0 to 3 on
Metal5 and climbs at the gaps at x = 677 um and 1,526 um. The worst gap
(between tables 2 and 3) carried 32 wires where 22 fit.

*The band under engine 0's SRAM a.* The overflow stands in one column
(x = 1,152 um), just inside the SRAM's east edge, on every gcell from the
tables' pin edge (y = 352 um) up to the SRAM (497 um). So the whole band
between the table keep-out and the SRAM keep-out is full where it meets the
gap. The mouth blockage of run r16 covered only the channel (y = 393 to
483 um), not the 25 um of rows under it.

*Corners of the frame SRAMs.* The vertical edges are in the gcell that holds
an SRAM's pin edge, one to three columns beside the SRAM. There the SRAM
takes part of the gcell, and wires from the channel turn north past the
corner.

Fix
---

``flow/macros.tcl`` and ``flow/config.mk``:

* The table SRAMs stand 20 um apart (``BICM_TABLE_GAP``), in place of twice
  the side halo (10 um). The gap stays a hard blockage.
* Each mouth's soft blockage reaches down to the frame SRAM row below (its
  top plus the side halo) or, for engine 0, to the tables' keep-out.
* A 20 um soft blockage beside each pin-edge corner of every frame SRAM
  (``BICM_SRAM_CORNER``), from 10 um below the keep-out to 20 um above the
  pin edge.

Results
-------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          367468        195430           53.18%             0 /  4 / 68
    Metal3          853685        406273           47.59%             1 /  0 / 24
    Metal4          893924        402441           45.02%             0 /  1 /  9
    Metal5         1727334        508094           29.41%             1 /  0 / 11
    Total          3842411       1512238           39.36%             2 /  5 / 112

=========================================  ==================  ==================
figure                                     r16                 r22
=========================================  ==================  ==================
utilization at floorplan / placed          81.8% / 88.3%       81.8% / 88.2%
placed WNS at slow, fast (ns)              +0.930, +3.175      +1.040, +3.117
placed hold, slow / fast (ns)              +0.282 / +0.084     +0.281 / +0.084
placed standard cells (um2)                3,368,907           3,365,425
tree WNS at slow, fast (ns)                +0.796, +3.003      +0.824, +2.923
tree hold, slow / fast (ns)                +0.228 / +0.097     +0.095 / +0.052
standard cells after the tree (um2)        3,545,784           3,540,803
overflow, tracks / edges                   174 / 151           112 / 88
after the stage's repairs                  180 / 164           112 / 98
  band between the tables and engine 0     51                  26
  beside the frame SRAMs                   51                  35
  other channels and mouths                49                  9
  gaps between the table SRAMs             23                  42
=========================================  ==================  ==================

The band and the corners improved, but the wider gaps drew more wires down
over the tables, not fewer. The fast hold after the tree, +0.052 ns, is at
the output port ``cell0_tuser[0]``. The hold repair after the tree took
every register end to +0.100 ns and did not reach that port.

Trials on this run's tree database
----------------------------------

Each trial ran the global route alone (30 congestion iterations, no repair),
where this run gives 102 tracks against the flow's 112.

===================================================  ======  ===========
trial                                                tracks  table gaps
===================================================  ======  ===========
as in the flow                                       102     48
no Metal5 over the table SRAMs (region, 1.0)         151     0
Metal4 and Metal5 adjustments 0.10 in place of 0.15  51      28
===================================================  ======  ===========

Closing Metal5 over the tables clears the gaps but raises the band above
them from 22 to 86 tracks and the SRAM sides from 23 to 60. So the wires
over the tables are spill from a band that is too narrow, and the gaps are
a symptom of it. Run r23 widens that band.

Not checked
-----------

Detailed routing, the routed ECO, the clock checks on the tree and the
sign-off were not run on this layout.
