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
tile-route-9    4466ea6   GDS                -0.023      -0.027     0           0
tile-route-10   4294715   GDS                -0.133      -0.506     0           0
tile-signoff-3  4294715   sign-off           -0.441      -4.57      \-          see below
tile-signoff-5  4294715   sign-off           -0.190      -0.19      \-          0
==============  ========  =================  ==========  =========  ==========  =========

The WNS of the route runs is the flow's own figure at global route. The
signoff rows are the command's figures on the layouts of tile-route-3,
tile-route-8 and tile-route-10, with parasitics that it extracted itself. Runs 4 to 7 stopped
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

7. Ten-stage fit pipeline and Han-Carlson adders (tile-route-9 and 10)
======================================================================

The RTL of commit 4466ea6 registers the observations, the chi-square sum,
u x ct, the square and the crossing product as sum and carry rows (DR-17),
with ten fit stages and a latency of 62 cycles. The tile is 969.6 um wide,
so that the top's tile row and band stack give the same die (DR-18).
tile-route-9 mapped adders to Kogge-Stone trees as before. It routed with
no router marker and met setup in the flow (-0.023 ns at global route,
+0.439 ns after extraction), but synthesis gave 55,281 logic cells, over
the size check's 54,000. tile-route-10 maps them to Han-Carlson trees
(commit 4294715):

==========================================  ==============  ==============
Figure                                      tile-route-9    tile-route-10
==========================================  ==============  ==============
Logic cells at synthesis                    55,281          52,673
Scan netlist cell area (um2)                779,983         761,578
Tile die (um)                               969.6 x 1512.0  969.6 x 1474.2
Setup after placement (ns)                  +0.589          +0.614
Setup after the clock tree (ns)             +0.400          +0.413
Setup at global route (ns)                  -0.023          -0.133
Setup after extraction, flow (ns)           +0.439          +0.477
Largest clock net fanout                    8               8
Router markers                              0               0
==========================================  ==============  ==============

tile-signoff-3 judged tile-route-10 whole. DRC, LVS, antennas, IR drop,
power, the bench on both netlists, equivalence, coverage and the mutants
(28 of 30, 16 of 20) passed, and the fanout limit was met, so its pending
row was removed. Hold passed at every corner (+0.042 ns at fast). Setup
missed by 0.441 ns on 19 endpoints, all from ``load_data_b`` into the
register file's entries, which that input fans out to at 40% of the period
outside. Every fit unit path met setup::

  setup/func/slow_1p08V_125C: -0.44143 ns (at least 0), load_data_b[4] to
  register_file.g_bank[0].g_entry[24].low_byte[4]$_DFF_P_/D; 19 of 10468
  endpoints miss, by 4.569 ns in all

At the top the load pins had 2.97 ns to spare at global route on the tile's
timing view (top-route-7), so the load inputs now take 30% of the period
outside (2.18 ns), in the SDC and in the sign-off configuration's port
budgets. tile-signoff-4 was stopped once its sdc check showed the
configuration still asking 40%. tile-signoff-5 judged the same layout with
both changed: SIGNOFF OPEN, 26 checks passed, and setup open on one
endpoint of the candidate generator::

  setup/func/slow_1p08V_125C: -0.19012 ns (at least 0),
  generator.fitting_bank$_DFF_PN0_/Q to generator.pending_summary[9]$_DFF_P_/D;
  1 of 10468 endpoints miss, by 0.1901 ns in all

On that path a ``sg13g2_nor4_1`` drives 61 fF at a slew of 1.6 ns (1.52 ns
of delay), which repair after the tree left. A resize on the routed tile
is the fix. It was not made, because the top's layout and views rest on
this tile. The layout was built with the 40% budget, so it is judged here
with a looser input budget than it was built for.


8. Extraction at the sign-off corners (tile-route-11)
=====================================================

The flow's extraction had read +0.477 ns on tile-route-10, where sign-off
read -0.190 ns on the same layout. Reading sign-off's own SPEF into a flow
session gave exactly -0.190 ns, so the timing setup agreed and the
parasitics did not. Two faults were found in the flow:

- In a session with the slow and fast corners, ``extract_parasitics``
  without a process corner annotated pin capacitance only. The net of the
  failing ``sg13g2_nor4_1`` read 0.01 pF in all, against 0.06 pF in
  sign-off's SPEF.
- Sign-off extracts the slow corner at maximum and the fast corner at
  minimum RC. Its SPEF headers scale capacitance by 1.12 and 0.88. With the
  wires extracted but not scaled the flow read +0.215 ns, and with the
  scales -0.190 ns.

The flow now extracts once at nominal, writes the SPEF and reads it into
each corner with that corner's scale (``read_extracted_parasitics``), and
the layer and wire values of the kit are set for each corner with the same
scales (``set_corner_wire_rc``), so that placement, the tree and global
routing repair on the same capacitance. The tile's timing views and its
SPEF are written the same way.

tile-route-11 rebuilt the tile from the floorplan with this flow and the
load inputs' 30% budget:

==========================================  ==============  ==============
Figure                                      tile-route-10   tile-route-11
==========================================  ==============  ==============
Setup after the clock tree (ns)             +0.413          +0.454
Setup at global route (ns)                  -0.133          -0.093
Global route overflow                       0               0
Setup after extraction, flow (ns)           +0.477 (wrong)  +0.256
Hold at fast after extraction, flow (ns)    \-              +0.047
Router markers                              0               0
Antenna rounds                              2               2
==========================================  ==============  ==============

The flow edits made while tile-route-11 ran (the top's ECO and clock
procedures in the shared library) do not reach the tile's stages, and the
stage stamps were brought up to date by hand, so that make does not build
the tile again. Its views were written from 6_final in a session a corner.

tile-signoff-6 judged tile-route-11 whole. Every check passed but slack,
which failed only because the pending row of the old setup miss no longer
matched a failure. With the row removed, tile-signoff-7 gave the tile's
first pass::

  PASS  slack        42 of 42 items passed, 252 s
  PASS  lvs          9 of 9 items passed, 709 s
  PASS  drc          3 of 3 items passed, 1500 s
  SIGNOFF PASS fitter_tile: 27 passed; not applicable: frozen, macros,
  rebuilt, levels, goals, faults, record

Setup is +0.254 ns at slow and hold +0.057 ns at fast, 2 ps and 10 ps from
the flow's own figures. The mutants catch 28 of 30 and 16 of 20, with
survivors 21, 27, 91, 98, 101 and 105. The deck's density rules were not
checked, as the command notes.

9. The frozen outline and the new_from header (tile-route-13)
=============================================================

The tile was rebuilt to its frozen outline, 943.68 x 1,512.0 um, whose
width lets four tiles, three channels and the top's edge halos fill the
top's 2:1 die. The height is cut to the row that keeps the die within the
1,430,000 um2 of the outline. A first run on the frozen RTL (tile-route-12)
routed with no marker and met timing in the flow, so the narrower and
taller tile routes as well as the old one. tile-route-13 then took the RTL
that reads new_from from the header and stores each entry's new mark beside
it, with the pin order table placing the pins at the same offsets as
before.

==========================================  ==============  ==============
Figure                                      tile-route-11   tile-route-13
==========================================  ==============  ==============
Die (um)                                    969.6 x 1474.2  943.7 x 1512.0
Utilization at the floorplan                54.1%           54.0%
Register-file fence, share of the core      13.9%           13.7%
Setup after the clock tree (ns)             +0.454          +0.405
Setup at global route (ns)                  -0.093          +0.032
Global route overflow                       0               0
Setup after extraction, flow (ns)           +0.256          +0.205
Hold at fast after extraction, flow (ns)    +0.047          +0.036
Antenna rounds (nets)                       2               2 (27, 0)
Detailed route (s, 8 threads)               1,383           1,225
==========================================  ==============  ==============

The ECO stage ran on the routed tile for the first time with the repaired
rounds of the top. It found no violation at the extracted corners and left
the database unchanged::

  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0033] No hold violations found.
  eco: no cell changed

The abstract now blocks Metal1 to Metal4 whole and Metal5 only at the 99
supply straps, since the tile routes no signal on Metal5. The top can then
route over the tile between the straps.

10. Landscape outline (tile-route-16)
=====================================

The cluster floorplan of the top turns the tile to a landscape outline of
the height that two tile rows leave in the top's core, with every signal
pin and ``clk`` on the east edge on Metal3. A review of that floorplan
(R6-1) estimated that the tile's only horizontal signal layer, Metal3,
would carry up to 1.65 times its old share and reach about 76% use, where
tile-route-2 had overflowed. The tile of release 1.1's RTL was therefore
built in the new outline before the top was changed, from commit f8643f1
of the floorplan scripts, at 4 threads.

The table compares it with the portrait tile of the same RTL.

==========================================  ==============  ==============
Figure                                      tile-route-13   tile-route-16
==========================================  ==============  ==============
Die (um)                                    943.7 x 1512.0  1546.1 x 922.3
Utilization at the floorplan                54.0%           54.0%
Register-file fence, share of the core      13.7%           13.7%
Setup after detailed placement (ns)         +0.403          +0.606
Setup after the clock tree (ns)             +0.405          +0.163
Setup at global route (ns)                  +0.032          -0.012
Global route overflow                       0               0
Metal3 use at global route                  \-              57.2%
Detailed route, first pass                  0 violations    0 violations
==========================================  ==============  ==============

Global routing used Metal2 at 70.7%, Metal3 at 57.2% and Metal4 at 17.8%
of their resources, with no overflowing edge, so the landscape outline does
not run out of horizontal tracks at 54%. The first detailed route ended with
no violation after 29 minutes. The antenna round that followed repaired 32
nets and routed them again, and that pass stalled at 40 violations in one
worker for 23 minutes. It was stopped by hand, so the run has no ECO stage,
GDS or sign-off. The tile of the final RTL is built in the same outline,
where the stall is looked for again.


11. The recovered tile in the landscape outline (tile-route-17, tile-signoff-16)
================================================================================

The tile of the area recovery was built in its own landscape outline,
1,387.2 x 922.32 um (1,279,442 um2), with the bands along the long side, the
pins within 330 um of the south-east corner and the global placement step
limit of 1.03 (the tile flow of commit 8b9c170, with the comments of that
commit left out), at 4 threads. ``signoff run`` then judged it in the same
worktree (tile-signoff-16).

The table compares it with the tile of release 1.1.

==========================================  ==============  ==============
Figure                                      tile-route-15   tile-route-17
==========================================  ==============  ==============
Die (um)                                    943.7 x 1512.0  1387.2 x 922.3
Scan netlist cell area (um2)                759,049         680,543
Setup after detailed placement (ns)         +0.403          +0.596
Setup after the clock tree (ns)             \-              +0.378
Setup at global route (ns)                  \-              +0.044
Global route overflow                       0               0
Antenna rounds (nets)                       \-              3 (32, 1, 0)
Detailed route (s, threads)                 1,232 (8)       2,812 (4)
Setup, sign-off (ns)                        +0.220          +0.020
Hold, sign-off (ns)                         +0.033          +0.036
Power, workload activity (mW)               67.9            57.7
==========================================  ==============  ==============

The antenna rounds that stalled tile-route-16 ended here, and the ECO stage
changed 4 cells. Sign-off passed every check of the layout, DRC with the
extra rules and LVS included, the bench (latency 61 cycles, 2.0 fits per
tile cycle), gate simulation, IR drop and the mutants (29 of 30 and 18 of
20 by the tile's own bench, which binds at a release; survivor 98 as
before). It failed two checks::

  FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 6 pins over; worst
        generator.cell_1071/B 2.68 ns (at most 2.507), generator.cell_1070/Y
  FAIL  record       10 of 18 items passed

The slew misses are on the output of a ``sg13g2_nor4_1`` in the candidate
generator, whose slow rising edge reads 2.68 ns on the extracted wire, and
five pins within 2 ps of the limit. The tile's repair at global route had
no slew margin, unlike the top's, so commit c9653b8 gives it margins of 10%
on slew and capacitance. The record check compares the figures with those
recorded for release 1.1 (runs/signoff.csv), and every area, power and
slack figure of the smaller tile differs, so the figures are recorded again
before the release. Setup at sign-off is +0.020 ns, 0.2 ns less than
release 1.1's tile, with the worst paths in the candidate generator.

With the slew and capacitance margins of commit c9653b8, the tile was built
again from that commit (tile-route-18, 4 threads) and judged in the same
worktree (tile-signoff-17). The ECO stage changed 3 cells, and every check
passed but the record, whose figures are still release 1.1's::

  PASS  electrical   19 of 19 items passed
  FAIL  record       11 of 18 items passed
  SIGNOFF FAIL fitter_tile (not signed off): 28 passed; failed: record

==========================================  ==============  ==============
Figure                                      tile-route-17   tile-route-18
==========================================  ==============  ==============
Setup at global route (ns)                  +0.044          +0.041
Antenna rounds (nets)                       3 (32, 1, 0)    2 (41, 0)
Detailed route (s, 4 threads)               2,812           2,263
Setup, sign-off (ns)                        +0.020          +0.096
Hold, sign-off (ns)                         +0.036          +0.024
Slew pins over the limit                    6               0
Power, workload activity (mW)               57.7            57.7
Mutants by the tile's own bench             29/30, 18/20    29/30, 18/20
==========================================  ==============  ==============

The figures are recorded again (``signoff run --record``) before the
release, so that the record check compares with this tile.

12. The tile at the project's thread count (tile-signoff-18)
============================================================

``make signoff`` builds the tile at eight threads, and tile-route-18 was
built at four. The tile flow of main was run again from the floorplan at
eight threads in a worktree of its own. Global placement, legal placement,
the tree, detailed routing and the ECO stage wrote databases with the same
SHA-256 as tile-route-18's, and ``strmcmp`` found no difference between the
two streams, whose files differ only in the stream's date. The floorplan's
database is also the same, although the pin order table changed after
tile-route-18 (the top's ``seg_`` rows alone). tile-route-18 is therefore
the tile that ``make signoff`` builds at main.

Its figures were recorded by ``signoff run --record`` on main's build
(tile-signoff-18), which passed every check::

  PASS  mutants      2 of 2 items passed, 949 s
        note: all: 96.7% by the design's own bench alone, which is what binds at a release
        note: control: 90.0% by the design's own bench alone, which is what binds at a release
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fitter_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The recorded figures are setup +0.096 ns, hold +0.024 ns, 57.682 mW,
810,474 um2 of cells in 1,279,442 um2, 50,054 cells at synthesis and a
latency of 61 cycles. The run was made beside the top's flow, on seven of
the machine's cores.
