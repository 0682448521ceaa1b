.. ============================================================================
.. tile_route.rst
.. Clock tree, routing and sign-off of the fitter tile
.. ============================================================================

=====================================
Tile Clock Tree, Routing and Sign-off
=====================================

1. Runs
=======

The tile of commit f1800db, placed as in tile-place-5, was taken through
lockup latches, the clock tree, global and detailed routing, fill and GDS
by ``make tile-handoff``, and judged whole by ``signoff run
signoff/fitter_tile.toml``. Flow timing is at the slow corner with 0.22 ns
uncertainty and 5% derates, with propagated clocks after the tree.

==============  ========  =================  ==========  =========  ==========  =========
Run             RTL       Stage reached      WNS (ns)    TNS (ns)   Overflow    DRC
==============  ========  =================  ==========  =========  ==========  =========
tile-route-1    f1800db   global route       \-          \-         crash       \-
tile-route-2    f1800db   global route       -0.324      \-         754         \-
tile-route-3    f1800db   GDS                -0.863      -60.36     0           0
tile-signoff-1  f1800db   sign-off           -0.679      -15.8      \-          0
tile-route-4    f1800db   global route       -1.151 (1)  -187.5     0           \-
tile-route-5    f1800db   global route       -0.971      -46.2      0           \-
tile-route-6    f1800db   global route       -0.971      -46.2      0           \-
tile-route-7    f1800db   detailed route     -0.971      -46.2      0           0
tile-route-8    ee17b8d   GDS                -0.561      -25.16     0           0
tile-signoff-2  ee17b8d   sign-off           -0.537      -2.80      \-          see below
==============  ========  =================  ==========  =========  ==========  =========

The WNS of the route runs is the flow's own figure at global route. The
signoff rows are the command's figures on the layouts of tile-route-3 and
tile-route-8, with parasitics that it extracted itself. Runs 4 to 7 stopped
or failed, and their layouts were not kept. (1) Before repair, which was
stopped.

2. Global routing
=================

tile-route-1 stopped in its second overflow pass::

  [WARNING GRT-0281] Net scan_en has a large fanout of 3526 terminals.
  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (52, 37) usage=65535 limit=2800

Both modes hold ``scan_en`` and ``test_mode`` constant by case analysis, so
no repair had buffered them. The clock tree stage now lifts the case
analysis, repairs, and reads the SDC again. tile-route-2 then ended with
754 overflowing edges, 739 of them on Metal3 at 76% use, in a column 200 to
350 um from the west edge over the tile's whole height. The cell density
there was 50 to 80%, like the rest of the tile. Metal3 is the tile's only
horizontal signal layer above the pin layer, so global routing keeps 85% of
its tracks (adjustment 0.15 in place of 0.5). tile-route-3 had no overflow
and a Metal3 use of 46%.

3. Detailed routing and antennas
================================

Detailed routing of tile-route-3 went from 14,236 markers after the first
pass to none, in about 25 minutes on eight threads. The antenna check then
found 7 nets, which got diodes in one round, and the second round found
none. The router's checker in sign-off found no marker, and KLayout's DRC
and LVS of the GDS passed.

The scripted ECO stage (``flow/fitter_tile/eco.tcl``) did not serve. Its
first detailed route stopped on wires that the router had written itself::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(523.68, 1174.32)
  end=(524.16, 1261.68), layer Metal4 on net result_data[18]

With every block-pin net routed again, the router still held about 430,000
markers after three passes and was stopped. The layout is finished from the
detailed route until the ECO stage is repaired.

4. Sign-off (tile-signoff-1)
============================

The verdict was SIGNOFF FAIL, with 23 checks passed. DRC, LVS, routing,
antennas, the grid, IR drop (1.2 mV, 0.10%), power (49.7 mW in the
workload), gate-level simulation, equivalence, crossings, coverage and
mutants passed. These failed:

==========  ==================================================  ==========================
Check       Figure                                              Cause and action
==========  ==================================================  ==========================
slack       setup -0.679 ns, 95 endpoints, -15.8 ns in all       fit unit projection stage
            (func, slow); output -0.171 ns at result_data[62]
electrical  3 scan inputs drive flops with no port buffer        buffered after stitching
structure   load_data bits 14 and 13 unread                     listed, with the reason
size        a pending row with nothing failing under it          row removed
record      no row in runs/signoff.csv                          a recorded run is needed
==========  ==================================================  ==========================

The flow's own report of the finished tile read +0.594 ns, because its
extraction did not reach the slow corner's timing. Global routing had shown
-0.863 ns on the same paths, and sign-off agreed with it. The failing
endpoints group as below (start, end, count, worst slack in ns), from a
session on the sign-off run's netlist and slow parasitics:

============================================================  =====  ========
Path group                                                    Count  Worst
============================================================  =====  ========
observed_y to the position factor register                    10     -0.679
observed_y to projected_chi_large                             2      -0.585
observed_y to projected_slope_factor                          17     -0.417
observed_y to the drift factor register                       7      -0.374
projected_position_shift to summed_position                   3      -0.371
observed_y to projected_chi_factor                            9      -0.360
observed_y to projected_drift_multiple                        11     -0.336
observations to observed_y                                    19     -0.190
ranker read pointer to result_data                            4      -0.171
============================================================  =====  ========

The projection stage forms three times each observation, selects a Booth
row per digit, and sums the rows into six dot products in one cycle. At
synthesis with ideal wires the same path had 2.4 ns to spare, so the
observation register's fanout to six dot products and the wires of a fit
unit 936 um wide take the rest. Repair at placement had met timing with no
margin on estimated wires, which read these paths 0.6 to 0.8 ns better than
global routing did.

5. Repair margins and antenna diodes (tile-route-4 to 7)
========================================================

Placement repair now aims 0.6 ns beyond the period and tree repair 0.4 ns,
since placement parasitics had read the fit-unit paths 0.6 to 0.8 ns better
than global routing. Placement then reached -0.082 ns instead of -0.084 ns,
so the repair could not buy that margin on these paths. tile-route-4 let
the global-route repair buffer, and its first pass on 296 endpoints had not
ended after 15 minutes, so it was stopped and that repair keeps to sizing.

Antenna diodes then found no legal site::

  [INFO DPL-0034] Detailed placement failed on the following 8 instances:
  [ERROR DPL-0036] Detailed placement failed.

This happened at global route (tile-route-5), again with the register
file's exclusive region lifted (tile-route-6), and after detailed routing
for 2 of 60 diodes (tile-route-7), which lost that run's finished route.
The legaliser keeps a cell without a group out of every region, and the fit
units' regions cover the north and south bands whole. The unit regions
have served placement by then, so they are now removed before the diodes
go in. On the global-route database of tile-route-7 that placed all 103
diodes and left a clean placement check.

6. Split projection stage (tile-route-8, tile-signoff-2)
========================================================

The RTL of commit ee17b8d registers the projection stage's dot products as
sum and carry rows (DR-17). The tile grew from 49,830 to 52,614 cells at
synthesis and to a die of 979.2 x 1315.4 um. Placement met timing
(+0.032 ns), and global routing read -0.561 ns instead of -0.863 ns. The
worst paths moved to the crossing stage, the observation stage and the
chi-square sum:

==========================================================  =========
Path group at global route                                  Worst (ns)
==========================================================  =========
drift_time_product to crossing_product_sum                  -0.561
crossing_product_sum to crossed_time                        -0.507
observation time recoders to observed_y                     -0.453
chi rows to summed_chi_saturated                            -0.410
==========================================================  =========

Sign-off of tile-route-8 failed setup by 0.537 ns on 27 of 8,300 endpoints
(2.8 ns in all, from -15.8 ns), in the crossing stage. One clock buffer
below a fit unit's result gate drove 16 leaf buffers, against the fanout
limit of 8. Both stand in ``signoff/pending``.
