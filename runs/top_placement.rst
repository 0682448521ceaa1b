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
