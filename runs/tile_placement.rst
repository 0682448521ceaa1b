.. ============================================================================
.. tile_placement.rst
.. Placement of the fitter tile on three RTL snapshots
.. ============================================================================

======================
Tile Placement
======================

1. Runs
=======

``make tile-place`` ran synthesis, the floorplan (scan flops, the
register-file fence, pins on the north and south edges), the grid, global
placement with scan stitching, and detailed placement with repair. Timing is
at the slow corner with 0.22 ns uncertainty and 5% derates, on ideal clocks.
The figures come from ``build/fitter_tile/reports/3_2_place.rpt``.

=============  ==========  =========  =========  ===========  ============  ===========
Run            RTL         Cells      WNS (ns)   TNS (ns)     Hold (ns)     Utilization
=============  ==========  =========  =========  ===========  ============  ===========
tile-place-1   tree 18:48  81,922     -1.487     -47.18       +0.099        0.637
tile-place-2   tree 19:05  75,591     +0.047     0            +0.115        0.632
tile-place-3   tree 19:21  74,885     -3.225     -334.1       +0.110        0.712
=============  ==========  =========  =========  ===========  ============  ===========

The die of all three runs is 945 x 1270 um, sized from the cell area at 54%.

2. Diagnosis
============

In tile-place-1 the worst path ran from the drift-time sum through its Booth
recoder and a 10-row, 48-bit product into the rounded crossing sum, 28 cells
deep. The 19:05 fit unit registered the table digits one stage ahead of
their use, and repair then met timing with no margin (tile-place-2).

The 19:21 fit unit was an intermediate step of the area reduction, which
again put the coefficient lookup, the Booth recoding and the product sum in
one stage. Global placement diverged in the south fit-unit region in every
run, so fit unit 1 was 2.4 ns worse than the equal fit unit 0 (-0.827 ns).
Repair then raised the utilization to 0.712, which the floorplan check
rejects (at most 0.66).

3. Open
=======

The tile's placement is to be repeated on the area-reduced fit unit, with
the two fit units mapped alike and the tie cells shared. No clock tree or
routing has been run.
