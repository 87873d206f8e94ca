Keep-outs, clock tree and routed ECO
====================================

This run rebuilt the block from the RTL of commit ad6ed85 (the wide-tail
fix of the read side) with the fixes that run r05 called for. The layout of
commit 5c065cf is the one that the whole sign-off below judged. An earlier
build of commit 19d6613 gave the same figures and differed only in the names
of the SRAM tie cells, whose escaped names stopped the sign-off's netlist
reader; that sign-off run was stopped.

RTL change
----------

The only RTL change since run r05 is the read side's tail path (ad6ed85).
The bench's ``wide_tail`` run failed on it: 16,200-bit frames at 1024 and
4096 points gave 169 to 265 wrong cells of their 180 or 270 tail cells, and
the 4096-point stream paused. The tail cells were built 8 bits wide, a cell
that ended on a chunk boundary left the pointer on the wrong column, and
three staged chunks a column were too few for 12-bit cells. The fix costs
about 324 cells an engine; ``wide_tail`` now runs in the sign-off bench.

Changes
-------

* SRAM keep-outs of 20 um on the pin edge and 5 um on the other edges, in
  place of 20 um all round. Cells now fill 84.9% of the free rows at the
  floorplan (with scan flops), against 90.2%.
* Clock tree of ``buf_8`` and ``buf_16`` at 0.15 ns slew.
* A timing ECO after detailed routing on extracted wires, with a 0.6 ns
  hold floor on the ring crossing for shift mode.
* Estimates before routing follow the extraction rules.
* Each SRAM gets tie cells of its own, scan_clk an input buffer, and the
  chains are cut counting the synchronizer first stages.

We compared two clock trees on the same netlist and flow, both routed:

============================  ==================  ===================
figure at slow, routed        buf_4 to buf_16,    buf_8 and buf_16,
                              0.2 ns slew         0.15 ns slew
============================  ==================  ===================
register mean arrival (ns)    3.265               3.010
latest register (ns)          3.422               3.205
skew, registers (ns)          0.612               0.284
hold buffers (share of area)  0.56%               0.44%
============================  ==================  ===================

In an earlier pair of runs (commit afc02d6, before the ECO's crossing
floor), the build without the extraction rules in the estimates routed as
well but failed shift-mode recovery at sign-off (-2.47 ns), so the rules
stay.

Results
-------

Detailed routing was clean, and the ECO kept two rounds:

::

  [INFO RCX-0911] Round 2 kept: setup slack 0.955, total 0.000, hold slack 0.051, pins at or over limits 0.
  [INFO DRT-0199]   Number of violations = 0.
  Scan: 35808 flops in 32 chains of 1119 to 1119, 18 lockup latches

==========================  =========  ==============================
figure                      r05        r06
==========================  =========  ==============================
setup WNS at slow (ns)      -1.189     +0.725 (sign-off), +0.955 (flow)
setup WNS, shift (ns)       +0.213     +0.670 (sign-off)
hold WNS at fast (ns)       -0.201     +0.037 (sign-off), +0.101 (flow)
clock slew at typ (ps)      625        within 150 (sign-off clocks)
core register mean (ns)     3.98       3.010
clock skew (ns)             0.92       0.284
scan chains                 1113-1115  1119 each
==========================  =========  ==============================

The routed netlist is proved equal to the RTL (``make equiv``, 86 s),
every output is known after reset in the four-state simulation, and all
32 chains shift. The hand-off views were written from the final database.

Still missed
------------

The clock insertion delay at slow stays over 3.0 ns (latest register
3.205 ns, ring tree 3.098 ns), and the table capture group comes 196 ps
after the mean against a 150 ps window. Both are in ``signoff/pending``.
Sign-off
--------

The whole sign-off of this layout (``signoff run signoff/bicm.toml
--record``, 41 minutes on 12 cores) passed:

::

  PASS  slack        39 of 39 items passed, 822 s
  PASS  clocks       13 of 13 items passed, 1388 s
  PASS  lvs          11 of 11 items passed, 2356 s
  PASS  drc          3 of 3 items passed, 2489 s
  SIGNOFF PASS bicm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: ... power_mw=127.2 period_ns=8.772 setup_slack_ns=0.67038 hold_slack_ns=0.037272

Its figures are in ``runs/signoff.csv``. The surviving mutants it listed
are the ones argued in the bench notes (eng_read column heads and the write
side's final flush).
