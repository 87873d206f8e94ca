First synthesis at full size
============================

Run at commit ac9f720 (all units in), ``make synth``, slow corner, ENGINES = 4.
Cells are counted by unit from ``build/flow/synth/cells_by_unit.txt``.

=====================  ===========  =========  ===============
unit                   logic cells  buffers    area (um2)
=====================  ===========  =========  ===============
eng_write (each)       14,390       1,377      236,618
eng_read (each)        9,984        1,063      171,931
eng_tables (each)      3,065        324        149,708
eng_map (each)         2,121        287        29,246
eng_buffer (each)      1,457        251        31,858
engine wrapper (each)  1,958        221        46,051
one engine             32,975       3,523      665,412
bicm_tables            5,590        535        96,215
bicm_dispatch          2,601        177        51,127
bicm_enc_rx            1,610        79         28,592
ring, CDC, top         885          1,046      26,008
total                  142,586      15,929     2.864 mm2
=====================  ===========  =========  ===============

The design is 30% over the plan's 110,000 cells. One engine is 33,000 cells
against the estimated 25,000, and eng_write alone takes 14,400, most of it in
the pass 1 packing shifters and the write queue. At three engines the count
would be about 111,000, nearest the planned size, but three engines give
342 Mcells/s against the specification's 440, so ENGINES stays at 4 and the
planned size is corrected to about 145,000 logic cells.

The outline cannot reach 62% utilization under the 7 mm2 cap. With 2.86 mm2
of cells and 2.81 mm2 of macros it would need 7.77 mm2, so the floorplan
holds 3016.32 x 2317.14 um (6.989 mm2) and starts at 76.2%. This stands in
``signoff/pending`` as ``floorplan/utilization/floorplan``.

A first area pass on eng_write (commits ef38f13 and 3411d62: a write queue
that moves one word a cycle, a narrower funnel) took it from 15,210 to 14,726
cells with the transpose, and the total to 141,884. A rewrite of the pass 1
datapath around a 128-to-64 funnel was estimated to save about 6,000 cells an
engine and was not done.
