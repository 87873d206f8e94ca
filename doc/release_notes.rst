BICM release notes
==================

A release of ``bicm`` is a layout signed off from a clean checkout of one
commit. The repository carries no tags, so a release is named by its
commit, here and in the run records. Releases 1.0 to 1.2 are revision 1 of
the block, releases 1.3 and 1.4 are revision 2, which differs in two registers,
release 1.5 is revision 3, which adds a status bit and a new ID, and
release 1.6 is revision 4, which sends the standard's cells in every mode
(*BICM block interface*, section Revisions).

To build a release again, clone the repository, check out its commit and
run ``make signoff`` there (release 1.3 has a second half, given in its
section). The run must give the figures of the release's run record. Note
that for releases 1.1 to 1.3 the README at the release's commit still
describes the release before it, because each release section was written
after its commit.

Release 1.6
-----------

Release 1.6 is commit bce9a09, signed off in run r52. It is revision 4 on a
new base layout, and one ``make signoff`` builds and signs it off.

* Block interleaver. The type of each mode is the standard's table, no
  longer Type B for a Type B code with a tail, which differed in 36 of the
  120 modes. A Type A tail is written column-wise as part 1 (bit c of tail
  cell m is T[c Nr2 + m]), and the read side reads it one bit a column a
  cycle (run r48). ``eng_read`` grows by 12%.
* Labelling. (y0, y1) give the signs of Q and I and y2 onward the point,
  y2 first. At 1024 and 4096 points I takes the odd bits and Q the even
  ones, each with its first bit as the sign (run r49).
* Input checks. Each beat is checked in the cycle after the port takes it,
  and an error is recorded whatever waits in front of the codeword, with
  the directory valid bit read when the first beat is taken (run r50).
* ID reads 0x42490004. Revision 3's engine wait bit is in ``rtl/``.
* Layout. Decap cells fill the free rows before detailed routing, and the
  schedule trim takes them away where it needs room (run r51). The ECO
  stages and revision 3's patch set stay in the tree for release 1.5's
  line and are no longer built.
* Tests. ``block_interleaver``, ``labels`` and ``input_checks`` each fail on
  revision 3's RTL and pass on revision 4's (runs r48 to r50), and the bench
  cases follow the model's new rules.

In a clean clone at bce9a09, ``make signoff SIGNOFF_FLAGS="--record -j
12"`` built the layout and ended in **SIGNOFF PASS** with 29 checks (lock,
frozen, levels, faults and record not applicable there): setup at slow
+0.794 ns, hold at fast +0.067 ns, power 86.2 mW, IR drop 0.132%, DRC 0,
LVS clean, bench 452.6 Mcells/s, lines 99.8% and branches 99.8%, mutants
28 of 30 and 17 of 20. The project's checks passed or stood in their rows:
latest register 2.900 ns, skew 0.270 and 0.141 ns, 22 of 22 schedule
groups at both corners, hold buffers 1.62%, the routed netlist proved
equal to the RTL, the four-state reset and all 32 chains. The new check
that holds the figures to release 1.5's failed on hold (+0.067 against
+0.115 ns) and on IR drop (0.132% against 0.106%), so the target ended
with exit 2. Both stand in ``signoff/pending`` since, hold after three
attempts (run r51) and IR drop without one. The decap check, added after
the release commit, passes on the release's layout: 14,515 decap cells
outside the placement blockages, 99.6% of the fill of four sites or wider.
CI (``.ci/run`` from a clean clone with an empty ``HOME``) passed at
7610d0a in 16 minutes, without the ECO stages it ran before.

Release 1.5
-----------

Release 1.5 is commit cc2b47e, signed off in run r46. It is revision 3,
made as a metal-only ECO on release 1.4's routed layout: ``make signoff``
builds release 1.4 from the sources, then wires revision 3 on it from
the layout's spare cells and signs off both (``signoff/bicm_eco2.toml``
for revision 3).

* Function. ``ERROR_STATUS`` bit 3 (engine wait) is set when a first beat
  that passed the sideband and directory checks waits at the dispatcher
  while ``ENGINE_ENABLE`` is 0. It is sticky, cleared by writing 1, a new
  wait wins over a clear, a core reset clears it and ``ERROR_COUNT`` does
  not count it. ID reads 0x42490003. ``eco/`` holds the RTL and
  testbench patches. The model takes revision 3 as an option, and
  ``tests/gen_cases.py --revision 3`` writes the engine wait run's list.
* Layout. ``flow/spare_eco.tcl`` builds the change from 37 spare cells
  (31 gates, two repeaters and four fanout buffers) found by name, takes
  their ties off and routes the 84 nets whose pins changed. No cell is
  added, removed, moved or resized, and the sign-off's ``frozen`` check
  holds placement and base layers to release 1.4's. 1,643 logic spares
  are left, and ``views/rev3/spare_cells.csv`` lists them.
* The new register is an unscanned spare flop on the core clock's ungated
  root, reset by the core reset. About 110 stuck-at faults of the logic
  that feeds it cannot be tested by a one-capture scan pattern
  (specification, section Metal-only ECO).
* CI makes this ECO on the base that it routes, besides the netlist ECO
  of ``tests/eco``, and proves both routed netlists equal to their
  patched RTL.

Both sign-offs passed in one ``make signoff`` (run r46): setup at slow
+0.784 ns and hold at fast +0.115 ns, as in release 1.4, latest register
2.995 ns, 22 of 22 schedule groups, DRC 0, LVS clean, IR drop 0.11%, and
the four ``frozen`` goals at 0. The run went on in its clone after a make
fault in the hand-off listing, with every stage's inputs unchanged (run
r46 says how). CI (``.ci/run`` from a clean clone with an empty HOME)
passed at 41016b4 in 22 minutes and at 3a4152c in 23, with both ECOs.

Release 1.4
-----------

Release 1.4 is commit f6fb992, signed off in run r45. It is the first base
layout of revision 2: ``rtl/`` and ``tb/`` hold revision 2 itself, and
``make signoff`` builds and signs it off with no ECO stage. The trials
that led to it are runs r43 and r45. A first sign-off at c968e33 (run r44)
passed with setup at slow of +0.472 ns, outside the release's target, and
is not a release.

* Setup. The routed repair aims at 1.0 ns of setup in place of 0.3, and
  each SRAM's capture flops stand in a strip along its pin edge, where the
  placer had pulled them up to 1.6 mm away. Setup at slow at sign-off rose
  from +0.472 to +0.784 ns, against release 1.3's +0.740 ns. The routed
  schedule trim holds each corner's shift against that corner's slack.
* Spare cells. 60 groups of 36 cells (two flops, eight inverters, NAND2,
  NOR2, AOI, OAI, muxes, an XOR, a buffer and a delay cell, with their own
  tie cells) stand at the table node, the input stage, each engine's
  control and output stage and on a 354 um lattice, every standard cell
  within 250 um of one. They take 0.79% of the cell area. ``make
  handoff`` writes their list (``views/spare_cells.csv``), and ``make
  signoff`` checks reach, area, ties, open outputs and clocks.
* Hold. The paths from the engines' input FIFO, held descriptor and beat
  count, which hang on the root by the mux while their loads sit behind
  the engine gates, get 0.1 ns more hold in the routed repair. Fast hold
  at sign-off rose from +0.051 to +0.115 ns, for 1.72% of hold buffers.
  Roots of their own at the engine taps, the plan's first form, were
  tried three times and dropped (run r43).
* Clock tree. Inner clock gates whose registers spread more than 600 um
  are copied by region. The latest register at slow is 2.995 ns (2.979 in
  release 1.3), and every schedule group is within its window.
* Shift reset. The repairs see shift mode's reset bound in func, which
  took shift mode's worst setup at slow from +0.368 ns, the reset's
  recovery in a trial, to +2.105 ns.
* Global route. No cells in the strip over the top SRAM row, TopMetal1
  straps 21.6 um or more from the frame SRAMs' sides, and a Metal3 reserve
  of 0.30. The flow's global route still ends with 15 tracks over at SRAM
  corners (open).
* The ECO scripts take the base and a patch set in ``eco/``, and CI makes
  the ECO of ``tests/eco``. The scan_clk port buffer is a buf_16 from its
  insertion.

CI (``.ci/run`` from a clean clone with an empty HOME) passed at 1da24e0,
whose flow builds release 1.4's layout, in 16 minutes, the ECO of
``tests/eco`` on that base included.

Release 1.3
-----------

Release 1.3 is revision 2 of the block, made as an ECO on the release 1.2
layout. It is the layout of commit 2f841d9, signed off in run r41. The
engines start disabled, so that after a core reset no codeword goes to an
engine before the host has loaded the tables and enabled one, and ``ID``
tells the revisions apart:

* ``ENGINE_ENABLE`` (0x8000) resets to 0x0 instead of 0xF, after a core
  reset alone and after both resets. A ring reset alone leaves it as it is.
* ``ID`` (0x8003) reads 0x42490002.

Ports, the ring protocol, the other registers and the interface timing are
those of release 1.2. Note that the directory check at the input is not
changed. A codeword that arrives after a core reset, before its mode's
directory word is written again, is still dropped and counted as in
revision 1. A codeword that passes the check waits, with ``enc_tready`` low
after three beats, until the host enables an engine (*BICM block
interface*, sections Resets and Requests that meet, and run r39).

How it was made
~~~~~~~~~~~~~~~

At 2f841d9 the frozen RTL, testbench and flow are those of release 1.2, so
``make`` there still builds release 1.2. Revision 2 is a patch set in
``eco/`` that ``make eco-sources`` applies to a copy under
``build/eco/src``, and a patch that no longer applies stops the build. The
ECO is a stage on release 1.2's routed database (``make eco-layout``, run
r40). ``flow/eco_netlist.py`` compares the netlist synthesized from the
patched copy with release 1.2's and proves with z3 which register inputs
changed. These are the two low bits of the ring's read data (the new
``ID``) and the four enable flops, which now hold the enable instead of its
complement. Their new cones go into free row sites next to their fan-in,
with every other cell locked, and only the changed nets and those that the
router moved to make way are routed again. At that commit revision 2's
views are in ``views/rev2/``, and ``signoff/bicm_eco1.toml`` signs it off
with the same limits, a ``[frozen]`` table and goals of its own.

``[frozen]`` keeps the ports, pins, pin order, outline, placement, clock
tree and TopMetal1. Its figures are 20 cells added, 10 removed, none moved
or resized, and 74 nets rerouted (20 new, 10 gone, 31 whose pins changed
and 13 that the router moved to make way). Metal5 is not kept, because
seven nets whose pins changed already ran on it. The skew schedule carries
the ECO database's arrivals, which moved by 1 ps at most.

At 2f841d9 ``make signoff`` builds and signs off release 1.2 first. It then
applies revision 2's patches and ECO stage, builds the ECO's views into
``build/eco/handoff/``, runs the whole sign-off of revision 2 and the
project's checks on the ECO database (``make eco-checks``), and fails if
either sign-off fails. ``make signoff-eco`` is that second half alone,
after the base build. CI there also runs revision 2's patched testbench
beside the function checks, and the ECO stage on the database that CI
routed, with the route check, slack at both corners and the proof of the
ECO netlist against the patched RTL. A clean CI run (``.ci/run`` from a
fresh clone with an empty ``HOME``) took 14 minutes at commit a47388b with
revision 2's bench and ECO stage, against 12 minutes at commit 9d6cda0
before them.

The later commits add records and documents, the global-route reading of
the ECO database (``make eco-overflow``), which saves nothing, and two
changes to the ECO scripts that gave the same patch and pictures byte for
byte (cf45cf2 and 98afdbb). Since commit 21490ab, ``rtl/`` and ``tb/``
hold revision 2 themselves, with the patches applied.

Sign-off
~~~~~~~~

In a clean clone at commit 5d0e9c3, ``make signoff SIGNOFF_FLAGS="--record
-j 12"`` rebuilt release 1.2 and signed it off with its recorded figures
(**SIGNOFF PASS**, 29 checks). Revision 2's sign-off then failed the fanout
limit on a gate that the patch had reused (``u_tables._05061_`` drove 9
against 8), and the patch now copies such a gate (2f841d9, run r40). The
same clone was brought to 2f841d9, and ``make signoff-eco`` with the same
flags ended in **SIGNOFF PASS** with 30 checks (lock, levels, faults and
record not applicable there) in 60 minutes. Every own check on the ECO
database passes. The release 1.2 half was not run again, since its inputs
had not changed.

==============================  ============================  ====================================  ================
target                          goal                          measured                              run
==============================  ============================  ====================================  ================
SIGNOFF PASS, both modes        both corners                  SIGNOFF PASS, 30 checks               r41 sign-off
setup, worst                    +0.720 ns or better           +0.740 ns (shift, slow)               r41 sign-off
functional setup at slow        +0.782 ns or better           +0.802 ns                             r41 sign-off
hold, worst                     +0.031 ns or better           +0.051 ns (fast)                      r41 sign-off
cells moved                     0                             0                                     r41 sign-off
cells added, removed            20, 10 (this change's need)   20, 10                                r41 sign-off
nets rerouted                   74 (this change's need)       74                                    r41 sign-off
schedule within 150 ps          22 of 22, both corners        22 of 22 at slow and fast             r41 own check
insertion at slow               3.0 ns at most                2.972 / 2.836 / 2.979 ns (core,       r41 own check
                                                              ring, scan)
hold buffers                    under 2%                      1,443 cells, 0.41%                    r41 own check
scan shift, every chain         all 32 shift                  32 of 32                              r41 own check
no unknown output after reset   none                          none, RTL and netlist                 r41 own check
equivalence to the patched RTL  proved                        routed netlist proved, 16 s           r41 own check
DRC, LVS                        clean                         0 DRC, LVS clean                      r41 sign-off
global route                    6 tracks at most              1 track in a fresh route (pending)    r41 own check
bench                           440 Mcells/s or more          452.6 Mcells/s                        r41 sign-off
==============================  ============================  ====================================  ================

The timing goals are release 1.2's figures less 20 ps.

.. image:: layout_rev2_cells.png
   :width: 480

The 20 new cells of revision 2, highlighted, in the window of about 300 by
350 um that holds them (``make eco-images`` at 2f841d9). The whole block
after the ECO is in ``doc/layout_rev2.png``.

A metal-only version of this change would have needed 20 spare cells next
to the table node's ring registers (ten inverters, three NOR2, two OAI21
and one each of NAND2, NOR4, AOI21, AOI22 and AOI221), where release 1.2
has none. Run r40 suggests a spare group for the next base layout.

Open, each with its row in ``signoff/pending`` and its record in ``runs/``:

* Release 1.2's rows stand, utilization 76.0% against 62% and global-route
  overflow of 6 tracks. A fresh global route of the ECO database reads 1
  track, and release 1.2's database read the same way reads 4
  (``eco_grt/overflow``, run r41).
* Functional setup at slow (+0.802 ns), hold at fast (+0.051 ns) and the
  21 ps of scan_clk insertion under 3.0 ns are those of release 1.2, which
  the ECO keeps.
* Seven surviving mutants stay argued (runs r10, r21, r39).
* The release bars (``--release``) were not run, since the open rows of
  release 1.2 fail them by rule.

Release 1.2
-----------

Release 1.2 is commit 84ada8b. Its layout is that of run r38, built from a
clean checkout of commit 60e8ab7 with ``make gds handoff``. The text views
of that build were committed as 93d5a1d, and its skew schedule and picture
as 84ada8b. In that checkout at 84ada8b, ``make signoff
SIGNOFF_FLAGS="--record -j 10"`` ran the whole sign-off and the project's
own checks on the same build in 63 minutes, of which the sign-off took 52.
The sign-off ends in **SIGNOFF PASS** with 29 checks passed (lock, frozen,
levels, faults and record not applicable there), and every own check
passes or stands in ``signoff/pending``. The commits that recorded the
release after 84ada8b change records and documents, and one refactor of
``flow/clock_trunk.tcl`` (7fb5983) gave the same tree-stage DEF on run
r38's placement. Run r38 has the details.

Closed or improved since release 1.1:

* Clock insertion at slow is within 3.0 ns for every register: 2.972 ns
  (core_clk), 2.836 ns (ring_clk) and 2.979 ns (scan_clk), from 3.130,
  3.078 and 3.164 ns. A trunk of four buf_16 stages is laid from the
  floorplan along the south band and up the middle gap between the frame
  SRAMs, the engine gates sit at its taps, and the tree builder builds
  below it (run r37). The trunk's spacing and delay budget are derived in
  the specification (Clock tree and schedule).
* The skew schedule is met after routing, 22 of 22 groups at both corners.
  A trim after the routed ECO measures every group on the extracted wires
  and trims any SRAM branch that is more than 120 ps off (run r35). In this
  layout it had nothing to do.
* Hold buffers fell from 6,634 cells (1.55%) to 1,443 (0.41%), below
  release 1.0's 0.70%, because the scan chains are ordered by clock branch
  and change branch at 578 of 34,140 hops instead of about 12,270 (run
  r36). Lockup latches fell from 22 to 2.
* Global-route overflow is 6 tracks, from 8.

Open, each with its row in ``signoff/pending`` and its record in ``runs/``:

* Utilization is 76.0% of the free rows at the floorplan against 62%, as
  in release 1.1. This release does not address it.
* Global route has 6 tracks over the adjusted capacity on 5 gcell edges.
  Detailed routing ends with no violation.
* Functional setup at slow (+0.802 ns) and hold at fast (+0.051 ns) came
  out below release 1.1's +0.974 and +0.079 ns. The hold path runs from an
  ungated register to one behind an engine gate, whose clocks now share
  only the clock mux (run r38).
* The latest scan_clk register has 21 ps to spare at slow. Each engine
  spans the core's width, and its tree needs about 0.9 ns to reach the
  second gates along it, so insertion can't drop much further without a
  change of floorplan (run r37).
* Seven surviving mutants are argued, not caught (runs r10, r21).
* The release bars (``--release``) were not run, since the pending rows
  fail them by rule.

Figures
~~~~~~~

Figures come from the runs named, at the commit given (run r38 is the
layout of commit 84ada8b).

===============================  =====================  ===================================  =====================
target                           specification          measured                             run
===============================  =====================  ===================================  =====================
sustained throughput             440 Mcells/s or more   452.6 Mcells/s (bench workload)      r38 sign-off
bench runs on RTL                all pass               17 of 17 sign-off items pass         r38 sign-off
coverage, lines and branches     90%                    99.8% lines, 99.7% branches          r38 sign-off
mutants caught                   85%, 70%               90% (27 of 30), 80% (16 of 20)       r38 sign-off
cells                            125,000 planned        112,554 logic cells (+12,418 buf.)   r21 synthesis
outline                          1.3:1, <= 7 mm2, 62%   3016.32 x 2317.14 um, 6.989 mm2,     r38
                                                        76.0% at floorplan with scan (open)
setup and hold, all corners      met at sign-off        setup +0.740 ns, hold +0.051 ns      r38 sign-off
placed slow WNS                  within 5% of period    +1.032 ns, hold +0.285 / +0.085 ns   r38 placement
core insertion delay             3.0 ns at most         latest register 2.972 ns at slow     r38 routed
                                                        (scan_clk 2.979), mean 2.797 ns
unscheduled skew                 0.6 ns                 0.34 ns slow, 0.12 ns fast           r38 routed
schedule within 150 ps           every entry            22 of 22 groups at slow and fast     r38 routed
ring tree in shift               within 0.3 ns          +0.032 ns slow, -0.004 ns fast       r38 routed
hold buffers                     < 2% of cell area      1,443 cells, 0.41%                   r38 routed
global route                     no overflow            6 tracks (open)                      r38
routing                          clean                  0 router violations, 0 antenna       r38 routed
equivalence, netlist to RTL      proved                 routed netlist proved, 21 s          r38 own check
scan shift, every chain          all 32 shift           32 of 32, 1067 or 1068 flops each    r38 own check
no unknown output after reset    none                   none, RTL and netlist (four-state)   r38 own check
timing models against flat       within 10 ps           6 of 6 corners and modes             r38 own check
DRC, LVS, IR drop                clean, 3%              0 DRC, LVS clean, IR drop 0.11%      r38 sign-off
die area                         <= 6,989,236 um2       6,989,236 um2                        r38 sign-off
===============================  =====================  ===================================  =====================

The sign-off's own figures for the same layout are power 84.3 mW on the
bench workload (85.5 mW in release 1.1), clock slew 67 ps at typ, clock
skew 0.411 ns, port skew 0.226 ns, 88.9% of the core under cells and
macros, and 15 exceptions over 6,504 endpoints. The worst setup path is the
shift-mode reset from ``core_rst_n`` through the reset synchronizer's
bypass to the registers' asynchronous resets. Run r38 names the path behind
the functional setup and the hold figure and why each fell.

The planned size is corrected to about 125,000 cells at four engines (Area
and outline). Three engines would give 342 Mcells/s, below the
specification's 440, so ``ENGINES`` stays at 4 (run r01). The bench's
``wide_tail`` run covers the 16,200-bit modes at 1024 and 4096 points,
which lie outside the standard but which the hardware accepts.

Release 1.1
-----------

Release 1.1 is commit b21202a. Its layout is that of run r34, built from a
clean checkout with ``make gds handoff``, first at commit e23155a, whose
text views were committed as 78abd20, and again from the clock tree on at
b21202a. That commit renames the nets of the SRAM clock branches and leaves
every figure and view the same. At b21202a ``make signoff
SIGNOFF_FLAGS="--record -j 10"`` ran the whole sign-off and the project's
own checks on that build. The sign-off ends in **SIGNOFF PASS** with 29
checks passed (lock, frozen, levels, faults and record not applicable
there), and every own check passes or stands in ``signoff/pending``. The
commits that recorded the release after b21202a change only records and
documents. Run r34 has the details.

Closed or improved since release 1.0:

* The write side is slimmer after a reviewed change of the specification
  (run r21), with 2,049 flops and 0.204 mm2 an engine in place of 2,373
  and 0.264, and the same function, throughput and test results.
  Utilization at the floorplan fell from 81.8% to 76.0%.
* The SRAM clock pins get branches of their own after the tree, and the
  ring tree stops at the core tree's mean, with delay cells on the ring's
  output ports (runs r28 and r32). The latest register at slow fell from
  3.293 to 3.130 ns, ring_clk from 3.332 to 3.078 ns and scan_clk from
  3.380 to 3.164 ns.
* Global-route overflow fell from 1,153 to 8 tracks (runs r16, r22, r23),
  and fast hold after the tree passes (+0.056 ns, run r16's repair on the
  flow's wire values).
* Every input port drives a buffer of its own after the repairs (run r24).
* The read side's two index warnings of synthesis are covered by
  assertions that run in every bench run, and ``tools/README.rst`` lists
  the synthesis warnings that stay, each traced to its place, and why each
  is safe.
* CI runs the sign-off's function checks beside the flow. At commit
  cf7f176, with the function checks ahead of the flow and a whole sign-off
  beside it, a clean CI run had taken 46 minutes.

Open, each with its row in ``signoff/pending`` and its record in ``runs/``:

* Utilization is 76.0% of the free rows at the floorplan against 62%. The
  specification's plan is corrected to 0.61 mm2 an engine, which is itself
  over the 7 mm2 cap at 62%. A 16 x 32 transpose array is the next step
  that the specification names (Area and outline).
* Clock insertion at slow is 3.130 ns (core_clk), 3.078 ns (ring_clk) and
  3.164 ns (scan_clk) against 3.0 ns. Fencing each engine to its stripe
  gave 3.009 ns but 8,903 tracks of overflow and was not kept (run r32).
* One schedule group, frame_sram_0a, ends 163 ps early at slow after
  routing, against a window of 150 ps. It is within 4 ps after the tree.
  The trim after routing of run r35 brings it within 16 ps at slow and
  59 ps at fast, after this release.
* Global route has 8 tracks over the adjusted capacity. Detailed routing
  ends with no violation.
* Seven surviving mutants are argued, not caught (runs r10, r21).

Release 1.0
-----------

Release 1.0 is commit 1087c1a. Its layout is that of run r13, built from a
clean checkout at commit f0214e9, whose later commits up to 1087c1a change
only documents and records. The whole sign-off of that layout (``signoff
run signoff/bicm.toml``, run r13) ends in **SIGNOFF PASS**, and so does the
run with the release bars (``--release``), with 30 checks passed and the
figures within 2% of the record.

Closed since run r06, the last layout before this release:

* Placed timing is the design's own, with the schedule's SRAM offsets as
  ideal latencies (placed slow WNS -3.48 to +1.00 ns).
* Every group of the skew schedule meets its window at both corners.
* The ring tree's balance to the core tree in shift is a check of its own.
* The read side is 17% smaller (run r08).
* Global-route overflow fell from 7,224 to 1,153 tracks.
* The IR check feeds the supplies at the chip's TopMetal2 crossings.
* The hand-off views cover both modes at three corners and are checked
  against flat timing.

Open, each with its row in ``signoff/pending`` and its record in ``runs/``:

* Utilization is 81.8% of the free rows at the floorplan with scan flops,
  against 62%. The cells came out 18% over the planned 110,000 and the die
  is at the 7 mm2 cap. Of three slimming attempts only the read side's
  saved enough to keep (runs r07 to r09).
* Clock insertion at slow has its latest register at 3.293 ns (core_clk),
  3.332 ns (ring_clk) and 3.380 ns (scan_clk) against 3.0 ns. Each
  engine's registers spread over a third of the core behind one clock
  gate, and no tree setting took them under 3.0 ns (run r12). Fast passes
  (1.55 ns).
* Global route has 1,153 tracks over the adjusted capacity at the mouths
  of the SRAM channels. Detailed routing ends with no violation.
* Hold at fast after the tree and its repair is -0.025 ns, which the
  routed ECO takes to +0.101 ns.
* Seven surviving mutants are argued, not caught, and one proof of
  equivalence ended without an answer (run r10).

RTL freeze and outline
----------------------

The RTL was first frozen at commit ad6ed85. The changes before release 1.0
were the read side's slimming (22e0b61, run r08) and two slimming attempts
that were each reverted (runs r07 and r09). The changes since release 1.0
are the read side's fetch assertions (eb2ba1a) and the slimmer write side
(1557a12, run r21), after its review (*Design review*, section Review of
the write-side change). The RTL was frozen again at commit 4929cd6, which
changes comments only and was the last change to ``rtl/`` up to release
1.3. Revision 2 entered ``rtl/`` at commit 21490ab. A later RTL change needs
a reason from a report, a review or a failing test.

The outline is held at the 7 mm2 cap, a die of 3016.32 x 2317.14 um
(6,989,236 um2) at 1.3:1 with a core of 2996.16 x 2294.46 um. The cells
with scan flops fill 76.0% of the rows outside the macros and keep-outs at
the floorplan, and 71.4% of the core less the macros (2,901,563 um2 over
4,062,087 um2, run r34). At 62% of the free rows they would need about
0.86 mm2 more rows, a core of about 7.7 mm2, against the 6.87 mm2 core of
the 7 mm2 die.
