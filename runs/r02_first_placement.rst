First placement
===============

The first placement of the whole block (flow through ``make place``, slow
corner, ideal clocks, 5% derate, 0.26 ns setup uncertainty) missed the core
clock by 1.22 ns (TNS -38.9 ns). Every failing endpoint was in
``bicm_enc_rx``:

::

  u_enc_rx.rx_desc[44]$_DFFE_PP_/D   8.32   9.54   -1.22 (VIOLATED)
  u_enc_rx.rx_desc[43]$_DFFE_PP_/D   8.30   9.48   -1.17 (VIOLATED)
  u_enc_rx.rx_data[12]$_DFFE_PP_/D   8.28   8.93   -0.65 (VIOLATED)

The descriptor decode worked out K, p0, wband and the column counts from the
sideband in one cycle, through dividers by 15 and 64. Commit e18b372 turned
the decode into tables on (frame length, rate) and constellation with a
register between, and shortened the table divider in bicm_tables.

=======================  =========  =========
figure                   before     after
=======================  =========  =========
setup WNS (ns)           -1.222     +0.233
setup TNS (ns)           -38.9      0
utilization after place  82.1%      82.1%
=======================  =========  =========

The worst paths after the fix are frame SRAM reads into their capture flops
(clock-to-output 7.67 ns with derate), which the planned early SRAM clock is
there to relieve once the tree is built. Hold at the SRAM data inputs
(worst -0.68 ns before the tree) was not judged at this stage.
