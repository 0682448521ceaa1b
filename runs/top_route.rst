.. ============================================================================
.. top_route.rst
.. Scan chains, clock trees and routing of the top level
.. ============================================================================

=====================================
Top Scan, Clock Trees and Routing
=====================================

1. Runs
=======

The top was taken from its synthesized netlist through scan replacement,
placement, chain stitching, the clock trees and global routing by ``make
top-groute``. Timing is at the slow corner with 0.22 ns uncertainty and 5%
derates, with propagated clocks after the tree, and hold is the worse of the
slow and fast corners.

=============  ===============================  =============  ==========  =========  =========  ========
Run            Tile views                       Stage reached  WNS (ns)    TNS (ns)   Hold (ns)  Overflow
=============  ===============================  =============  ==========  =========  =========  ========
top-cts-1      placed tile, ideal clocks        clock tree     -2.013      -503.3     \-         \-
top-cts-2      tile-route-3 clock tree stage    clock tree     -0.638      -67.3      -0.005     \-
top-cts-3      tile-route-3 clock tree stage    clock tree     -0.695      -4.77      +0.067     \-
top-route-1    tile-route-3 layout              global route   -3.288      -80.7      +0.074     11,334
top-route-2    tile-route-3 layout              global route   -0.003      -0.003     +0.074     2,901
top-route-3    tile-route-3 layout              global route   -0.242      -5.03      +0.079     5,848
top-route-4    tile-route-3 layout              global route   -0.835      -48.9      +0.112     4,803
top-route-5    tile-route-8 layout              global route   -0.312      -1.74      +0.057     3,487
top-route-6    tile-route-8 layout              routing        -3.487      -1191      -1.284     4,211
top-route-7    tile-route-10 layout             GDS            -0.313      -2.312     -0.109     92
=============  ===============================  =============  ==========  =========  =========  ========

WNS, TNS and hold are the flow's figures after the clock tree stage, but
for top-route-6, whose figures are at global route without repair, and
top-route-7, whose figures are at global route after repair.
top-cts-1 stopped in its first repair pass, and its figures are from its
log.

2. Scan order (top-cts-2)
=========================

With the top's segment ahead of the tiles, each chain ended in tile 3's
lockup latch, which opens at the falling edge. In functional mode the scan
outputs then missed their 30% output budget::

  Startpoint: u_tile3 (falling edge-triggered flip-flop clocked by clk)
  Endpoint: scan_out[3] (output port clocked by clk)   -0.638   slack (VIOLATED)

Each chain now enters tile 0 from its scan input and ends in the top's
registers (DR-16). top-cts-3 stitched 4 x 1,332 top flops after the tiles
and 178 ring flops in chain 4.

3. Clock tree (top-cts-3)
=========================

The register latency was 4.8 ns on average at slow (4.45 to 5.91 ns). The
tile clock pins were reached at 3.31 ns over a trunk of 18 buffers at
150 um spacing, and the tiles' Liberty adds 1.32 to 1.70 ns inside, so the
tool padded every other sink to about 5 ns with 361 delay buffers. The 492
clock gates counted as macro sinks and were clustered by four within
2.5 mm, so their leaves averaged about 5 mm of wire. Two readout gates hung
on a long leaf 0.94 ns late, and the fast-corner hold repair of the readout
inputs then put five delay cells on each (3.5 ns at slow), which is the
-0.695 ns setup miss on ``rdo_in_data``.

A trial of the clock tree stage on the same placement, with buffers 800 um
apart, clock gates clustered by eight within 100 um and parasitics
estimated before the SDC is read again, gave:

===========================================  ==============  ==============
Figure                                       top-cts-3       trial
===========================================  ==============  ==============
setup WNS / TNS (ns), fresh session          -0.508 / -2.89  -0.042 / -0.04
hold WNS at fast (ns)                        -0.099          +0.071
register latency at slow, mean (ns)          4.81            3.65
register latency at slow, range (ns)         4.45 to 5.91    3.17 to 4.39
trunk levels to the macros                   18              4 to 5
===========================================  ==============  ==============

The flow now uses those settings. In the trial the readout valid registers
still sat 0.55 ns after the mean arrival (sign-off allows 0.5 ns), and one
dispatcher register had a clock pin slew of 0.80 ns at typical (150 ps
allowed), on long leaves. The clock tree stage now repairs long clock wires
after legalisation.

4. Global routing (top-route-1)
===============================

Global routing on a tree built with the old settings (150 um) ended with
11,334 overflowing edges at 37% total use. The overflow lay in the south-west
corner, where the readout inputs enter and their delay cells stood, and in
the north band between the link pins, the link receivers and SRAM row A.
The setup miss of -3.288 ns ran from ``u_config_sync.time_offset`` in the
south band to the link receivers in the north band, with 0.58 ns of clock
skew against it and link receiver cells spread over long wires.

5. Bands and global routing (top-route-2 to 5)
==============================================

With the shorter clock tree, top-route-2 came out of the tree stage at
-0.003 ns, and its global route overflowed on 2,901 edges, all in the north
centre between SRAM row A, the central row and the link pins. The die
height is set by the tile row, so the height it left over the band stack
went to the central row and the link band (190 and 100 um, SRAM gaps of
40 um) in top-route-3. That cleared the north centre and moved the overflow
(5,848 edges) to the load band under SRAM row B, where the north pins of
tiles 1 and 2 sit, and to the readout inputs in the south-west corner.
top-route-4 shared the height as 150, 70 and 110 um and overflowed on
4,803 edges, in the same two places:

=============================  =======  =======  =======  ========
Run                            Central  Link     Load     Overflow
=============================  =======  =======  =======  ========
top-route-2                    80       30       40       2,901
top-route-3                    190      100      40       5,848
top-route-4                    150      70       110      4,803
=============================  =======  =======  =======  ========

The 129 readout inputs enter within the 80 um south band on the west edge,
about 0.6 um of edge per pin over two layers, and escape vertically past
tile 0 through a 25 um gap. Neither that corner nor the pin field of the
middle tiles under SRAM row B can be relieved inside the present die, since
the bands already take all the height the tile row leaves. Global routing
now passes its overflow to the detailed router, and timing repair at global
route is left out: on routes that detour round the overflow, the first
setup pass had not ended after 20 minutes (top-route-3, -4.5 ns) nor the
first hold pass after 15 (top-route-5, -2.17 ns on about 1,000 endpoints).

6. The top on the split fit pipeline (top-route-5 and 6)
========================================================

top-route-5 ran on the tile of tile-route-8 (die 4048 x 2024 um, own area
used at 31.9%) and left the tree stage at -0.312 ns. Its global route
overflowed on 3,487 edges. Three attempts to finish the stage stopped: hold
repair on the detoured routes (-2.17 ns, first pass not ended after 15
minutes), the incremental global route after repair (GRT-0116 on the
overflow), and antenna repair, whose incremental routes had not ended 25
minutes after the first 273 diodes. top-route-6 leaves timing and antenna
repair out of the global-route stage, runs ten overflow passes (4,211
edges left) and passes the rest to the detailed router, which stops after
24 passes. At global route it reads -3.487 ns setup (-1,191 ns in all) and
-1.284 ns hold at fast, with no repair.

The detailed route of top-route-6 was running when this record was written: 3,323 markers after its sixth pass.

7. One SRAM row (top-fp-1 and top-fp-2)
=======================================

With the split fit pipeline the tile's scan netlist grew to 779,983 um2,
and a tile at 54% is 1.47 mm2. The stacked SRAM rows with their bands then
need a die about 2,180 um high, against 1,970 um from the areas at 52%, so
the eight SRAMs were put in one row under the north edge, pins facing a
logic band above the tiles (DR-18). Both trials read stand-in tile views
made from a placed tile (abstract fully blocked on Metal1 to Metal5, ideal
internal clock), so their timing is not comparable with the runs above.

top-fp-1 used a 912 um tile, a 70 um south band and a 246 um logic band. Its
global route overflowed on 3,368 edges::

  Total          1126009        538816           47.85%             9 /  5 / 3368

Of these, 2,324 lay on edges without capacity over tiles 1 and 2: 74
readout, ring and ``cfg_`` wires found no room in the south band and were
routed across the tiles. The rest lay in the logic band at the north
centre, where the feeder and the dispatcher meet the SRAM buses.

top-fp-2 took the south band to 100 um and sized the logic band from its
own cells (about 465,000 um2 at 58% between the halos, 230 um). The tile's
width, 969.6 um, makes the tile row and the band stack give the same die,
4,010 x 2,005 um, with the top's own area at 45.4%. A global route of the
placed design, without the clock tree and with the clock and scan enable
nets still unbuffered, overflowed on 552 edges, all in the logic band at
the north centre. These settings were taken for the flow.

===========================  =============  =============
Figure                       top-fp-1       top-fp-2
===========================  =============  =============
Tile die (um)                912 x 1414     970 x 1512
South band (um)              70             100
Logic band (um)              246            234
Die (um)                     3778 x 1889    4010 x 2005
Own area used                49.8%          45.4%
Global route overflow        3,368          552
===========================  =============  =============

A third trial with a 300 um logic band (35.9% of the own area) and one with
lower layer adjustments (Metal2 0.5, Metal3 0.3, Metal5 0.1) ended without
a result, and were not repeated.

8. The top to GDS (top-route-7) and its sign-off (top-signoff-1)
================================================================

top-route-7 ran the flow of the one-row floorplan on the views of
tile-route-10 (die 4,010 x 2,005 um, 42.4% of the own area at the
floorplan). After the clock tree it read -0.451 ns setup and +0.074 ns
hold. Global routing overflowed on 92 edges only::

  Total          1364365        504967           37.01%             3 /  2 / 92

With so few detours, timing repair at global route finished in 81 s, once
it ran in a session of its own on routes for every net. Begun in the
routing session before the electrical repair's new nets had routes, its
first pass had not ended after ten minutes, twice.

==========================  ==================  ==================
Figure at global route      before repair       after repair
==========================  ==================  ==================
Setup WNS / TNS (ns)        -0.664 / -29.30     -0.313 / -2.31
Hold WNS at fast (ns)       -0.755              -0.109
Instances                   34,239              34,788
==========================  ==================  ==================

The detailed route reached 0 markers after 26 minutes, with antenna diodes
in three rounds, and fill, GDS and the hand-off views followed. The flow's
own extraction then read +0.661 ns setup and -0.268 ns hold at fast, at
the SRAM inputs. A hold ECO on the routed database (``make top-eco``)
added 170 cells, but the router stopped with DRT-1010 (non-orthogonal
wire) on untouched nets at tile pins, ports and SRAM pins, also after the
SRAM nets were routed again, so the layout is that of the detailed route.

``signoff run signoff/segment_fitter.toml -j 12`` judged the layout whole
(top-signoff-1). It was stopped after 110 minutes to land the session, with
the deck's extra rules still running, so it has no DRC result and no
verdict line, and its figures were not recorded in ``signoff.csv``. Every
other check had ended. LVS, the bench on both netlists, coverage, mutants,
crossings, placement, routing, antennas, the grid, IR drop and power
passed. These failed:

=============  ==============================================================
Check          Finding
=============  ==============================================================
structure      32 link word bits that the design does not read (bits 22 to
               17 and the layer field), now listed with their reason
electrical     slew on 2,815 pins, worst 22.8 ns at the merger's reset pins,
               which one tie cell drove (721 pins); capacitance on 17 pins
slack          setup -1.254 ns in the dispatcher on 419 endpoints, recovery
               -6.52 ns from ``ring_rst_n`` and removal -0.088 ns from
               ``rst_n`` in shift mode, hold -0.0004 ns on one scan path
clocks         port skew 0.535 ns at the readout's first stage, clock slew
               208 ps at the merger's ``seg_valid`` register
equiv, rtl     the tiles' ``scan_in`` pins, tied low in the RTL and driven
               by the chains in the layout
=============  ==============================================================

The worst setup path runs through repair buffers of the global-route stage
(``sg13g2_buf_1`` and ``buf_2``) that drive 200 to 380 fF after extraction,
0.7 to 1.1 ns each, which the flow's extraction had not shown::

  place10747/X (sg13g2_buf_2)   377.1 fF   1.204   0.999
  place10332/X (sg13g2_buf_1)   209.4 fF   1.078   0.947
  -1.2540   slack (VIOLATED)

The floorplan now splits the ties to a fanout of 8, as the tile does. The
remaining fixes are a repair pass on the sign-off parasitics, the ECO
stage's reading of its own routes, and the chain connections between the
tiles in the RTL. They are listed in ``signoff/pending``.

The own checks ran on this layout and its sign-off files. Flat timing
gives the sign-off setup figure (-1.254 ns) and -0.075 ns hold at fast,
with +0.024 ns setup and +0.041 ns hold across the tile boundary. The scan
shift simulation of the top did not finish in its 30-minute limit, and the
clock tree check failed on a clock net with 10 loads and a sink slew of
477 ps.


9. Sign-off corners in the flow, and the fixes of top-signoff-1 (top-route-8)
=============================================================================

top-route-8 ran the flow of commit ef8f970 on the views of tile-route-11.
The flow now estimates and extracts at sign-off's RC corners (capacitance
1.12 of nominal at slow and 0.88 at fast, section 8 of the tile's record),
so the flow's figures after routing are comparable with sign-off's. The
misses of top-signoff-1 were met as follows:

==========================================  ================================================
Finding of top-signoff-1                    Change in top-route-8
==========================================  ================================================
equiv and rtl on the tiles' ``scan_in``     the RTL carries the chain connections into and
                                            between the tiles (commit 3044aa7)
721 reset pins on one tie cell              ties split to a fanout of 8 at the floorplan
                                            (20 tie-high cells became 636, 11 tie-low 93)
setup -1.254 ns on undersized buffers       repair at global route on the corner
                                            capacitance
removal -0.11 ns at the core reset          a delay cell in front of its two stages
synchronizer in shift
recovery -6.52 ns from ``ring_rst_n``       the shift-mode bound into clk adds the
in shift                                    tester's 30% budget to one core period
208 ps clock slew on a trunk net            registers farther than 150 um from their clock
                                            net's driver get a buffer (23 registers)
==========================================  ================================================

The stages read as follows against top-route-7:

==========================================  ==============  ==============
Figure                                      top-route-7     top-route-8
==========================================  ==============  ==============
Setup after the clock tree (ns)             -0.451          -0.232
Setup at global route, before repair (ns)   -0.664          -0.885
Setup at global route, after repair (ns)    -0.313          -0.250
Hold at fast after repair (ns)              -0.109          +0.016
Global route overflow (edges)               92              134
==========================================  ==============  ==============

The ECO stage was tried on the layout of top-route-7 with the new repair
and routing procedure. Setup and hold repair on the extracted wires changed
488 cells. The router's first stop on DRT-1010 named 35 nets at SRAM, tile
and port pins, and the next round 36 others, so the stage routed every net
at those pins again (2,748 nets). Its first detailed pass then held 428,478
markers, and the run was stopped. The layouts are finished from the
detailed route, and the ECO stage stays open.

The detailed route reached 0 markers, with antenna diodes in three rounds
(100, 6 and 1 nets). On the flow's extraction at the sign-off corners the
routed top reads as below. The worst setup path is in the dispatcher, and
the worst hold path is in the configuration divider. The recovery of the
core reset into the feeder's ring age registers, which the flow's report
lists first, meets with +2.405 ns::

  Startpoint: u_dispatcher.stage_group[3]$_DFF_P_
  Endpoint: u_dispatcher.oldest_update[0]$_DFF_PN0_
                                     -0.801   slack (VIOLATED)

================================  ================  ================
Figure after routing, extracted   top-route-7       top-route-8
================================  ================  ================
Setup WNS / TNS at slow (ns)      -1.254 / -153.6   -0.801 / -14.28
                                  (sign-off)        (flow)
Hold WNS at fast (ns)             -0.075 (flat)     -0.299 (flow)
Router markers                    0                 0
================================  ================  ================

The hold misses after extraction are those that the ECO stage was written
for. ``signoff run --only`` judged top-route-8 on every check but DRC, LVS,
the bench, coverage, mutants and gate-level simulation (top-signoff-2).
Equivalence and rtl now pass on the frozen RTL, as do crossings, routing,
antennas, the grid, IR drop and power. The flow's figures equal sign-off's::

  setup/func/slow_1p08V_125C: -0.80147 ns, u_dispatcher.stage_group[3] to
  u_dispatcher.oldest_update[0]; 104 of 12151 endpoints miss
  hold/func/fast_1p32V_m40C: -0.29852 ns, u_config_sync.time_offset[8] to
  u_config_sync.u_divider.remainder[4]/SCD; 48 of 12098 endpoints miss
  port_skew/func/slow_1p08V_125C/clk: 0.83775 ns, u_readout.first_valid at
  4.357, mean 3.519; 2 of 442 port registers over

Shift mode now meets setup, clock slew passes, and slew and capacitance are
over on 27 pins instead of 2,815.

The whole ``signoff run`` of top-route-8 (top-signoff-3, commit 3764f48 with
``patience = 3``) took 2 hours, 2 of them in DRC. DRC ran 862 KLayout rules
with no marker, LVS passed, and so did the bench, coverage, mutants and
gate-level simulation. Its verdict was SIGNOFF FAIL because of the stale
pending row for DRC and the missing ``--record`` row, with slack, clocks
and electrical open as above.


10. Extraction-fitted estimates and the working ECO (top-route-9)
=================================================================

top-route-9 ran the flow of commit 9315d15 from synthesis on the views of
tile-route-11.

Wire estimates. On top-route-8 the extracted load of long nets was about
twice the global-route estimate (``net11307``: 109 fF estimated, 193 fF
extracted). A least-squares fit of each net's extracted capacitance and
resistance against its routed length per layer (``scripts/fit_layer_rc.py``
over the 12,399 nets longer than 50 um) gives:

=======  ============  ============  ============  ============
Layer    kit fF/um     fitted fF/um  kit ohm/um    fitted ohm/um
=======  ============  ============  ============  ============
Metal2   0.169         0.136         2.54          1.93
Metal3   0.183         0.177         1.54          0.99
Metal4   0.166         0.155         0.63          0.98
Metal5   0.086         0.213         0.68          0.79
=======  ============  ============  ============  ============

Metal5, which carries the long east-west nets under the TopMetal1 grid, is
the only layer that the kit's values read low, so the top's estimates take
the fitted Metal5 values. The other layers keep the kit's values, which are
equal or pessimistic. The tile routes below Metal5 and is unchanged.

Other changes of the run:

- every SRAM and tile pin that is tied gets a tie cell of its own (777
  cells), since a shared tie between A_BM[8] and A_DLY gave 1.65 ns of slew;
- ``repair_design`` at global route keeps 10% margin on slew and load;
- setup repair at global route keeps 0.1 ns margin and leaves out buffer
  removal, whose slew estimate crashed the tool (signal 11 in
  ``Resizer::stitchTrees``) on the first try.

The ECO stage now works. Extraction rewrites every routed wire in the
order of its RC network, and the detailed router reads that form back
wrongly: a turn into an end with an extension became a diagonal (the
DRT-1010 stops), later segments of a path landed on the wrong layer, and
patch rectangles were lost (the 428,478 markers). A scan of top-route-8's
database found 498 diagonals and 71,756 wrong-layer segments after
extraction and none before. The stage now keeps a copy of each wire in the
net's global wire while it extracts, and puts the wires back, after which
all 35,639 wires compared equal to the routed database. It repairs in two
rounds, each routing only the nets that touch a changed cell or whose pins
changed, and fails unless the router ends with no marker and the antenna
check is clean. The first round alone made setup worse on top-route-8
(-1.282 ns) because ``repair_design`` sizes new buffers without wires.

=========================================  ==============  ==============
Figure                                     top-route-8     top-route-9
=========================================  ==============  ==============
Setup after the clock tree (ns)            -0.232          -0.386
Setup at global route, before repair (ns)  -0.885          -1.672
Setup at global route, after repair (ns)   -0.250          -0.475
Hold at fast after repair (ns)             +0.016          +0.044
Global route overflow (edges)              134             93
Setup after routing, extracted (ns)        -0.801          -0.337
Hold at fast after routing (ns)            -0.299          -0.001
Setup after ECO round 1 / 2 (ns)           not run         -0.244 / -0.135
Hold at fast after ECO round 2 (ns)        not run         +0.031
Cells changed in ECO round 1 / 2           not run         28 / 6
Router markers after ECO                   not run         0
=========================================  ==============  ==============

The estimate now reads the routed design within a few tenths of a
nanosecond instead of half a nanosecond. The worst path after the ECO runs
from ``u_merger.ready_seen[0]`` to ``u_merger.seg_data[13]``, through a
``sg13g2_nand3_1`` that drives 103 fF (1.14 ns), which two rounds did not
resize.

A trial that moved the registers left on clock trunk nets to the nearest
leaf net (``u_readout.first_valid``, ``u_merger.valid_seen[3]`` and 12 more)
read -0.572 ns at global route against -0.475 ns, and was not taken.

The ECO stage's own check was seen to fail: with the router stopped after
its second pass, the stage ended with ``route_changed_nets: 34 markers and
0 antenna nets remain``.


11. Whole sign-off of top-route-9 (top-signoff-4) and the hand-off (top-route-10)
==================================================================================

``signoff run`` judged top-route-9 whole and recorded it (top-signoff-4,
commit 9315d15 with the DRC row taken out of its pending list). Its verdict
is SIGNOFF OPEN, with 27 checks passed. DRC ran the same 862 rules with no
marker in 2 hours 16 minutes (metal density was not checked, as the command
notes). LVS,
equivalence, rtl, crossings, routing, antennas, the grid, IR drop, power,
the bench, coverage, mutants and gate-level simulation pass. Three checks
stay open::

  setup/func/slow_1p08V_125C: -0.1347 ns, u_merger.ready_seen[0] to
  u_merger.seg_data[13]; 13 of 12151 endpoints miss
  removal/shift/fast_1p32V_m40C: -0.12317 ns, rst_n to
  u_dispatcher.queue_drop; 2 of 558 endpoints miss
  port_skew/func/slow_1p08V_125C/clk: 0.82791 ns, u_readout.first_valid at
  4.235, mean 3.407; 20 of 443 port registers over
  slew/func/slow_1p08V_125C: 4 pins over; u_dispatcher.cell_111/X 4.178 ns,
  u_memory4.memory/A_DIN[22] 0.9739 ns

Hold passes in both modes (+0.031 ns at fast), and capacitance passes
everywhere. The
buffer ``u_dispatcher.cell_111`` is driven by a tie-low cell and drives the
constant ``load_data_b[13]`` to the tiles, which no repair pass buffered.
The removal miss is the test-mode path of ``rst_n``, timed from the mean
clock arrival, to a register whose clock comes 0.64 ns later at the end of
a long trunk branch. The port skew comes from the same kind of branch, so
the clock tree of the top is the next fix.

The own floorplan check then found the macros of top-route-9 placed instead
of fixed, which the ECO stage had done. top-route-10 is top-route-9 taken
again from its detailed route through the corrected ECO stage (commit
4416b18). Its cells and wires equal top-route-9's, and only the macros'
status differs, so DRC was not run on it again. ``signoff run --only`` with
every check but DRC and the simulations (top-signoff-5) judged it.
Equivalence, rtl, LVS, routing, antennas, placement, the grid and IR drop
pass, and slack, clocks and electrical read exactly as on top-route-9. Its
verdict is SIGNOFF FAIL only because the goals check found no bench
figures in a run that left the bench out. The own floorplan check passes
on it, with the own area used at 52.4% in the routed layout.

12. The frozen outline (top-place-12 to 14, top-route-12)
==========================================================

The top was built in its frozen outline, a 2:1 die of 3,906 x 1,953 um
(7,628,418 um2), with the tile of tile-route-12 and 13 (943.7 x 1,512.0
um). The die no longer follows the area: it is the outline, and the
floorplan reports the own area's utilization and fails above the outline
goal. The runs below were judged at placement, after the clock tree and at
global route, and none was routed in detail.

Floorplan and placement. The placer first put link-buffer registers into
the 25 um strips between the outer tiles and the core edge, down to half
the tile height, where legalization found no site::

  [INFO DPL-0034] Detailed placement failed on the following 32 instances:
  [INFO DPL-0035]  g_link\[0\].u_receiver.buffer_entry\[191\]$_DFF_P_

The channels are now 30 um wide and the row halo beside a tile 15 um, so
that no rows are left in the channels or the strips. Placement blockages
over the strips were tried first and counted in the placer's density of
the merger region (227% utilization, GPL-0301).

Merger. After the tree the worst path ran from ``u_merger.valid_seen[0]``
through the round-robin grant and the 80-bit select to ``seg_data[71]``,
-0.629 ns, with a ``sg13g2_a21oi_2`` driving 158 fF at 1.05 ns slew. The
merger's slot registers sat between the tile pins and the output register,
so the grant and the select crossed the die within one cycle. A region at
the east end of the logic band holds the merger for global placement, and
the long wires then run from the tile pins into the slot registers. The
detailed placer's check stopped with an index error on any region in the
top's cut rows (``vector::_M_range_check``), so the region is removed once
global placement has placed the cells. The merger then left the list of
failing paths (worst after the tree -0.400 ns, a scan input of tile 0).

Clock tree. The tile clock pins are fed by an H of sg13g2_buf_16 taps, and
the register tree is delayed until its mean arrival meets the tile pins'
arrival plus the tiles' insertion delay from their Liberty::

  tile balance: 0 stages, registers 2.952 ns, tile registers 3.325 ns
  tile balance: 2 stages, registers 3.319 ns, tile registers 3.275 ns

Without level balancing the tree builder had clocked the free registers
0.77 ns after the gated ones, behind a chain of 13 delay buffers.

Global route. The frozen RTL in this outline overflowed on 18,690 edges
(top-route-12), against 93 in the old outline of 4,010 x 2,005 um::

  Metal3          239889        175321           73.08%             5 /  1 / 13811
  Metal5          404373        238612           59.01%             6 /  1 / 3127
  Total          1093633        579011           52.94%            13 /  8 / 18690

The overflow sat in the south band, in the logic band's middle, and in
horizontal lines across the tile row, where nets to the ``cfg_`` pins crossed
from registers that the placer had put in the logic band. Two changes were
tried. The tile abstract was written with Metal5 blocked at its straps only,
which gave the same total (18,512). Regions that held the ring, the crossing
and the ``cfg_`` registers in the south band and the readout stages at its two
ends made it worse (28,278). The congestion map showed why: the regions
kept every cell outside their groups out, so the readout port buffers went
across the tile row into the logic band, and their nets ran up and down
beside tile 3. With each port's buffer joined to the region of its unit,
the same regions gave 17,037 overflowing edges, the best of the three
attempts, and -0.801 ns after the clock tree. The logic band is
223 um high here against 272 um in the old outline, and the south band 56.7
um against 100 um, so the outline leaves less room than the frozen RTL needs
to route without overflow.

Deferred windows. The RTL with deferred windows adds about 225,000 um2 of
placed cells, so the own area is used at 64.7% and the logic band holds its
cells at about 83% of its rows. It does not meet timing after placement:

========================================  ============  ============  ============
Figure                                    top-place-12  top-place-13  top-place-14
========================================  ============  ============  ============
RTL                                       3044aa7       2570fcb       f7943c7
Own area used at the floorplan            52.1%         64.6%         64.7%
Setup after placement, slow (ns)          -0.031        -9.584        -8.381
Setup after the clock tree, slow (ns)     -0.400        \-            \-
========================================  ============  ============  ============

On top-place-13 the worst path ran from the open slice through the
feeder's map select, the due decision of 62 windows and the queue push to
``queue_drop`` (14.6 ns). The decision cycle of f7943c7 takes that path
apart, and on top-place-14 the worst path runs from ``record_group``
through the eight-way select of the SRAM read data to ``record_tile_time``
(-8.381 ns), with drivers of 0.2 to 0.4 pF of wire. The top with deferred
windows is not routed, and no top layout of this RTL exists.

The CI floorplan check then found the channels 30.24 um wide, since the tile
pitch was rounded to the site grid upward, over the limit of 30 um in every
run of this section. The pitch now rounds down, and the channels are
29.76 um (floorplan check of the top, 0 failures).

13. The final RTL in three outlines (top-route-13 to 16)
=========================================================

The RTL of these runs is f7943c7 with the one-hot record select of c8876d9,
on the tile views of tile-route-13. The frozen outline and two larger 2:1
dies were taken through the clock tree and global routing, the larger ones
with a south band of 98.3 um and the pin table made for their size
(``scripts/pin_order.py --die-height``). The frozen RTL (3044aa7) was routed
globally in the largest of them as a control. Global placement was
timing-driven in top-route-14 to 16. In top-route-13 it was not, because the
resizer inside timing-driven placement stopped the run twice on a merger
net::

  [CRITICAL RSZ-2008] buffering pin u_merger.cell_1339/X: wire step options empty

The table gives the figures at slow, with setup after the clock tree and
the overflow of ten global-route passes (for top-route-13, of the placement).

==========================  ============  ============  ============  ============
Figure                      top-route-13  top-route-14  top-route-15  top-route-16
==========================  ============  ============  ============  ============
RTL                         final         final         final         3044aa7
Die (um)                    3906 x 1953   4016 x 2008   4220 x 2110   4220 x 2110
Logic band (um)             223           234           336           336
Own area used               64.7%         52.4%         38.1%         30.7%
Setup after placement (ns)  -8.603        \-            -2.641        -1.367
Setup after the tree (ns)   stopped       -9.787        -3.617        -1.999
Overflowing edges           313,735       279,953       19,305        36
==========================  ============  ============  ============  ============

``top_place.png`` (written by ``flow/segment_fitter/picture.tcl``) shows
top-route-13 after placement: flip-flops in one colour and other cells in
another, and the logic band under the SRAM row filled from edge to edge.

The control settles the cause. In the same die, with the same flow, the
frozen RTL leaves 36 overflowing edges and the final RTL 19,305, with 47%
more routing demand (922,892 against 629,842 resource units)::

  top-route-15  Metal3  440250  268757  61.05%  6 / 0 / 10989
                Metal5  743296  380704  51.22%  8 / 1 / 7232
  top-route-16  Metal3  440250  180726  41.05%  3 / 0 / 6
                Metal5  743296  276302  37.17%  3 / 0 / 8

The overflow is horizontal, in the logic band and on Metal5 over the middle
tiles, where nets detour round the band. Counted on the placement of
top-route-15, about 1,170 nets cross the middle of the logic band from west
to east, against about 1,080 horizontal tracks that its 336 um leave on
Metal3 and Metal5 after the layer adjustments. The dispatcher alone drives
280 to 350 of them at the middle cuts, from the per-window state of the
deferral (pending layers, new_from, the silent bits, the waiting and taken
masks and the four queue entries), and the feeder 60 to 170. More area does
not remove this demand, since a taller band grows only with the die. In the
frozen outline a global route of the placement of top-route-13 left 313,735
overflowing edges with the flow's layer adjustments and 203,787 with about
half of them, and its demand (1,100,432) exceeds the resources of the whole
die (1,088,942), so the adjustments are not the cause either. Its clock-tree
stage stopped in legalization, with no site left for 785 cells::

  [ERROR DPL-0036] Detailed placement failed.

top-route-14 is no fair point of the series. Its register tree came out at
a mean of 3.78 ns against 2.91 ns at the tiles' registers, hold repair
inserted 2,614 delay cells, and the stage ended at -9.787 ns, so its global
route carried those cells and their detours. It was not diagnosed further.

The clock trees of these runs show the second problem. top-route-15 clocked
its registers at a mean of 3.61 ns, already after the tiles' registers
(2.94 ns), and within the dispatcher one capture register sat 1.0 ns before
its launch register. Hold repair then put 3.1 ns of delay cells on setup
paths through the queue logic (``clear_group`` to ``queue_count``), which end
at -3.617 ns.

Neither the frozen outline nor a die of 8.9 mm2 gives a routable top with
the window state of the deferral in one logic band. The next step is
structural: the per-window state kept by group beside the SRAM pair it
reads, so that only the selected group's fields cross the band, and the
feeder's write select made per group from the four link heads, which cross
the band once. No top of the final RTL was routed in detail.

14. Window state by group (top-route-17 to 20)
===============================================

The diagnosis of section 13 suggested keeping each group's window state
beside its SRAM pair, so that only the selected group's fields cross the
logic band. Commit fb94390 tried it in the 4,220 x 2,110 um die, on two
changes. The dispatcher merged the fields of a pass by an AND-OR over the
one-hot head group instead of a shift, which keeps its function (top
testbench 16 of 16, hit-path bench pass). A trial setting held the
per-window registers of the dispatcher and the feeder's per-group registers
in a region of 239 x 159 um under each SRAM during global placement (381
cells each). top-route-18 ran with the regions and top-route-17 without
them. Global placement was not timing-driven in either (section 13), nor
in top-route-19, which repeats top-route-15 on the RTL of 69438da without
timing weights.

==========================  ============  ============  ============
Figure                      top-route-17  top-route-18  top-route-19
==========================  ============  ============  ============
Pass select                 AND-OR        AND-OR        shift
Group regions               no            yes           no
Setup after placement (ns)  -2.470        -9.067        -2.899
Setup after the tree (ns)   -3.196        -10.455       -4.301
Nets across the band's      1,254         1,403         1,555
middle
Overflowing edges           43,510        166,178       82,079
==========================  ============  ============  ============

The regions made both worse. The due decision, the queue push, the waiting
and taken masks and the head search read every window's state in every
cycle, so the registers pulled away from that logic only lengthened its
wires. Window state by group needs that logic split by group as well, with
only the group results (due, waiting, empty) and the selected fields
crossing the band. Both changes were reverted (69438da).

top-route-19 and 20 separate the two other effects. Without timing weights
the shift-based select crosses the band's middle with 1,555 nets and
overflows on 82,079 edges, against 1,168 nets and 19,305 edges with them
(top-route-15). The AND-OR select took the run without weights to 1,254
nets and 43,510 edges (top-route-17), but with weights it gave 1,218 nets
and 25,573 edges (top-route-20, setup -0.983 ns after placement and -3.111
ns after the tree), no better than the shift. The flow therefore keeps the
shift and places with timing weights again. In the frozen outline the
timing-driven run still stops with RSZ-2008, so make runs the stage again
without weights when, and only when, the log shows that message, as it did
on the RTL of 69438da::

  [CRITICAL RSZ-2008] buffering pin u_merger.cell_1341/Y: wire step options empty
  global placement without timing weights, after RSZ-2008 in the timing-driven run

==========================  ============
Figure                      top-route-20
==========================  ============
Pass select                 AND-OR
Timing weights              yes
Setup after placement (ns)  -0.983
Setup after the tree (ns)   -3.111
Nets across the middle      1,218
Overflowing edges           25,573
==========================  ============

15. Group slices, the clock tree and the die (top-route-21 to 31)
==================================================================

A count of the nets that cross the middle of the logic band, traced back
through buffers to the unit that drives them, located the demand. On
top-route-20, 1,212 nets crossed it after global placement: 659 from the
dispatcher and 203 from the feeder. Of the dispatcher's, 170 came from the
new_from registers, 102 from the pass registers they feed and 41 from the
silent bits, all gathered from the whole row by the pass select. The
frozen RTL in the same die had 394 from the dispatcher.

Two RTL changes followed, each cycle for cycle the same (top testbench 16
of 16, hit-path bench, four-state check):

- ``ring_group``: the feeder's write select, stage registers, ring pointers
  and hit maps of each group in a module of its own, kept through synthesis
  so that its cells carry the group's path, and held by a region in the
  upper half of the band under the group's SRAM.
- ``window_group``: the dispatcher's per-window state and queue bits in the
  same way, with the pass fields merged first by an OR over the groups and
  then by two priority chains that end at the middle of the band.

The second one cut the crossings only to 1,125 (587 from the dispatcher)
and put the queue's pop and the pass selection on paths that cross the band
two or three times in one cycle. At ideal clocks the pass select missed
by 4.1 ns (``queue_head`` through group 7 to ``select_windows[9]``) and the
pop by 12.3 ns before repair::

  Startpoint: u_dispatcher.queue_head[0]$_DFFE_PN0P_
  Endpoint: u_dispatcher.entry_expired[3]$_DFF_PN0_
                                     -12.342   slack (VIOLATED)

It was withdrawn (80abdca), and the dispatcher is central again. The
feeder's slices stay.

The runs of this section were taken to global routing on the tile views of
tile-route-13. Figures are at slow with estimated parasitics. Runs 21 to 30
used the earlier clock tree, run 31 the new one described below.

=============  ==============  ===========  =========  ==========  ==========  =========
Run            Window state    Die (um)     Placement  Tree (ns)   Overflow    Note
                                            (ns)
=============  ==============  ===========  =========  ==========  ==========  =========
top-route-21   groups          3906x1953    \-         \-          \-          GPL-0301
top-route-22   groups, OR      4220x2110    -3.913     \-          11,686      placement
top-route-23   groups, OR      3906x1953    \-         \-          \-          DPL-0036
top-route-24   groups, chains  4220x2110    -4.606     -4.862      29,933
top-route-25   groups, chains  4016x2008    \-         \-          \-          GPL-0301
top-route-26   groups, chains  4400x2200    -2.041     -3.238      897
top-route-27   central         4220x2110    -1.787     -2.897      20,623
top-route-28   central         4400x2200    -0.609     -0.640      2,133
top-route-29   central         4400x2200    -2.972     \-          \-          sync south
top-route-30   central         4400x2200    -5.064     \-          \-          sync free
top-route-31   central         4400x2200    -1.011     -1.072      50          new tree
=============  ==============  ===========  =========  ==========  ==========  =========

In the frozen outline the group regions left too little room for the other
cells (GPL-0301, utilization 115.9% outside the regions), and at a region
density of 0.85 legalization failed on six cells (DPL-0036). 4,016 x 2,008
um failed in the same way. No die smaller than 4,400 x 2,200 um routed.

top-route-28 overflowed in one column each side of the middle channel,
over tile 1, where the tile leaves no vertical track::

  Metal2  295919   95864  32.40%  0 / 1 / 1048
  Metal4  726238  128771  17.73%  0 / 1 / 1050

About 130 nets run between the south band and the logic band, 120 of them
between the config crossing at the middle of the band and the ring and the
``cfg_`` registers under it, against about 70 tracks in a channel. With
the crossing in the south band its cell time reached the dispatcher's age
test 3.0 ns late (top-route-29), and left to the placer it split across
the tile row (top-route-30). Its region now stands over tile 1, between two
channels, and top-route-31 overflows on 50 edges.

Placement repair no longer rebuffers. On top-route-22 it had built a chain
of 50 ``sg13g2_buf_1`` within 60 um on one window's due path, which added
7.4 ns.

Clock tree. The tool's single tree had its sink region from the south band
to the SRAM row, so branch points fell inside the tiles, and the east half
of the logic band was clocked through the south band. Its latency balancer
then delayed every sink towards the latest one with 225 delay cells. The
dispatcher's registers were clocked from 2.67 to 4.81 ns, and the tiles'
registers at 2.94 ns. The tree is now built per band from a root under the
middle channel, without the tool's balancer, with one buffer below every
clock gate, and balanced by the flow between gated and free registers,
between the bands and against the tiles' insertion delay from their
Liberty. On the placement of top-route-20, tree stage only:

==========================================  ===============  ===============
Figure                                      before           after
==========================================  ===============  ===============
Top clk sinks, mean and sd (ns)             3.362, 0.494     2.932, 0.155
Tiles' registers, pin plus Liberty (ns)     2.94             2.92
Dispatcher registers, range (ns)            2.67 to 4.81     2.58 to 3.41
Dispatcher setup paths failing              495              195
Hold buffers                                1,034            980
Setup after the tree, WNS / TNS (ns)        -3.111 / -2059   -1.489 / -263
Hold after the tree, fast (ns)              -0.106           +0.077
==========================================  ===============  ===============

Not checked here: the clock slew at the tile pins in sign-off (244 ps on
top-route-10), and port skew at typical. The 4,400 x 2,200 um die
(9,680,000 um2) misses the outline of 7,640,000 um2, and the own area is
used at 30.3% at the floorplan against the 52% target.

16. The routed top of the final RTL (top-route-31)
===================================================

top-route-31 was built by make from the flow of commit 7cab532 on the tile views
of tile-route-13, with four threads to global routing and eight after it.
Its global routing repeats the trial of section 15 exactly (50 overflowing
edges). The detailed router ended without a violation after four
iterations and the antenna rounds (1,719 s)::

  [INFO DRT-0199]   Number of violations = 19759.
  [INFO DRT-0199]   Number of violations = 3993.
  [INFO DRT-0199]   Number of violations = 3611.
  [INFO DRT-0199]   Number of violations = 91.
  [INFO DRT-0199]   Number of violations = 0.

Repair after global routing and the ECO no longer rebuffer, since that
move strung 24 ``sg13g2_buf_1`` in series on the dispatcher's tile
assignment path at global routing (-1.816 ns). The ECO's first round
stopped at once on a local net whose route, rebuilt from the detailed
wires, reached one of its four pins::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin
  'place14329/X' and net 'net14329' at grid (2293200, 1688400): found route
  to 1 pins, expected 3

The changed nets are now estimated on their placement, and the other nets
keep the extracted parasitics. The flow's figures on the extracted routes
at slow, with hold at fast:

============================  ===========  ===========  ===========
Figure                        routed       ECO round 1  ECO round 2
============================  ===========  ===========  ===========
Setup WNS (ns)                -1.064       -1.060       -1.062
Setup TNS (ns)                -18.617      -12.486      -11.953
Hold WNS, fast (ns)           -0.165       +0.030       +0.030
Hold buffers added            \-           181          0
DRC after routing             0            0            0
============================  ===========  ===========  ===========

Hold closed in the first round. Setup did not move: the worst paths run
from ``select_windows`` through the tile assignment of a pass (the rank of
each waiting window, the window of each free tile and its new_from) to the
``load_data`` registers, about 6 ns of gates, and end in an
``sg13g2_o21ai_1`` that drives 93 fF of wire to the register in 1.11 ns.
The capture register is clocked 0.21 ns before the launch register. Sizing
alone could not repair it without the rebuffering move. The next steps
are a buffer at that driver by a targeted ECO, and in the RTL the rank and
the new_from of each pass position taken into the pass registers, so that
the start cycle selects only by the free tiles.
