BICM block interface
====================

This is what the block shows at its ports and registers. The design behind it
is in the *BICM block specification*, and the figures of each mode are in
*Modes*. The block described here is revision 4, which starts with every
engine disabled, records in ``ERROR_STATUS`` that a codeword had to wait for
the host to enable one, and sends the cells of ATSC A/322 in every standard
mode. The points where the earlier revisions 1 to 3 differ are listed at the
end, under Revisions.

Ports
-----

==================  ===  ====  ======  ===============================================
port                dir  bits  clock   function
==================  ===  ====  ======  ===============================================
``core_clk``        in   1             core clock, 8.772 ns
``core_rst_n``      in   1     async   core reset, active low
``enc_tvalid``      in   1     core    encoder stream valid
``enc_tready``      out  1     core    encoder stream ready, from a register
``enc_tdata``       in   64    core    codeword bits
``enc_tlast``       in   1     core    last beat of the codeword
``enc_tuser``       in   14    core    sideband, read on the first beat
``cellN_tvalid``    out  1     core    cell valid, engine N (0 to 3)
``cellN_tready``    in   1     core    cell ready
``cellN_tdata``     out  24    core    I in 23:12, Q in 11:0
``cellN_tuser``     out  10    core    count in 9:6, channel in 5:0
``cellN_tlast``     out  1     core    last cell of the frame
``ring_clk``        in   1             ring clock, 50 ns, asynchronous to ``core_clk``
``ring_rst_n``      in   1     async   ring reset, active low
``ring_in_valid``   in   1     ring    byte valid
``ring_in_data``    in   8     ring    byte
``ring_out_valid``  out  1     ring    byte valid, from a register
``ring_out_data``   out  8     ring    byte, from a register
``scan_clk``        in   1             scan clock, 40 ns, used in ``shift``
``test_mode``       in   1     static  0 in ``func``, 1 in ``shift``
``scan_en``         in   1     scan    1 shifts the chains, forces the clock gates on
``scan_in``         in   32    scan    chain inputs
``scan_out``        out  32    scan    chain outputs, tied low in the RTL
==================  ===  ====  ======  ===============================================

The encoder pins are on the west edge, each engine's cell pins on the east
edge at its stripe, the ring and clock pins on the south edge and the scan
pins on the north edge. Port timing budgets are given in the specification.

``core_clk`` and ``ring_clk`` are asynchronous to each other. ``scan_clk``
replaces both in ``shift`` mode. In ``func`` mode ``test_mode`` and
``scan_en`` are 0 and ``scan_clk`` may be stopped.

Encoder stream
--------------

A beat is transferred on a rising edge of ``core_clk`` where ``enc_tvalid``
and ``enc_tready`` are both high, with the usual AXI4-Stream rules. A codeword
is the beats up to and including the one with ``enc_tlast`` high. The first
beat after a reset and each beat after an ``enc_tlast`` beat start a codeword,
and the sideband is read on that first beat only.

=====  =======  ================================================
bits   field    values
=====  =======  ================================================
5:0    channel  0 to 47
9:6    rate     0 to 11, code rate (rate + 2)/15
12:10  cons     0 QPSK, 1 16, 2 64, 3 256, 4 1024, 5 4096 points
13     len16k   1 for 16,200 bits, 0 for 64,800 bits
=====  =======  ================================================

Codeword bit i is bit i mod 64 of beat i/64. A codeword has nbeats beats (1013
at 64,800 bits, 254 at 16,200 bits), and its last beat carries 32 or 8 bits in
its low bits. The other bits of the last beat are ignored.

``enc_tready`` can go low at any beat, for example while no enabled engine is
free, while the count backstop holds a codeword (see below), or for up to 22
cycles in pass 1 of a 16,200-bit codeword (the mode's words over beats plus
one cycle for each band that ends inside a beat).
A codeword that fails a check is dropped, as described under errors.

Cell streams
------------

Each engine N sends its frames on stream ``cellN``, one cell a transfer, with
the same AXI4-Stream rules on ``core_clk``.

==========================  ===================================================
signal                      contents
==========================  ===================================================
``cellN_tdata[23:12]``      I, 12-bit two's complement
``cellN_tdata[11:0]``       Q, 12-bit two's complement
``cellN_tuser[5:0]``        channel of the codeword
``cellN_tuser[9:6]``        count of the codeword, modulo 16
``cellN_tlast``             high on cell ncells - 1 of the frame
==========================  ===================================================

A frame is the ncells cells of one codeword, cell 0 first, and all cells of a
frame carry the same ``cellN_tuser``. Frames do not interleave on one stream,
and an engine sends its frames in the order their codewords arrived.
``cellN_tvalid`` can go low inside a frame. Cell bit c (y_c) is the bit that
the block interleaver gives column c, and the mapping of the cell bits to I
and Q is given in the specification.

The cells of different engines interleave freely. A frame goes to the engine
that the dispatcher picks at its first beat, the lowest-numbered engine that
is enabled in ``ENGINE_ENABLE`` and whose write side is free. An engine's
write side counts as free when it holds no codeword under way, one of its two
frame buffers is free, and fewer than two of its frames still have cells to
send (a buffer is freed before its frame's last cell leaves). Which engine
that is depends on the engines' internal timing, so a testbench must accept
each frame on any stream whose engine was enabled at that time. With one
engine enabled all frames leave on its stream.

Codeword counts
---------------

The good codewords of a channel are numbered in the order of their first
beats, from 0 after a core reset, and each frame carries its number modulo 16.
A dropped codeword uses no count, so a channel's counts have no gaps.

A channel's frames can leave out of order because they run on different
engines. The block guarantees that a codeword is never dispatched while a
codeword of the same channel with the same count is still in the block (from
its good end until its last cell is accepted). The frames of one channel that
are in the block at any time therefore span at most 16 consecutive counts, and
a receiver that knows the next count it expects can place each frame. While a
codeword waits for this, the encoder stream is held, which stalls all
channels.

The receiver must take each stream's cells without waiting for another stream,
because a frame can sit behind frames of other channels in its engine. It
restores each channel's order from the counts.

Register ring
-------------

The ring carries packets of seven bytes, one byte a ``ring_clk`` cycle with
``ring_in_valid`` high for each. Cycles with ``ring_in_valid`` low can come
between the bytes of a packet.

====  ===========================
byte  contents
====  ===========================
0     node in 7:4, command in 3:0
1     address 15:8
2     address 7:0
3     data 31:24
4     data 23:16
5     data 15:8
6     data 7:0
====  ===========================

Addresses are word addresses. This block's node number is 1 (parameter
``RING_NODE``). A packet for another node passes through unchanged, each byte
leaving on ``ring_out_data`` with ``ring_out_valid`` one ring cycle after it
arrived. A packet for this node is taken off the ring, and once the access is
done the node sends a response of seven bytes in consecutive ring cycles. The
response has the same layout, with this node's number, the response code, the
address of the request and the response data.

=======  =======  ========  ================
command  meaning  response  response data
=======  =======  ========  ================
1        write    9         the data written
2        read     10        the value read
other    unknown  15        0
=======  =======  ========  ================

An unknown command is answered at once. Reads and writes wait for the core,
and any of them can also wait for a frame-start copy under way (about 30 core
cycles).

The host keeps one transaction on the ring at a time. It waits for the
response or, for a packet to another node, for the packet to come back, before
it sends the next. Forwarded bytes and responses therefore do not meet on
``ring_out``. If the host sends a packet for this node before the response to
the previous one has left, the packet is taken off the ring and dropped
without a response, and a byte for another node that arrives while a response
is being sent is lost.

Registers and tables
--------------------

================  =============  ========  ======================  ===========  ======================================
address           name           bits      access                  reset        function
================  =============  ========  ======================  ===========  ======================================
0x0000 to 0x008F  directory      31:0      read, write             bit 31 is 0  entry of mode m at address m
0x0090 to 0x13FF  table words    31:0      read, write             not reset    group orders and points
0x8000            ENGINE_ENABLE  3:0       read, write             0x0          bit N lets engine N take new codewords.
                                                                                Bits of engines that a build lacks are
                                                                                stored but enable nothing.
0x8001            ERROR_STATUS   3:0       read, write 1 to clear  0            sticky error bits 2:0, engine wait
                                                                                bit 3
0x8002            ERROR_COUNT    15:0      read, any write clears  0            dropped codewords, saturating
0x8003            ID             31:0      read only               0x42490004   block identifier, tells the revisions
                                                                                apart
other                                      read 0, writes ignored
================  =============  ========  ======================  ===========  ======================================

The table words are 5120 words of 32 bits. Words 0 to 143 are the directory,
word m for mode m (72 len16k + 6 rate + cons). A directory word holds the
order base in bits 12:0, the points base in bits 25:13 and the valid bit in
bit 31. Bits 30:26 are stored and read back but not used. Writing a directory word also sets
the mode's valid flop from bit 31, and reading one returns bit 31 from that
flop, so a read after a core reset shows the entry not valid. The bases are
word addresses between 144 and 5119, and a table must end by word 5119. The
layout of the group order and point tables is given in the specification.
Group order entries must be a permutation of 0 to ngroup - 1, and both halves
of a point entry must lie between 0 and 2047. Neither is checked.

The host loads a mode's tables before its directory word, because a codeword
of the mode is taken as soon as the valid bit is set. The tables are read when
the engine starts the frame (its copy), which can be some time after the
codeword arrived. To change the tables of a mode that is running, the host
writes the new tables at free words, then writes the directory word with the
new bases. Frames whose copy starts after that write use the new tables. The
old tables can be reused once every codeword taken before the write has been
sent, which takes at most about 0.6 ms (two of the longest frame reads, 32,400
cycles each, and a write side) while the cell streams keep taking cells.

``ENGINE_ENABLE`` resets to 0, so no engine takes a codeword until the host
writes it. The host does that last in the boot load, after the tables and the
directory. A write applies to codewords whose first beat reaches the
dispatcher after it, and a codeword already on an engine finishes there.

The checks are made on each beat in the cycle after the encoder port takes
it, ahead of the dispatcher, whatever ``ENGINE_ENABLE`` holds. With all four
bits 0 a codeword that fails them is dropped, and the first codeword that
passes them waits for an engine. The input takes its first 3
beats (one in the register in front of the dispatcher and two in the skid
buffer), then holds ``enc_tready`` low until an engine is enabled. The wait
sets bit 3 of ``ERROR_STATUS``, as described under Engine wait.

A codeword behind one that waits for an engine waits with it, whether or not
it fails a check. The one exception is a failing codeword behind a waiting
codeword of a single beat, which is still taken in full, because its beats
leave the skid buffer without reaching the register. Behind a waiting
codeword of two beats only the first beat of the next is taken. Either way a
failing codeword is recorded as soon as the beat that fails its check has
been taken, as described under Errors.

Errors
------

A codeword that fails a check does not reach an engine's output, adds 1 to
``ERROR_COUNT`` and sets one of bits 2:0 of ``ERROR_STATUS``. The checks are
made on each beat in the cycle after the encoder port takes it, in the order
of the table, and the first that fails is recorded.

===  =========  ===============================================
bit  check      failing codeword
===  =========  ===============================================
0    sideband   channel above 47, rate above 11 or cons above 5
2    directory  valid bit of the mode is 0 after the first beat is taken
1    length     tlast on a beat other than beat nbeats
===  =========  ===============================================

A codeword that is too long is taken up to its ``enc_tlast`` beat. A sideband
or directory error is recorded at the second rising edge of ``core_clk`` after
the one that takes the first beat, and a length error at the second rising
edge after the one that takes the ``enc_tlast`` beat. This holds whatever
waits in front of the codeword, so a ring read sent after that beat always
sees the error. The count stops at 0xFFFF. An error in the same cycle as a
write that clears its status bit leaves the bit set, and a drop in the same
cycle as a write to ``ERROR_COUNT`` leaves the count at 1.

The directory check reads the valid bit in the cycle that follows the edge
that takes the first beat. A later write of the directory word does not change
what happens to that codeword, even while it waits in the input. For example,
a codeword taken while its mode is valid is sent although the host clears the
valid bit before an engine is enabled.

After a core reset all directory entries are invalid, so each codeword is
dropped with bit 2 until the host writes its mode's directory word again.
Such a codeword is dropped and counted even though no engine is enabled yet.
Only a codeword that passes the directory check waits for ``ENGINE_ENABLE``.

Engine wait
-----------

Bit 3 of ``ERROR_STATUS`` tells the host that a codeword had to wait because
every engine was disabled, for example when a boot load left out the write of
``ENGINE_ENABLE``. The bit is set at the rising edge of ``core_clk`` that ends
any cycle in which the head of the dispatcher holds a first beat and
``ENGINE_ENABLE`` reads 0. It reads 1 from the next cycle on. The head holds a
first beat from the second cycle after the encoder port takes it, at the
earliest, until the dispatcher starts to send the codeword. With every engine
disabled and the input empty before it, the bit is therefore set at the second
rising edge after the one that takes the beat. That is the edge at which a
failing first beat sets its error bit, long before a ring read sent after the
beat reaches the register.

A write to ``ENGINE_ENABLE`` takes effect at the end of its own cycle. A first
beat that reaches the head in that cycle still sees 0 and sets the bit, and
one that reaches it in the next cycle goes straight to an engine and leaves
the bit alone. In the same way, a first beat that reaches the head in the
cycle of a write of 0 leaves on the old enables if one of their engines can
take it in that cycle, and the bit stays clear although ``ENGINE_ENABLE``
reads 0 while that beat is sent. If no engine can take it then (with
``ENGINE_ENABLE`` at 0x1 and engine 0 busy, say), it waits from the next
cycle, sets the bit, and leaves only after the next write of the enables. A codeword that fails the sideband or directory check is
consumed at the input and never reaches the dispatcher, so it sets only its
error bit.

Once set, the bit stays set when the codeword leaves. The host clears it by
writing 1 to bit 3, and the write leaves bits 2:0 alone, as a write of 1 to
any of them leaves bit 3 alone. A wait in the same cycle as the clear leaves
the bit set. A clear while a codeword is still waiting therefore has no
effect, and the host clears the bit again once an engine is enabled. A core
reset clears the bit also in the middle of a wait, because the waiting
codeword is lost with the reset, and a ring reset alone leaves it as it is.
``ERROR_COUNT`` counts dropped codewords only, so a wait is not counted.

Requests that meet
------------------

================================================  =================================================
case                                              outcome
================================================  =================================================
ring write to a table that an engine is copying   Copies and ring accesses are atomic against each
                                                  other. Which goes first is free, so the frame
                                                  sees the table wholly before or wholly after the
                                                  write.
two engines request a copy at once                One copy runs at a time, lowest engine first.
several engines free at a first beat              The lowest-numbered of them takes the codeword.
one channel's codewords on several engines        Their cells interleave freely across streams, and
                                                  the count rule above gives the order.
a codeword whose count is still in flight         It waits at its first beat until the codeword of
                                                  its channel with that count has left.
``ENGINE_ENABLE`` write at a first beat           The order is free, and the codeword sees
                                                  either the old or the new enables. It sets
                                                  ``ERROR_STATUS`` bit 3 only if it saw all four
                                                  at 0.
directory write at a first beat of its mode       The order is free, and the codeword sees the
                                                  valid bit either before or after the write.
codeword after a core reset, before any write     Until its mode's directory word is written
of ``ENGINE_ENABLE``                              again it is dropped, as under Errors. After
                                                  that it waits with 3 beats taken, holding the
                                                  encoder stream with ``enc_tready`` low, until
                                                  the host enables an engine.
ring command while the core is in reset           It waits in the node and is done when the core
                                                  reset has ended.
error and clear of the same status bit            The bit stays set.
engine wait and clear of ``ERROR_STATUS`` bit 3   The bit stays set.
drop and write of ``ERROR_COUNT``                 The count is 1.
================================================  =================================================

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and each must
stay low for at least 200 ns. Either may come at any time, including inside a
transfer between the clocks.

==================  =========================================  ====================
port                ``core_rst_n`` alone                       ``ring_rst_n`` alone
==================  =========================================  ====================
``enc_tready``      low                                        unaffected
``cellN_tvalid``    low, a frame under way ends without tlast  unaffected
``ring_out_valid``  unaffected, forwarding goes on             low
``ring_in_*``       packets for this node wait in the node     ignored
==================  =========================================  ====================

While a domain is in reset no port behind it takes a transfer. ``enc_tready``
and every ``cellN_tvalid`` are low from the assertion of ``core_rst_n`` until
at least two ``core_clk`` edges after its release. ``ring_out_valid`` is low
from the assertion of ``ring_rst_n``, and bytes on ``ring_in`` are ignored
until two ``ring_clk`` edges after its release. The host waits three ring
cycles after the release before the first byte. All three controls are known
(0) during a reset, also in four-state simulation.

A core reset alone loses all codewords and frames in the block. Beats already
taken are dropped, a frame under way on a cell stream stops without ``tlast``,
and the next frame on each stream starts at cell 0. All channel counts restart
at 0, ``ENGINE_ENABLE``, ``ERROR_STATUS`` and ``ERROR_COUNT`` return to 0, and
all directory entries become invalid. The table words keep their values. After
the reset the encoder must start with the first beat of a codeword, because
the first beat taken is read as one. A ring command for this node that was
under way is done again once the core reset has ended, and its response is
sent then, so each packet for this node still gets exactly one response. A
write may thus be performed twice with the same data, and a read returns the
value after the reset.

A ring reset alone loses the packet being received, forwarded or answered. A
command that had reached the core is either performed or has no effect, and no
response is sent, so the host sends the packet again after the reset. The
encoder and cell streams, the tables and the registers are not affected.

Both resets together clear both domains. A pending write is either performed
or has no effect, there is no response, and the host sends the packet again. A
write that the core reset cuts at the SRAM clock edge itself can leave that
one table word damaged, which the repeated write mends.

Test ports
----------

In ``shift`` mode (``test_mode`` = 1) every flop is clocked by ``scan_clk``,
the resets come straight from their ports, and ``scan_en`` = 1 shifts 32
chains of equal length from ``scan_in[i]`` to ``scan_out[i]``. The chains are
stitched in the layout, so in the RTL ``scan_out`` is tied low and
``scan_in`` is unused.

Because the resets act straight from their ports in ``shift`` mode, the
tester must hold ``core_rst_n`` and ``ring_rst_n`` high while ``scan_clk``
runs, and may change them only with the clock stopped. The netlist can't
show this rule, so the sign-off configuration lists the reset crossings of
``shift`` mode on this reason alone.

Revisions
---------

Release 1.6 is revision 4, laid out anew. Release 1.5 delivers revision 3
as a metal-only ECO of the release 1.4 layout. Releases 1.3 and 1.4 are
revision 2, which release 1.3 delivered as an ECO of the release 1.2 layout,
and releases 1.0 to 1.2 are revision 1. Revision 1 starts with every engine
enabled, and revision 2 has no engine wait bit. Revisions 1 to 3 choose the
block interleaver by a rule that differs from the standard's table in 36 of
its 120 modes, send a Type A tail in the wrong order and label the cells
differently, so they send the standard's cells only in the modes where none
of this matters. The revisions differ only in these points:

==========================  ===============  ===================  ===================  ====================
item                        revision 1       revision 2           revision 3           revision 4
==========================  ===============  ===================  ===================  ====================
``ENGINE_ENABLE`` after a   0xF              0x0                  0x0                  0x0
core reset, alone or with
the ring reset
``ID``                      0x42490001       0x42490002           0x42490003           0x42490004
boot load                   tables, then     tables, directory,   as revision 2        as revision 2
                            directory        then
                                             ``ENGINE_ENABLE``
                                             (one word, 14 ring
                                             cycles more)
codeword that passes the    an engine takes  it waits with 3      as revision 2        as revision 2
directory check before      it               beats taken until
``ENGINE_ENABLE`` is                         an engine is
written                                      enabled
``ERROR_STATUS`` bit 3      reads 0          reads 0              set by an engine     as revision 3
                                                                  wait
block interleaver type      Type B for a     as revision 1        as revision 1        the standard's table
                            Type B code                                                (*Modes*)
                            with a tail
Type A tail                 in order, eta    as revision 1        as revision 1        column-wise, as
                            bits a cell                                                part 1
cell labelling              index from       as revision 1        as revision 1        (y_0, y_1) give the
                            y_0, signs                                                 signs of Q and I,
                            from the last                                              index from y_2
                            two bits
error of a codeword         recorded when    as revision 1        as revision 1        recorded as the
behind one that waits       its beat leaves                                            port takes the beat
                            the skid buffer
==========================  ===============  ===================  ===================  ====================

The drop of a codeword that arrives after a core reset before its directory
word is written is the same in all four.
