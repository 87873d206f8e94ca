Non-default rules on the whole clock tree
=========================================

Run r19 missed the insertion limit by 18 ps (core_clk) and 51 ps
(scan_clk) after routing, which added 0.196 ns to the latest register and
widened the skew from 0.230 to 0.396 ns. The tree builder gives a
non-default rule only to the upper half of its levels unless told
otherwise, so this run asked it for every level but the nets at the
registers (``-apply_ndr full`` added to ``CTS_ARGS``), with the hooks of
commit 94b662d and six threads.

``CTS_ARGS`` lives in ``flow/config.mk``, which the floorplan stage reads
too, so the floorplan and placement were built again. They repeated run
r13's placed figures exactly (slow WNS +0.997 ns, hold +0.281 / +0.084 ns).
The setting was taken out again afterwards, and no commit carries it.

==========================================  ===================  ===================
figure                                      r19                  r20 (rules on all)
==========================================  ===================  ===================
tree WNS at slow, hold at fast (ns)         -0.023, -0.013       +0.037, +0.007
global route overflow (tracks / edges)      1,055 / 784          1,999 / 1,522
routed WNS at slow, hold at fast (ns)       +0.729, +0.092       +0.728, +0.100
router violations                           0                    0
latest register at slow, routed (ns)        3.018                2.990
register mean at slow, routed (ns)          2.761                2.749
ring_clk / scan_clk at slow, routed (ns)    2.825 / 3.051        2.851 / 3.019
skew of registers at slow, routed (ns)      0.396                0.369
groups within 150 ps, slow / fast           20 / 22              20 / 22
groups outside at slow                      frame_sram_3a 151,   capture_0 159,
                                            capture_0 192        capture_1 159
ring tree against core in shift (ns)        +0.021 / -0.033      +0.065 / +0.013
hold buffers, share of cell area            0.59%                1.16%
==========================================  ===================  ===================

The rules took 28 ps off the latest register, enough for core_clk to pass
with 10 ps to spare, but scan_clk still missed by 19 ps, two capture
groups were outside their window, and global-route overflow nearly
doubled, so the setting was not kept. Before routing the builder reported
the same latencies as in run r19, since its estimates do not see the
rules.

Not checked on this layout: the equivalence proof, the four-state reset
and the shift-mode port timing.
