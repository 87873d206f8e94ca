Skew schedule trim on the routed design
=======================================

Run r35 is the layout of run r34 with the skew schedule trimmed again after
routing. It was made at commit 1b93158 with ``make route NUM_CORES=6`` on
run r34's build, which redid detailed routing alone, and checked with
``make clock-checks STAGE=5_route`` and ``make route-check``.

Cause
-----

``flow/post_cts.tcl`` brings each SRAM clock pin to its offset on placement
estimates, and routing then moves the SRAM branches against the register
mean. In run r34 frame_sram_0a came out of the tree stage at -0.996 ns and
out of routing at -1.163 ns at slow, 163 ps early against a window of
150 ps, while it was 5 ps off at fast. Its branch is a single buf_16
(``frame_sram_0a_clock_branch``) fed from the first buffer of engine 0's
gated tree, with no trim cell, since the tree stage saw it in its window.

Fix
---

``flow/schedule_trim.tcl`` runs at the end of the routed ECO hook, after the
router's own repair. It extracts the routed wires, reads them back by SPEF
and measures every group at both corners against the mean register
arrival, as the clock checks do. An SRAM group more than 120 ps off (the
window less a guard of 30 ps) at either corner gets one move a round on its
own branch: a trim cell resized, the trim cell nearest the pin removed, or a
buffer or delay cell added at the pin. The move chosen leaves the group
nearest its offsets at both corners. The branch buffer is never resized,
because its input loads the engine's shared tree net. The touched nets are
routed again (incremental global route, their wires destroyed, detailed
route with the other cells locked), and the groups are measured anew, for
three rounds at most. A group that stays outside its window gets a warning
(FLW-0964) in ``5_2_route.log`` and a MISS line in
``build/flow/reports/5_schedule_trim.txt``, which ``make route`` prints, and
the flow goes on.

The hook has both corners loaded. We checked on run r34's routed design
that each scene gives the same arrivals as the one-corner sessions of the
clock checks (within 0.1 ps, since the clocks come straight from ports).
Slack does not agree (worst hold +0.121 ns in the two-corner session,
+0.092 ns in the fast stage report), so the trim only compares its session's
slack before and after, and the stage reports stay the judge.

A trial cell takes the routed wires off the SRAM pin's net even once it is
removed, as the router warns, so the trials run inside the incremental
routing session, and every net of a tried branch that has lost its wires is
routed again.

On run r34's design one round added a buf_1 in front of frame_sram_0a's
clock pin::

    schedule trim round 1: frame_sram_0a, frame_sram_0a_clock_trim51800 sg13g2_buf_1 added, expected -1.043 / -0.453 ns at slow / fast
    frame_sram_0a    -1.00  -1.163  -1.016  -0.50  -0.505  -0.441  within 59 ps, frame_sram_0a_clock_trim51800 sg13g2_buf_1 added
    22 of 22 groups within the window, 1 changes, 27 s

The stage took 19 s and 27 s in the two flow runs at six threads, and the
whole route step 1.5 to 2.3 minutes with its timing reports.

Results
-------

Offsets in ns against the mean register arrival, as the clock checks read
them.

============================  ==========  ==========  ==========  ==========
group                         r34 slow    r35 slow    r34 fast    r35 fast
============================  ==========  ==========  ==========  ==========
frame_sram_0a (-1.00/-0.50)   -1.163      -1.016      -0.505      -0.441
table_sram_3 (-1.00/-0.50)    -0.898      -0.898      -0.464      -0.464
frame_sram_3a (-1.00/-0.50)   -1.078      -1.078      -0.421      -0.421
============================  ==========  ==========  ==========  ==========

==========================================  ==================  ==================
figure                                      r34                 r35
==========================================  ==================  ==================
groups within 150 ps, slow / fast           21 / 22             22 / 22
worst group miss, slow / fast (ps)          163 / 79            102 / 79
routed WNS at slow, hold slow / fast (ns)   +0.758, +0.224 /    +0.758, +0.224 /
                                            +0.092              +0.092
register mean, slow / fast (ns)             2.987 / 1.367       2.987 / 1.367
latest register at slow, core_clk (ns)      3.130               3.130
router violations, antenna nets             0, 0                0, 0
nets, all wired                             156,996             156,997
==========================================  ==================  ==================

The worst group after the trim is table_sram_3 at 102 ps at slow, which is
inside the window with 48 ps to spare. The skew, ring balance and hold
buffer checks give r34's figures, and the three insertion misses stay as
they were. ``make equiv NETLIST=build/flow/results/5_route.v`` proved the
routed netlist equal to the RTL (exit 0 in 18 s).

A test schedule
---------------

A copy of the schedule outside the repository set frame_sram_1a to
-3.00 / -2.00 ns, which no trim can reach, and table_sram_3 to
-0.60 / -0.30 ns. It was given to ``make route`` in ``BICM_SKEW_SCHEDULE``.
At commit beef44b the trim removed both of frame_sram_1a's buf_4 and
reported it 1,723 ps off, and added a dlygate4sd2_1 to table_sram_3, which
reached 30 ps but took routed hold at slow to -0.120 ns and setup to
+0.503 ns. Commit 1b93158 therefore refuses a move that would take the slack
through the SRAM's own pins below the routed ECO's margins (0.3 ns setup,
0.1 ns hold), or below the figure it already has. The same test then
ended::

    [WARNING FLW-0964] schedule trim: frame_sram_1a stays 1723 ps off its offsets, outside the window of 150 ps
    [WARNING FLW-0964] schedule trim: table_sram_3 stays 298 ps off its offsets, outside the window of 150 ps
    20 of 22 groups within the window, 3 changes, 49 s

with setup and hold at r34's figures. ``make route`` ends with exit 0 in
both cases, as the stage is meant to leave the flow running.

Not checked
-----------

* The GDS (``make gds``), the hand-off views and the sign-off were not run
  on this layout, and the clock slew of the new buf_1 at typ was not
  measured.
* The trim reads the functional mode only. The ring balance check in shift
  mode passes as before.
* ``doc/skew_schedule.rst`` is generated from run r34's checks and still
  says that only the tree stage trims.
