.. ============================================================================
.. top_placement.rst
.. First placement of the top level
.. ============================================================================

===================
Top Placement
===================

1. Run
======

``make top-place`` placed the top on the working tree of 19:21 UTC, with the
tiles as macros described by a stand-in view. That view (LEF and one
Liberty per corner, each written in its own session) was made from a tile
placed quickly without fences, so paths through the tile pins are only
estimates.

=================================  ===================
Figure                             Value
=================================  ===================
die                                4298 x 2149 um
tile outline (stand-in)            1041.6 x 1398.6 um
own cells at synthesis             31,168
own cell area                      495,010 um2
SRAM area                          395,908 um2
utilization of own area            27.3%
WNS / TNS after global placement   -2.333 / -889.2 ns
WNS / TNS after placement          -0.174 / -4.43 ns
hold (ideal clocks)                -0.584 ns
=================================  ===================

2. Diagnosis and fixes
======================

The first run placed with the pins ignored, and the readout stages landed in
the north band. Placement now reads the pins. Repair had strung up to 35
buffers along one path (about 3.5 ns); those buffers are removed and the
paths repaired again without buffering. The worst remaining paths lie in
the window dispatcher (the ring head and the queue slice registers). The
hold misses are at the SRAM data inputs before any clock tree is built.

3. Open
=======

The die is set by the tile row and cannot reach the planned 2.95 x 1.47 mm
with tiles of this size. The top's own logic is 28,344 cells, over the
26,000 of the specification's limit.

4. Placement on the tile's own views (top-place-3)
===================================================

The top was placed again on commit bad521e (hit path cut by about 6,000
cells) with the LEF and Liberty written from tile-place-4, one corner per
session. The die is set by the tile row.

=================================  ===================
Figure                             Value
=================================  ===================
die                                3704 x 1852 um
tile outline                       893.3 x 1198.3 um
own cells at synthesis             24,055
own cell area                      436,441 um2
utilization of own area            33.9%
WNS / TNS after placement          -0.991 / -176.8 ns
hold (ideal clocks)                -0.657 ns
paths through the tile pins        setup +1.23 ns, hold +0.41 ns (fast)
=================================  ===================

All 30 worst paths ran from the link buffer's read pointer through the
buffer's read multiplexer into the feeder's compare and grant logic (about
35 cells), and an earlier run on the same views ended at the SRAM enable
after a combinational path from the dispatcher's tile assignment across the
die (-0.922 ns). The link receiver now offers its head from a register and
the SRAM request, group and address come from flops (commit after 74cd977,
one cycle more of latency). The hold misses are all at SRAM inputs driven
straight from flops: the SRAM needs 0.77 to 0.90 ns of hold at the slow
corner, which a balanced clock tree does not give, so hold repair after the
tree is needed on about 290 nets.

5. Placement with the registered head and SRAM request (top-place-4)
=====================================================================

The top was placed on commit 89ee90a with the same tile views as
top-place-3.

=================================  ===================
Figure                             Value
=================================  ===================
die                                3704 x 1852 um
own cells at synthesis             25,378
own cell area                      450,379 um2
utilization of own area            34.4%
WNS / TNS after placement          -0.167 / -0.167 ns
hold (ideal clocks)                -0.657 ns
=================================  ===================

The link-head and SRAM-enable paths no longer limit. The one remaining miss
is the recovery check of the core reset from the synchronizer's second stage
to the link receivers' pointers, through a repair tree of single-drive
buffers (3.8 ns). It is within the -0.36 ns target; the reset tree is to be
built with stronger buffers, as the tile's repair already does. The hold
misses at the SRAM inputs are unchanged.

6. Placement on the seven-stage tile's views (top-place-5)
===========================================================

The tile views were written again from tile-place-5, and the top was placed
on commit f1800db. The larger tile widens the die.

=================================  ===================
Figure                             Value
=================================  ===================
die                                3894 x 1947 um
tile outline                       940.8 x 1262.5 um
own cells at synthesis             25,378
own cell area                      450,379 um2
utilization of own area            31.3%
WNS / TNS after placement          +0.004 / 0 ns
hold (ideal clocks)                -0.657 ns
=================================  ===================

Setup is met after placement. The worst paths end in the merger's
registers for the tile result handshake. The hold misses at the SRAM inputs
are unchanged and wait for hold repair after the clock tree.
