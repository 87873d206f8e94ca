BICM integration notes
======================

``bicm`` is placed on the chip as one flat hard block of 3016.32 x 2317.14 um
(6.989 mm2), with its core 10.08 um in from the east and west edges and
11.34 um in from the north and south edges. Its signals route on Metal1 to
Metal5, its supply pins are TopMetal1 straps, and TopMetal2 is left to the
chip over the whole block. The outline and the pins have been fixed since RTL
freeze.

The block is revision 4, laid out anew in release 1.6 with the same
outline, pins and port budgets as the releases before it. Revision 4 sends
the cells of ATSC A/322 in every standard mode, and its rows carry decap
cells. Each figure below names its run. Those of run r45 come from
release 1.4's layout, which has the same outline, pins, port budgets and
clock plan, and run r52, the sign-off of release 1.6, gives the new
layout's figures. Release 1.5 is revision 3, a metal-only ECO on the
release 1.4 layout, and its views stand at its commit, cc2b47e. The points
in which revisions 1 to 3 differ from revision 4 are listed in the *BICM
block interface*, section Revisions.

Signal pins
-----------

The pins sit on the edge that faces each interface. East and west pins are
on Metal3 at 4.2 um steps, north and south pins on Metal4 at 4.8 um steps,
which is ten routing tracks in both cases. Along the east and west edges the
ports are given from south to north, along the north and south edges from
west to east, and every bus in bit order with bit 0 first.

======  ======  =======================================================  ======  ============================================
side    layer   ports, in order                                          pins    position (um)
======  ======  =======================================================  ======  ============================================
west    Metal3  ``enc_tvalid``, ``enc_tready``, ``enc_tlast``,           81      y = 990.6 to 1326.6, centred on mid-height
                ``enc_tuser[13:0]``, ``enc_tdata[63:0]``
east    Metal3  for each engine N, ``cellN_tvalid``, ``cellN_tready``,   4 x 37  each group 151.2 um long and centred on
                ``cellN_tlast``, ``cellN_tuser[9:0]``,                           engine N's stripe, at y = 630.6, 1109.3,
                ``cellN_tdata[23:0]``                                            1587.9 and 2066.5 for N = 0 to 3
south   Metal4  clocks, test controls and ring (table below)             25      x = 20.0 to 135.2
north   Metal4  ``scan_in[i]`` and ``scan_out[i]`` side by side          64      pair i centred at x = 94.26 (i + 0.5)
======  ======  =======================================================  ======  ============================================

The positions are those that ``flow/pins.tcl`` asks for on the outline fixed
at RTL freeze, which runs r06, r13, r34 and r38 used. The abstract gives the exact pin shapes.
The south edge carries every clock and the ring, with ``core_clk`` first so
that it enters at the southwest corner:

===================  ================  ===================  ================
port                 x (um)            port                 x (um)
===================  ================  ===================  ================
``core_clk``         20.0              ``ring_rst_n``       48.8
``core_rst_n``       24.8              ``ring_in_valid``    53.6
``scan_clk``         29.6              ``ring_in_data``     58.4 to 92.0
``test_mode``        34.4              ``ring_out_valid``   96.8
``scan_en``          39.2              ``ring_out_data``    101.6 to 135.2
``ring_clk``         44.0
===================  ================  ===================  ================

The function of each port is given in the *BICM block interface*, section
Ports.

Supply pins and IR drop
-----------------------

The supply pins are the TopMetal1 straps of ``VDD`` and ``VSS``, 2.2 um wide,
running south to north over the whole core. A strap of each net repeats every
75.6 um, the first at an offset of 13.6 um from the west edge of the core
(``flow/pdn.tcl``). Metal1 rails under the rows and Metal5 stripes over each
SRAM connect to them. The block has nothing on TopMetal2.

The chip feeds the block with its own TopMetal2 straps, which run east to west
and meet the TopMetal1 straps where they cross. The sign-off feeds each net
only at those crossings, with the kit platform's TopMetal2 grid over the
block: straps 2.2 um wide, a pair every 75.6 um, the first ``VSS`` strap
13.6 um above the core's south edge (y = 24.94 um in block coordinates) and
each ``VDD`` strap 37.8 um above its ``VSS`` strap. ``flow/power_sources.py``
writes these 2,410 feed points into ``signoff/bicm.power.toml`` from the
routed DEF (``make power-sources``). The chip must keep TopMetal2 at this
pitch or closer over the block. On the layout of run r06, feeding every
151.2 um raised the worst drop from 0.129% to 0.133%, and feeding each strap
along its whole length gave 0.127%, so most of the drop lies in the Metal1
rails between the TopMetal1 straps. The sign-off of run r45 read 0.11%
(1.3 mV) at the typical corner with the bench workload's 86.0 mW, against
the limit of 3% a rail (run r38: 0.11% at 84.3 mW).

Clock entry and insertion delay
-------------------------------

``core_clk`` enters at the southwest corner (x = 20.0 um on the south edge),
where the specification places the clock mux ``u_core_clk_mux``, and a trunk
of four ``sg13g2_buf_16`` stages carries it east along the south band and up
the middle gap to the four engine gates. ``ring_clk`` enters 24 um further
east and ``scan_clk`` between the two. The ring tree is delayed at its root
to within 0.05 ns of the core tree's mean at slow, because both trees run
from ``scan_clk`` in ``shift``, and each ring output port has a delay cell
behind its flop for its hold there.

The chip's clock tree should be balanced against the register mean of each
clock, because every port budget counts from that arrival (next section). In
other words, the chip drives the block's ``core_clk`` pin earlier than its
own registers that face the block by the mean below. The figures are taken
midway between the early and the late arrival, from the clock pin of the
block.

==================================  ==============  ==============
arrival from the clock pin (ns)     slow            fast
==================================  ==============  ==============
``core_clk``, register mean         2.840           1.282
``core_clk``, latest sink           2.991           1.354
``core_clk``, SRAM clock pins       1.797 to 1.948  0.770 to 0.870
``core_clk``, skew of registers     0.317           0.162
``ring_clk``, register mean         2.940           1.295
``ring_clk``, latest sink           2.947           1.298
``scan_clk``, register mean         2.844           1.285
``scan_clk``, latest sink           2.995           1.357
==================================  ==============  ==============

These are the routed figures of run r45 from the *Skew schedule*, section
Measured on 5_route. The clock checks are made at slow and fast only, so the
typical arrivals are not given. The SRAM clock pins are
scheduled about 1 ns early at slow and 0.5 ns at fast, and they are not part
of the mean. Every sink is within the specification's 3.0 ns insertion
limit at slow, with 5 ps to spare at scan_clk's latest register.

Port budgets
------------

Each budget is the chip's share of the clock period outside the block. It is
counted from the clock edge as it reaches the block's registers on average,
that is from the register mean above, at every corner. An input budget of
4.4 ns lets the chip's path from its launching register reach the pin up to
4.4 ns after that edge. An output budget of 4.4 ns gives the chip 4.4 ns
from the pin to its capturing register, before the next edge. The hold bound
is 0 ns on every port. An input may change at the edge at the mean arrival
but not before it, and an output does not change before that edge.

========================================================  =====  ==========  ========  =========  ========
ports                                                     mode   clock       period    input and  hold
                                                                             (ns)      output     (ns)
                                                                                       max (ns)
========================================================  =====  ==========  ========  =========  ========
``enc_tvalid``, ``enc_tdata``, ``enc_tlast``,             func   core_clk    8.772     4.4        0
``enc_tuser`` in, ``enc_tready`` out
``cellN_tready`` in, ``cellN_tvalid``, ``cellN_tdata``,   func   core_clk    8.772     3.9        0
``cellN_tuser``, ``cellN_tlast`` out
``ring_in_valid``, ``ring_in_data`` in,                   func   ring_clk    50.0      20.0       0
``ring_out_valid``, ``ring_out_data`` out
``scan_in`` in, ``scan_out`` out                          func   core_clk    8.772     4.4        0
``scan_en``, ``scan_in`` and every data port              shift  scan_clk    40.0      8.0        0
``core_rst_n``, ``ring_rst_n``                            both   none                  8.0 to     none
                                                                                       the flops
``test_mode``                                             both   constant
========================================================  =====  ==========  ========  =========  ========

The budgets are set in ``constraints/func.sdc`` and ``constraints/shift.sdc``
and held by ``signoff/bicm.limits.toml``. The scan ports carry no data in
``func`` and take the encoder's budget there. In ``shift`` every port gets
20% of the scan period. The resets have no budget, only an 8.0 ns bound from
the port to the flops inside the block, without regard to clock latency, and
no hold check.

Every input was timed driven by ``sg13g2_buf_4`` and every output with a
load of 20 fF, with a setup uncertainty of 0.26 ns, a hold uncertainty of
0.05 ns and derates of 5% early and late. The registers on port paths lay
within 0.204 ns of the mean at sign-off (its port skew, run r45).

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer in their own domain. Each must stay low for
at least 200 ns (four ring cycles). The count assumes that both clocks run
during the reset, because each reset also clears the other domain's half of
the ring crossing through a synchronizer in that domain. The figures below
are those of the *BICM block specification*, section Resets, and of the
*BICM block interface*, section Resets.

================================  =======================================  =======================================
                                  ``core_rst_n``                           ``ring_rst_n``
================================  =======================================  =======================================
asserted                          asynchronously, at once                  asynchronously, at once
low for at least                  200 ns                                   200 ns
released in its domain            17.5 ns after the port rises             100 ns after the port rises
                                  (two core flops)                         (two ring flops)
other domain's crossing half      cleared by the third ring edge,          cleared by the third core edge,
                                  up to 150 ns                             up to 26.3 ns
ports after release               ``enc_tready`` and ``cellN_tvalid``      ``ring_in`` ignored until two
                                  low until at least two ``core_clk``      ``ring_clk`` edges after release.
                                  edges after release                      The host waits three ring cycles.
================================  =======================================  =======================================

The block needs no order between the two resets, and either may come at any
time. At power-up both must be asserted, because each clears only its own
domain and the other domain's half of the crossing. A ring command that
arrives while the core is still in reset waits in the node and is done once
the core reset ends, so the ring may be released first.

Scan test sets one more rule. With ``test_mode`` high the reset synchronizers
are bypassed, and each reset port clears its flops straight from the pin. The
tester must therefore hold both ``core_rst_n`` and ``ring_rst_n`` high
(deasserted) while ``scan_clk`` runs, and change them only with ``scan_clk``
stopped. The netlist can't show this rule, so it belongs in the test program
(*BICM block interface*, section Test ports).

Loading the tables at boot
--------------------------

The SRAMs are never reset, and a core reset makes every directory entry
invalid and clears ``ENGINE_ENABLE``. At boot the host therefore loads the
group order and point tables over the 20 MHz ring, then the directory words,
because a mode is taken as soon as its valid bit is set. It writes
``ENGINE_ENABLE`` last (0xF enables all four engines), and until that write
no codeword reaches an engine (*BICM block interface*, section Requests that
meet). Each word is one write packet of seven bytes, one byte a ring cycle,
and the node answers with seven bytes. The host keeps one transaction on the
ring at a time, so a word costs at least 14 ring cycles (700 ns).

=================================================  =====  ======================  ==============
load                                               words  ring cycles, at least   time, at least
=================================================  =====  ======================  ==============
the standard's 120 modes (group orders 3,816,      4,945  69,230                  3.46 ms
points 984, directory 144, ``ENGINE_ENABLE`` 1)
directory and ``ENGINE_ENABLE``, after a core      145    2,030                   101.5 us
reset alone
=================================================  =====  ======================  ==============

The table and directory counts are those of the *BICM block specification*,
section Table memory, and ``make model`` prints both loads from the reference
model's boot sequence. The time that the node takes to pass each command into
the core and back is not counted, nor is the ring's latency between the host
and the block, and both add to each word. The 24 modes of 1024 and 4096 points
at 16,200 bits have no tables of their own, and their directory words point at
stored tables or stay invalid.

Scan
----

The scan flops are on 32 chains, each from ``scan_in[i]`` to
``scan_out[i]`` on the north edge. In ``shift`` (``test_mode`` high) both
clock muxes pass ``scan_clk`` to every flop, and ``scan_en`` high shifts the
chains and forces every clock gate on. ``test_mode`` is static. In ``func``
both it and ``scan_en`` must be held low, and ``scan_clk`` may be stopped. In
the RTL ``scan_out`` is tied low, because the chains are stitched in the
layout.

=================================  =====================================================  =========
item                               value                                                  run
=================================  =====================================================  =========
chains                             32, balanced, each starting and ending at the north    r36
                                   edge, cut west to east and ordered by clock branch
flops per chain                    1,067 or 1,068 (34,172 in all)                         r36
branch changes                     578 of 34,140 hops                                     r36
lockup latches                     2 (``scan_lockup_*``), where a chain passes between    r36
                                   the ring and the core tree
shift clock                        ``scan_clk``, 40 ns (25 MHz)
one load or unload                 1,068 cycles, 42.72 us at 25 MHz                       r34
setup slack in ``shift``, slow     +2.105 ns, the reset path through the synchronizer's   r45 sign-off
                                   bypass, against its 8.0 ns bound
=================================  =====================================================  =========

The flops of a chain follow each other by clock branch, the clock net of a
flop before the tree is built, which is the output of one of the 400 clock
gates or of a clock mux. A branch of at most half a chain (533 flops) goes
whole into one chain. The core mux's own branch and the four engine gates'
branches cover the die, and their flops are taken in bands of 600 um. The
chains are cut west to east at the first placement, so after the
timing-driven placement neighbouring chains can overlap. Each change of
branch is a hold path whose clocks part above the gates, and the routed
hold repair buffers many of them at fast (run r36).

A lockup latch is open while the launching clock is low and holds the bit
for half a scan cycle, which covers the skew between the two trees. Capture
is timed at 25 MHz as well, with ``scan_en`` as an input. All 32 chains were
seen to shift in the simulation of the stitched netlist of run r36.

Hand-off views
--------------

The views are written from the final database, each in a session with one
corner loaded.

===========  ==============================================================  ============================
view         contents                                                        corners and modes
===========  ==============================================================  ============================
GDS          the merged layout with the SRAMs
LEF          abstract with the pins, and every layer up to TopMetal1
             blocked over the whole block
Liberty      timing model of the block                                       ``func`` and ``shift``, at
                                                                             slow, typ and fast
netlist      Verilog, with and without supply pins
SPEF         extracted parasitics                                            slow, typ and fast
SDC          the constraints as the timer holds them after the layout        ``func`` and ``shift``
spare list   every spare cell: name, cell, place, orientation and group
===========  ==============================================================  ============================

The block carries 60 groups of spare cells for metal-only changes, each
within about 250 um of any standard cell outside the SRAM rows. A group
holds two flops on the core clock, eight inverters, four NAND2, four NOR2,
two AOI21, two OAI21, an AOI22, two muxes, an XOR, a buffer and a delay
cell, with every input tied low (the flops' reset high) through the group's
own tie cells. Their names start with ``spare_g`` and the group number
(``spare_g07_nand2_1_0``), and ``spare_cells.csv`` lists them. A spare flop
is not on a scan chain. The specification's Floorplan section gives where
the groups stand and why. All of them are free in release 1.6.

==========  ==================  ==================
corner      standard cells      SRAMs
==========  ==================  ==================
slow        1.08 V, 125 C       1.08 V, 125 C
typ         1.20 V, 25 C        1.20 V, 25 C
fast        1.32 V, -40 C       1.32 V, -55 C
==========  ==================  ==================

In ``func`` ``test_mode`` and ``scan_en`` are 0 and the clocks are
``core_clk`` and ``ring_clk``. In ``shift`` ``test_mode`` is 1 and
``scan_clk`` clocks every flop. The Liberty models are written from the
mode's constraints without their driving cells, so that the chip counts its
own drivers once. The platform's extraction rules hold a single model, so
the SPEF files of the three corners differ only in round-off. The sign-off
timed slow with wire RC 11% over the rules and fast 11% under.

``make handoff`` rebuilds the set into ``build/handoff/`` from
``build/flow/results/6_final.odb``, and ``HANDOFF_DB`` names another
database. The target is kept in ``tools/handoff.mk``. The LEF, the six
Liberty models and the two SDC files are also committed in ``views/``, and
the sign-off's ``rebuilt`` check compares them with the ones just built.
``make model-check`` reads each Liberty model with the block's SDC at its
ports and compares every port's setup, hold and clock-to-output with flat
timing of the routed block at the same corner and mode, within 10 ps.

What the timing models leave out
--------------------------------

A Liberty model holds arcs between the ports and the clock pins. It can't
carry a clock-domain exception, an exception with ``-through`` or ``-to``, or
the case analysis of a mode. In run r38 the sign-off counted 15 exceptions
covering 6,504 endpoints.

============================================  ===================================================
left out of the model                         what the chip does
============================================  ===================================================
ring-to-core and core-to-ring crossings,      Connect each port to logic of its own clock, so
bounded by ``set_max_delay 8.0``              that every crossing stays inside the block, where
``-ignore_clock_latency`` with                run r38 signed them off. When the block is timed
``set_false_path -hold``                      flat from its netlist and SPEF, apply the block's
                                              crossing bounds from its SDC at the top.
the reset ports' 8.0 ns bound, no hold check  Treat both resets as asynchronous inputs that meet
                                              the 200 ns rule.
case analysis of ``test_mode`` and            Hold ``test_mode`` and ``scan_en`` low in ``func``
``scan_en``                                   and use each mode's model only in its own mode.
the 5% derates on clock-to-output and on      Apply ``set_timing_derate`` of 0.95 and 1.05 on
the clock arcs (setup and hold arcs hold      cells and nets to the model, or clock-to-output
them)                                         reads about 0.22 ns optimistic at slow.
clock uncertainty and input drivers           The chip's own.
============================================  ===================================================

Each arc counts from the block's clock port, so it holds the block's clock
insertion. The budgets of the block's SDC count from the mean register
arrival instead, so the chip can't take those figures for the model. The
reset ports have setup arcs from the clock port in the model, which allow
them 1.3 to 2.9 ns more than the flat 8.0 ns bound does (fast to slow); the
chip either tightens its reset bound by that much or times the resets flat.
``make model-check`` prints these reset figures without judging them.

Every register on either side of a crossing is inside the block, so no
crossing reaches a port and the models need none of them. In a flat timing
run the chip must not declare ``core_clk`` and ``ring_clk`` an asynchronous
clock group over the block, because that would remove the 8.0 ns bound
rather than apply it. Hold into the block is modelled at the mean clock
arrival, as the budgets are, so the 0 ns hold bound is met at the top only
when the chip's registers that face the block are balanced to that mean.
