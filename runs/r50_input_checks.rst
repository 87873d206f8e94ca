Revision 4: input checks made at the port
=========================================

``bicm_enc_rx`` made its sideband, directory and length checks on the beat
at the head of the skid buffer, and raised ``err_event`` when that beat
popped. A beat that goes on to the dispatcher pops only when the register
in front of the dispatcher is free. While that register held a first beat
that no engine took (``ENGINE_ENABLE`` at 0, or every engine holding two
frames with its cell stream stalled), the beats behind it were neither
checked nor recorded, and a directory write made during the wait decided
the fate of a codeword that was taken long before.

The checks now start at the port. As a beat is taken, its sideband range
check and its mode number are registered, and in the next cycle the beat is
judged, with the directory valid bit read then, against the codeword state
kept on the port side. The verdict (first beat, forward, drop) is written
into the beat's slot, and the buffer head uses it to drop or forward the
beat. A beat taken into an empty buffer is judged in the cycle in which it
is already at the head, so the head takes the verdict straight from the
judging logic then. ``err_event`` comes from the judging step, once per
failing codeword, whether or not the dispatcher takes beats. What reaches
the engines, the drops, the counts and the engine wait bit are as before.

A first version looked the directory bit up straight from ``enc_tuser`` in
the cycle of the take. Synthesis of the whole block (``make synth``)
missed the core clock by 0.645 ns on that lookup, since ``enc_tuser`` comes
4.4 ns into the cycle, so we moved the lookup to the judging cycle. With
the input empty, errors are still recorded at the same edge as in
revision 3.

We ran the input checks with modes 111 and 120 of the ``core_reset`` case
list in place of modes 108 and 120 of the change request, because that
list carries tables and expected cells for mode 111 and leaves 108 and 120
invalid. The bench cases, the case lists and the reference model are
unchanged, because the model does not follow the input timing.

Tests
-----

The new test ``input_checks`` is in the ``reset_values+pre_enable+engine_wait``
run. Each case starts with a two-beat codeword of mode 111, which fails the
length check and waits at the dispatcher. The cases are the following.

* With ``ENGINE_ENABLE`` at 0, a one-beat codeword of channel 60 follows
  in the next cycle, and all three beats must be taken in three cycles.
  Ring reads sent right after the last beat must return 0xB and 2, the
  same 200 cycles later with ``enc_tready`` still low and no cell out, and
  again after the enable, which shows that nothing is counted twice.
* A good mode-111 codeword whose first beat is taken behind the two-beat
  codeword waits 50 cycles, which must read 0xA and 1. The host then clears
  the mode's valid bit and enables the engines, and the codeword must come
  out with all its cells checked.
* A 254-beat codeword of the invalid mode 120 behind the two-beat codeword
  must have exactly its first beat taken and read 0xE and 2 after 50
  cycles. The host then sets the valid bit and enables the engines, and no
  cell of it may leave.
* After a core reset, eight codewords fill the four engines with every
  cell stream stalled. The same two codewords as in the first case must
  then read 0x3 and 2 right after the last beat and 200 cycles later, and
  again after the streams have drained.

Commands::

    signoff run signoff/bicm.toml --only lock,design,bench -j 4 --out build/signoff/rx
    signoff run signoff/bicm.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/rx-mut

For the old RTL we copied ``rtl/`` of 7e5d0ae into ``build/rx_sim/old_rtl``
and built the new testbench on it in the simulator, with the same options
as the sign-off's bench build, then ran ``+test=input_checks`` and the whole
``+test=reset_values+pre_enable+engine_wait+input_checks`` run. The first
three tests of that run pass on the old RTL, and ``input_checks`` fails
there with 18 failures, among them::

  FAIL input_checks at 1110200.0 ns: read 8001 gave 00000008, expected 0000000b (mask ffffffff)
  FAIL input_checks at 1111450.0 ns: read 8002 gave 00000000, expected 00000002 (mask ffffffff)
  FAIL input_checks at 1307229.8 ns: frame 1 (channel 5 count 0, 16200 bits rate 8/15 256 points), taken with its mode valid, was not sent
  FAIL input_checks at 1326300.1 ns: cell1 starts a frame of channel 45 count 0 that no codeword waits for
  FAIL input_checks at 1422150.0 ns: read 8001 gave 00000000, expected 00000003 (mask ffffffff)
  BENCH FAIL (18 failures)

On the new RTL::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        17 of 17 items passed, 57 s
  figures: bench_mcells_per_s=452.6

The twelve runs took 39.0 s of simulation in all. The run that holds the
new test went from 1.9 s to 2.7 s against an earlier run without it, and
the whole bench took 41.2 s in that earlier run, so the run time varies
with the load by more than the test adds.

The run with coverage and mutants::

  PASS  coverage     3 of 3 items passed, 134 s
  PASS  bench        17 of 17 items passed, 135 s
  PASS  mutants      2 of 2 items passed, 868 s
  lines     99.812 % (at least 90), 1589 of 1592 covered
  branches  99.751 % (at least 90), 801 of 803 covered
  all       90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
  control   80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

No line or branch of ``bicm_enc_rx`` is left uncovered. The draw has two
mutants in the new logic, ``head_judged`` inverted at the buffer head and
``taken`` stuck at 1, and the ``core_reset`` run catches both. The seven
survivors lie in ``eng_write`` and ``eng_read``, which this change leaves
alone.

Recording times
---------------

We measured in the simulator, with a probe on the registers, when
``ERROR_STATUS`` and ``ERROR_COUNT`` change. A sideband or directory error
is recorded at the second rising edge after the one that takes the first
beat, and a length error at the second rising edge after the one that takes
the ``enc_tlast`` beat, for codewords of 1, 5 and 255 beats. With the input
empty before it this is the edge of revision 3. Behind a codeword that waits
for an engine, a failing codeword is recorded at the same edge, where
revision 3 recorded it only when the waiting codeword moved on.

Behind a waiting codeword of one beat, a 10-beat codeword that fails the
sideband check is taken in full, because its beats leave the skid buffer
without reaching the register. Behind one of two beats only its first beat
is taken, its error is recorded, and the rest waits with the stream until
the engines are enabled. Revision 3 took the same beats in both cases.

Results
-------

========================================  =======================  =======================
figure                                    before (7e5d0ae)         after
========================================  =======================  =======================
case A, ``ENGINE_ENABLE`` 0               0x8 and 0                0xB and 2
case A, every engine full                 0x0 and 0                0x3 and 2
case B, valid bit cleared while waiting   dropped, bit 2           sent
case B, valid bit set while waiting       sent                     dropped, bit 2
``input_checks`` failures                 18                       0
bench runs                                17 of 17 (without it)    17 of 17
``bicm_enc_rx`` cells and flops           1608 and 346             1679 and 364
``bicm_enc_rx`` area, scan flops          32,900 um2               34,717 um2
worst setup slack in synthesis            -0.499 ns                +0.014 ns
lines                                     99.81% (1567 of 1570)    99.81% (1589 of 1592)
branches                                  99.75% (787 of 789)      99.75% (801 of 803)
mutants, all                              27 of 30, 1 set aside    27 of 30, 1 set aside
mutants, control                          16 of 20                 16 of 20
========================================  =======================  =======================

Coverage and mutant figures before are those of run r47, on the revision 3
copy that 7e5d0ae moved into ``rtl/``. The synthesis figures come from
``make synth`` on each RTL. Before, the
worst path ran from ``enc_tvalid`` to the enables of the skid buffer's data
flops. After, it lies in ``eng_write``, and no path of ``bicm_enc_rx`` is
among the 20 worst. Synthesis slack is an estimate, and layout was not run.

Unchecked
---------

The bench reads the registers over the ring only, so it checks that an
error is there before a read sent after the beat arrives, not the exact
edge. The edges above were measured with a probe in a scratch copy of the
testbench, which is not committed. The layout, the gate-level simulation
and the other sign-off groups were not run. The unit testbench of ``bicm_enc_rx`` and ``bicm_dispatch``
(``tests/unit/top``) passes. Its ring testbench fails on the ID, which it
expects as 0x42490002 while revision 4 reads 0x42490004 from
``bicm_tables``, which this change leaves alone. The revision 3 patch set
in ``eco/`` was not applied to the new ``rtl/``.
