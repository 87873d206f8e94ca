Revision 4: decap cells and the first layout
============================================

Revision 4 is laid out anew, so the rows can take decap cells at last. The
flow filled them with ``sg13g2_fill_1`` to ``_8`` alone, and run r14
recorded that no decap cell was placed. The kit's decap cells break the
Metal1 spacing rule (M1.b) when they go in as fill after routing, so they
now go in before detailed routing (``flow/decap.tcl``, the
``PRE_DETAIL_ROUTE_TCL`` hook), where the router keeps its Metal1 clear of
theirs. Plain fill closes what is left. Every trial built the layout with
six threads, and its timing was read with ``signoff run --only
slack,clocks,electrical``.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 56 38

   * - trial
     - change
     - result
   * - 1
     - ``filler_placement`` of ``decap_8`` and ``decap_4`` alone, on
       revision 4's first sources (7e5d0ae)
     - stops: a gap of three sites takes neither cell (DPL-0002)
   * - 2
     - narrow gaps take ``fill_1`` and ``fill_2``, which come out again
     - 30,999 decap cells placed, 25,909 left after the routed repair;
       sign-off ``drc``, ``lvs``, ``routing``, ``power`` and ``ir`` pass on
       that layout (power 85.7 mW)
   * - 3
     - revision 4's merged sources
     - the schedule trim's two clock buffers at engine 1's SRAM pins find
       no free site (DPL-0036)
   * - 4
     - the trim takes decap cells away within 20 um, then 60 um
     - 20 um: none there; 60 um: the buffer of SRAM 1b lands 1,300 um
       away, its group 736 ps off, setup -0.076 ns
   * - 5
     - the twelve decap cells nearest to each new cell
     - still no room: they stood in the capture fences and in the SRAM pin
       blockages, where no other cell may go
   * - 6
     - no decap cells in placement blockages, which stay empty
     - the trim passes, but the routed repair's round fails in its own fill
       (DPL-0002) and is undone, so its hold padding is lost
   * - 7, 8
     - the blockages take plain fill and the narrow gaps keep theirs; the
       trim takes twelve, then 40, decap or fill cells
     - the repair's round is kept, the trim finds no room
   * - 9
     - narrow gaps open again; the trim takes the decap cells nearest to
       each new cell outside the capture fences, twelve, then twice as many
       on each failed try
     - 22 of 22 groups in the window; flow setup +0.993 ns, fast hold
       +0.126 ns; sign-off setup +0.794 ns, hold +0.067 ns
   * - 10
     - a hold ECO after the trim: a delay cell on every endpoint under
       0.20 ns of fast hold in the repair's session
     - 1,093 endpoints, since with both corners loaded the gated clocks
       take the slow latency; not judged, hold buffers would grow by 15%
   * - 11
     - the same on the 157 endpoints from root registers into gated ones,
       listed in a session of the fast corner alone
     - the placer puts cells far from their pins: slew over the limit,
       setup -0.132 ns
   * - 12
     - the same, a cell that lands over 80 um away counting as no room
     - the trim's buffer at SRAM 1b never lands nearer than 264 um, so
       the trim stops
   * - 13
     - the repair's extra hold margin (``flow/hold_margins.tcl``) on all
       17,809 registers that the table data reaches
     - stopped after two rounds: 34,189 route violations, most changes
       undone, setup +0.771 ns and hold -0.351 ns in the repair's view
   * - 14
     - that margin on engine 0's table slices alone
     - sign-off hold +0.095 ns, setup +0.557 ns, two slews on the
       ``scan_en`` tree over the limit

Result
------

Trial 9 is the layout of release 1.6. Trials 10 to 14 were taken back,
their scripts too, and the schedule trim's search for room went into
``flow/room.tcl``. On trial 9's layout the sign-off read::

  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks
  figures: period_ns=8.772 setup_slack_ns=0.79419 hold_slack_ns=0.066608

=========================  ===================  ==========================
figure                     release 1.5 (r46)    trial 9
=========================  ===================  ==========================
setup, func, slow          +0.784 ns            +0.794 ns
setup, shift, slow         +2.098 ns            +2.869 ns
hold, fast                 +0.115 ns            +0.067 ns
port skew, core_clk, slow  --                   0.131 ns
decap cells                none                 18,567 placed, 14,551 in
                                                the routed layout
utilization at floorplan   76.6%                78.4%
global-route overflow      15 tracks            16 tracks
=========================  ===================  ==========================

The hold of +0.067 ns is on ``u_tables.tbl_data`` into engine 0's order
slices, in both modes at fast. These root registers launch straight into
registers behind two clock gates (the engine's and the slice bank's), as
the input FIFO does behind the engine gate (run r43), and the sign-off
reads that hold 0.083 ns below the flow's extraction (+0.149 ns in a
session of the fast corner alone). The routed repair trusts its
extraction, so it saw nothing to mend there. Three attempts to add that
margin (trials 11, 13 and 14) missed, and the row ``release/hold`` in
``signoff/pending`` holds the figure. ``make signoff`` now ends with
``flow/check_release.py``, which holds the sign-off's setup, hold and IR
figures to release 1.5's, and which fails on this hold, as it must.

Not done here: a clock offset for the table node's data registers, which
would buy engine 0's hold with the broadcast's setup (+1.42 ns at engine
3). The layout of trial 2 had decap cells in the placement blockages too;
the release's DRC and LVS come from run r52.
