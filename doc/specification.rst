BICM block specification
========================

The block ``bicm`` takes LDPC codewords from the modulator's encoder, applies
the bit interleaver of ATSC A/322, Physical Layer Protocol (the bit interleaver
section, with its parity interleaver, group-wise interleaver and block
interleaver), and maps the cells to the non-uniform constellations of the same
standard (the constellation mapping section). It serves 48 channels of up to
6.9 Mcells/s. It is one flat block in IHP SG13G2 at 114 MHz with four frame
engines, eight 1024 x 64 frame SRAMs and five 1024 x 32 table SRAMs.

We keep it flat because about 125,000 cells and 13 macros fit one sign-off run
at 130 nm, and a hardened engine would add abstract, antenna and IR-sharing
work at its edge without saving layout run time. What is seen at the ports and
registers is in ``interface.rst``. The figures of each mode are in
``modes.rst``, which ``gen_modes.py`` writes from the reference model.

Data flow
---------

A codeword arrives on the encoder stream, 64 bits a beat, with its sideband on
the first beat. ``bicm_enc_rx`` decodes the sideband, checks it together with
the mode's directory valid bit and the beat count, and passes good beats to
``bicm_dispatch``. The dispatcher gives the codeword to the lowest-numbered
enabled engine whose write side is free, and holds the stream while none is.
It also numbers each channel's good codewords modulo 16, and the count travels
with the frame so that the time interleaver can restore each channel's order
across engines.

The engine's write side stores the codeword in one of its two frame SRAMs.
Information bits, and all bits of a Type A codeword, are stored in arrival
order. Type B parity bits arrive as 360 rows of Q bits and must leave as
360-bit groups, one for each column of that matrix. Because that corner turn
cannot be done one word at a time, the write side makes two passes. Pass 1
writes the rows as they arrive into bands of 16 rows. Pass 2 reads each band
back, transposes it in a 16 x 64 flop array and writes it to the same
addresses as tiles. The buffer is then complete, and it is handed to the read
side.

The read side applies the group permutation and the block interleaver. At
frame start the engine copies its frame's group order and constellation points
from the table SRAMs into clock-gated flop banks. The column address
generators fetch each group in chunks of at most 16 bits, a bit pointer picks
out the bits of one cell a cycle, and the mapper turns the cell into 12-bit I
and Q. The cell leaves on the engine's cell stream with the channel, the count
and a last flag.

The address generators keep running sums in place of the products of their
counters, as in the first example of Damiani and De Micheli, Recurrence
Equations and the Optimization of Synchronous Logic Circuits (section 1). Band
bases advance by the padded band length, column bases by the column length,
and the (row, column) position of an arriving bit by 64 a beat.

Frame parameters
----------------

The sideband ``enc_tuser`` gives the channel, the rate index ``rate`` (code
rate (rate + 2)/15), the constellation ``cons`` (QPSK to 4096 points) and
``len16k``. Fixed logic derives the rest, and the same rules are coded in the
reference model.

=============================  ===============================================
quantity                       rule
=============================  ===============================================
N, ngroup                      64,800 or 16,200 bits, N/360 groups (180 or 45)
K, ginfo                       N (rate + 2)/15 information bits, K/360 groups
eta                            2 (cons + 1) bits a cell, which is also the
                               number of block interleaver columns
ncells                         N/eta
nbeats                         ceil(N/64), 1013 or 254. The last beat carries
                               32 or 8 bits in its low bits.
code type                      Type B for code rates 6/15 and 8/15 to 13/15 at
                               64,800 bits, and 6/15 to 13/15 at 16,200 bits.
                               The other codes are Type A.
Q                              12 (13 - rate) at 64,800 bits (108 to 24) and
                               3 (13 - rate) at 16,200 bits (27 to 6). The
                               parity has 360 Q bits. Used by Type B only.
g1, rtail                      floor(ngroup/eta) groups a column in part 1,
                               ngroup - eta g1 groups in the tail
Nr2                            360 rtail/eta rows of a Type A tail (90, 180,
                               225 or 270)
block interleaver type         fixed for each mode, the block column of the
                               mode table (Modes)
mode                           72 len16k + 6 rate + cons, the directory index
=============================  ===============================================

The block interleaver type is the one that ATSC A/322, Physical Layer
Protocol, tabulates mode by mode in its block interleaver section, and it
does not follow from the code type. At 64,800 bits, for example, 5/15 with 16
points (a Type A code) is Type B, and 9/15 with 256 points (a Type B code) is
Type A. At 64,800 bits only 256 points leaves a tail (4 groups). At 16,200
bits each constellation leaves a tail.

The standard defines 1024 and 4096 points at 64,800 bits only. The hardware
accepts them at 16,200 bits as well, and the directory decides whether such a
mode runs. The standard gives these modes no block interleaver type, so we
keep the rule of revision 3 for them, Type B for a Type B code and Type A
otherwise. Type B for the Type A codes there would leave the read side one
cycle short in the cycle model (mode 89).

Bit interleaver
---------------

Codeword bit i (lambda_i) arrives in beat i/64 at bit i mod 64. For a Type B
code the parity interleave gives u_i = lambda_i for i < K and
u_(K + 360 t + s) = lambda_(K + Q s + t) for 0 <= s < 360 and 0 <= t < Q. In
other words parity row s and column t become bit s of parity group t. A Type
A code has u = lambda, because its encoder already permutes its parity.

Group X_j holds u_(360 j) to u_(360 j + 359). The group order table of the mode
gives Y_j = X_order[j].

The block interleaver has eta columns. Part 1 covers the first eta g1 groups of
Y and gives cells 0 to 360 g1 - 1. Column c is a stream of g1 groups, and bit c
of cell i is bit i of column c:

- Type A, column c is Y_(c g1), Y_(c g1 + 1), ... Y_(c g1 + g1 - 1).
- Type B, column c is Y_c, Y_(c + eta), Y_(c + 2 eta), ... (g1 groups).

The tail groups Y_(eta g1) to Y_(ngroup - 1) are taken as one stream T of
360 rtail bits, which gives the last Nr2 cells. Bit c of cell 360 g1 + m
(0 <= m < Nr2) is

- Type A, T[c Nr2 + m], so that column c goes on with its own Nr2 bits of T,
- Type B, T[m eta + c], so that these cells take consecutive bits.

For example, at 64,800 bits, 8/15 and 256 points (Type B code, Type B block
interleaver) cell 0 is built from bit 0 of Y_0 to Y_7, and the last 180 cells
take Y_176 to Y_179 eight bits at a time. At 64,800 bits, 9/15 and 256 points
(Type A block interleaver) Y_1 is the second group of column 0, so bit 0 of
Y_1 is bit 0 of cell 360. At 16,200 bits, 2/15 and QPSK (Type A, Nr2 = 180)
the tail is Y_44 alone, and cell 7920 + m takes bits m and 180 + m of it.

Frame buffer
------------

The frame buffer is 1024 words of 64 bits. Codeword bit p of the arrival-order
region is word p/64, bit p mod 64. A Type A codeword fills words 0 to
nbeats - 1 this way. A Type B codeword stores its K information bits the same
way and starts its parity region at word p0 = ceil(K/64).

The parity region has 22 bands of 16 rows and a half band of the last 8 rows,
because 360 is not a multiple of 16. With qa = 1 where Q >= 64 (else 0) and
qb = Q - 64 qa, a band takes wband = 16 qa + ceil(qb/4) words and a half band
whalf = 8 qa + ceil(qb/8) words. Band k starts at B_k = p0 + k wband and the
half band at H = p0 + 22 wband. Bands are padded to whole words, so that pass
2 can write a band back in place without touching the next one.

After pass 1, row r of band k has its columns 0 to 63 (only if qa = 1) in word
B_k + r, and its remaining qb columns packed at bit offset qb r of the region
that starts at word B_k + 16 qa. The half band is laid out the same way with 8
rows, its remainder region starting at H + 8 qa.

After pass 2, band k holds tiles of 16 rows by 4 columns. Word B_k + i for
i < 16 qa holds columns t = 4i to 4i + 3, with row 16k + r of column t at bit
16 (t mod 4) + r. The remainder tiles follow at B_k + 16 qa + i for columns
64 qa + 4i + l (l = 0 to 3) at bits 16 l + r. The half band holds tiles of 8
rows by 8 columns in the same way, with bit 8 l + (s - 352) for row s.
Padding bits and tile lanes of columns t >= Q are don't-care.

Two examples show the padding:

- 64,800 bits, 6/15 (Q = 108, qa = 1, qb = 44). A band is 16 whole words
  plus 704 remainder bits in 11 words, 27 words in all. The half band is 8
  plus 6 words (352 bits in 5.5 words). With p0 = 405 the codeword uses
  405 + 22 x 27 + 14 = 1013 words.
- 16,200 bits, 6/15 (Q = 27, qa = 0). A band has 432 bits in 7 words, 16 of
  them padding, and the half band 216 bits in 4 words. With p0 = 102 the
  codeword uses 260 words.

The worst mode uses 1013 of the 1024 words. The count of each mode is in
``modes.rst``.

Write side
----------

In pass 1 the (row, column) position of an arriving bit advances by 64 a beat
with as many wraps at Q as the beat crosses, so that one beat can cover
several rows where Q is below 64. The write side keeps the current beat and
the previous one. Where Q is 64 or more, the whole 64-column word of a row is
cut from these two beats by a 128-to-64 funnel in the beat where its last bit
arrives. The remainder bits of every parity beat are merged into the combining
register at a rotation that is fixed for the band, K mod 64 where Q is 64 or
more and the band's start where Q is below 64. Both rotations are whole bytes,
so a byte rotator places the bits and the fill mask works on nibbles. A word
enters the write queue with the beat that completes it, and the queue writes
one word a cycle to the SRAM. The one exception is the last word of a packed
band that ends on the last bit of a beat, which stays in the combining
register and is flushed by the next beat's op.

A beat is taken in cycle t, decoded in t + 1, and its words enter the queue at
the end of t + 2. A beat completes at most two words. Where a packed band ends
inside a beat (Q below 64 and not a multiple of 4, which happens at 16,200
bits only), the rest of the beat starts the next band in a second op one cycle
later. That op writes the band's last word and takes an input cycle.

The write queue holds four words. ``in_ready`` is a flop, so the room for a
beat in cycle t + 1 is decided in cycle t from three counts: n, the words in
the queue at the start of t + 1, d, the words of the op being decoded, and a,
the words of the op taken in cycle t. The queue writes a word in every cycle
that it holds one, so at the start of t + 3 it holds

::

    m = f(f(n, d), a)      with f(x, w) = max(x - 1, 0) + w

words. A beat may be taken in t + 1 when m is 3 or less, and a second op when
m is 4 or less. The new op's words then enter the queue at the end of t + 3
and fill it to at most max(m - 1, 0) + 2 = 4 words. The op taken in cycle t
is counted from its decode where Q is 64 or more. In a packed band it counts
its arrival-order word and its flush, which are known from flops, and one
word for the append, whose count is decoded too late for the flop. An append
completes at most one word, so no op pushes more words than the rule counts.
Release 1.0 added d and a to n without the two pops and asked for two free
words beyond them, which needed six words.

For example, at 64,800 bits and 6/15 (Q = 108) a beat that completes a whole
word and a remainder word is taken in cycle t, with one word in the queue at
t + 1 and one being decoded. Then m = f(f(1, 1), 2) = 2, and the next beat is
taken in t + 1. At 16,200 bits and 6/15 (Q = 27) band 0 takes words 102 to
108 and ends on the last bit of beat 107. Beat 107 pushes word 107 and leaves
word 108 in the combining register. Beat 108 starts band 1, flushes word 108
and pushes word 109, and it is counted as two words.

At 64,800 bits the buffer has no more words than the codeword has beats, and
pass 1 never holds the stream. In the cycle model the queue holds at most two
words in pass 1, and every mode takes 1,013 cycles for its 1,013 beats. At
16,200 bits the padding adds up to 17 words over the 254 beats, and each band
that ends inside a beat costs one input cycle more (up to 22). The stream is
held for at most the mode's words over beats (Modes) plus these cut bands,
and the cycle model checks that bound in every mode. The most is 22 cycles,
at Q = 18 and Q = 6, which is also what the release 1.0 RTL with six words
gives in the write-side unit testbench. Four words add
no stall in any mode. Assertions in ``eng_write`` check that the queue never
holds more than four words and that no op pushes more words than the rule
counted for it.

Pass 2 reads each band back in blocks of at most 16 words through the same
queue. The funnel cuts each row, or a pair of rows where Q is 64 or more, out
of the words at the head of the queue and loads it into the transpose array.
Reads go out while the queue and the reads in flight hold fewer than four
words and no tile is being written. That count takes off the word that an
extract pops in the same cycle, so a read can go out in the cycle in which a
slot is freed. A read reaches the queue five cycles after it is issued
(address register, SRAM, capture, repeater, queue), so pass 2 reads four
words in five cycles. A count from flops alone would give four reads in six
cycles and take pass 2 over its limit below. The tiles of a block are
written back to the same words from two cycles after the block's last
extract, and the array takes the next block's first row in the cycle of the
last tile write. Type A codes skip pass 2.

A pair of rows is 88 bits at Q = 108 and can span three queue words, as
remainder pairs 2 and 5 do. The funnel cuts the first 64 bits of the pair from
the first two words, and a tail funnel cuts the last 24 bits of the second
row from the second and third words. The extract waits until the queue holds
all three.

At Q = 108 pass 2 reads and writes 608 words in 45 blocks. The cycle model
gives 1,482 cycles against 1,239 with six words, and the write side is done
within 2,499 cycles of the first beat. Pass 2 must take at most 1,500 cycles,
and the write side at most 2,520 cycles from the first beat to the commit at
64,800 bits and 800 at 16,200 bits. The bound that matters is the shortest
read of the other buffer, 5,400 cycles at 64,800 bits and 1,350 at 16,200
bits. At six words the cycle model is within five cycles of the unit
testbench on the release 1.0 RTL in every Type B mode (1,239 against 1,244
cycles at Q = 108). An earlier estimate of 1,351 cycles waited out the read
latency at each of the 45 blocks, which the release 1.0 RTL does not.

The transpose array's 16 rows load through clock gates of their own
(``bicm_clock_gate``, one a row), which ``scan_en`` forces on like the bank
gates, so the rows hold without feedback muxes. A pair write opens two gates
and a single row one. The write side takes the codeword's descriptor from the
engine's held copy and keeps none of its own. The engine loads that copy with
the first beat, and the dispatcher sends the next codeword only after
``eng_ready`` has risen again, which needs the write side idle. The copy
therefore holds from the first beat until after the commit, when the frame
buffer stores it.

=========================  ===========  ===============================================
register                   bits         use
=========================  ===========  ===============================================
beat registers             64 + 63      current and previous beat, the funnel's pass 1
                                        window (bit 0 of the previous beat is never
                                        used)
funnel register            64           whole word in pass 1, row in pass 2
remainder register         64           rotated remainder bits in pass 1, pair tail in
                                        pass 2
combining register         64           packed remainder word being filled
write queue                4 x (64+10)  words and addresses of pass 1, read data of
                                        pass 2
SRAM port                  64 + 10      write data and address at the SRAM pins
transpose array            16 x 64      one clock gate a row
constants and positions    about 336    codeword constants, running positions, the
                                        op pipeline, room flops, pass 2 loader and
                                        drain
=========================  ===========  ===============================================

Read side
---------

A chunk is at most 16 bits of one group, read with one SRAM access, and its
bits are used LSB first.

- A group stored in arrival order (all groups of a Type A code, and groups
  j < ginfo of a Type B code) covers bits 360j to 360j + 359. Chunk q is word
  q/4, bits 16 (q mod 4) to 16 (q mod 4) + 15. An even group is 22 whole
  chunks and then the low 8 bits of the next chunk. An odd group starts with
  the high 8 bits of chunk floor(22.5 j) and then has 22 whole chunks.
- Parity group t = j - ginfo of a Type B code is 22 chunks of 16 bits, one
  tile lane of each band, and then one 8-bit lane of the half band.

The read scheduler keeps a staging of three chunks for each column (the
current one and two spare) and fetches for the column whose staging will run
out first. Columns 0 and 1 hold a fourth chunk, which only a Type B tail
uses. A chunk can be used five cycles after its read address is chosen:
address register, SRAM, capture register at the SRAM pins, repeater register,
staging.
At 4096 points the port carries 12 columns at one 16-bit chunk per 16 cycles,
75% of cycles, and up to 90% where a group's 8-bit chunk meets the next group.
In the cycle model the read side keeps one cell a cycle with up to seven
cycles of latency, so there is room for one more register stage, and a
staging of two chunks leaves gaps of up to 79 cycles in a frame.

In part 1 each column gives one bit a cycle, and so it does in a Type A
tail. There the fetcher gives each column its piece of the tail groups in two
passes over the columns. The first pass gives the piece of the group that
holds the column's first tail bit (bit c Nr2 of T), and the second the start
of the next group, where the column runs on into it. A generator walks a
piece from the chunk of its first bit to the chunk of its last, and a piece
that starts in the upper half of a 16-bit chunk reads that half alone as an
8-bit chunk. Column c then reads its head (c Nr2) mod 8 bits ahead of the
low bits of the cell count. Because the level of a column counts the byte of
its first tail bit in full, even where that byte holds one bit of the piece,
the scheduler weighs a column whose tail bits start past the middle of a
byte half a byte less.

In a Type B tail a cell takes eta consecutive bits of the stream T, and the
bit pointer advances by eta a cycle, wrapping from one chunk into the next.
Tail chunks go to the staging of columns 0 and 1 in turn (chunk m to column
m mod 2), so a cell takes its bits from the two heads. Every group starts on
a cell boundary, so a cell never spans more than two chunks. At 10 and 12
bits a cell can end exactly where an 8-bit chunk ends, and both heads then
advance in the same cycle. At 12 bits a
cell three chunks a column would leave gaps over the five-cycle latency, which
the fourth chunk of columns 0 and 1 closes. The read side gives one cell a
cycle in both parts.

Table memory
------------

The five table SRAMs form one memory of 5120 words. Global word g is in SRAM
g mod 5 at address g/5, and the ring addresses the words directly. A table may
start at any word. A frame-start copy reads five consecutive words of a table
each cycle, one from each SRAM, and rotates them into order by the base modulo
5.

=================  ==========================================================
content            layout
=================  ==========================================================
directory          words 0 to 143, word m for mode m. Bits 12:0 are the
                   order base, bits 25:13 the points base and bit 31 the
                   valid bit.
group order        entry e in word base + e/4 at bits 8 (e mod 4) + 7 to
                   8 (e mod 4). 45 words at 64,800 bits, 12 at 16,200.
points             four 24-bit entries in three words. Entry p is at bits
                   24 (p mod 4) + 23 to 24 (p mod 4) of the 96-bit group made
                   of words base + 3 (p/4) to base + 3 (p/4) + 2, low word
                   first. ceil(3n/4) words for n entries.
=================  ==========================================================

The valid bits are also kept in 144 flops, which ``core_rst_n`` clears because
the SRAMs are never reset. A ring write of directory word m sets flop m from
data bit 31, and ``bicm_enc_rx`` reads the flop in the cycle after the encoder
port takes a codeword's first beat.

Equal tables may share words. The constellation points depend on code rate and
constellation only, so both frame lengths use one point table. The standard's
120 modes then need 72 x 45 + 48 x 12 = 3816 words of group orders,
12 x 82 = 984 words of points and 144 directory words, 4944 of the 5120 words.
The 24 modes of 1024 or 4096 points at 16,200 bits are accepted by the
hardware, but there is no room for separate orders. The host points such a
mode at tables that are already stored, or leaves it invalid.

At frame start ``eng_tables`` raises ``copy_req``. ``bicm_tables`` reads the
directory word, then sends the order (9 groups of five words at 64,800 bits, 3
at 16,200) and the points (ceil(words/5) groups) on a broadcast bus that the
engines load from. A copy takes about 30 cycles. One copy runs at a time,
lowest engine first, and copies and ring accesses do not overlap.

Mapper
------

The mapper reads the point bank that the copy filled. Entries hold a
first-quadrant point as {I[11:0], Q[11:0]}, non-negative two's complement.

- QPSK to 256 points (2D). The bits y_2 to y_(eta-1), y_2 the MSB, index the
  point (index 0 for QPSK). y_0 negates Q and y_1 negates I, so (y_0, y_1) =
  (0, 0) gives the point w, (0, 1) gives -conj(w), (1, 0) gives conj(w) and
  (1, 1) gives -w.
- 1024 and 4096 points (1D). I takes the odd bits y_1, y_3, ... and Q the even
  bits y_0, y_2, ... For each axis the first bit is the sign and the other
  eta/2 - 1 bits, MSB first, are the level label L. The levels are stored two
  to an entry, level L in bits 23:12 of entry L/2 when L is even and in bits
  11:0 when odd. Both axes use the same levels, and the host orders them by
  label as the constellation needs.

For example, a 16-point cell y = (1, 0, 0, 1) uses entry 1 and negates Q. With
entry 1 = (0x200, 0x100) it leaves as I = 0x200, Q = 0xF00 (``0x200F00``). A
4096-point cell with only y_1 and y_3 set takes I from level 16, negated, and
Q from level 0. The tables hold 1, 4, 16 and 64 entries for QPSK to 256 points
and 8 and 16 entries for 1024 and 4096 points.

Dispatcher and codeword counts
------------------------------

The dispatcher keeps a 4-bit next count for each of the 48 channels. A
codeword's count is assigned only when it ends without error, and the
channel's next count then advances, so a dropped codeword uses no count. For
each engine the dispatcher keeps the (channel, count) tags of the codewords in
flight, two at most (one in each buffer), from the good end of the codeword
until its last cell is accepted. As a backstop against wrap, a codeword whose
channel's next count equals the count of a codeword of that channel still in
flight waits at its first beat until that codeword has left. Without it a
channel's codeword could be overtaken by 16 later ones and share its count
with one of them.

Beats go to the engines through two register stages on a shared data bus with
a valid for each engine. Each engine's input FIFO holds 8 beats and the
dispatcher sends only against credit.

Units
-----

==================  ===========  ================================================
unit                clock        contents
==================  ===========  ================================================
``bicm``            all          instances only, ``ENGINES`` (2 to 4, set to 4)
``bicm_enc_rx``     core         checks at the port, skid buffer, sideband decode
``bicm_dispatch``   core         engine choice, channel counts, beat fan-out
``bicm_engine``     core         one frame engine (``g_eng[N].u_eng``)
``eng_write``       core         pass 1 combining registers and write queue,
                                 pass 2 with the transpose array
``eng_buffer``      core         two ``frame_ram`` wrappers, ping-pong ownership
``eng_read``        core         column address generators, chunk prefetch,
                                 staging, bit pointer
``eng_tables``      core         frame-start copy into the order and point banks
``eng_map``         core         mapping, output register and skid buffer
``bicm_tables``     core         five ``table_ram`` wrappers, valid bits,
                                 registers, arbiter for ring and copies
``bicm_ring``       ring         ring node, packet decode and forwarding
``bicm_ring_cdc``   ring, core   request and acknowledge toggles, held data
wrappers                         ``frame_ram``, ``table_ram``,
                                 ``bicm_clock_gate``, ``bicm_clock_mux``,
                                 ``bicm_sync``, ``bicm_reset_sync``
==================  ===========  ================================================

Throughput
----------

Each engine gives one cell a cycle while it has a frame, so four engines give
456 Mcells/s against the 331 Mcells/s of 48 channels at 6.9 Mcells/s. The
shortest frame read is 5400 cycles (64,800 bits at 4096 points). Pass 1 holds
the encoder stream about 1013 cycles a codeword, so four engines use 4052 of
every 5400 bus cycles. The write side is done within 2,520 cycles, well
before the other buffer is read out, and the frame-start copy costs about 30
cycles of output a frame. The cycle model gives 447 to 456 Mcells/s over the
standard's modes with a saturated stream. The workload run (encoder stream
always valid, cell streams always ready) must give ``mcells_per_s`` of at
least 440, from total cells over the window at the 8.772 ns clock. With two
engines (the 32-channel part) the workload of the standard's modes must give
at least 220.8 Mcells/s.

Clocks and modes
----------------

=============  ============================  =================================
clock          period                        sinks
=============  ============================  =================================
``core_clk``   8.772 ns                      dispatcher, engines, tables, core
                                             half of the CDC
``ring_clk``   50 ns, asynchronous to core   ring node, ring half of the CDC
``scan_clk``   40 ns                         every flop in ``shift``
=============  ============================  =================================

In ``func`` mode ``test_mode`` is 0. In ``shift`` mode ``test_mode`` is 1 and
both ``bicm_clock_mux`` instances (``u_core_clk_mux``, ``u_ring_clk_mux``)
select ``scan_clk``. ``scan_en`` is timed as an input there, so capture at
25 MHz is timed as well. The reset synchronizers are bypassed in ``shift`` so
that the resets come straight from the ports.

Each engine has a clock gate (``sg13g2_slgcp_1``) that stops it while idle.
The order and point banks load through separate gates, and so do the read
side's frame parameters, its next-group and group registers and each of its
staging slots, and the 16 rows of the transpose array, which then hold their
values without feedback muxes. An engine has 100 gates in all (19 in the
banks, 64 on the read side, 16 on the write side and its own). All gates are forced on by ``scan_en``.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer in its domain (``u_core_rst_sync``,
``u_ring_rst_sync``). Either one also clears the other domain's half of
``bicm_ring_cdc``, through a two-flop ``bicm_sync`` into that domain that
clears the half synchronously. A synchronous clear keeps the table SRAM
controls behind the core half from changing near a clock edge on a ring
reset.

``core_rst_n`` alone clears every core register: skid buffer, dispatcher and
channel counts, engines with their frames, table sequencer, registers and
directory valid bits. The table SRAM contents stay. The ring node keeps
forwarding, and a command for this node waits in the node until the core half
runs again.

``ring_rst_n`` alone clears the ring node and the ring half of the CDC. The
core goes on with its traffic, and the tables and registers keep their values.
A packet that was partly received is lost.

Both together clear both domains, and nothing is replayed.

The CDC is built so that a reset of either side can at most replay the last
command with its payload intact:

- The command, address, data and read data are held in flops without reset.
  The ring half loads the command and flips ``req_toggle`` at the same ring
  edge. The core half reads the held command no earlier than the fifth core
  edge after the toggle (two synchronizer stages, the change detector, the
  request register, then the table sequencer's load), at least 35 ns later,
  and both paths are bounded to 8.0 ns, so the command has settled when it is
  read.
- The request passes one flop more into the core than the ring reset does, and
  the acknowledge one flop more into the ring than the core reset does. A
  reset therefore clears the far half before the toggle change that it causes
  can be taken as a request or a completion.
- The ring node holds its command until it is done. A command cut off by a
  core reset is started again when the ring half runs again, which replays it.
  Writes and reads are idempotent, and no register clears on read.

A ring write therefore either completes or has no effect, and a started table
access always ends in ``bicm_tables``. After any reset both toggles, both
change detectors and all synchronizer stages of the CDC are 0, and the held
data keeps its last value.

Each reset must be low for at least 200 ns (four ring cycles). The count:

==============  =======================  =================================  ==============================
reset           reaches                  path                               delay
==============  =======================  =================================  ==============================
``core_rst_n``  core registers           asynchronous                       at once
``core_rst_n``  ring half of the CDC     two ring flops, synchronous clear  third ring edge, up to 150 ns
``core_rst_n``  core release             two core flops                     17.5 ns after the port rises
``ring_rst_n``  ring node and ring half  asynchronous                       at once
``ring_rst_n``  core half of the CDC     two core flops, synchronous clear  third core edge, up to 26.3 ns
``ring_rst_n``  ring release             two ring flops                     100 ns after the port rises
==============  =======================  =================================  ==============================

A ``core_rst_n`` pulse must hold the core half in reset until the ring half
has been cleared, so that both halves are in reset together and their toggles
agree afterwards. That takes more than 150 - 17.5 = 132.5 ns. A ``ring_rst_n``
pulse only has to be caught by the core-side synchronizer, a little more than
one core cycle, because the ring side stays in reset for 100 ns after the port
rises. We ask for 200 ns on both, one ring cycle more than the core reset
needs, so that one rule covers both. No clock gate or pipeline needs a clock
to clear, because all control registers have an asynchronous reset.

When ``core_rst_n`` cuts a table write at the clock edge itself, the SRAM can
be left with a damaged word at that address and not at another. A core reset
alone replays the write. After both resets together the host has no response
and sends the write again.

Clock-domain crossings
----------------------

Ring commands cross to the core as a request toggle through a two-flop
synchronizer, with the command held in ring flops until the acknowledge
returns. Read data returns in core flops, held from before the acknowledge
flips. The crossings are listed as a synchronizer and a qualified crossing,
each bounded with ``set_max_delay 8.0`` ns, under the limit of 8.77 ns.

Memories
--------

========  =====================================  =====  ===================  ==================
memory    macro                                  count  size                 placement
========  =====================================  =====  ===================  ==================
frame     ``RM_IHPSG13_1P_1024x64_c2_bm_bist``   8      784.48 x 336.46 um   two a stripe, pins
                                                                             down
table     ``RM_IHPSG13_1P_1024x32_c2_bm_bist``   5      416.64 x 336.46 um   south row, pins up
========  =====================================  =====  ===================  ==================

Both kinds have their pins on one long edge and block Metal1 to Metal4.
``A_DLY`` is tied to 1 and the BIST port is tied off. Read data appears after
the clock edge of the access and is captured in a flop at the pin on the next
edge. The SRAM address, data and mask registers have no reset, so that a
core reset can cut an access short but cannot send it to another address.

Area and outline
----------------

The figures in this section are estimates until the first synthesis, which
sizes the regions again by unit. Flop area is taken at 63.5 um2, the area of
``sg13g2_sdfbbp_1``.

==================  ============================================  ======  =======
unit, per engine    main storage                                  flops   mm2
==================  ============================================  ======  =======
``eng_tables``      order bank 180 x 8, point bank 64 x 24        2,980   0.22
``eng_write``       transpose array 16 x 64, beat, funnel and     2,050   0.20
                    combining registers, write queue of 4 words
``eng_read``        staging 12 x 3 x 16, address generators       800     0.08
input FIFO          8 beats                                       540     0.045
``eng_buffer``      capture and repeater registers                250     0.025
``eng_map``         point select, output register, skid buffer    110     0.04
engine                                                            6,730   0.61
==================  ============================================  ======  =======

The write side is planned from its registers (Write side). The transpose
array has 1,024 flops, the queue 296, the beat registers 127, the funnel,
remainder and combining registers 192, the SRAM port 74, and the constants
and positions about 336, which makes 2,049 flops or 0.130 mm2. The logic adds
0.071 mm2. A first plan of 1,250 flops could not hold the array, a queue of
four words and the combining registers, which need 1,512 flops together.

The write-side figures come from synthesis of ``eng_write`` alone
(``make synth-unit UNIT=eng_write``) at the slow corner, on the RTL of
release 1.0 (commit 57425cc) and on trial edits of it that make each change
of this section. Area takes every flop as a scan flop. The queue trial kept
the room rule of release 1.0, and the new rule adds three 3-bit adders and
two compares.

====================================  ======  ======  ========  ==============
``eng_write`` alone                   flops   cells   um2       saving (um2)
====================================  ======  ======  ========  ==============
release 1.0                           2,381   14,726  260,855
pass 1 funnel of two beats            2,304   13,208  244,707   16,148
gated rows of the transpose array     2,381   12,334  241,445   19,410
write queue of four words             2,233   13,790  244,014   16,841
no descriptor copy                    2,274   14,376  251,843   9,012
all four                              2,049   9,808   201,448   59,407 (23%)
RTL with the new room rule (run r21)  2,049   9,807   201,373   59,482 (23%)
====================================  ======  ======  ========  ==============

The cells include 16 clock gates in the gated trials and the RTL. The
all-four trial kept the room rule of release 1.0 as well, and the RTL's
adders and compares for the new rule are lost in the noise of synthesis.
Synthesis of the whole block (run r21) gives 3,007,968 um2 with scan flops
against 3,247,018 um2 for release 1.0, 239,050 um2 less. Release 1.0's
floorplan holds 3,121,122 um2 of cells in 3,815,553 um2 of free rows
(81.8%), so the same rows would be filled to about 75.5%, still far over the
62% of the plan. An engine is 0.693 mm2 in that synthesis and the shared
units 0.236 mm2, both over the plan below.

Two further steps were weighed and left out because each rewrites a pass. The
funnel and remainder registers could go, with the queue and the array loaded
straight from the funnel and a pipeline stage fewer in both passes (about
160 flops). The array could be 16 x 32 if pass 1 stored the low and the high
32 columns of a band in separate halves of the band, so that each half is
read and written back on its own (512 flops).

We plan 0.58 to 0.64 mm2 an engine and 0.20 mm2 shared (``bicm_enc_rx``,
``bicm_dispatch`` with its beat pipelines, ``bicm_tables``, the ring node and
the CDC), about 125,000 cells in all. The outline then follows:

==========================================  ==================
item                                        mm2
==========================================  ==================
standard cells, 4 engines and shared        2.52 to 2.76
at 62% utilization                          4.06 to 4.45
frame SRAMs, 8 x 0.2639                     2.11
table SRAMs, 5 x 0.1402                     0.70
outline                                     6.88 to 7.26
die plan cap                                7.00
==========================================  ==================

The plan is over the cap. At 0.61 mm2 an engine the cells take 2.64 mm2,
which need 4.26 mm2 of rows at 62%, and the outline comes to 7.07 mm2. The
cap holds up to 0.599 mm2 an engine. The next step is the 16 x 32 array,
which saves 512 flops, about 0.0325 mm2 an engine, and would give 0.578 mm2
and an outline of 6.86 mm2.

The rest up to 7 mm2 goes to macro halos and the channels under the SRAMs. At
1.3:1, east-west, the cap is about 3.01 x 2.32 mm. The outline is fixed at RTL
freeze and never grows, and a design that would need more is slimmed, not
packed tighter.

Utilization is the area of the standard cells, with scan flops in place of
the plain ones and without fill or decap cells, over the area of the rows
outside the macros and their keep-outs. It is judged on the floorplan,
before placement adds buffers, and the figure after placement is reported
beside it. The same cell area over the core less the macros' own area is
also reported in um2, as a floorplan without keep-outs would count it.

Floorplan
---------

=============  ===================================  ==============================================
region         place                                contents
=============  ===================================  ==============================================
south row      y below about 400 um                 clock and ring pins and the ring node at the
                                                    west end, the five table SRAMs with pins up,
                                                    the arbiter beside and above them
engine         four stripes of about 475 um above   SRAM A and SRAM B side by side with pins down
stripes        the south row, engine 0 lowest       and a gap of about 500 um, a channel of about
                                                    110 um under both, the write side (both
                                                    passes) and the read side in the gap, banks
                                                    and mapper at the east
west edge      x below about 200 um                 encoder pins at mid-height, ``bicm_enc_rx``,
                                                    ``bicm_dispatch``, beat pipelines
east edge                                           each engine's cell pins at its stripe
north edge                                          scan pins across the width
=============  ===================================  ==============================================

A stripe is 336.46 um of SRAM, the 110 um channel and some 27 um of rows. Its
width is the 200 um west band, about 180 um of rows, two SRAMs (1,569 um),
the 500 um gap and about 570 um at the east end. Data registers sit at the
SRAM pins, bit-sliced along the channel.

The write side sits in the gap with the staging, where the placer put it in
the layout of run r11. Each SRAM's pins are then at most one SRAM width
(784 um) from the gap, and every bus of the five-cycle read loop of
pass 2 has a register at both ends. The write side's port registers in the gap
drive the pins, the capture flops sit at the pins, and the repeater gives the wire
back along the channel to the write queue a cycle of its own. Pass 1 writes
both SRAMs from the same place, so no read or write bus is longer than one
SRAM width.

The gap is 500 x 475 um, 0.24 mm2 of rows, which hold 0.15 mm2 of cells at
62%. The write and read sides are planned at 0.28 mm2 together and need
0.45 mm2 of rows, so about half of them spreads along the channels and, as in
the layout of run r11, into the next stripe through the channel mouths. A
stripe has about 0.84 mm2 outside its SRAMs east of the west band, against the
0.98 mm2 of rows that an engine of 0.61 mm2 needs at 62%. Only a smaller
engine closes both (Area and outline).

Macros keep halos wide enough for the placer and router, and the placer is
kept out of channels that carry nothing.

The rows between the top SRAM row and the north edge get no cells over the
SRAMs. Wires from cells there can leave only along the strip, which overflowed
by up to 74 tracks at the SRAM corners (run r43). The TopMetal1 straps take
the phase that keeps them farthest from the frame SRAMs' side edges, 21.6 um
at least, because the via stacks under a strap take a third of the vertical
tracks of their gcell and the channel wires turn north past the SRAMs' lower
corners. With these and a Metal3 reserve of 0.30, global routing still ends
with one or two tracks over on about ten gcell edges at SRAM corners (run
r43), which is listed as open.

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) fill the free rows
before detailed routing, so that the router keeps its Metal1 clear of theirs.
Placed after routing, as fill, they would break the Metal1 spacing rule. The
placement blockages get plain fill instead, and so do gaps of fewer than four
sites. The routed repair and the schedule trim take decap cells away where
they need room for a cell, and the fill stage fills what they leave. Run r51
placed 18,567 decap cells and kept 14,551 of them (0.153 mm2) in the routed
layout.

The grid uses Metal5 stripes and TopMetal1 straps about 75 um apart, with
Metal5 crossing the Metal4 supply pins of each SRAM. The block's supply pins
are its TopMetal1 straps, and IR drop (3% a rail) is judged with feed points
where the chip's TopMetal2 straps cross them, at the pitch given in the
integration notes. Signals route on Metal1 to Metal5, and TopMetal2 belongs to
the chip.

Spare cells
~~~~~~~~~~~

Spare cells let the chip team make a small logic change in the metal
layers alone. They stand in groups that are placed and fixed in the rows
before global placement, where changes to this block land:

- the table node and ring registers, in the south band by the middle gap,
  where revision 2's 20 cells went (run r40),
- the input stage and dispatcher, at the encoder pins on the west edge,
- each engine's write and read control (address generators, bit pointer,
  state machines), in the gap at its channel,
- each engine's output stage, at its cell pins on the east edge.

A square lattice of groups fills in the rest. A lattice point at the
centre of a square of side p is within p / sqrt(2) of every point of the
square, so a reach of 250 um gives a pitch of 354 um, 9 columns by 7 rows
over the 2,996 x 2,290 um core. A lattice point that falls on an SRAM or a
keep-out moves to the nearest place where the whole group fits, and a
point within 100 um of a group already placed is left out. Groups keep
40 um from every SRAM, because the bands above the SRAM rows and the
corners of the pin edges carry the wires that leave the channels, and
groups there added global-route overflow (run r43). With the outline of
this release that gives 10 groups at the places above and 50 on the
lattice, 60 in all. Every standard cell outside the SRAM rows is then
within about 250 um of a group. The SRAM rows here include the 26 um
bands above them, which a group at 40 um from the SRAMs cannot reach
within that distance.

A group holds the mix that run r40 drew from revision 2's ECO (eight
inverters, four NAND2, four NOR2, two AOI21 and two OAI21, from which its
wider gates can be built) and what a register bit, a mux select or a
compare needs besides. Revision 2's change would take two groups.

=========================  =====  =========================================
cell                       count  use
=========================  =====  =========================================
``sg13g2_dfrbpq_1``        2      a register bit or a changed reset value
``sg13g2_inv_1``           8      inversions, complemented enables
``sg13g2_nand2_1``         4      decode terms
``sg13g2_nor2_1``          4      decode terms
``sg13g2_a21oi_1``         2      enables and qualified loads
``sg13g2_o21ai_1``         2      enables and qualified loads
``sg13g2_a22oi_1``         1      a two-way select
``sg13g2_mux2_1``          2      mux selects
``sg13g2_xor2_1``          1      a compare bit or a polarity
``sg13g2_buf_2``           1      a longer or heavier net
``sg13g2_dlygate4sd3_1``   1      hold of a new register
``sg13g2_tielo``           8      logic inputs, at most 8 pins a tie
``sg13g2_tiehi``           1      the flops' reset pins
=========================  =====  =========================================

A group is 36 cells and 381 um2, packed into three rows of 36.0 x 11.3 um.
The 60 groups hold 2,160 cells and 22,861 um2, 0.79% of the standard-cell
area, within the 1% that the spares may take. They count in the
utilization at the floorplan.

Every input is tied low through the group's own tie cells, the flops' reset
pins high, and the outputs are open. A tied D pin is a constant for the timer,
so it is neither timed nor reported as unconstrained. The logic cells are kept
from repair. The flops take the core clock on the root by the mux, so the tree
counts their load (Clock tree and schedule). Spare flops are plain
``sg13g2_dfrbpq_1`` made after the scan swap, so they are on no chain, and a
register that a metal-only change builds from one is not scanned. Instances
are named ``spare_gNN_CELL_K`` (``spare_g07_nand2_1_0``), so that an ECO
script finds a group by ``spare_g07_*`` and a cell type by
``spare_*_nand2_1_*``. ``make handoff`` writes the list of spares (name, cell,
place, orientation and group) beside the views for the chip team.

Metal-only ECO
~~~~~~~~~~~~~~

Revision 3 (ERROR_STATUS bit 3 and the new ID, see the interface
description) is made on release 1.4's routed database by
``flow/spare_eco.tcl``, from the spare cells alone. No cell is added,
removed, moved or resized, so the base layers of release 1.4 serve
revision 3 unchanged. The script holds the change as a list of gates of the
spare types, each input named as a pin of a base register (the Q of
``u_tables.ring_state[0]``, the D of ``u_tables.acc_rdata[3]``) or as
another gate of the list. It finds the registers and the free spares by
name, so it does not depend on where they stand.

=====================================  =====  ====================================
logic                                  gates  spare types
=====================================  =====  ====================================
engine wait (head and enables)         7      NAND2, NOR2, inverter
ERROR_STATUS write with data bit 3     11     NAND2, NOR2, inverter
bit 3's next state and register        3      AOI21, inverter, flop
read of bit 3 and of ID bit 0          10     NAND2, NOR2, AOI21, inverter
=====================================  =====  ====================================

Each gate takes the free spare of its type nearest to the middle of the
pins that it joins. A first pass places the gates in list order, and a
second places them again with every neighbour known. A spare farther than
500 um from where its gate wants to be stops the script with the type and
distance, and is not replaced by a new cell. The reach is twice the
lattice's, because the change needs ten NOR2 gates by the ring registers
and a group holds four, so the third group used is about 400 um away.

The script then lifts the spare's ties, joins its pins, and checks that no
input of a used spare is still tied. A wire longer than 400 um from a
spare gate gets the free ``buf_2`` nearest to the point 400 um along its
way, within the 500 um reach. There is one buffer a group, so that buffer
can stand by the load instead. In revision 3 it did on both repeated nets,
and a NOR2 and a NAND2 drive 527 and 669 um of wire (slews of 1.23 and
0.93 ns at slow, against the library's 2.51 ns). A base net that the
change loads beyond the constraints' fanout limit of 8 gets a spare
``buf_2`` near the new loads, which takes them and the base loads nearest
to it. Only the nets whose pins changed are routed again,
from what is left of their wires, and new nets keep to Metal2 to Metal4.

The read terms are ORed into the base's next state of ``acc_rdata[3]`` and
``acc_rdata[0]``, which is 0 for both reads in revision 2. They also hold
``ring_table`` low, as the RTL's read does. ``ring_reg`` and ``ring_table``
are never both set, but only because both decode the same address, and an
equivalence proof from any start state would have to find that. Without
the term the proof found no relation between the registers in 540 s. The
new register's output net carries the RTL's name,
``u_tables.error_status[3]``.

The new register is a spare ``sg13g2_dfrbpq_1`` on the core clock's
ungated root, reset by the reset net of ``error_status[0]``, a branch of
the core reset tree. It is
not scanned, so a scan test can neither load nor read it. A one-capture
pattern then cannot test the logic that only feeds it (the engine wait,
the write decode and the next state, 16 gates, two repeaters and the
flop), about 110 stuck-at faults, or 0.014% of the block's 800,000 or so.
That figure is counted from the gate list, not by a test-pattern tool.
Its read through ``acc_rdata[3]`` is tested only with the register at its
reset value of 0. The patched testbench's engine wait runs check that
logic in simulation instead.

Timing budgets
--------------

The SRAM clock-to-output and hold figures come from the macros' slow and fast
Liberty models. Wire and flop figures and the offsets are estimates until
placed timing.

============================================  ===========
SRAM read at slow                             ns
============================================  ===========
clock period                                  8.772
clock-to-output, 7.27 with 5% derate          -7.63
setup uncertainty                             -0.26
capture flop setup and wire (estimate)        -0.4
left without an offset                        about 0.5
with the SRAM clock about 1 ns early          about 1.4
============================================  ===========

Each read data bit is captured in a flop at its pin, and each SRAM clock
pin is scheduled early, about 1 ns at slow. Offsets are made of buffer delay
and shrink to roughly half at fast, so each has a slow and a fast figure. The
same offset covers the 1.05 ns hold of the data, mask and address pins at
slow, and the half that remains at fast covers their 0.41 ns hold. The
SRAM input paths give up the offset and still have several nanoseconds.

The placer pulls a capture flop towards its loads rather than its SRAM. In
release 1.4's first layout (run r44) table SRAM 0's capture flops stood
1.6 mm from its pins and engine 1's SRAM B's 0.6 mm, and those reads were
among the worst paths at sign-off (+0.61 ns at slow). Each SRAM's capture
flops, found as the flops that its read data reaches through exactly two
gates (the enable's and-or gate and its inverter), therefore go into a
region before global placement. The region is a strip along the SRAM's pin
edge, just beyond the keep-out and as wide as the SRAM, with rows enough
for the flops at half density (three rows for both SRAM types). Detailed
placement keeps every other cell out of a region, so the strips take about
1.4% of the free rows for nothing. The wire to the loads then follows the
capture flop, where the next register has a whole cycle.

Three weaknesses of the strips are known (run r45). The two gates before
each flop stay outside, so each read data net runs past its flop and back.
The scan chains are ordered before the regions exist, so a hop to or from
a capture flop is 238 um long at the median. The frame strips run under
the channel mouths' blockages for 100 um of their width. A trial that
mended all three took the global-route overflow from 15 to 6 tracks but
lost setup at sign-off (+0.707 ns) and the tree's balance (3.49 ns at one
take gate's registers), so the release keeps the strips as they are.

Setup at slow is met with at least +0.72 ns at sign-off, release 1.3's worst
less 20 ps. Sign-off reads the slow corner with 11% more RC than the routed
repair's extraction, and this costs a path of weak cells on long wires far
more than others. On release 1.4's first layout the gap was 0.22 ns on the
worst path (+0.694 ns in the repair against +0.472 ns at sign-off, run r44),
and in a trial with a larger margin it was 0.59 ns at engine 0's clock gate
enable (+1.22 against +0.63 ns, run r45). The routed repair aims for 1.0 ns
of setup, the target plus the worst path's gap and some guard. At 0.3 ns it
left chains of buf_1 and a nand2_1 into 0.18 pF on paths that sign-off read
at +0.47 ns. The margin alone took sign-off to +0.63 ns, because the repair
still misses the larger gap of the weakest paths, and the capture regions
took it to +0.78 ns (run r45). The routed schedule trim keeps an SRAM's paths
above the same margins and holds each corner's shift against that corner's
slack.

Port budgets are 4.4 ns on the encoder interface, 3.9 ns on the cell interface
and 20 ns on the ring, in both directions, against the mean clock arrival,
with 0 ns as the hold bound. Inputs are registered and outputs launched from
registers at the edge, and those registers carry no offset.

Hold at fast is met with at least 0.1 ns at sign-off in both modes. The
sign-off derates every cell and net of a clock path by 5%, early for one path
and late for the other, and gives back only the part that launch and capture
share, and its fast corner has 11% less RC than the routed repair's
extraction. Where the clock paths share little, the repair's figure is
therefore too high. On revision 2's layout with release 1.2's flow, 93 of the
99 endpoints under 0.1 ns at sign-off were fed by an engine's held descriptor
or beat count, which hang by the mux while their loads sit behind the engine
gate (about 0.15 ns of shared path), and they read 0.07 to 0.09 ns less than
the repair's 0.1 ns target. Once those were repaired further, the input FIFO's
read into the write side, which crosses the same two roots, held the last 24
(run r43). The routed repair keeps 0.1 ns everywhere, as a hold margin of 0.2
ns everywhere took 25,500 buffers (6% of the cell area, run r43). The 5,764
registers reached from the input FIFO, the held descriptor and the beat count
get a hold uncertainty of 0.15 ns in place of 0.05 ns during the repair, so
that their paths keep 0.1 ns more, for hold buffers of 1.74% of the cell area
in all (run r44).

In shift the reset ports must reach every flop through the synchronizer bypass
within 8.0 ns. The layout's repairs time func alone, where the same reset tree
has more than a nanosecond of recovery slack, and they left its far ends on
chains of buf_1: core_rst_n reached engine 3 in 7.3 ns, 0.37 ns inside the
bound (run r43). The repairs therefore bound the tree in func too, at 5.5 ns
from each synchronizer's output without clock latency, which leaves 1.3 ns for
the way from the port to the bypass mux and some margin.

Hold repair from offsets, SRAM inputs and scan must stay under 2% of the
standard-cell area. At 2.52 to 2.76 mm2 (plan) that is 0.050 to 0.055 mm2,
about 3,100 to 3,400 delay cells of 16.3 um2 (``sg13g2_dlygate4sd3_1``). The
count scales with the area of the first synthesis.

Clock tree and schedule
-----------------------

``core_clk`` enters at the southwest corner, where ``bicm_clock_mux`` sits.
Insertion is at most 3.0 ns with offsets, and unscheduled skew at most
0.6 ns. After the mux a trunk of ``sg13g2_buf_16`` stages is laid from the
floorplan before the tree is built. The frame SRAMs block Metal1 to Metal4,
so a vertical wire can cross an SRAM row only in the gaps. The trunk
therefore rises on Metal4 to the south band, runs east above the table
SRAMs on Metal5 and climbs the 500 um middle gap on Metal4. Each engine gate
is placed in the gap at its engine's channel, the band below the engine's
SRAM row, and hangs on the trunk there. The registers without a gate, spare
flops included, hang on a root buffer of their own beside the mux. The tree
builder keeps the trunk and this root, and builds and balances everything
below them with at most eight loads a buffer. An engine's held descriptor and
beat count hang on that root while the registers they feed sit behind the
engine's gate, so the two clock paths share only the port buffer and the mux.
Roots of their own at each engine's tap put the engines' gated trees up to 0.2
ns apart, took the latest register to 3.24 ns and moved the hold miss to the
input FIFO's read into the write side (run r43), so those paths get a larger
hold repair instead (Timing budgets).

Each gate behind an engine gate is first moved to the middle of its registers,
because ``sg13g2_slgcp_1`` is weak and a long wire to its own tree costs more
once routed than the estimate shows. A few small gates of the read side (take
and init, 53 to 74 registers) can have their registers spread along the whole
engine, up to 2,240 um, and the builder then balanced every engine against
their deep trees: the capture groups came out 0.2 ns apart and the latest
register at 3.13 ns (run r43). Such a gate is copied, with the same clock and
enables, so that each copy drives the registers of at most 600 um along x.
That took 10 copies and gave a latest register of 2.89 ns with every group
within 63 ps of the mean after the tree (run r43).

The trunk's spacing follows from the slow corner. A ``sg13g2_buf_16`` has
about 0.11 ns of intrinsic delay, 0.31 kOhm of drive and 0.016 pF of input
there. The flow's wire values are 0.63 Ohm and 0.166 fF a um on Metal4 and
0.68 Ohm and 0.086 fF a um on Metal5. A stage of L um with wire R and C
then takes about 0.11 + 0.31 (C + 0.016) + R (C / 2 + 0.016) ns, which is
0.16 ns for 800 um of Metal5 and 0.20 ns for 800 um of Metal4. The delay a
um is least near 1,500 um of Metal4, but the edge at the next stage is then
slower than the 0.15 ns that the tree is built to, which about 1,000 um of
Metal4 reaches. The stages are therefore at most 1,000 um apart, and the
3,240 um from the mux to engine 3's gate take four stages of 810 um.

Below the taps, the latest registers are those behind a second gate (a
column, row or table group) in the engine whose gate comes last. The
budget at slow is as follows.

==============================================  ======
step at slow                                    ns
==============================================  ======
port buffer and ``bicm_clock_mux``              0.34
trunk, four stages to engine 3's gate           0.75
engine gate                                     0.22
engine tree across half the 3,000 um band       0.90
second gate and its tree, two levels            0.60
latest register                                 2.81
==============================================  ======

The engine tree needs about 0.9 ns because each engine spans the whole
width of the core and its second gates sit all along it. That leaves
0.2 ns for skew and for what routing adds, which is thin. Run r37 gives
2.89 ns after the tree and 3.03 ns after routing, and run r38, with the
scan chains ordered by clock branch and a buf_16 behind the scan_clk port,
2.97 ns after routing.

The schedule lists each SRAM clock pin, each capture group and the bit
pointer registers of each engine, with the offset at slow and at fast, the
reason, and the arrivals in the routed database, each within 150 ps of its
corner's figure.

The SRAM clock pins are not part of the balanced tree. A frame SRAM's clock
comes through its engine's gate, which sits among the engine's registers,
and the gate's tree reaches the SRAM no earlier than the registers. Balanced
together, the registers would be padded to 1.00 ns past the SRAMs, about
0.3 ns over what they need alone. So the tree is built for the registers
only, and each SRAM clock pin then gets a buffer of its own near the root of
its engine gate's tree (a table SRAM, which has no gate, on a chain from the
root buffer), trimmed to its offset.

In ``shift`` every scan flop lies on the ``scan_en`` port path, so the ring
tree is balanced to the core tree's mean within 0.3 ns, and no scheduled flop
group sits more than 0.9 ns from the mean. SRAM clock pins are not flops and
may go further.

Scan
----

Scan has 32 chains of equal length that start and end at the north edge.
With the 34,172 flops of run r21's synthesis a chain is some 1,068 flops,
43 us of shift at 25 MHz. The chains are ordered by clock branch, the
flop's clock net before the tree, because a hop between registers of
different gated branches needs hold cells at fast. A branch of at most half
a chain goes whole into one chain, and the large branches of the core mux
and the engine gates are taken in bands of 600 um. About 2% of the hops
then change branch (run r36). A chain that passes between the ring tree and
the core tree does so through a lockup latch.

Verification
------------

The reference model in ``model/`` gives the cells, the buffer image after
each pass, the chunks of each column, the table image and the ring packets,
and ``make model`` checks it over all 144 modes together with the cycle model.
The testbench is written from this specification and ``interface.rst`` by
someone other than the RTL author and checks each cell against the model.
Its workload run gives ``mcells_per_s`` and the activity for power. The review
findings and the runs that cover them are in ``design_review.rst``.
