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
