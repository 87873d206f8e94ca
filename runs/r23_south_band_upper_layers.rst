South band and upper-layer reserves
===================================

Run r22 showed that the wires over the table SRAMs spill from the band
between the tables and engine 0's SRAM row. This run widens that band and
gives back part of the reserve on the two layers that hold no pins. It was
built from the netlist of run r13 with ``make grt NUM_CORES=6`` at commit
362918e, twice, with the same placement and the same global route. Global
route still ends with overflow, so detailed routing was not started.

Fix
---

* The south row is 400 um high in place of 380 (``BICM_SOUTH_ROW``). The
  band from the tables' keep-out to engine 0's SRAM keep-out grows from 115
  to 135 um. Each engine stripe loses 5 um (478.6 to 473.6 um), taken from
  the rows above its SRAM row. The core and its rows keep their area.
* Metal4 and Metal5 keep 0.10 of their tracks for the router in place of
  0.15 (``flow/fastroute.tcl``). No cell or SRAM has a signal pin on either
  layer, so the cells' pin access on Metal2 and Metal3 keeps its reserve.
  On the tree database of run r22 this alone took the overflow from 102 to
  51 tracks.

Results
-------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          367536        197648           53.78%             0 /  1 /  5
    Metal3          853927        399380           46.77%             2 /  0 /  8
    Metal4          969578        411298           42.42%             0 /  1 /  3
    Metal5         1851393        482753           26.08%             1 /  0 /  1
    Total          4042434       1491079           36.89%             3 /  2 / 17
    [INFO GRT-9010] 38 gcell edges exceed the adjusted capacity by 42 tracks; all have free tracks.

The first figure is the one that ``flow/check_overflow.py`` reads. The second
is what the stage's repairs leave for detailed routing: 671 buffers from the
design repair and 816 hold buffers, placed after the route and routed
incrementally.

.. image:: ../doc/congestion_r23.png

=========================================  ==================  ==================  ==================
figure                                     r16                 r22                 r23
=========================================  ==================  ==================  ==================
utilization at floorplan / placed          81.8% / 88.3%       81.8% / 88.2%       81.8% / 88.2%
placed WNS at slow, fast (ns)              +0.930, +3.175      +1.040, +3.117      +0.912, +3.199
placed hold, slow / fast (ns)              +0.282 / +0.084     +0.281 / +0.084     +0.282 / +0.084
placed standard cells (um2)                3,368,907           3,365,425           3,364,921
tree WNS at slow, fast (ns)                +0.796, +3.003      +0.824, +2.923      +0.832, +3.052
tree hold, slow / fast (ns)                +0.228 / +0.097     +0.095 / +0.052     +0.186 / +0.093
standard cells after the tree (um2)        3,545,784           3,540,803           3,552,920
overflow, tracks / edges                   174 / 151           112 / 88            17 / 16
after the stage's repairs                  180 / 164           112 / 98            42 / 38
tightest area, of what routing can fill    111%                111%                111%
=========================================  ==================  ==================  ==================

The clock checks on the tree (``make clock-checks STAGE=4_cts``) pass every
one of the 22 schedule groups at both corners. Ring balance in shift is
+0.239 / +0.016 ns (limit 0.3), skew of core_clk at slow 0.144 ns, and the
hold cells of the tree stage are 769 (7,140 um2, 0.20%). The latest register
at slow is 2.898 ns for core_clk, 3.086 ns for ring_clk and 3.130 ns for
scan_clk, against the specification's 3.0 ns. The last two fail at this
stage, as the routed figures of run r13 do.

What is left
------------

Of the 17 tracks, 3 are in the gap between tables 1 and 2, 3 in one column
of engine 0's SRAM a channel (x = 922 um), and the rest single tracks at the
pin-edge corners of the frame SRAMs, mostly on the gap side. After the
repairs, 18 of the 42 tracks stand in two columns of the same channel
(x = 1,001 and 1,037 um), just west of its mouth blockage, where global
placement puts the cells that the blockage keeps out of the mouth and where
the repairs' buffers are added.

Costs
-----

* The table SRAMs moved east by up to 40 um (run r22), and the extra 10 um
  of each gap is held free of cells: about 13,500 um2 of rows. The
  floorplan's utilization figure counts blockages as free rows, so it reads
  81.8% as before. Placed utilization is 88.2%.
* Soft blockages now cover about 16,000 um2 at the SRAM corners and about
  20,000 um2 more under the mouths. They hold off global placement only.
* The router keeps a third less spare room on Metal4 and Metal5. Whether
  detailed routing still closes without violations was not checked.
* The fast hold after the tree is +0.093 ns against +0.097 ns in run r16.
  Placed setup at slow is +0.912 ns against +0.930 ns.

Tried and failed
----------------

Both were full builds on top of this run's files.

=====================================================  ===========  ==========  ===========  =========
change                                                 overflow     after       placed WNS   tree fast
                                                                    repairs     at slow      hold
=====================================================  ===========  ==========  ===========  =========
mouth blockages 150 um long in place of 100            21 / 19      22 / 22     +0.879       +0.085
the same with corner blockages 40 um wide              532 / 271    686 / 499   +0.946       +0.038
=====================================================  ===========  ==========  ===========  =========

The longer mouths cleared the channel, the band and the table gaps, and
left 20 single tracks on vertical edges beside the SRAMs, mostly at the
west end of the SRAM a channels. There engine 1's write side, which stands
west of its SRAM a, sends its data down past the corner to the SRAM's
pins. That build also lost 0.03 ns of placed setup, and it was not kept,
because its main figure is higher. A global route alone on its tree
database with Metal4 at 0.05 left 14 of 16 tracks, so the corners are not a
question of the Metal4 reserve. Wider corner blockages pushed so many
cells out that rows away from the SRAMs and the tables overflowed by 432
tracks.

Not checked
-----------

Detailed routing, the routed ECO, the routed clock checks, the equivalence
proof and the sign-off were not run. Timing at global route is the flow's
own.
