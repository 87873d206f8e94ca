Design review
=============

The plan was reviewed by engineers who had no part in it and had only the
statement of work and the plan. They worked concrete cases through it and
reported faults that they could show. A second review of the plan gave four
more cases. Every fault below was fixed in the specification, and the last
column names the run that must show that the fix holds.

Bench runs are named by the ``test`` argument of the testbench
(``test=review`` and so on), and model checks are part of ``make model``. A
bench run shows a fix once it passes on the RTL. Runs marked planned do not
exist yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - 64,800 bits at 2/15. The plan parity-interleaved all 56,160 parity
       bits, but 2/15 is a Type A code whose encoder already permutes its
       parity. Parity bit 1 went to bit 0 of group 25 instead of bit 1 of
       group 24, and 9 of the 24 (length, rate) pairs were wrong.
     - Only Type B codes get the parity interleave. Type A codewords are
       stored in arrival order, read like information groups and skip
       pass 2.
     - ``make model`` over all 144 modes. ``test=review`` at 2/15 and 7/15
       (Type A) and 6/15 and 8/15 (Type B).
   * - R2
     - high
     - 64,800 bits at 8/15 with 256 points, and 16,200 bits at 6/15 with 16
       points, use the Type B block interleaver, which the plan lacked. Cell
       0 was built from X0, X22, ... instead of X0 to X7, and the last
       groups were not sent as consecutive bits.
     - The read side has both block interleaver types and the tail, where
       cells take consecutive bits and the bit pointer advances by the cell
       width.
     - ``make model`` (chunks against the interleaver definition in every
       mode, and one cell a cycle in the tail in the cycle model).
       ``test=review`` at both examples.
   * - R3
     - high
     - 64,800 bits at 10/15 (Q = 60). A beat covers three rows, and a single
       wrap at Q left 62. At 16,200 bits and 6/15 (Q = 27) a band is 6.75
       words, so writing pass 2 back in place damaged the next band.
     - The (row, column) position takes as many wraps as the beat crosses.
       Bands are padded to ceil(Q/4) words and half bands to ceil(Q/8).
       Pass 1 may hold the stream, at most the mode's words over beats.
     - ``make model`` (every layout fits 1024 words, pass 2 of the pass 1
       image gives the buffer image). ``test=review`` at Q = 60, 24, 27, 9
       and 6.
   * - R4
     - medium
     - Four 16,200-bit codewords of channel 5. Engine 0 takes the first
       while still busy for 30,000 cycles, engines 1 to 3 send the other
       three first, and the time interleaver cannot restore the order.
     - ``cellN_tuser`` carries the channel's codeword count modulo 16, and
       the interface gives the order rule.
     - ``test=burst``, one channel's burst over engines of unequal load.
   * - R5
     - high
     - After a completed write, ``ring_rst_n`` alone cleared the request
       toggle, which the core took as a new request and ran with reset
       values. ``core_rst_n`` alone made the core run the last command
       again, and every later read returned the previous result.
     - Either reset clears both halves of the CDC through a synchronizer
       into the other domain. Both resets last at least 200 ns.
     - ``test=core_reset``, ``test=ring_reset`` and ``test=min_reset`` (each
       reset alone and both, at the minimum length, swept over every core
       cycle of a ring write, and an access in the first cycle after the
       reset).
   * - R6
     - medium
     - A codeword in the first cycle after power-up read its directory valid
       bit from an SRAM that is never reset, X in four-state simulation and
       random in silicon.
     - The valid bits are flops that ``core_rst_n`` clears. The host sets
       them again after a core reset.
     - ``test=errors`` (the codeword is dropped and counted). Planned: the
       four-state reset check on ``enc_tready`` and every ``cellN_tvalid``.
   * - R7
     - medium
     - In ``shift`` both trees run from ``scan_clk``. The ring tree arrived
       1.5 to 1.9 ns before the core tree, beyond the 1.2 ns that the
       ``scan_en`` port path allows, and ring-to-core paths became
       same-clock hold paths near -1.2 ns.
     - In ``shift`` the ring tree is balanced to the core mean within 0.3 ns,
       and no scheduled flop group is more than 0.9 ns from the mean.
     - Planned: sign-off timing in ``shift`` on the first routed database.
   * - R8
     - medium
     - The crossings were bounded by one core period, 8.772 ns, above the
       limit of 8.77 ns, which the constraint check fails.
     - ``set_max_delay 8.0`` on both crossings.
     - Planned: ``signoff run --early`` in CI on the constraints of both
       modes.
   * - R9
     - high
     - 5,800 scan flops at 63.5 um2 are 0.37 mm2 an engine before any logic.
       An engine is then about 0.56 mm2, and a stripe of 445 um would be
       filled to 85 to 96%.
     - Area planned from flop area, 0.50 to 0.56 mm2 an engine, stripes of
       about 485 um with a 500 um gap, under the 7 mm2 cap. Regions are
       sized again from the first synthesis.
     - Planned: area by unit from the first synthesis, the floorplan check
       script and placed utilization by region.
   * - R10
     - medium
     - A 64,800-bit group order is 45 words in one table SRAM, so the copy
       took about 50 cycles against its 40-cycle budget, and a second
       engine waited 45 more.
     - Every table is striped over the five SRAMs and read in parallel, about
       30 cycles a copy. Points are packed four to three words, because one
       a word needed 5,124 of the 5,120 words.
     - ``make model`` (table fit and the throughput of four engines).
       ``test=workload`` gives ``mcells_per_s``, at least 440.
   * - R11
     - medium
     - An SRAM offset of -1.0 ns at slow, made of buffer delay, is about
       -0.5 ns at fast, 500 ps away from a single written figure against the
       150 ps window.
     - Each schedule entry has a slow and a fast offset, each held within
       150 ps, and SRAM hold is planned on the fast figure.
     - Planned: the schedule check script at both corners on the routed
       database.

The first review also checked and found sound the SRAM read timing with the
capture flop at the pin and an early SRAM clock, SRAM input hold at both
corners, the port budgets, the pin counts, channel tracks, IR drop with
TopMetal1 straps about 75 um apart, the encoder bus use, the staging of two
spare chunks with a five-cycle latency, and the throughput at a saturated
stream. The clock insertion closes near 2.8 ns at slow only with the trunk on
Metal4 and Metal5. The locked cell ceiling (220,000) is above the sign-off
capacity of about 150,000 cells, so we report the synthesized count against
the planned 110,000 ourselves.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 25

   * - id
     - severity
     - failing case
     - outcome
     - covered by
   * - S1
     - high
     - A ring write is waiting in the core for the table arbiter when
       ``ring_rst_n`` clears the held address and data and the request
       toggle. The core could write a cleared word to a wrong address, and
       the falling toggle looked like a new request. The directory stays
       valid, so later frames used the damaged table.
     - Fixed. The command and read data flops have no reset, and the core
       half takes the ring reset through a two-flop synchronizer as a
       synchronous clear, one flop shorter than the request path. A pending
       write completes or has no effect, and a toggle change is a replay
       with the payload intact.
     - ``test=ring_reset`` (write pending at the reset, word holds the old
       or the new value, directory intact). ``test=min_reset`` (sweep over
       every core cycle of a write).
   * - S2
     - medium
     - A codeword of channel 5 gets count 3 and ends at beat 500. If dropped
       codewords used a count, the next good one would carry 4 and the time
       interleaver would wait for a 3 that never comes.
     - Fixed. A count is assigned only at a good end, and the interface
       states that dropped codewords use none and counts have no gaps.
     - ``test=errors`` (dropped codewords between good ones of the same
       channels).
   * - S3
     - high
     - With word i of each table in SRAM i mod 5, every table starts in SRAM
       0, which then needs 1044 of its 1024 words for the standard's modes.
     - Fixed. Words are numbered globally over the five SRAMs, a table may
       start in any of them, and the copy rotates the words. The standard's
       120 modes take 4944 of the 5120 words.
     - ``make model`` (loads the 120 modes and reads each back through the
       directory). ``test=review`` reads a table from the far end of the
       striping.
   * - S4
     - medium
     - Engine 0 reads a 64,800-bit QPSK frame of channel 1 for 32,400 cycles
       and holds codeword 0 of a channel 2 burst. Engines 1 to 3 send 48
       later codewords meanwhile, and codeword 16 also carries count 0 and
       leaves first.
     - Fixed. The dispatcher holds a codeword whose channel's next count
       equals the count of a codeword of that channel still in flight. The
       count stays 4 bits, so the port stays as planned.
     - ``test=burst`` (at least 14 codewords overtake the long frame).

Review of the write-side change
-------------------------------

The change to the write side (two-beat funnel, gated array rows, a write
queue of four words with a new room rule, no descriptor copy) was reviewed
before its RTL by a reviewer who had no part in it and read only the
specification and the change to it. The review worked every Type B mode
through the pass 1 layout, the room rule and the pass 2 limits, and found
five faults.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - W1
     - high
     - The plan is over the cap at its own engine figure. At 0.61 mm2 an
       engine the cells are 4 x 0.61 + 0.20 = 2.64 mm2, 4.26 mm2 of rows
       at 62%, and with the frame SRAMs (2.11) and table SRAMs (0.70) the
       outline is 7.07 mm2 against 7.00. The cap is crossed at 0.599 mm2,
       not above 0.60, the low end of the range is 6.88 mm2, not 6.87, and
       the utilization of about 76% did not follow from the figures given.
     - The specification states that the plan is over the cap, gives
       0.599 mm2 as the limit and 6.88 to 7.26 mm2 as the range, and
       works the utilization out from the synthesized area and release
       1.0's floorplan (about 75.5%). The 16 x 32 array (0.0325 mm2 an
       engine, 6.86 mm2) is named as the next step. It is not made here,
       because it rewrites both passes.
     - ``make synth`` (run r21): 3,007,968 um2 with scan flops, 0.693 mm2
       an engine. Planned: the floorplan's utilization against 62% and
       7.00 mm2.
   * - W2
     - low
     - 16,200 bits, 6/15 (Q = 27). Band 0 ends on the last bit of beat 107,
       which completes words 107 and 108. With the beat counted as one
       word, n = 1 and d = 1 give m = 1 where the true m is 2. The same
       happens at 22 beats over Q = 27, 21, 15 and 9, and the bound of four
       words fails wherever m comes out at 3, which no standard mode
       reaches.
     - As the RTL does it, word 108 stays in the combining register and
       the next beat's op flushes it. A packed-band beat is counted as its
       arrival-order word, its flush and one word for the append, which
       completes at most one word, so no op pushes more than it is counted
       as. The cycle model follows the RTL and stops when an op pushes more
       than it is counted as.
     - ``make model`` (pass 1 stalls stay 16, 0, 17, 22, 17, 0, 16, 22 for
       Q = 27 down to 6). The assertions ``a_queue_depth`` and
       ``a_room_count`` of ``eng_write`` in the write-side unit testbench,
       which runs every Type B mode again with gaps in ``in_valid``, with
       the same stalls on the RTL (run r21).
   * - W3
     - medium
     - The Floorplan section placed the write side at the west and pass 2
       in the gap, while pass 2 reads through the write queue. SRAM B's read
       data would cross SRAM A and the gap, at least 1,284 um against the
       section's 784 um. With the whole write side in the gap, it and the
       read side are 0.28 mm2 of cells, 0.45 mm2 of rows at 62%, in a gap of
       0.24 mm2.
     - The write side (both passes) sits in the gap with the staging, where
       the placer put it in run r11's layout. Each SRAM's pins are then
       within 784 um, and the five-cycle read loop has a register at each
       end of every wire. The stripe budget now says that the gap holds
       about half of the two sides at 62% and that the rest spreads along
       the channels into the next stripe, which only a smaller engine
       closes.
     - Planned: a floorplan with the write side placed, the wire lengths
       of the pass 2 read bus, and placed timing.
   * - W4
     - low
     - Four reads in five cycles need a read to go out in the cycle in
       which an extract frees a slot. With the count from flops alone pass
       2 reads four words in six cycles, about 1,626 cycles at Q = 108
       against the limit of 1,500, and 2,643 for the write side against
       2,520.
     - The specification requires the count to take off that cycle's pop,
       and ``eng_write`` issues the read in the same cycle. The limits stay
       at 1,500 and 2,520 cycles, and 800 at 16,200 bits.
     - The write-side unit testbench checks every codeword without gaps
       against these limits: 1,491 and 2,509 cycles at Q = 108, 800 at
       Q = 27 (run r21). With the count from flops alone it fails at 1,646
       and 2,664.
   * - W5
     - low
     - Figures left from before the change: about 110,000 cells (the plan
       now says 125,000), 25,000 flops and 790 a chain for scan, hold repair
       on 2.2 mm2, an all-four trial without the new rule's adders, and
       1,351 cycles of pass 2 at six words in the old text against 1,239
       and 1,244 in the new.
     - Figures updated: 125,000 cells, about 1,067 flops a chain, hold
       repair 0.050 to 0.055 mm2 (3,100 to 3,400 delay cells), the trial
       row marked as kept the old rule. The six-word reference is 1,244
       cycles in the unit testbench on release 1.0 and 1,239 in the cycle
       model. The 1,351 was an earlier estimate that waited out the read
       latency at every block.
     - ``make model``, and the cycle model with ``--queue 6 --room sum``
       (1,239 cycles at Q = 108). ``make synth`` and ``make synth-unit
       UNIT=eng_write`` give the RTL's own row (run r21).

The review also found sound the bit positions of every parity bit in the
15 Type B modes, the funnel window, the byte rotations, at most two words an
op, the stalls and queue depth in every mode, the absence of deadlock, the
throughput, and the descriptor from the held copy with the gated rows. It
asked whether pass 2 cuts a pair of 44-bit rows that spans three queue words
(pairs 2 and 5 at Q = 108). It does, with a tail funnel over the second and
third words, and the specification now says so. The write-side unit
testbench compares every word of the buffer at Q = 108, with and without
gaps (run r21).

Third review: spare cells and the ungated registers
---------------------------------------------------

Release 1.4 adds spare cell groups to the floorplan and, in the plan as
first written, a root buffer at each engine's trunk tap for the engine's
registers without a gate. A reviewer who had no part in either change
worked cases through the changed sections (Spare cells, Clock tree and
schedule, Timing budgets) on the floorplan and routed database of revision
2 built with release 1.2's flow. Findings S1 to S9 follow, with what was
done and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - With the whole ungated set of an engine at its tap, the dispatcher,
       which stays by the mux, writes the input FIFO across two roots. The
       shared clock path of those 2,592 endpoints falls from 12 to 17 of
       18 clock cells to the port buffer and the mux, about 0.07 ns of
       derate.
     - Tried with the held registers alone at the taps: the engines' gated
       trees came out 0.2 ns apart and the worst fast hold moved to the
       FIFO's read into the write side (-0.044 ns at sign-off). The roots
       at the taps were dropped. The paths from the held registers get a
       larger hold repair instead (Timing budgets).
     - Run r43 (trials with roots at the taps, sign-off slack of each
       layout). Fast hold of release 1.4 at sign-off (run r44).
   * - S2
     - medium
     - The hold paragraph took the flow-to-sign-off difference as
       0.05 ns, but on ``held_desc`` to ``desc_b`` run r38 read 0.140 ns
       in the flow and 0.051 ns at sign-off.
     - The difference was measured on revision 2 with release 1.2's flow:
       93 of the 99 endpoints under 0.1 ns came from the held registers,
       0.07 to 0.09 ns below the repair's target. Those endpoints get
       0.1 ns more hold uncertainty during the routed repair.
     - Run r43 (sign-off slack of the baseline layout). Run r44.
   * - S3
     - medium
     - Four buf_16 roots on the trunk nets add about 40 ps to engine 3's
       clock path, against 21 ps left under 3.0 ns in run r38.
     - The roots at the taps were dropped (S1). The latest register is
       now set by the inner gates' trees, which are split by region
       (Clock tree and schedule).
     - Clock checks of the routed design in runs r43 and r44.
   * - S4
     - medium
     - Dropping a lattice point within half a pitch of a placed group
       left the east band up to 336 um from any group.
     - A lattice point is dropped only within 100 um of a group. The own
       check of the spares measures the farthest cell (limit 260 um).
     - Runs r43 and r44 (``make signoff``, check ``spares``).
   * - S5
     - medium
     - Spare flops chose their root by height, so the table node's and
       the input stage's flops went to engine roots far from their
       neighbours, and a group had no delay cell for the hold of a new
       register.
     - Every spare flop hangs on the root by the mux, with the other
       registers without a gate. Each group has a ``sg13g2_dlygate4sd3_1``.
     - Run r44 (clock checks with the spare flops in).
   * - S6
     - medium
     - The chains are ordered by the clock net before the tree, so flops
       split between the mux root and the engine roots would share chain
       hops across roots that the floorplan check does not count.
     - No longer applies: with the roots at the taps dropped, the
       branches that order the chains are those of release 1.2.
     - Run r44 (32 of 32 chains shift, hold buffers).
   * - S7
     - low
     - A register made from a spare flop is a plain flop on no chain.
     - Kept, and stated in the specification: a metal-only change gives
       up scan of the register it adds.
     - None needed.
   * - S8
     - low
     - A group had four inverters and none of the ``sg13g2_inv_2``,
       ``sg13g2_nor4_1`` and ``sg13g2_a221oi_1`` that revision 2's ECO
       used, while the text said it held that mix.
     - The group takes run r40's suggested mix (eight inverters, four
       NAND2, four NOR2, two AOI21, two OAI21) and more, and the text says
       that revision 2's change would take two groups.
     - Run r44 (spare list in the hand-off).
   * - S9
     - low
     - The text called a tied D pin a timed endpoint, named cells
       ``spare_g07_nand2_0`` where the script writes
       ``spare_g07_nand2_1_0``, mixed the 15 ps of credit with the shared
       path, and gave 665 ungated flops an engine where there are 662.
     - Each sentence corrected.
     - None needed.

The review found the group area, the lattice arithmetic and the share of
the cell area sound as then planned (28 cells and 321 um2 a group, 53
groups, 0.57% of the cell area). The larger mix of S5 and S8 and the
dropping rule of S4 give 60 groups and 0.79% (run r43). A small job of the
equivalence checker with an unread spare flop and a tied NAND2 came out
equivalent, and the sign-off's own notes ask no entry for spares.

Fourth review: capture regions and the setup margin
---------------------------------------------------

For release 1.4's setup target the capture flops of each SRAM were placed
in a strip at its pin edge, the routed repair's setup margin went from 0.3
to 1.0 ns, and the routed schedule trim's guard was taken per corner
(Timing budgets). A reviewer who had no part in the change read the code
and the changed text and worked cases through a layout built with it (run
r45, trial 2). Findings C1 to C7 follow.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - medium
     - The text said other cells may use the room left in a strip. In the
       layout no other cell stands in one: 3,563 cells were there after
       resizing and detailed placement moved them all out, so the strips
       hold 45,088 um2 of flops in 94,792 um2 of rows. The enable gates of
       the read data (1,320 of 1,324) stand beyond the strips, so each
       read data net runs past its flop and back.
     - The text and the script's comment now say that detailed placement
       keeps other cells out. Taking the gates into the strips was tried
       with C2 and C3 and not kept (run r45, trials 3 to 5).
     - Run r45, trials 3 to 5; listed as a weakness.
   * - C2
     - medium
     - The scan chains are ordered on a placement made before the regions
       exist. The 778 hops that touch a capture flop are 238 um long at
       the median, 1,913 um at most, against 17 um for the others.
     - Ordering after the regions was tried (trial 3) and not kept.
     - Run r45, trial 3; listed as a weakness.
   * - C3
     - low
     - Every frame strip lies under a channel mouth's soft blockage for
       100 um of its 784 um, so the density there is 52% for the 46% meant.
     - Strips that leave out the blockages were tried (trial 3) and not
       kept.
     - Run r45, trial 3; listed as a weakness.
   * - C4
     - low
     - The script stopped only when it found no capture flop for an SRAM.
       A search depth of one found 1 to 4 flops without an error.
     - The script stops unless it finds exactly one capture flop for each
       read data pin; at depth one it now stops (FLW 990).
     - Run r45 (depths one and two on the placement input).
   * - C5
     - low
     - The margin's derivation took the 0.22 ns gap of one path, while the
       same paragraph cited a 0.59 ns gap on another, and "the last
       release" could be read as 1.4.
     - The text says that the margin covers the worst path's gap only, and
       names release 1.3 for the target.
     - None needed.
   * - C6
     - low
     - Figures of run r45 and the 1.6 mm and +0.61 ns of the capture flops
       were cited before the run record existed, and the first release 1.4
       record gave the slow corner's RC as 12% over the repair's where the
       specification says 11%.
     - Run r45 records them; run r44's text is corrected.
     - Run r45.
   * - C7
     - minor
     - Facts strung along with colons in the specification, the layout
       settings and the trim script.
     - Reworded.
     - None needed.

The reviewer found the flop search exact on the placement input (672
flops, only ``capture_a``, ``capture_b`` and ``u_tables.capture``, the
same at depths three and four), the strips on the right side of both SRAM
types, on row edges, clear of keep-outs, macros and each other, every
capture flop inside its strip in the final layout, and the trim guard right
in both directions of shift, in its units and with no paths at a corner.

Fifth review: revision 3 as a metal-only ECO
--------------------------------------------

Revision 3 adds ``ERROR_STATUS`` bit 3 (engine wait) and ID 0x42490003 to
release 1.4's routed layout, wired from 37 of its 1,680 spare logic cells
(31 gates, 2 repeaters and 4 fanout buffers). A reviewer who had no part in
the change read the interface text, the RTL and testbench patches and the
ECO script, and worked cases through the routed ECO netlist and database.
The ECO netlist was proven equal to the patched RTL in 22 s, the fast and
slow corners were timed again on the ECO's own extraction, the spare list
was written from the ECO's DEF with the project's spare script, and the
patched testbench was run on the patched RTL and on altered copies of it.
All 12 bench runs pass on revision 3. Findings E1 to E4 follow.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - low
     - The repeater step takes the free ``buf_2`` nearest to the point
       400 um along the way, but accepts it anywhere within the 500 um
       reach of that point. On ``eco_any_enabled`` the nand2_1 at
       (1518, 459) feeds the NOR2 at (1331, 932), 660 um away. The point
       lies near (1405, 746), and the buffer taken
       (``spare_g04_buf_2_0`` at (1326, 935)) is 268 um from it and 8 um
       from the load. The routed net is 669 um long on the nand2_1 and
       9 um on the buffer. ``eco_head_waiting`` is the same case: 527 um
       on a nor2_1 and 13 um behind ``spare_g33_buf_2_0``. Both buffers
       add a stage and drive almost nothing, and the rule of *BICM block
       specification*, section Metal-only ECO (a ``buf_2`` near the point
       400 um along) does not hold. No limit fails: the slow slews at
       the buffers' inputs are 0.93 and 1.23 ns against the library's
       2.51 ns, and setup into the new register has 4.7 ns.
     - The script is unchanged. The specification (section Metal-only
       ECO) now says that the buffer can stand by its load, and gives the
       two nets with their wire lengths and slews. A rule that takes a
       buffer only near the point would stop on these nets, since each
       group holds one buffer.
     - The sign-off's electrical check (slews at every corner), run r46.
       Listed as a weakness.
   * - E2
     - low
     - The bench never reads bit 3 after a write with data bit 3 set to
       another register while no codeword waits, so it cannot tell
       whether the clear decodes address 1. RTL altered to clear bit 3 on
       any register write with data bit 3 (``ring_wr_reg`` in place of
       ``status_write``) passes all 12 bench runs. The ring run already
       holds the case: its 3,000-cycle hold with every engine disabled
       sets bit 3, and it then writes 0x8 and 0xF to ``ENGINE_ENABLE``, but
       it never reads ``ERROR_STATUS`` again. With a check of bit 3 added
       after the write of 0xF, revision 3 passes and the altered RTL fails
       (read 0x00000000, expected 0x00000008).
     - The ring run of revision 3's bench now reads bit 3 after its last
       ``ENGINE_ENABLE`` write. A write of ``ERROR_COUNT`` with bit 3 set
       during a wait was not added. The gates need nothing, because they
       are proven equal to the RTL, which decodes address 1.
     - ``test=ring``, which passes on revision 3 and fails on the altered
       RTL (run r46).
   * - E3
     - low
     - *BICM block interface*, section Engine wait, says that a first
       beat reaching the head in the cycle of a write of 0 "leaves on the
       old enables when one of their engines is free, and the bit stays
       clear". That holds
       only if an enabled engine can take it in that very cycle. With
       ``ENGINE_ENABLE`` at 0x1 and engine 0 still claimed or holding two
       tags, the beat cannot start in the write's cycle. In the next cycle
       the enables read 0, ``engine_wait`` is high and the bit is set,
       and the codeword waits for the next enable write. It does not wait
       for engine 0 on the old enables.
     - The sentence now says so, with that example.
     - ``test=engine_wait`` covers the case with a free engine. The case
       with a busy engine is not run.
   * - E4
     - minor
     - *BICM block specification*, section Metal-only ECO, says that the
       new register is reset by the net that clears ``error_status[2:0]``.
       Bits 0 and 1 sit on one branch of the core reset tree and bit 2 on
       another. The flop is on the branch of bits 0 and 1, which is the
       one that the script names (the reset pin of ``error_status[0]``).
       Both branches come from the same mux after
       ``u_core_rst_sync.stage2_q``, so only the text is wrong.
     - The text now names the reset net of ``error_status[0]``, a branch
       of the core reset tree.
     - None needed.

The review found these cases sound. Every used spare has all of its
inputs on logic and its output loaded, and every free spare is still tied
with an open output. This was read from the ECO netlist and confirmed by
the spare check of the ECO's DEF (37 in use, 1,643 free, no pin of a used
spare tied or open). The new flop's reset pin was traced through 12
buffers to the reset mux behind ``u_core_rst_sync.stage2_q``, and its tie
to ``tiehi`` is gone. At the fast corner every fan-in register of the new
paths is on the ungated root, as are the new flop and ``acc_rdata[0]``
and ``acc_rdata[3]``. The worst hold into the new flop is its own loop
(+0.161 ns, on a clock path that launch and capture share to the last
buffer, so the sign-off's derate cannot take it below 0.1 ns). Every other
new path holds with at least +0.45 ns, and the base paths through the
loads that moved behind fanout buffers hold with at least +0.467 ns. Both
corners' worst slacks are those of release 1.4 (+0.967 ns setup at slow,
+0.137 ns hold at fast).

Written out, the gate list gives
``wait_next = rx_valid & rx_first & !sending & (engine_enable == 0) |
error_status[3] & !(state == ISSUE & ring_write_q & ring_reg &
addr[1:0] == 1 & wdata[3])``. It adds
``state == RESULT & ring_reg & !ring_table & addr[1:0] == 1 &
error_status[3]`` to ``acc_rdata[3]`` and the same term for address 3,
without the register, to ``acc_rdata[0]``. This is the patched RTL, and
the equivalence proof agrees. A set and a clear in the same cycle leave
the bit set in both. A core reset clears it in both, and the bench reads
0 in the first core cycles after a reset in a wait. RTL altered to let
the clear win also passes the bench, but no port can tell the two apart.
Only an ``ENGINE_ENABLE`` write or a core reset ends a wait, and ring
commands do not overlap, so a wait in the clear's cycle goes on into the
next and sets the bit again before any read. The interface's set cycle,
its enable-write cases and the unchanged bits 2:0 and ``ERROR_COUNT``
match the patch. The bench's engine wait run measures them to the cycle
(waits of 55, 1, 0 and 0 cycles), and it fails on RTL that sets the bit
one cycle late, ignores ``sending`` or clears it by data bit 2. The
fanout buffers take the new loads and three base loads
(``u_tables._05061_`` from ``ring_state[0]``, the scan input of
``div_operand_q[4]`` from ``ring_state[1]`` and ``u_tables._05175_``
from ``ring_table``). They keep function and leave each base net at 8
loads or fewer. The spare list written from the ECO's DEF leaves out
exactly the 37 spares named in the ECO's list of used spares, and keeps
the other 2,123 as in the release 1.4 list. The ECO's hand-off folder had
not been built, so its list and the revision 3 views that the sign-off
configuration compares were not checked.
