SRAM clock branches after the tree
==================================

In run r25 the tree builder was asked for each SRAM clock pin 1.00 ns
ahead of the register mean. The frame SRAMs are clocked behind their
engine gates, whose outputs the builder reaches at 1.2 to 1.5 ns, so it
padded every register until those pins could be that early, and the latest
register came at 3.288 ns at slow. This run takes the SRAM clock pins away
from the builder and gives them branches of their own afterwards. It
starts from the placement of run r25 and was built with ``make cts
NUM_CORES=6`` and checked with ``make clock-checks STAGE=4_cts``. Runs r29
are trials of the same hooks on that placement.

What the netlist clocks
-----------------------

Each frame SRAM clock pin is on the output net of its engine gate
(``g_eng[N].u_eng.u_clock_gate.u_icg``), with 2,104 loads before the tree.
The five table SRAMs are on the core clock mux output (``_0905_``), with no
gate, at the top edge of the tables in the south row.

Fix
---

``flow/clock_tree.tcl`` now disconnects the 13 SRAM clock pins before the
tree and keeps each pin's net in a global, since both hooks run in the one
session of the tree step (both appear in ``4_1_cts.log``). The builder then
balances the registers alone::

    [INFO CTS-0901]  Latency 2682.6 - 2858.9 ps, skew 176.3 ps

``flow/post_cts.tcl`` hangs the pins back on before the trim loop, each
through a buf_16 of its own:

* A frame SRAM is fed from the first buffer of its gate's tree where that
  buffer is at least 0.20 ns ahead of the slow offset (engines 1 and 3).
  Elsewhere (engines 0 and 2) the builder had delayed the gate's clock pin
  by one buffer to balance a shorter gated tree. The gate's clock pin then
  moves up the tree past that buffer, the SRAM buffers hang on the gate
  output, and the gate's tree is held back with buf_4 stages until its root
  is where the builder put it.
* The table SRAMs hang on a chain of buf_16 along the table row, fed by a
  tap at the core tree's root buffer, nearest SRAM first.

The existing trim loop then adds buf_4 stages on each pin, now up to 12
instead of 8, since the nearest table SRAM starts about 0.9 ns early. From
the log::

    g_eng\[0\].u_eng.u_clock_gate.u_icg: branches from g_eng\[0\].u_eng.u_clock_gate.u_icg/GCLK, gate 1.212 ns, its tree 1.633 ns (1.682 before)
    g_eng\[1\].u_eng.u_clock_gate.u_icg: branches from clkbuf_0_g_eng_1__u_eng__3417_/X, gate 1.283 ns, its tree 1.450 ns (1.441 before)

Results
-------

These are tree-stage figures (placement wire values). Times are in ns.

=========================================  ====================  ====================
figure                                     r25                   r28
=========================================  ====================  ====================
core_clk latest register / mean, slow      3.288 / 3.215         2.982 / 2.831
core_clk latest register, fast             1.638                 1.477
ring_clk latest register, slow             3.461                 3.079
scan_clk latest register, slow             3.507                 3.091
SRAM clock pins, slow                      2.190 to 2.290        1.807 to 1.908
core_clk skew, slow / fast                 0.134 / 0.139         0.293 / 0.195
groups within 150 ps, slow / fast          22 / 22               22 / 22
largest schedule miss                      75 ps                 122 ps (bit_pointer_0, slow)
ring balance in shift, slow / fast         +0.241 / +0.054       +0.235 / +0.042
tree WNS at slow                           +0.699                +0.502
hold, slow / fast                          +0.184 / +0.085       +0.233 / +0.078
hold buffers, share of cell area           0.12%                 0.14%
=========================================  ====================  ====================

The insertion check now passes for core_clk at the tree stage and still
fails for ring_clk (3.079 ns) and scan_clk (3.091 ns, reached at a ring
register). The ring tree is delayed at its root until its mean is at least
0.12 ns past the core mean. Its last delay stage overshoots to +0.235 ns,
so the ring registers stay at 3.08 ns.

Trials (run r29)
----------------

=====================================================  ===========  ===========  ===========
trial on the r25 placement                             core mean    core latest  groups
=====================================================  ===========  ===========  ===========
table SRAMs left to the builder, frames hung after it  not checked  not checked  not checked
engine 3 hung on its gate, the gate not moved          2.907        3.098        22 / 22
as committed (run r28)                                 2.831        2.982        22 / 22
=====================================================  ===========  ===========  ===========

With latencies asked for the table SRAMs alone, the builder padded the
registers just as much (latency 2,225 to 3,321 ps), so every SRAM pin must
be taken off. The second trial also left fast hold at -0.006 ns after the
tree. There, two buf_16 on engine 3's gate output slowed the gate by
0.13 ns, and every register of that engine with it. A gate is therefore
used as the source only where it is moved up the tree and its own tree is
held back.

Moving a gate up by one buffer joins it to a tree net that also feeds the
other gates, and the hold stages may stop up to 0.05 ns short. Engine 0's
registers end 0.08 to 0.12 ns ahead of the mean (capture_0 and
bit_pointer_0), which is within the window but leaves little margin.

Not done
--------

The aim of about 2.85 ns at the tree stage was not met. Routing added
about 0.15 ns in run r13, so the routed core_clk is likely over 3.0 ns
again. ``make route`` and the routed clock checks were not run. The trial
without fences (the stripe hooks removed from ``flow/config.mk``) was not
made. Global route was not run, so the effect on overflow of the new clock
nets, which run up to 800 um from an engine gate to its SRAMs, is unknown.
The Skew schedule document still describes the latencies that the flow
used to ask of the tree builder, and was not regenerated. After the build,
only a comment in ``flow/post_cts.tcl`` changed.
