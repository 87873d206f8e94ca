Where the area goes
===================

The block's cells fill 81.8% of the free rows at the floorplan against the
62% of the specification (Area and outline), and the layout of run r13 then
adds 15% more standard-cell area before it is routed. This run counts where
both go: the register groups of eng_write and eng_read, which stand furthest
over their planned flops and area, and the cells that each layout stage adds.
No RTL or flow setting was changed. The RTL is that of release 1.0, and the
scripts are those of commit abfbe99.

Register groups of eng_write and eng_read
-----------------------------------------

``make area-groups`` synthesizes each unit alone with the block's synthesis
script at the slow corner and counts its netlist with
``flow/area_groups.py``. A flop belongs to the group that its register name
matches. A clock gate takes the group of the flops it clocks. Every other
cell, buffers and ties included, is traced forward through the logic to the
flops, gates and output ports it reaches, and is counted to a group only if
it reaches that group alone. Cells that reach several groups are counted as
shared, and the largest such sets are named below. Areas take every flop at
its scan twin's 63.504 um2. Both units add up to their totals in the
synthesis unit table, cell for cell and to 0.1 um2, and the script fails
when they don't (it was seen to fail on another unit's totals and on a flop
that matches no group).

The transpose readout is the part of the SRAM port registers' input logic
that the transpose array feeds, so the 64 final muxes between tile and queue
count with it. Cells are the logic cells, buffers, ties and clock gates
beside the flops.

=============================================================  =====  ======  =======  =====
group                                                          flops  cells   um2      share
=============================================================  =====  ======  =======  =====
**eng_write**
transpose array and its write muxes                            1,024  2,643   86,963   33.3%
transpose readout (16 to 1 per bit)                            0      768     8,344    3.2%
write queue (6 x 74 bits)                                      449    2,337   49,871   19.1%
stage C funnel registers (funnel)                              128    2,193   27,841   10.7%
beat registers (three beats)                                   192    441     15,836   6.1%
descriptor and constants                                       178    481     15,393   5.9%
stage A positions (wraps at Q)                                 83     514     10,213   3.9%
pass 2 loader and drain                                        84     385     8,886    3.4%
SRAM port registers                                            76     201     6,588    2.5%
stage B ops                                                    58     296     6,376    2.4%
combining register                                             64     229     6,128    2.3%
stage C ops                                                    37     90      3,114    1.2%
codeword sequence, output ports                                8      91      1,208    0.5%
shared by combining register, queue and array (align shifter)  0      936     8,410    3.2%
shared by combining register and queue (merge)                 0      290     2,204    0.8%
shared by other sets of groups                                 0      450     3,479    1.3%
total, against a plan of 1,250 flops and 0.12 mm2              2,381  12,345  260,855  100%
**eng_read**
staging (12 x 3 chunks, 2 spare chunks)                        696    1,607   58,505   34.5%
column address generators                                      324    872     28,124   16.6%
next-group registers                                           276    144     19,046   11.2%
order read and group start                                     41     1,483   17,525   10.3%
scheduler and credits                                          88     821     13,616   8.0%
frame parameters                                               127    183     9,877    5.8%
bit select and cell output                                     14     420     4,791    2.8%
group fetch                                                    34     233     4,333    2.6%
read address and tags                                          45     35      3,155    1.9%
frame control                                                  27     87      2,523    1.5%
bit pointer and tail                                           24     80      2,344    1.4%
reset tree                                                     0      1       7        0.0%
shared                                                         0      648     5,682    3.4%
total, against a plan of 800 flops and 0.08 mm2                1,696  6,614   169,528  100%
=============================================================  =====  ======  =======  =====

Alone, eng_write keeps 8 more flops than in the block (descriptor bits that
leave the unit but that the block does not read, 107 against 99), and both units come out
within 2% of their cells in the block's synthesis of run r13: eng_write 2,373
flops and 0.2636 mm2 there, eng_read 1,696 and 0.1712 mm2. Of the other two
units the plan names, the engine wrapper holds the input FIFO's 546 flops
(512 data, 24 flags, 10 pointer and fill) against 540, and besides them 99
flops of the held descriptor and 17 more, 662 in all and 0.0559 mm2 against
0.045. eng_buffer holds 128 capture and 128 repeater flops against the
planned 250, and besides them 148 of two descriptors and counts and 18 of
control, 422 in all and 0.0378 mm2 against 0.025 (flops by name in run
r13's netlist, no cones traced).

In eng_write the flops alone are 0.151 mm2, already over the planned 0.12,
and the logic is another 0.110 mm2. The library has no flop with an enable,
so every held register pays about two cells a bit for its feedback mux:
the transpose array's 2,643 cells are nearly all of that kind (run r07 put
them at 2,048 logic cells and 268 buffers in a trial with one clock gate a
row), as are the beat registers' 441 and most of the descriptor's 481. The
write queue pays about 5 cells a bit, since each entry can take either push
or shift up. The beat alignment is the funnel (2,193 cells) and the align
shifter with the merge (936 shared and 290). The wraps at Q are cheap, since
the stage A positions and the stage B and C ops come to 900 cells and
19,703 um2 with their flops.

In eng_read the staging is a third of the unit, and its 1,607 cells are
mostly the chunk extraction and the shift from slot to slot. The order read
is the 180-to-1 select of 8 bits from the order bank, and the next-group
registers, 23 bits a column, hold a second copy of what each generator
loads.

Area added by the layout of run r13
-----------------------------------

``make area-stages AREA_RESULTS=DIR`` lists the instances of each database
of run r13 with ``flow/stage_cells.tcl``, and ``flow/area_by_stage.py``
compares each stage with the one before by instance name and master, giving
the cells added, the cells removed and the cells given another master. Areas
are the cells' footprints in the LEF, the way the floorplan's utilization
counts them, without macros, antenna diodes and fill.
The kind of a new cell comes from its name (``rebuffer``, ``fanout``,
``load_slew``, ``max_cap``, ``remap``, ``clkbuf``, ``hold``, ``wire``,
``input``, ``output``, ``scan_``, the ring balance and clock trims) or from
its master (ties, fill, antenna). The script fails on a new cell of no known
kind and when a stage's rows do not add up to its change of area, which is
arithmetic and so a check on the classes rather than on the figures.

The 14,405 synthesis buffers (127,006 um2) are all removed at the floorplan,
before the 3,121,122 um2 of utilization, so none of the growth is theirs. In
the same step the scan swap adds 514,825 um2 to the 35,468 flops.

===================================================================  =======  =========  ======
stage and what it added                                              cells    um2        share
===================================================================  =======  =========  ======
floorplan, scan flops in place                                       130,368  3,121,122
global placement, timing-driven repair_design (``rebuffer*``)        +33,617  +239,118   51.5%
global placement, port buffers, scan enable tree and lockups, ties   +437     +3,888     0.8%
global placement, synthesis inverters removed, resizing              -1,278   -7,412     -1.6%
repair_design at placement (ties, fanout, slew, less 973 buffers)    +2,422   +18,723    4.0%
repair_timing after detailed placement (1,957 cells resized)         +26      -1,246     -0.3%
clock tree (5,285 leaf buffers, 1,540 higher, 13 trims and balance)  +6,838   +176,949   38.1%
hold repair after the tree                                           +1,190   +11,656    2.5%
resizing after the tree                                              0        +1,375     0.3%
global-route repair, hold                                            +1,085   +8,620     1.9%
global-route repair, buffers and resizing                            +763     +8,693     1.9%
routed ECO, hold                                                     +273     +4,048     0.9%
routed ECO, wire buffer                                              +1       +45        0.0%
routed                                                               175,742  3,585,579  +14.9%
===================================================================  =======  =========  ======

Placement is the larger half (253,071 um2, 54.5%), and nearly all of it
comes from one step. The first timing-driven iteration of global placement
runs repair_design while the cells still overlap (overflow 0.32), and keeps
what it builds, mostly ``sg13g2_buf_1`` and ``sg13g2_inv_1``::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 230875.153 um^2 (+7.39%)
    [INFO GPL-1014] Final placement area: 3356161.14 (+7.42%)

Of those 33,617 cells, 32,519 reach the routed design with 229,159 um2,
1.8 times the synthesis buffers' area. The clock tree is the other large
part. Only ``sg13g2_buf_8`` and ``sg13g2_buf_16`` build it, and its leaves
drive about seven sinks each, so 5,285 leaf buffers take 126,226 um2. Hold
repair adds 2,548 cells and 24,324 um2 over three stages, and the routed
ECO only 274 cells. No decap or tap cell is placed. Fill takes 34,626 cells
and 190,987 um2 of the rest of the rows.

What an architecture change could save
--------------------------------------

Figures from trials are named, and the rest are our estimates, which were
not built.

* The largest saving in eng_write is one clock gate on each transpose row
  in place of its enable muxes: 2,048 logic cells, 268 buffers and 19,256
  um2 an engine in run r07's trial. Clock gates on the beat registers and
  the constants would remove most of their enable muxes, about 4,000 um2
  once the two changes below are made (estimate).
* Taking the descriptor from the engine wrapper's copy removes eng_write's
  own (99 flops in the block, 107 alone) and, in run r07's trial, 267 logic
  cells and 7,086 um2. The
  engine holds the descriptor four times (wrapper, eng_write, eng_buffer,
  eng_read), about 410 flops an engine.
* The write-side funnel of run r07 saved 1,528 logic cells and 77 flops,
  14,333 um2 an engine in the block.
* A write queue with fixed slots and pointers in place of the shift would
  take the entry muxes from about 5 cells a bit to about 2, at the price of
  a read select, perhaps 800 to 1,000 cells and 8,000 um2 (estimate). Its
  six entries stay, since five held the stream in run r07.
* In eng_read, fetching a column's next group only when its generator
  empties would drop the 276 next-group flops and about 19,000 um2, if the
  staging covers the fetch (estimate, to be checked in the cycle model).

Together these come to about 54,000 um2 an engine in eng_write and 19,000
in eng_read, 0.29 mm2 in the four engines, or about 7.6 points of
utilization over the 3.82 mm2 of free rows. Flops shrink little, since the
transpose array (1,024) and the staging (576 bits) are the plan's own, so
eng_write would stay near 2,200 flops and 0.21 mm2, and eng_read near 1,400
and 0.15 mm2. Reaching 62% needs 0.76 mm2 less cell
area at the floorplan, so these changes would not close the gap alone.

Not checked
-----------

The groups are counted on each unit synthesized alone, before layout, so
the layout's own buffers are not split by group. The engine wrapper and
eng_buffer are counted by flop name only. The savings above were not
synthesized, simulated or laid out in this run, except where a trial of run
r07 is named. The stage split relies on instance names, so a cell that a
stage removes and another adds again under the same name would be taken
for a resize, and this was not checked.
