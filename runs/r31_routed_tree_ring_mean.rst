Routed tree with the SRAM branches, and the ring at the core mean
=================================================================

Runs r25 and r28 were judged at the tree stage only. Run r31 is the first
routed layout of the engine stripes and the SRAM clock branches (commit
311a424, ``make route NUM_CORES=6``). Run r32 adds the ring tree change
below (commit f041bf8, tree, global route and routing redone on the
placement of run r31). Run r33 is the same commit with the stripe hooks
taken out of ``flow/config.mk``, a trial that is not kept. Each was checked
with ``make clock-checks STAGE=5_route`` and ``flow/check_overflow.py``.

What routing does to the tree
-----------------------------

The latest core_clk register moved only from 3.006 to 3.038 ns at slow from
the tree stage to routing in run r31, but the register mean fell from 2.879
to 2.810 ns, so the skew at slow widened from 0.266 to 0.423 ns. The ring
tree went the other way, from 3.081 to 3.152 ns, and the ring balance in
shift failed at +0.325 ns.

Clock trunks are already routed on the layers that the tree builder priced,
since ``flow/fastroute.tcl`` sets ``set_routing_layers -clock Metal4-Metal5``.
That range binds only the nets that reach no register or macro clock pin,
which is also the rule by which the estimate prices a net as a clock wire.
The routed lengths show that the trunks detour instead. The frame SRAMs
block Metal1 to Metal4, so a vertical trunk must go round an SRAM row,
through the middle gap or past either end::

    net                                 pins  HPWL (um)  routed (um)
    clknet_7_8__f_g_eng_0__u_eng__3417_    5      527        1,314
    clknet_7_5_0_g_eng_1__u_eng__3417_     5      656        1,322
    clknet_3_0__f_g_eng_0__u_eng__3417_    8    1,122        1,506

The latest register of run r31 (``g_eng[0].u_eng.u_buffer.desc_b[82]``, just
above engine 0's SRAM b) hangs on the first of these. The SRAM branch nets
are priced as signal wires, because they end at an SRAM pin. They still
route 77% to 84% on Metal5 (741 to 826 um each for the frame SRAMs), and
the frame SRAMs of engines 0 and 1 came 0.20 ns earlier after routing. We
tried a buf_16 at each SRAM pin, which makes the long branch a trunk net, on
the tree database of run r31. That moved the SRAM pins by +0.04 to +0.12 ns
in the estimate, well short of the -0.20 ns that routing gave, so it was not
taken.

Ring tree
---------

``flow/post_cts.tcl`` now delays the ring tree only until its mean is within
0.05 ns of the core mean at slow, where it was held 0.12 ns past it. Each
ring output port gets an ``sg13g2_dlygate4sd3_1`` behind its flop instead,
named ``hold_ring_out*`` so that the hold buffer check counts it. This is
the ring change of run r19 alone. Its gate copies for the frame SRAMs, which
left the equivalence proof without an answer, were not taken.

In run r32 the ring mean came to 2.915 ns at the tree stage, against a core
mean of 2.874 ns, as the hook measures them. The clock checks of the tree
stage give ring_clk 2.978 ns and a ring balance of +0.084 / -0.046 ns, with
22 of 22 groups at both corners (94 and 106 ps off at most). Routing again
made the ring 0.11 ns later and the core 0.07 ns earlier. The shift-mode
timing of the routed database, extracted at fast with
``constraints/shift.sdc``, gives the ring output ports +0.56 ns of hold and
the mode's worst hold +0.04 ns (``g_eng[0].u_eng.u_map.cell_tvalid``).

Results
-------

Routed figures, times in ns at slow unless marked.

==========================================  ==================  ==================  ==================
figure                                      r31                 r32                 r33 (no stripes)
==========================================  ==================  ==================  ==================
core_clk latest register / mean             3.038 / 2.810       3.009 / 2.802       3.131 / 2.985
ring_clk latest register                    3.152               3.035               3.072
scan_clk latest register                    3.185               3.073               3.165
latest register at fast (core_clk)          1.438               1.438               1.448
skew of core_clk, slow / fast               0.423 / 0.215       0.402 / 0.216       0.281 / 0.140
groups within 150 ps, slow / fast           17 / 22             20 / 22             21 / 22
ring balance in shift, slow / fast          +0.325 / +0.104     +0.216 / +0.055     +0.072 / -0.011
routed WNS at slow                          +0.418              +0.404              +0.756
hold, slow / fast                           +0.256 / +0.100     +0.305 / +0.100     +0.241 / +0.096
hold buffers, share of cell area            0.51%               0.45%               1.55%
overflow, tracks / gcell edges              13,729 / 6,626      8,903 / 5,199       8 / 7
router violations, antenna nets             0, 1                0, 1                0, 3
equivalence, scan shift                     not run             proved, 32 of 32    not run
==========================================  ==================  ==================  ==================

The schedule misses at slow are these, in ps off their window of 150 ps:

=================  ===============  ===============  ===============
group              r31              r32              r33
=================  ===============  ===============  ===============
frame_sram_0a      in               in               164 early
frame_sram_1a      154 early        in               in
frame_sram_1b      152 early        in               in
table_sram_3       154 late         163 late         in
capture_0          181 late         158 late         in
bit_pointer_1      161 late         in               in
=================  ===============  ===============  ===============

Run r32 is kept. A second build of its commit from placement on gave the
same timing, overflow and clock checks. The equivalence proof of its routed
netlist (``make equiv``) passed in 17 s, and ``make scan-shift`` shifts all
32 chains. ``make route-check`` passes six of its seven items and fails the
antenna item on one net, ``scan_en``. The router leaves it unrepaired
because the placement hook keeps every input port net from later repair
(run r24), so this failure comes with that change, not with the tree. Run
r33 fails it on three ring input ports for the same reason.

Without stripes (run r33) global route is nearly clean and routing no
longer widens the skew. But without the engine gates in their stripes'
gaps the tree comes 0.11 ns later, and the hold buffers grow to 6,624 cells
(1.55% of the cell area).

Open
----

* Insertion at slow still misses: core_clk by 9 ps, ring_clk by 35 ps and
  scan_clk by 73 ps (at a ring register) in run r32. Routing moved the
  ring 0.19 ns later against the core mean, so the ring mean would have to
  stop about 0.05 ns before the core mean at the tree stage, with a finer
  last balance step than a buf_2. This was not built. scan_clk also comes
  about 0.06 ns after core_clk at the core registers (3.066 ns at
  ``g_eng[0].u_eng.u_write.beat_cur[41]`` at the tree stage), so it needs
  a core tree shorter by as much again.
* Two groups miss their window at slow after routing (table_sram_3 and
  capture_0). In run r31 the tree stage had all 22 within 106 ps at both
  corners.
* Global-route overflow of 8,903 tracks on 5,199 edges, mostly on Metal2
  inside the stripes. Detailed routing still ends with no violation. The
  stripes pack the engines too densely for the router, which the trial
  without them shows.
* Not run: the sign-off and the hand-off views of these layouts, the
  clock checks at the tree stage of run r33, the route check of
  run r31 (its antenna net is from the router's log), and the equivalence
  and scan shift of runs r31 and r33.
