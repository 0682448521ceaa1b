.. ============================================================================
.. tile_synthesis.rst
.. First synthesis of the fitter tile and its size
.. ============================================================================

==========================
Tile First Synthesis
==========================

1. Run
======

The tile was synthesized with ``make tile-synth`` (Yosys with ``read_slang``,
the kit's slow Liberty, ABC delay mapping at 7.27 ns) on the working tree of
17:58 UTC, with ``FIT_UNITS`` = 2. The counts come from
``build/fitter_tile/reports/synth_cells.rpt``.

==================  =========  ===========
Figure              Value      Plan
==================  =========  ===========
cells               79,056     18,000
ABC buffers         14,899
flip-flops          3,193      about 3,000
cell area           945,489    about 203,000 um2
==================  =========  ===========

2. Diagnosis
============

A synthesis with the hierarchy kept showed where the cells are. Each fit
unit was 21,000 to 31,000 cells, with about 1,200 flip-flops, and the
register file 7,300 to 13,000. The kit has no full-adder cell, so every
partial-product row of the fit unit's multipliers is built from XOR and
AOI gates, and the fit unit multiplies by coefficients that are selected
per candidate, so none of its products is by a constant.

With ``FIT_UNITS`` = 1 the tile was 45,327 cells, and ``FIT_UNITS`` = 3 does
not elaborate (the candidate generator splits the candidates of a tuple in
pairs). One unit misses the throughput and the latency bound (DR-10), so
``FIT_UNITS`` stays 2.

3. Fixes that followed
======================

- The register file's read ports were cut to one layer each (DR-15), which
  took it from 10,648 to 4,329 generic cells with the same results.
- The ABC buffers are removed at the floorplan, and repair buffers where it
  is needed. The 19:21 snapshot had 3,732 ABC buffers left of 56,259 cells.
- The fit unit's area is being reduced (narrower registers, fewer
  partial-product rows) while it stays bit for bit equal to the model.

The tile stays over the 36,000 cells of the specification's limit and is
listed in ``signoff/pending``.
