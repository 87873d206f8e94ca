Revision 2 as an ECO on the release 1.2 layout
==============================================

Revision 2 makes ``ENGINE_ENABLE`` reset to 0 and ``ID`` read 0x42490002
(``eco/rev2_rtl.patch``, tests in run r39). The frozen RTL, testbench and
flow stay as they are, so ``make`` still rebuilds release 1.2's database,
and the ECO is a stage on that routed database: ``make eco-layout``. The
runs below were made in a working tree with the ECO inputs of the commit
that adds this record, on a release 1.2 build that gave release 1.2's views
byte for byte. The release run of both configurations is run r41.

The patch
---------

We synthesize the patched copy with the frozen script and constraints and
compare it with release 1.2's netlist (``flow/eco_netlist.py``). Each
register input and output port gets a structural signature that sees
through buffers and names registers without synthesis' suffix. Of 106,980
endpoints, 1,844 differ in structure, almost all because synthesis built
the dispatcher's enables afresh once ``engine_enable`` no longer resets to
1. z3 then compares each of those endpoints' next state as RTL values, a
flop that resets to 1 holding the complement in both netlists:

.. code-block:: text

   endpoints compared 106980, different in structure 1844, in function 2
     next state differs: u_tables.acc_rdata[0]/D
     next state differs: u_tables.acc_rdata[1]/D
     reset value differs: u_tables.engine_enable[0] (_DFFE_PP1P_ -> _DFFE_PP0P_)
     ...
   pins rewired 6
   cells copied 16, inverters added 4, gates of the layout reused 15
     not reused, its output would pass 8 sinks: u_tables._05061_/X

The two read data bits carry the new ``ID``. The four enable flops keep
their instance, scan cell and chain position, but now hold the enable
itself rather than its complement, so their D cone is the new one (an
inverter on the old cone's gate) and their readers in the layout get one
inverter each. The scan input of the next flop stays on the flop's own
output, so no chain changes. Where a gate of the new cones has the same
function as a gate still in the routed netlist, over the same leaves, z3
proves the pair and the patch connects to the routed gate: 15 gates are
reused that way. A gate is reused only while its output stays within the
library's fanout limit of 8 with the new sinks, and otherwise copied. The dead gates of the old cones are swept back to the
registers. The same comparison run by hand against the unpatched RTL
(``make equiv`` of the ECO netlist with ``design.json``) fails, as it
should: not equivalent, exit 1, in 359 s.

The layout change
-----------------

``flow/eco_layout.tcl`` opens an incremental global route, applies the
patch, and gives each new cell the nearest run of abutting fillers (within
ten rows of the middle of its placed neighbours) that is as wide as the
cell. All other cells are LOCKED around ``detailed_placement``, which then
moves nothing, and the gaps get fill named ``ECO_FILL_*``. The router goes
on from what is left of the changed nets' wires, and the new nets are held
to Metal2 to Metal4 (``tools/eco_route.tcl``). No repair was needed: setup
and hold of the flow's own timing came out as release 1.2's (table below),
so the routed hook's repairs were not run on the new nets.

============================  ===============  ===============
figure                        release 1.2      revision 2 ECO
============================  ===============  ===============
cells added, removed          n/a              20, 10
filler taken out, added       n/a              23, 38
nets new, gone, rewired       n/a              20, 10, 44
slow setup, hold (flow)       +0.706, +0.313   +0.706, +0.313
fast setup, hold (flow)       +2.872, +0.140   +2.872, +0.140
latest register, slow         2.972 ns         2.972 ns
skew slow, ring balance       0.340, +0.032    0.340, +0.032
hold buffers                  1,443, 0.41%     1,443, 0.41%
router violations, antennas   0, 0             0, 0
============================  ===============  ===============

Of the 44 rewired nets, 31 are nets whose pins changed and 13 are nets
that the router moved to make way: a clock leaf net of engine 0
(``clknet_leaf_227_g_eng_0__u_eng__3417_``), the reset net of the table
flops (``net30927``), five nets of engine 0 and six repair nets. With the
20 new and 10 gone nets that makes the 74 that the ``nets_rerouted`` goal
allows; the sign-off's figure is in run r41. The clock checks on the ECO database give release 1.2's
insertion, skew, ring balance and hold buffer figures (run r38), and all
22 schedule groups lie inside their windows at both corners, the worst at
slow again capture_1 (120 ps) and frame_sram_0a (112 ps).

Own checks on the ECO database (``make eco-checks``): route check 7 of 7,
slack at both corners, clock checks at both corners, the routed netlist
proved equal to the patched RTL (18 s), four-state reset clean on the
patched RTL and netlist (254 of 254 beats dropped before the directory is
written, as in revision 1), and 32 of 32 chains shift.

Trials
------

* The first version placed each new cell at the middle of its neighbours
  and took filler out in a window of twice its width over three rows. The
  legalizer then moved 11 cells over up to 12 rows, ``eco_cell_0`` by 156
  um. The filler-run search above put every cell on a legal site, with 0
  displacement.
* Destroying the wires of every changed net before the incremental route,
  as the first version did, changed Metal5 shapes on 25 nets. Without it,
  and with the new nets held below Metal5, 8 nets still change on Metal5:
  seven whose pins changed ran on Metal5 in release 1.2 and the router lays
  their wires anew, and one neighbour moved. The sign-off's ``layers`` item failed on Metal5
  (25 changes) with the first version, so ``[frozen]`` keeps TopMetal1
  alone.
* The first patch reused ``u_tables._05061_`` for three new gates, and the
  release run's sign-off failed ``electrical`` on it: fanout 9 against 8
  in both modes at every corner. The patch now copies such a gate, which
  added one cell (20 in all) and cleared the limit in the flow's report.
* ``[frozen] except`` first named all 88 added, removed and filler cells.
  The sign-off failed it (``listed``: 78 names match no change), because
  only a removed start cell counts as a placement change. It now names the
  10 removed gates.

Metal-only version
------------------

Release 1.2 has no spare cells. A metal-only change would have needed 20
spares next to the table node's ring registers, in about x 1,540 to 1,820
um and y 450 to 770 um (where the new cells stand now): nine
``sg13g2_inv_1`` (four for the complemented enables), one ``sg13g2_inv_2``, three
``sg13g2_nor2_1``, two ``sg13g2_o21ai_1``, and one each of
``sg13g2_nand2_1``, ``sg13g2_nor4_1``, ``sg13g2_a21oi_1``,
``sg13g2_a22oi_1`` and ``sg13g2_a221oi_1``. A spare group of eight
inverters, four NAND2, four NOR2, two AOI21 and two OAI21 with inputs tied
would cover it, since the wider AOIs can be built from NAND2 and NOR2, at
the cost of a few more cells and nets. The next base layout should keep
such groups beside each register node, as the host registers are the part
a chip team most often revises.

Not run or not met
------------------

The incremental route of the changed nets reports no overflow figure. A
fresh global route of every net of the finished database with the flow's
layer settings (``make eco-overflow``, ``flow/eco_overflow.tcl``, which
saves nothing) reads 1 track on 1 gcell edge for revision 2 and 4 tracks
for release 1.2's database read the same way (run r41), so it is not a
figure of the routes the layout keeps; it stands in ``signoff/pending`` as
``eco_grt/overflow``. The routed
hook's timing repair and schedule trim were not run on the ECO, since its
flow timing and clock checks matched release 1.2's.
