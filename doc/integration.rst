.. ============================================================================
.. integration.rst
.. Datasheet for integrating the segment fitter into a chip
.. ============================================================================

==================================
Segment Fitter Integration Notes
==================================

The segment fitter is delivered as one hard macro, ``segment_fitter``, of
3,906 x 1,953 um. It holds four copies of the hardened tile ``fitter_tile``
(1,387.2 x 922.32 um each), which stand as a 2 x 2 cluster around a central
column, and eight ``RM_IHPSG13_1P_256x32_c2_bm_bist`` SRAMs in two stacks in
that column, and runs from one supply pair. Ports, formats and behaviour are
given in the Segment Fitter Interface Specification, and the structure and
clocking in the Segment Fitter Design Specification. This datasheet gives
what the chip needs from the layouts.

Every figure names the run that made it. These notes describe release 1.2,
the cluster floorplan in the frozen outline, and its pin table. The tile's
figures were measured on the sign-off run tile-signoff-18 of its layout
tile-route-18 and on the hand-off views written from that layout. The final
top layout of release 1.2 was not available when the notes were measured
again, so the top's figures are still those of release 1.1 (top-signoff-11
of layout top-route-42, a 4,400 x 2,200 um die with portrait tiles). Each
of them is marked as not measured on the cluster floorplan, and none of
them holds for it. The top is not signed off, and its open items stand in
the README.

1. Deliverables
===============

``make handoff`` reads the routed layout of each level as it stands and
writes its views to ``build/handoff/<level>/``, where the level is
``fitter_tile`` or ``segment_fitter``. It builds no layout, and it stops
when the routed database or its stream is missing or stale.

The views of one level are listed below.

==========================  ====================================================
File                        Content
==========================  ====================================================
``<level>.gds``             stream of the routed layout
``<level>.lef``             abstract: outline, pins, supply pins, obstructions
``<level>.lef.rpt``         comparison of the abstract with the stream
``<level>.v``               netlist without supply pins
``<level>.pg.v``            netlist with supply pins
``<level>_<corner>.lib``    Liberty timing model at slow, typical and fast
``<level>_<corner>.spef``   parasitics for the RC corner of that timing corner
``<level>.func.sdc``        constraints of functional mode
``<level>.shift.sdc``       constraints of scan shift
==========================  ====================================================

Each Liberty model is written in a session of its own corner, with
propagated clocks and without a driving cell on the clock pins. The top's
models use the tile's Liberty views as the timing of its macros. OpenSTA's
model writer builds each clock-to-output table from the output's driving
cell alone, without the wire between that cell and the pin, and it left
the tiles' own clock tree paths out of the top's maximum clock tree arc.
So the hand-off measures those tables of the top's models again with
OpenSTA: at each load of a table's axis, set on every output with the
extracted parasitics read again, the latest arrival at the pin and its
slew replace the written values. The minimum and maximum clock tree arcs
become the earliest and latest clock arrival at any register, SRAM or tile
clock pin, with each tile's own clock tree path added at its pin. The
tile's models are written by OpenSTA alone, so their clock-to-output
tables leave out the same wire; the top puts a buffer at the pin of each
tile output that it loads with over 15 fF.
``make check-timing-model`` times the routed top's netlist and parasitics
with OpenSTA at each corner and holds every port of the top's Liberty model
against it.

2. Clocks
=========

2.1 Sources and modes
---------------------

Both clocks are primary inputs without a relation between them. Every
crossing between them inside the block goes through a synchronizer, or
carries data held stable under a synchronized handshake. The periods of
each mode are given below.

============  ===================  ===============  =========================
Clock pin     Mode ``func``        Mode ``shift``   Registers clocked
============  ===================  ===============  =========================
clk           7.27 ns (137.5 MHz)  40 ns (25 MHz)   7,258 in the top, 4,550
                                                    in each tile
ring_clk      25 ns (40 MHz)       40 ns (25 MHz)   178, configuration ring
============  ===================  ===============  =========================

The tile's count is from tile-signoff-18. The top's counts are those of
top-route-42 of release 1.1 and were not counted on the cluster floorplan.

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns on both clocks
in both modes, with 5% on-chip variation. In ``shift`` the two clocks come
from separate tester sources. Each clock pin is driven as by
``sg13g2_buf_8`` in sign-off. The tile has the single clock pin ``clk``,
driven by the top's tree.

2.2 Insertion delay of the top
------------------------------

The figures of this section are those of release 1.1 (top-signoff-11 of
top-route-42, with the tile of tile-route-15) and were not measured on the
cluster floorplan.

The insertion delay is the arrival of the rising edge at the registers'
clock pins, counted from the block's clock pin on sign-off's extraction.
The mean and the range of mid values (midway between the early and the late
arrival) are the sign-off's own figures from top-signoff-11. The earliest
and latest arrivals, with the 5% derates, were computed by
``scripts/clock_arrival.tcl`` with OpenSTA on the same netlist and
parasitics, one corner per session, with the functional SDC, the tile's
Liberty views of tile-route-15 and propagated clocks. The figures below
cover the top's own registers, and sign-off gives the same in both modes.

==========  ============  ========  ===============  =========  ========
Clock pin   Corner        Mean      Mid range        Earliest   Latest
==========  ============  ========  ===============  =========  ========
clk         slow          2.821 ns  2.653 to 3.371   2.521 ns   3.539 ns
clk         typical       1.795 ns  1.688 to 2.121   1.604 ns   2.227 ns
clk         fast          1.231 ns  1.141 to 1.430   1.084 ns   1.501 ns
ring_clk    slow          0.816 ns  0.742 to 0.872   0.705 ns   0.916 ns
ring_clk    typical       0.514 ns  0.464 to 0.548   0.440 ns   0.575 ns
ring_clk    fast          0.341 ns  0.312 to 0.360   0.297 ns   0.378 ns
==========  ============  ========  ===============  =========  ========

The top's tree also drives the macros' clock pins. Their early and late
arrivals come from the same sessions and are given below. A tile's
registers see the arrival at its clock pin plus the tile's own insertion
delay (section 2.3). By the tile's Liberty view, the earliest tile register
at the slow corner is clocked at 1.102 + 1.584 = 2.686 ns (``u_tile3``),
later than the top's earliest register (``u_readout.out_valid``, 2.521 ns).

==========  ===================  ===================
Corner      Tile ``clk`` pins    SRAM ``A_CLK`` pins
==========  ===================  ===================
slow        1.102 to 1.266 ns    2.264 to 2.589 ns
typical     0.711 to 0.840 ns    1.430 to 1.643 ns
fast        0.487 to 0.587 ns    0.978 to 1.130 ns
==========  ===================  ===================

The top's Liberty models in the hand-off folder of top-route-42 give the
clock tree paths below (rise), read from their ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. The maximum lies above the minimum at every
corner.

==========  ===================  ===================
Corner      ``clk`` path         ``ring_clk`` path
==========  ===================  ===================
slow        2.221 to 3.209 ns    0.608 to 0.744 ns
typical     1.420 to 2.038 ns    0.390 to 0.477 ns
fast        0.987 to 1.434 ns    0.275 to 0.324 ns
==========  ===================  ===================

The ``clk`` minimum follows the earliest SRAM clock pin (``u_memory5``),
whose mid value in the sessions above is 2.383, 1.506 and 1.029 ns at slow,
typical and fast. The maximum follows the latest register. That is a top
register at slow (3.371 ns), a top register and a tile register alike at
typical (2.121 ns), and a tile register at fast, where the clock pin of
``u_tile0`` has a mid value of 0.559 ns and the tile's Liberty view adds
0.918 ns. Both ``clk`` arcs lie below these mid values by 0.16 ns at slow,
0.08 ns at typical and 0.04 ns at fast. The ``ring_clk`` arcs lie below the
sign-off's mid range by 0.13, 0.07 and 0.04 ns. The models are timed
without a driving cell on the clock pins (section 1), whereas sign-off
drives them as by ``sg13g2_buf_8``. The offset was not traced further.
Against the derated arrivals in the tables above, the minimum arc lies
0.043 ns below the earliest SRAM arrival at slow and 0.010 ns below it at
typical, but 0.009 ns above it at fast. The maximum arc lies 0.33, 0.19 and
0.07 ns below the latest arrival. A chip that needs those margins should
take the earliest and latest arrivals from the tables above.
``make check-timing-model`` finds every setup, hold and clock-to-output arc
of these models within its tolerance of OpenSTA on the routed top (1,898
arcs at each corner). It does not compare the clock tree arcs.

2.3 Insertion delay of the tile
-------------------------------

The tile's figures are from tile-signoff-18 of layout tile-route-18. The
mean and the mid range are the sign-off's own, taken over the clock pins of
its functional timing report at each corner. The earliest and latest
arrivals were computed by ``scripts/clock_arrival.tcl`` with OpenSTA, one
corner per session, on the netlist and parasitics of the same run with the
functional SDC and propagated clocks. The last column gives the minimum and
maximum clock tree path (rise) of the tile's Liberty views of tile-route-18,
which the top's timing uses. They lie below the sign-off's mid range by
0.164 ns at slow, 0.085 ns at typical and 0.047 ns at fast, at both ends of
the range. The Liberty views are written without a driving cell on
``clk``, whereas sign-off drives it as by ``sg13g2_buf_8``.

The figures at each corner are given below.

==========  ========  ===============  =========  ========  ===============
Corner      Mean      Mid range        Earliest   Latest    Liberty views
==========  ========  ===============  =========  ========  ===============
slow        2.073 ns  1.848 to 2.285   1.755 ns   2.400 ns  1.683 to 2.121
typical     1.327 ns  1.189 to 1.460   1.129 ns   1.533 ns  1.104 to 1.375
fast        0.915 ns  0.821 to 1.007   0.780 ns   1.058 ns  0.775 to 0.960
==========  ========  ===============  =========  ========  ===============

The 4,550 sinks are the tile's 4,546 flops and its four lockup latches.
At every corner the earliest sink is a register of fit unit 1
(``g_fit[1].fit.projection[21]``) and the latest a register-file flop
(``register_file.g_bank[1].g_entry[19].high_byte[0]``). The ``GATE_N`` pins
of the lockup latches, whose active edge is the falling one, lie 0.007 to
0.008 ns below that largest mid value at slow.

3. Resets
=========

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer of their own domain inside the block, so the chip
needs no synchronizer of its own. The minimum lengths are given below, in
cycles of the running clock of each domain. Their effects are given in the
Segment Fitter Interface Specification, section 11 (Resets).

============  ===================  ==========================  ==========================
Reset pin     Minimum length       Timing in ``func``          Timing in ``shift``
============  ===================  ==========================  ==========================
rst_n         8 ``clk`` cycles     at most 7.27 ns to every    input budget (section 5.1)
                                   register
ring_rst_n    4 ``ring_clk``       at most 7.27 ns to every    at most 7.27 ns to every
              cycles               register                    register
============  ===================  ==========================  ==========================

With ``test_mode`` high the reset pins bypass the synchronizers and the
tiles' reset registers, so the pins control every register directly. In
top-signoff-11 of release 1.1 the removal of ``rst_n`` in ``shift`` is met
by 0.637 ns at the fast corner, at the reset synchronizer ``u_core_reset``.
This figure was not measured on the cluster floorplan.

4. Scan
=======

4.1 Test-mode settings
----------------------

The two test pins are held as below in each mode. Capture with ``scan_en``
low and ``test_mode`` high has no constraints of its own and was not timed.

============  ============  ============
Pin           ``func``      ``shift``
============  ============  ============
scan_en       0             1
test_mode     0             1
============  ============  ============

``test_mode`` holds every clock gate open. Every flop is a scan flop, and
every scan enable pin is driven from ``scan_en``.

4.2 Chains
----------

The top has five chains. Chain k of 0 to 3 runs on ``clk`` from
``scan_in[k]`` through chain k of tiles ``u_tile0`` to ``u_tile3`` in turn,
and then through a quarter of the top's ``clk`` registers in placement
order to ``scan_out[k]``. Chain 4 runs on ``ring_clk`` through the ring's
registers. A rising-edge register of the top drives every scan output, and
no chain crosses between the clocks.

The lengths below are those of release 1.1, traced by
``scripts/scan_chains.py`` through the routed netlists of top-route-42 (run
top-signoff-11) and tile-route-15 (run tile-signoff-13), from each scan
input to its scan output. The scan shift simulation of the own checks
shifted the same lengths through the same netlist without an error. They
were not traced on the cluster floorplan, and its tile chains are shorter
(see below).

=======  ==========  ============  ==========  ==========================
Chain    Clock       Tile flops    Top flops   Length (shift cycles)
=======  ==========  ============  ==========  ==========================
0        clk         4 x 1,287     1,814       6,962
1        clk         4 x 1,287     1,815       6,963
2        clk         4 x 1,287     1,814       6,962
3        clk         4 x 1,287     1,815       6,963
4        ring_clk    none          178         178
=======  ==========  ============  ==========  ==========================

Each tile chain holds the register groups below, listed from the scan
input. They were traced through the routed netlist of tile-route-18 (run
tile-signoff-18) by ``scripts/scan_chains.py``, and the four chains hold
all 4,546 flops of the tile.

=======  ======  ==============================================================
Chain    Flops   Register groups
=======  ======  ==============================================================
0        1,137   register file (902), then the ranker (235)
1        1,137   fit unit 1 (544), the ranker (316) and the candidate
                 generator (277), interleaved after the first 212 flops of
                 fit unit 1
2        1,137   fit unit 1 (797), then fit unit 0 (340), with the last 13
                 flops of fit unit 1 behind fit unit 0
3        1,135   fit unit 0 (1,001) and the fit control (134), interleaved
                 after the first 565 flops of fit unit 0
=======  ======  ==============================================================

The top's part of each ``clk`` chain mixes its units in placement order.
The groups below are those of top-route-42 of release 1.1 and were not
traced on the cluster floorplan.
Chain 0 holds the merger (549), the dispatcher (456), the readout pipe
(258), the links (269), the tiles' configuration registers (192), the
configuration transfer (87) and three reset registers. Chain 1 holds mostly
the dispatcher (684) and the links (836), chain 2 the feeder (628), the
dispatcher (623) and the links (416), and chain 3 the feeder (749), the
dispatcher (599), the links (291) and the SRAM output registers (176).
Chain 4 holds the ring (176) and its reset synchronizer (2).

4.3 Lockup latches
------------------

Each tile chain ends in a lockup latch (``lockup_scan_out_0`` to
``lockup_scan_out_3``, ``sg13g2_dllrq_1``) in front of the tile's scan
output. It is open while ``clk`` is low, so the next part of the chain,
behind another tile's tree or the top's, gets half a period of hold margin.
The latches add no shift cycle. In top-route-42 of release 1.1 the top
adds no latch of its own, and chain 4 has none. The top's netlist of the
cluster floorplan was not traced.

5. Port budgets
===============

5.1 Top
-------

The specification's port budgets of the top are given below as the
largest input or output delay outside the block. Every minimum is 0 ns. A
budget counts from the mean clock arrival at the block's own registers of
that clock (section 2.2), not from the clock pin.

=====================================  ==========  ===========  ===========
Ports                                  Clock       ``func``     ``shift``
=====================================  ==========  ===========  ===========
``hit_l*`` inputs                      clk         3.3 ns       12.0 ns
``seg_*`` outputs                      clk         2.9 ns       12.0 ns
``rdo_in_*`` inputs                    clk         3.6 ns       12.0 ns
``rdo_out_*`` outputs                  clk         3.6 ns       12.0 ns
``ring_in_*`` inputs                   ring_clk    10.0 ns      12.0 ns
``ring_out_*`` outputs                 ring_clk    10.0 ns      12.0 ns
``scan_in[3:0]``, ``scan_out[3:0]``    clk         2.18 ns      12.0 ns
``scan_in[4]``, ``scan_out[4]``        ring_clk    7.5 ns       12.0 ns
``rst_n``                              none        section 3    12.0 ns
``ring_rst_n``                         none        section 3    section 3
=====================================  ==========  ===========  ===========

The scan budgets are 30% of the period of their clock in each mode. Every
input is driven as by ``sg13g2_buf_4``, and every output drives 15 fF.
``scan_en`` and ``test_mode`` are held constant in each mode (section 4.1)
and have no budget.

The block's port registers are clocked close to the mean. The figures below
are those of release 1.1 and were not measured on the cluster floorplan. The
clock check of top-signoff-11 measures the distance of each port register
from the mean of its clock, and none exceeds its limit at any corner in
either mode. It counts 441 port registers on ``clk`` in ``func``, 2,280 in
``shift`` and 75 on ``ring_clk`` in both modes. The largest distances are
given below.

==========  ==========  =======  ========  ========  ========
Clock       Mode        Limit    Slow      Typical   Fast
==========  ==========  =======  ========  ========  ========
clk         ``func``    0.5 ns   0.168 ns  0.108 ns  0.101 ns
clk         ``shift``   1.2 ns   0.237 ns  0.174 ns  0.134 ns
ring_clk    ``func``    0.75 ns  0.058 ns  0.040 ns  0.023 ns
ring_clk    ``shift``   1.2 ns   0.058 ns  0.040 ns  0.023 ns
==========  ==========  =======  ========  ========  ========

At the slow corner in ``func`` the furthest ``clk`` port register is
``u_readout.out_valid``, clocked 0.168 ns before the mean of 2.821 ns, and
on ``ring_clk`` it is ``u_config_ring.ring_out_update``, 0.058 ns before
the mean. In ``shift`` the furthest ``clk`` port register is
``u_feeder.g_ring[1].u_ring.g_map[0].g_layer[3].byte_bits[7]``, 0.237 ns
after the mean.

5.2 Tile
--------

The tile's budgets within the top are given below as shares of the
``clk`` period (7.27 ns in ``func``, 40 ns in ``shift``). Every minimum is
0 ns, and the reference is the mean clock arrival at the tile's registers.

==================================================  ==============  ===========
Ports                                               ``func``        ``shift``
==================================================  ==============  ===========
``load_*`` inputs                                   30%, 2.18 ns    30%, 12 ns
``load_ready``, ``result_*``, ``cfg_*``, ``rst_n``  40%, 2.91 ns    30%, 12 ns
``scan_in[3:0]``, ``scan_out[3:0]``                 30%, 2.18 ns    30%, 12 ns
==================================================  ==============  ===========

Every tile input is driven as by ``sg13g2_buf_4`` and every output drives
15 fF, and ``clk`` is driven as by ``sg13g2_buf_8``.

6. Power
========

6.1 Supplies and straps
-----------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V (1.08 V at
slow, 1.32 V at fast). The SRAMs' array supply is joined to ``VDD`` inside
the block. The grid of each level is given below. The straps of the two
nets alternate, so each pitch holds one ``VDD`` and one ``VSS`` strap.

=======  ==========  ==========  =====  ========  ==========  ===========================
Level    Layer       Direction   Width  Pitch     Supply pin  Use
=======  ==========  ==========  =====  ========  ==========  ===========================
tile     Metal1      horizontal  0.44   rows      no          cell rails
tile     Metal4      vertical    1.60   50.40     no          join the rails
tile     Metal5      horizontal  3.00   30.24     yes         x 4.8 to 1,382.40 um
top      Metal1      horizontal  0.44   rows      no          cell rails
top      Metal5      horizontal  2.00   15.00     no          over each SRAM, to its
                                                              Metal4 supply pins
top      TopMetal1   vertical    4.00   60.00     no          join rails, SRAM and tile
                                                              straps
top      TopMetal2   horizontal  4.00   60.00     yes         x 10.08 to 4,389.60 um
=======  ==========  ==========  =====  ========  ==========  ===========================

Widths and pitches are in um. The tile's rows were read from the
layout and the abstract of tile-route-18. The tile has 30 ``VDD`` and 30
``VSS`` pin shapes on Metal5. The top's rows and pin positions below are
those of top-route-42 of release 1.1 and were not measured on the cluster
floorplan. The top's supply pins are 4 um wide and
centred at y = 56.34 + 60 n um (``VDD``, 36 shapes) and y = 26.34 + 60 n um
(``VSS``, 37 shapes), with n counted from 0. They run from x = 10.08 to
4,389.60 um, about 10 um inside the west and east edges. These positions
were read from the abstract in the hand-off folder of top-route-42. The
chip's TopMetal2 straps must meet them at the same height. The top connects
each tile through TopMetal1 vias onto the tile's Metal5 pins.

6.2 IR drop
-----------

The static drop limit of 3% per rail is shared as 1.0% inside the tile and
2.0% in the top, because the drops of the two levels add. The drops below
were measured with ideal supplies at each level's own supply pins, with the
power of the workload test at the typical corner. The tile draws
57.68 mW in tile-signoff-18. The top's row is that of release 1.1, which
counted each tile at the 67.89 mW of tile-signoff-13 and drew 327 mW in
all, and was not measured on the cluster floorplan.

=======  ======  =====================  =====================  ===============
Level    Share   ``VDD``                ``VSS``                Run
=======  ======  =====================  =====================  ===============
tile     1.0%    0.082% (0.980 mV)      0.081% (0.972 mV)      tile-signoff-18
top      2.0%    0.095% (1.14 mV)       0.117% (1.40 mV)       top-signoff-11
=======  ======  =====================  =====================  ===============

The sum of the two levels was not formed, because the top's row is not
measured on the cluster floorplan. The chip's own grid was not part of
these runs.

6.3 Routing over the block and keep-outs
----------------------------------------

The tile's abstract (tile-route-18) obstructs Metal1 to Metal4 over its
whole area, and Metal5 only under its 60 supply straps. The top can
therefore route over a tile on Metal5 between the straps, and on TopMetal1
and TopMetal2, which carry its grid.

The rest of this section is that of top-route-42 of release 1.1 and was not
measured on the cluster floorplan. The top's abstract (top-route-42)
obstructs every layer from Metal1 to TopMetal2 over the whole die, so the
chip may route nothing over the block and reaches it only at its pins. The
floorplan cuts the rows 15 um to either side of every SRAM and tile and 10
um above and below it, so no cell is placed there. The channels between the
tiles are 29.76 um wide in top-route-42 and hold no cells.

7. Pin order
============

The floorplan of each level places its pins from one table, which
``scripts/pin_order.py`` writes from the RTL port lists, so this table and the
layouts cannot differ. The offset is the pin centre along its edge from the
lower-left corner of the die (x on the north and south edges, y on the east
and west edges). The width is taken along the edge and the depth into the
die. Pins are counted along each edge from its west or south end. The
floorplan check fails when a pin's edge or layer differs from its row or its
offset differs by more than 0.005 um.

Every signal pin of the tile stands on its east edge on Metal3, 1.26 um
apart, 20.16 to 330.12 um from its south-east corner. From that corner come
the ``result_`` pins, then ``clk`` and ``rst_n``, then the load, test and
``cfg_`` pins. The top places the tiles as below, so the pins of every tile
face the central column next to the channel between the tile rows.

=========  ===========  ===========
Tile       Corner       Orientation
=========  ===========  ===========
u_tile0    north-west   R0
u_tile1    north-east   MY
u_tile2    south-west   MX
u_tile3    south-east   R180
=========  ===========  ===========

The top's pins stand on the edges below, as the table gives them.

======================================  ========  ==============  =======================
Pins                                    Edge      Layer           Offset
======================================  ========  ==============  =======================
``clk``, ``rst_n``                      north     Metal4          1,952.16 and 1,954.08 um
``hit_l0_`` to ``hit_l3_`` (132)        north     Metal4          1,630.56 to 1,915.20 um
``seg_`` (81)                           east      Metal3, Metal5  1,000.86 to 1,017.66 um
``rdo_out_`` (129)                      east      Metal3, Metal5  16.38 to 70.14 um
``rdo_in_`` (129)                       west      Metal3, Metal5  16.38 to 70.14 um
``ring_``, ``ring_clk``, test and       south     Metal4          1,920.96 to 1,984.32 um
``scan_`` (34)
======================================  ========  ==============  =======================

The ``seg_`` pins stand in pairs on the same track of Metal3 and Metal5,
and the readout pins alternate between the two layers. The 190 signal pins
of the tile's abstract in the hand-off folder of tile-route-18 were
compared with the table, and every pin agrees in edge, layer, offset and
size. The top's abstract of the cluster floorplan was not compared.

The table below lists every signal pin of both levels.

.. csv-table:: Pin order
   :file: ../flow/pin_order.csv
   :header-rows: 2
   :widths: 14, 20, 8, 8, 7, 10, 9, 9

8. Reference model
==================

The reference model (``model/segment_fitter_model.py``) runs on the
cycle-by-cycle hit files of the testbench cases, whose formats are given in
the Testbench Cases document, section 2 (Files). It needs Python 3 alone.
The commands below are run from the top of the repository. The first writes the model's segments
for the case ``latency`` in the format of an expect file, and the second
compares them with the file that the testbench reads.

.. code-block:: sh

   python3 - tests/cases/latency > latency.model.hex <<'EOF'
   import sys
   sys.path.insert(0, "model")
   import generate_cases as cases
   import segment_fitter_model as model
   import stimulus

   base = sys.argv[1]
   words = [stimulus.decode_cycle(value) for value in stimulus.read_lines(base + ".stim.hex")]
   configurations = [stimulus.decode_configuration(value)
                     for value in stimulus.read_lines(base + ".config.hex")]
   drain = cases.continuation(words, stimulus.start_of(words), cases.DRAIN_CYCLES)
   result = model.run(words + drain, configurations)
   segments = cases.expected_of(result)
   print(f"{len(segments):024x}")
   for count, word in segments:
       print(f"{count << 80 | word:024x}")
   EOF
   diff latency.model.hex tests/cases/latency.expect.hex

Any hit file in the same format can take the place of the case, with a
configuration file beside it. The model follows the stimulus with 1,500
cycles of markers on the links that were valid in its last cycle, as the
case files assume. Its own tests run with ``python3 -m unittest discover
model``, and ``python3 model/generate_cases.py`` writes every case again.

The RTL is run on the same files by the testbench, either on every case
through the sign-off command or on one case with the binary that the first
command builds.

.. code-block:: sh

   signoff run signoff/segment_fitter.toml --only bench --out build/bench-top
   build/bench-top/bench/obj/bench +test=latency +cases=tests/cases +seed=1

The model lists each window's segments in slice and window order, rank 0
first, each with the candidate count of its window. The RTL sends them in
the order of the merger, so the testbench compares them as a set. Every
80-bit word on ``seg_data`` must equal a waiting expected word exactly, a
rank 1 segment may come only after the rank 0 segment of its window, and
every expected word must have come out by the end of the run. Where a test
sends a track of the case again, moved by whole slices, its expected
crossing times are moved by 128 units per slice. The status bytes read back
on the ring are compared with the case's status file. The model's delays of the tiles
and the ring are estimates, and the case generator checks that the segments
do not depend on them.
