Release 1.0 layout and sign-off
===============================

This run is the layout of release 1.0, which is commit 1087c1a. A clean clone of commit 5e1d865 was
built with ``make gds handoff`` (six threads), its text views were committed
as f0214e9, and at that commit ``signoff run signoff/bicm.toml --record
-j 12`` judged the layout and ``make signoff`` ran the project's checks on
it. A run with the release bars followed on the same layout and also passed.

What changed since run r06
--------------------------

* RTL: the read side's slimming (run r08), 130,358 logic cells in all
  against 141,454. The write-side funnel (run r07) and the frame buffers'
  slimming (run r09) were reverted.
* Placement on the schedule's SRAM latencies, with a setup repair on the
  legal places (run r12).
* Global route keeps 35% of Metal3 free in place of 50% (run r11).
* The routed ECO aims at 0.3 ns of setup and 0.1 ns of hold, since in run
  r06 the sign-off read setup 0.23 ns and fast hold 0.064 ns below the
  flow's routed figures.
* The ring tree is delayed to 0.12 ns past the core tree's mean at slow.

The ring tree's target took three layouts. The first, 0.15 ns short of the
core mean as in run r06, passed every sign-off check but one: in ``shift``
at fast the ring's output ports missed hold by 18 ps::

    Startpoint: u_ring.ring_out_data[5]$_DFF_PP0_ (scan_clk)
    Endpoint: ring_out_data[5] (output port clocked by scan_clk)
    u_ring.ring_out_data[5]$_DFF_PP0_/CLK        1.2882
    ring_out_data[5] (out)                       1.5144   data arrival
    reference register at the mean               1.4825
    clock uncertainty                            0.0500   slack -0.0181

In ``shift`` these ports count from scan_clk's mean over all registers, the
core tree's in effect, and the ring tree's delay cells shrink more from
slow to fast than the core tree does. At the core mean the slack was
+0.017 ns, below run r06's +0.037 ns, and at 0.12 ns past it the figures
below were reached. The ECO times ``func`` only, so it could not mend this
hold; a second ECO pass under ``shift.sdc`` needs a timing scene of its own,
which the flow does not build, and was left out.

Results
-------

=======================================  ===================  ===================
figure                                   r06 (5c065cf)        r13 (f0214e9)
=======================================  ===================  ===================
logic cells after synthesis              141,454              130,358
utilization at floorplan, scan flops in  84.9%                81.8%
placed WNS / TNS at slow (ns)            -3.481 / -92.181     +0.997 / 0
placed hold, slow / fast (ns)            -0.500 / -0.207      +0.281 / +0.084
tree WNS at slow, hold at fast (ns)      +0.868, +0.032       +0.435, -0.025
global route overflow (tracks)           7,224                1,153
routed WNS at slow, hold at fast (ns)    +0.955, +0.101       +0.928, +0.101
router violations                        0                    0
register mean / latest at slow (ns)      3.010 / 3.205        3.135 / 3.293
ring tree insertion at slow (ns)         3.098                3.332
groups within 150 ps, slow / fast        21 / 22              22 / 22
ring tree against core in shift (ns)     not checked          +0.192 / +0.021
hold buffers, share of cell area         0.44%                0.70%
=======================================  ===================  ===================

The whole sign-off of the layout (``--record``, 73 minutes on 12 cores,
beside a CI run) passed, lock aside, which has no reference copy outside
the project folder::

  PASS  bench        17 of 17 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       13 of 13 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS bicm: 29 passed; not applicable: lock, frozen, levels, faults, record
  figures: ... power_mw=112.81 period_ns=8.772 setup_slack_ns=0.68858 hold_slack_ns=0.039739

=======================================  ===================  ===================
sign-off figure                          r06                  r13
=======================================  ===================  ===================
setup slack, worst mode and corner (ns)  +0.670 (shift)       +0.689 (func)
hold slack at fast (ns)                  +0.037               +0.040 (shift)
clock slew at typ (ps)                   69                   62
port skew (ns)                           0.319                0.208
power on the bench workload (mW)         127.2                112.8
IR drop, worst rail                      0.13%, whole straps  0.11%, TopMetal2 feeds
coverage, lines and branches             99.8%, 99.7%         99.8%, 99.7%
mutants caught                           27 of 30, 16 of 20   27 of 30, 16 of 20
=======================================  ===================  ===================

``runs/signoff.csv`` holds the figures of this run.

The project's checks on the same layout (``make signoff``, after the
sign-off): the floorplan check fails only its utilization item; the routed
design passes all seven items; the routed netlist is proved equal to the RTL
(exit 0 in 28 s); the four-state reset passes on the RTL and the netlist;
all 32 chains shift (1,108 or 1,109 flops each, 24 lockup latches); the
clock checks fail only insertion at slow; and the six timing models agree
with flat timing within 10 ps.

Open
----

Insertion at slow, utilization, global-route overflow and the fast hold
after the tree stand in ``signoff/pending``. The clock tree is now later
than in run r06, because the read side's new clock gates sit behind the
engine gates; moving them beside the engine gates took the latest register
to 3.222 ns in a trial but cost two schedule groups and a port hold (run
r12).

Release bars
------------

``signoff run signoff/bicm.toml --release -j 12`` on the same layout, at
commit bf44000, which adds only this run's record, ended in SIGNOFF PASS
with 30 checks after 66 minutes; the record check found all 16 figures
within 2% of ``runs/signoff.csv``, and lock was not applicable outside the
project folder::

  PASS  record       16 of 16 items passed
  SIGNOFF PASS bicm: 30 passed; not applicable: lock, frozen, levels, faults

During that run the kernel ended one synthesis process of the sign-off for
want of memory (23 GB); the equivalence check that it served still passed.
