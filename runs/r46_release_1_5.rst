Release 1.5, revision 3 from spare cells
========================================

Revision 3 adds ERROR_STATUS bit 3 (engine wait) and ID 0x42490003. It was
made as a metal-only ECO on the routed release 1.4 database, which make
rebuilds from main's sources, with ``flow/spare_eco.tcl`` and nothing but
the layout's spare cells (*BICM block specification*, section Metal-only
ECO). This run records the three tries that took the ECO to sign-off and
the release run from a clean clone.

Tries
-----

Every try ran the ECO script on the same rebuilt release 1.4 database at
six threads. Detailed routing of the changed nets took about 6 s.

1. **31 gates, no fanout fix.** The flow's timing was release 1.4's at
   both corners, and the new paths had +1.67 ns of setup at slow and
   +0.158 ns of hold at fast at worst. The equivalence proof of the routed
   netlist against the patched RTL ended with no answer after 819 s. Giving
   the spare flop's output net the RTL register's name, and then its
   instance too, changed nothing (540 s each). The prover's list of open
   goals showed the input stage's registers false under a relation that
   names alone give, in a state that no run reaches. The cause was the read
   term: the gates ORed ``error_status[3]`` into ``acc_rdata[3]`` on
   ``ring_reg`` alone, while the RTL's read gives ``ring_table`` priority.
   The two are never both set, but only because both decode one address
   register, an invariant that the proof from any start state did not find.
2. **With ``!ring_table`` in the read select** (two gates more). The proof
   passed in 24 s. The sign-off's ``frozen``, ``equiv``, ``rtl`` and
   ``slack`` passed, and ``electrical`` failed on fanout:

   .. code-block:: text

      fail fanout/func/slow_1p08V_125C: 4 pins over; worst u_tables.ring_state[0]$_DFFE_PP0P_/Q 10 (at most 8), u_tables.ring_state[1]$_DFFE_PP0P_/Q 10 (at most 8)

   ``ring_state[1:0]`` already had 8 loads, and ``ring_addr_q[1]`` and
   ``ring_table`` went from 6 and 8 to 9.
3. **With fanout buffers.** A base net over 8 loads now gets a spare
   ``buf_2`` near the new loads, which takes them and the nearest base
   loads (three base loads moved). The partial sign-off passed every check
   that it ran:

   .. code-block:: text

      PASS  electrical   19 of 19 items passed, 373 s
      PASS  slack        39 of 39 items passed, 392 s
      PASS  frozen       9 of 9 items passed, 548 s
      PASS  rtl          6 of 6 items passed, 616 s
      PASS  clocks       13 of 13 items passed, 822 s
      PASS  routing      6 of 6 items passed, 2076 s
      figures: ... setup_slack_ns=0.78361 hold_slack_ns=0.11468

   with 0 cells added, removed, resized or moved and 84 nets rerouted.

The ECO takes 37 of the 1,680 logic spares: 31 gates, two repeaters and
four fanout buffers, from seven groups. Most come from the groups by the
ring registers (``spare_g00`` 15, ``spare_g26`` 9, ``spare_g04`` 6), two
each from the groups by the dispatcher (``spare_g32``, ``spare_g33``) and
from ``spare_g02``, and one from ``spare_g14``. No type ran short within the
500 um reach. 1,643 logic spares are left: 119 flops, 471 inverters, 232
NAND2, 230 NOR2, 117 AOI21, 120 OAI21, 60 AOI22, 120 muxes, 60 XOR2, 54
buffers and 60 delay cells.

.. image:: ../doc/eco_spares_r46_g00.png
   :width: 600

The close-up shows ``spare_g00`` by the table node after the ECO, with
the 15 cells that it gave highlighted and its other cells still on their
ties (``make eco-images``).

Review
------

A review of the interface text, the patches and the script (design
review, fifth review) found four faults, none in the gates. The bench did
not read bit 3 after writes of data bit 3 to another register, so RTL
that cleared the bit on any register write passed every run (E2). The
ring run now reads it after its last ``ENGINE_ENABLE`` write. On that
altered RTL the bench fails:

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 80 s
           fail run/test=ring: BENCH FAIL (1 failures), after: FAIL ring at 929000.0 ns: read 8001 gave 00000000, expected 00000008 (mask 00000008)

The repeaters stood by their loads, not 400 um along their nets, because
each group holds one buffer (E1), and the specification now says so. The
interface and specification texts were corrected for E3 and E4.

Other checks of the script were seen to fail once. With the reach cut to
150 um it stops before changing anything:

.. code-block:: text

   [ERROR FLW-0945] spare ECO: no free nor2_1 within 150 um of gate head_waiting at (698, 1370), nearest free at 201 um

The spare check passes a layout with spares in use only with
``--allow-used``, and then fails a used spare left with a tied input (one
input of ``spare_g04_a21oi_1_1`` put back on its tie in a copy of the DEF):

.. code-block:: text

   FAIL used: 37 spares in use, 1643 free; 2 pins of spares in use still tied or open ['spare_g04_a21oi_1_1/B1', 'spare_g04_nor2_1_3/Y']

The run
-------

In a clean clone of a3f620e, ``make signoff SIGNOFF_FLAGS="--record -j
12"`` built release 1.4 and revision 3 and their views, then stopped at
the listing after ``make handoff``, which could not list the phony
prerequisite that brings in revision 3's views (a make fault, 19 minutes
in). The listing was mended in a3e6a46, the clone was brought to cc2b47e,
and ``make signoff`` ran again in it. Every stage found its inputs'
content unchanged and was not redone, so the layouts are those that the
clean clone built. The rest took 116 minutes: the whole sign-off of
``bicm``, the project's checks on it, revision 3's sign-off, and the
project's checks on the ECO database.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2978 s
   SIGNOFF PASS bicm: 29 passed; not applicable: lock, frozen, levels, faults, record
   ...
   PASS  mutants      2 of 2 items passed, 2028 s
   PASS  frozen       9 of 9 items passed, 2052 s
   PASS  lvs          11 of 11 items passed, 3227 s
   PASS  drc          3 of 3 items passed, 3595 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... power_mw=85.996 period_ns=8.772 setup_slack_ns=0.78361 hold_slack_ns=0.11468 ...
   SIGNOFF PASS bicm_eco2: 30 passed; not applicable: lock, levels, faults, record
   sign-off exit: bicm 0, bicm_eco2 0

``lock`` is not applicable in a clone; ``signoff lock`` passes in the
project. The project's checks passed on both layouts, except the
utilization at the floorplan, which stands in ``signoff/pending``. On the
ECO database: the routed netlist proved equal to the patched RTL (23 s),
37 spares in use and 1,643 free with no used pin tied or open, every
clock check at both corners, the four-state reset (``ERROR_STATUS``
00000004, bit 3 known) and 32 of 32 chains shifting. The views that the
ECO configuration's ``rebuilt`` check compared had been committed from a
build of the same sources, and were the same.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 24 22 22

   * - figure
     - target
     - release 1.4 (run r45)
     - release 1.5
   * - sign-off
     - SIGNOFF PASS, both
     - ``bicm`` PASS, 29 checks
     - ``bicm_eco2`` PASS, 30 checks; ``bicm`` PASS, 29
   * - cells added, removed, moved, resized
     - 0 each
     - --
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - --
     - 84
   * - spares used, left
     -
     - 0, 1,680
     - 37, 1,643
   * - setup at slow, worst (ns)
     - at least +0.764
     - +0.784 (func)
     - +0.784 (func)
   * - setup at slow, shift (ns)
     -
     - +2.105
     - +2.098
   * - hold at fast (ns)
     - at least +0.100
     - +0.115
     - +0.115
   * - latest register at slow, core / ring / scan (ns)
     - at most 3.0
     - 2.991 / 2.947 / 2.995
     - 2.991 / 2.947 / 2.995
   * - unscheduled skew at slow / fast (ns)
     - at most 0.6
     - 0.317 / 0.162
     - 0.317 / 0.162
   * - skew schedule
     - 22 of 22, both corners
     - 22 of 22
     - 22 of 22
   * - hold buffers
     - under 2%
     - 1.72%
     - 1.72%
   * - power (mW), IR drop
     - IR within 3%
     - 86.0, 0.11%
     - 86.0, 0.11%
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - bench (Mcells/s)
     - at least 440
     - 452.6
     - 452.6 (revision 3)
   * - coverage, mutants
     - 90%; 85%, 70%
     - 99.8%, 99.7%; 27 of 30, 16 of 20
     - the same on revision 3

The worst paths of both corners are release 1.4's. On the final ECO the
worst hold of a new path is the new register's own loop, +0.161 ns at
fast in the flow's extraction, and every other new path holds with at
least +0.45 ns (design review, fifth review). Revision 3's skew and
insertion figures are from the project's clock checks on the ECO
database.

What failed or went unchecked
-----------------------------

* None of the sign-off's 50 drawn mutants lies in the new logic. Of 14
  review draws (run r47) only draw 14 has one (bit 3 of ``ENGINE_ENABLE``
  inverted in ``engine_wait``), and the bench catches it. Eleven wrong
  copies of the patched RTL, each failing the bench, cover the rest.
* The two repeaters stand by their loads (review E1).
* The scan test cannot reach about 110 stuck-at faults of the logic that
  feeds the new register (specification, section Metal-only ECO).
* The release bars (``--release``) were not run, since the open rows of
  ``signoff/pending`` fail them by rule.
