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

Every figure names the run that made it. The top's layout is top-route-74
(commit 632a0a1), and its sign-off run top-signoff-22 passed. Every top
figure in this datasheet was measured on top-signoff-22 or on the layout
and the views of top-route-74. The clean ``make signoff`` of commit
d5a92fd rebuilt the same layout and gave the same sign-off figures
(top-signoff-24 and tile-signoff-27). Main's RTL has changed since then
(the head runs of the group rings), and no layout of it has been signed
off, so the top's figures below are those of the last signed-off layout
and will change with the next one. The tile is unchanged, and its figures come from the sign-off run
tile-signoff-18 of its layout tile-route-18 and from the hand-off views
written from it. The tile's sign-off run beside top-signoff-22,
tile-signoff-25, passed on the same layout, and the figures that name it
were measured there. The open items of the block stand in the README.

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
carries data held stable under a synchronized handshake. The status
snapshot that the ring copies changes in ``clk`` only at a commit, while the
ring does not copy it, and is cleared only while the ring reset flag is set,
when the ring's own registers are held in reset. The periods of each mode
are given below.

============  ===================  ===============  =========================
Clock pin     Mode ``func``        Mode ``shift``   Registers clocked
============  ===================  ===============  =========================
clk           7.27 ns (137.5 MHz)  40 ns (25 MHz)   8,756 in the top, 4,550
                                                    in each tile
ring_clk      25 ns (40 MHz)       40 ns (25 MHz)   179, configuration ring
============  ===================  ===============  =========================

The counts are the clock pins of the functional timing of top-signoff-22
(8,947) and tile-signoff-25 (4,550), less the top's twelve macro clock pins
(eight SRAMs and four tiles).

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns on both clocks
in both modes, with 5% on-chip variation. In ``shift`` the two clocks come
from separate tester sources. Each clock pin is driven as by
``sg13g2_buf_8`` in sign-off. The tile has the single clock pin ``clk``,
driven by the top's tree.

2.2 Insertion delay of the top
------------------------------

The insertion delay is the arrival of the rising edge at the registers'
clock pins, counted from the block's clock pin on sign-off's extraction.
The mean and the range of mid values (midway between the early and the late
arrival) are the sign-off's own figures from top-signoff-22. The earliest
and latest arrivals, with the 5% derates, were computed by
``scripts/clock_arrival.tcl`` with OpenSTA on the netlist and parasitics of
top-signoff-22, one corner per session, with the functional SDC, the tile's
Liberty views of tile-route-18 and propagated clocks. The figures below
cover the top's own registers (8,756 on ``clk`` and 179 on ``ring_clk``),
and sign-off gives the same in both modes.

==========  ============  ========  ===============  =========  ========
Clock pin   Corner        Mean      Mid range        Earliest   Latest
==========  ============  ========  ===============  =========  ========
clk         slow          3.371 ns  3.019 to 4.286   2.868 ns   4.500 ns
clk         typical       2.279 ns  2.023 to 2.876   1.922 ns   3.020 ns
clk         fast          1.640 ns  1.448 to 2.075   1.375 ns   2.179 ns
ring_clk    slow          0.731 ns  0.648 to 0.774   0.616 ns   0.812 ns
ring_clk    typical       0.463 ns  0.412 to 0.489   0.391 ns   0.513 ns
ring_clk    fast          0.313 ns  0.286 to 0.328   0.272 ns   0.344 ns
==========  ============  ========  ===============  =========  ========

At every corner the top's earliest ``clk`` register is
``u_dispatcher.layer_count[37]`` and its latest
``u_dispatcher.queue_count[0]``. On ``ring_clk`` the earliest is
``u_config_ring.acknowledge_sync`` and the latest
``u_config_ring.g_position[5].stored[1]``.

The top's tree also drives the macros' clock pins. Their early and late
arrivals come from the same sessions and are given below. A tile's registers
see the arrival at its clock pin plus the tile's own insertion delay
(section 2.3). By the tile's Liberty view, the earliest tile register at the
slow corner is clocked at 1.158 + 1.683 = 2.841 ns (``u_tile0``), earlier
than the earliest SRAM clock pin (``u_memory2``, 2.853 ns) and the top's
earliest register (2.868 ns). The same holds at typical (1.913 ns at
``u_tile0``) and fast (1.364 ns at ``u_tile1``), where the earliest SRAM
clock pin is that of ``u_memory3``.

==========  ===================  ===================
Corner      Tile ``clk`` pins    SRAM ``A_CLK`` pins
==========  ===================  ===================
slow        1.158 to 1.290 ns    2.853 to 3.476 ns
typical     0.809 to 0.897 ns    1.918 to 2.388 ns
fast        0.590 to 0.656 ns    1.368 to 1.742 ns
==========  ===================  ===================

The top's Liberty models written from top-route-74 give the clock tree
paths below (rise), read from their ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. They were written by ``make top-handoff``,
which runs the same script as ``make handoff`` into the layout's own build
folder. The maximum lies above the minimum at every corner.

==========  ===================  ===================
Corner      ``clk`` path         ``ring_clk`` path
==========  ===================  ===================
slow        2.702 to 4.078 ns    0.582 to 0.708 ns
typical     1.848 to 2.764 ns    0.374 to 0.451 ns
fast        1.338 to 2.016 ns    0.265 to 0.306 ns
==========  ===================  ===================

The ``clk`` minimum follows the earliest tile register, the tile's clock pin
plus its minimum clock tree path, at ``u_tile0`` at slow and typical and at
``u_tile1`` at fast. Its mid values in the sessions above are 2.902, 1.956
and 1.396 ns. The maximum follows the top's latest register (4.286, 2.876
and 2.075 ns), which lies above every tile register at every corner. Both
``clk`` arcs lie below these mid values by 0.200 to 0.208 ns at slow, 0.108
to 0.112 ns at typical and 0.058 to 0.059 ns at fast. The ``ring_clk`` arcs
lie below the sign-off's mid range by 0.066, 0.038 and 0.022 ns. The models
are timed without a driving cell on the clock pins (section 1), whereas
sign-off drives them as by ``sg13g2_buf_8``. The offset was not traced
further. OpenSTA's clock latency report in the same sessions adds the
tile's minimum clock tree path at its pin and gives 2.841, 1.913 and
1.364 ns as the earliest derated arrival. The minimum arc lies 0.139, 0.065
and 0.026 ns below it, and the maximum arc lies 0.422, 0.256 and 0.163 ns
below the latest arrival. A chip that needs those margins should take the
earliest and latest arrivals from the tables above.

``make check-timing-model`` runs ``scripts/check_timing_model.tcl`` with
OpenSTA, one session per corner, on the models, netlist and extraction that
``make handoff`` writes. On top-route-74 it found every setup, hold and
clock-to-output arc within its tolerance (10 ps or 1%) of OpenSTA on the
routed top, 1,898 arcs at each corner. It does not
compare the clock tree arcs.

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
the range. The Liberty views are written without a driving cell on ``clk``,
whereas sign-off drives it as by ``sg13g2_buf_8``.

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
ring_rst_n    4 ``ring_clk``       at most 7.27 ns to every    input budget (section 5.1)
              cycles               register
============  ===================  ==========================  ==========================

The ring reset also sets the core's ring reset flag, two ``clk`` flops, and
in ``func`` it reaches them within 7.27 ns, the crossing bound. The flag
clears the status snapshot through its data input. With ``test_mode`` high
the reset pins bypass the synchronizers and the tiles' reset registers, so
each pin drives the registers of its own clock directly. In ``shift``,
``scan_en`` holds the ring reset off the flag, so ``ring_rst_n`` reaches
only ``ring_clk`` registers and no reset path crosses the clocks.

The removal checks in ``shift`` are closest at the fast corner. In
top-signoff-22 they are met there by the margins below.

==============  ==================================  ============
Reset pin       Registers                           Removal
==============  ==================================  ============
ring_rst_n      synchronizer ``u_ring_reset``       0.243 ns
ring_rst_n      ring (``u_config_ring``)            0.497 ns
rst_n           synchronizer ``u_core_reset``       0.651 ns
rst_n           core (``u_merger.head_slot[1]``)    0.770 ns
==============  ==================================  ============

The same run finds ``ring_rst_n`` at 131 ``ring_clk`` registers in
``shift`` and at none of the flag's, and the recovery in ``shift`` is met by
at least 20.018 ns (``rst_n``, slow corner).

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

``scan_en`` opens every clock gate, and in the tiles ``test_mode`` does
too, so in the top's capture the gates follow their enables. Every flop is a
scan flop, and every scan enable pin is driven from ``scan_en``.

4.2 Chains
----------

The top has five chains. Chain k of 0 to 3 runs on ``clk`` from
``scan_in[k]`` through chain k of tiles ``u_tile0`` to ``u_tile3`` in turn,
and then through a quarter of the top's ``clk`` registers in placement
order to ``scan_out[k]``. Chain 4 runs on ``ring_clk`` through the ring's
registers. A rising-edge register of the top drives every scan output, and
no chain crosses between the clocks.

The lengths below were traced by ``scripts/scan_chains.py`` through the
routed netlists of top-signoff-22 (layout top-route-74) and tile-signoff-25
(layout tile-route-18), from each scan input to its scan output. The global
placement of top-route-74 reports the same 2,189 top flops in each ``clk``
chain and 179 ring flops in chain 4. The scan shift simulation of the own
checks, run with Verilator on the netlists of top-signoff-22 and
tile-signoff-25, shifted the same lengths without an error, with the flops
filled with zeros, ones and random bits in three runs.

=======  ==========  ============  ==========  ==========================
Chain    Clock       Tile flops    Top flops   Length (shift cycles)
=======  ==========  ============  ==========  ==========================
0        clk         4 x 1,137     2,189       6,737
1        clk         4 x 1,137     2,189       6,737
2        clk         4 x 1,137     2,189       6,737
3        clk         4 x 1,135     2,189       6,729
4        ring_clk    none          179         179
=======  ==========  ============  ==========  ==========================

Each tile chain holds the register groups below, listed from the scan
input. They were traced through the routed netlist of tile-signoff-25
(layout tile-route-18) by ``scripts/scan_chains.py``, and the four chains
hold all 4,546 flops of the tile.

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
In top-route-74 chain 0 holds the dispatcher (1,018), the feeder (847), the
readout pipe (258) and the SRAM output registers of ``u_memory5`` to
``u_memory7`` (66). Chain 1 holds the dispatcher (1,778), the merger (363),
the feeder (26) and the SRAM output registers of ``u_memory4`` (22). Chain 2
holds the dispatcher (1,052), the merger (388), the links (342), the
configuration crossing (211), the feeder (123), the tiles' configuration
registers (48), the SRAM output registers of ``u_memory3`` (22) and three
reset registers. Chain 3 holds the feeder (761), the links (1,362) and the
SRAM output registers of ``u_memory0`` to ``u_memory2`` (66). Chain 4 holds
the ring (177) and its reset synchronizer (2).

4.3 Lockup latches
------------------

Each tile chain ends in a lockup latch (``lockup_scan_out_0`` to
``lockup_scan_out_3``, ``sg13g2_dllrq_1``) in front of the tile's scan
output. It is open while ``clk`` is low, so the next part of the chain,
behind another tile's tree or the top's, gets half a period of hold margin.
The latches add no shift cycle. The top adds no latch of its own, and
chain 4 has none (top-route-74).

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
``rst_n``                              clk         section 3    12.0 ns
``ring_rst_n``                         ring_clk    section 3    12.0 ns
=====================================  ==========  ===========  ===========

The scan budgets are 30% of the period of their clock in each mode, and so
are the reset budgets in ``shift``, where each reset pin is timed against
the clock of the registers that it drives. In ``func`` the resets have no
clock. Every input is driven as by ``sg13g2_buf_4``, and every output
drives 15 fF. ``scan_en`` and ``test_mode`` are held constant in each mode
(section 4.1) and have no budget.

The block's port registers are clocked close to the mean. The clock check
of top-signoff-22 measures the distance of each port register from the mean
of its clock, and none exceeds its limit at any corner in either mode. It
counts 442 port registers on ``clk`` in ``func`` and 4,107 in ``shift``, and
76 on ``ring_clk`` in ``func`` and 132 in ``shift``. The largest distances
are given below.

==========  ==========  =======  ========  ========  ========
Clock       Mode        Limit    Slow      Typical   Fast
==========  ==========  =======  ========  ========  ========
clk         ``func``    0.5 ns   0.262 ns  0.191 ns  0.140 ns
clk         ``shift``   1.2 ns   0.915 ns  0.597 ns  0.435 ns
ring_clk    ``func``    0.75 ns  0.082 ns  0.050 ns  0.025 ns
ring_clk    ``shift``   1.2 ns   0.083 ns  0.051 ns  0.027 ns
==========  ==========  =======  ========  ========  ========

At the slow corner in ``func`` the furthest ``clk`` port register is
``u_merger.seg_valid``, clocked 0.262 ns before the mean of 3.371 ns, and on
``ring_clk`` it is ``u_config_ring.update_pending``, 0.082 ns before the
mean. In ``shift`` the furthest ``clk`` port register is
``u_dispatcher.queue_count[0]``, 0.915 ns after the mean, and on
``ring_clk`` it is ``u_config_ring.acknowledge_sync``, 0.083 ns before the
mean. The same registers are the furthest at every corner.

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
top      TopMetal2   horizontal  4.00   60.00     yes         x 10.08 to 3,897.08 um
=======  ==========  ==========  =====  ========  ==========  ===========================

Widths and pitches are in um. The rows were read from the layouts of
tile-route-18 and top-route-74 and from their abstracts. The tile has 30
``VDD`` and 30 ``VSS`` pin shapes on Metal5. The top's supply pins are 4 um
wide and centred at y = 56.34 + 60 n um (``VDD``, 32 shapes) and
y = 26.34 + 60 n um (``VSS``, 32 shapes), with n counted from 0. They start
at x = 10.08 um, 10.08 um inside the west edge, and end at x = 3,897.08 um
(``VDD``) and 3,895.68 um (``VSS``), 8.92 and 10.32 um inside the east
edge. These positions were read from the abstract written from
top-route-74. The chip's TopMetal2 straps must meet them at the same
height. The top connects each tile through TopMetal1 vias onto the tile's
Metal5 pins.

6.2 IR drop
-----------

The static drop limit of 3% per rail is shared as 1.0% inside the tile and
2.0% in the top, because the drops of the two levels add. The drops below
were measured with ideal supplies at each level's own supply pins, with the
power of the workload test at the typical corner. In top-signoff-22 the
top counts each tile at the 57.98 mW of tile-signoff-25 and draws 300.8 mW
in all.

==============  ======  ==================  ==================  ===============
Level           Share   ``VDD``             ``VSS``             Run
==============  ======  ==================  ==================  ===============
tile            1.0%    0.082% (0.980 mV)   0.081% (0.972 mV)   tile-signoff-18
top, 300.8 mW   2.0%    0.136% (1.63 mV)    0.131% (1.57 mV)    top-signoff-22
==============  ======  ==================  ==================  ===============

The run tile-signoff-25 finds the tile's drops at 0.979 mV (``VDD``) and
0.971 mV (``VSS``), and with them the two levels add at most 0.217% on
``VDD`` and 0.212% on ``VSS``. The top's largest drops lie over
``u_tile1`` (``VDD``, at x = 3,202.08 um, y = 1,493.10 um) and ``u_tile0``
(``VSS``, at x = 703.68 um, y = 1,477.98 um). The chip's own grid was not
part of these runs.

6.3 Routing over the block and keep-outs
----------------------------------------

The tile's abstract (tile-route-18) obstructs Metal1 to Metal4 over its
whole area, and Metal5 only under its 60 supply straps. The top can
therefore route over a tile on Metal5 between the straps, and on TopMetal1
and TopMetal2, which carry its grid.

The top's abstract (top-route-74) obstructs every layer from Metal1 to
TopMetal2 over the whole die, so the chip may route nothing over the block
and reaches it only at its pins.

Inside the top, each SRAM keeps a halo of 10 um at its sides and 4 um at its
ends, and each tile a halo of 10 um on the side that faces the column, where
its pins stand, and none elsewhere. The rows of top-route-74 stop 10.08 um
beside every SRAM and tile and 4.87 um beyond each SRAM end, so no cell is
placed there. The channel between the tile rows lies at 997.92 to 1,020.60 um
(22.68 um) and has rows only inside the column, so it holds no cells beside
a tile.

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
``ring_``, ``scan_``, ``test_mode``      south     Metal4          1,920.96 to 1,984.32 um
(34)
======================================  ========  ==============  =======================

The ``seg_`` pins stand in pairs on the same track of Metal3 and Metal5,
and the readout pins alternate between the two layers. The signal pins of
the abstracts written from tile-route-18 (190 pins) and top-route-74 (507
pins) were compared with the table, and every pin agrees in edge, layer,
offset and size. ``scripts/check_abstract.py`` finds no difference between
the abstract of top-route-74 and its stream. The tiles stand as in the
table above, ``u_tile0`` and ``u_tile2`` against the west core edge
(x = 10.08 um) and ``u_tile1`` and ``u_tile3`` against the east core edge,
so the column between them is 1,111.2 um wide.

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
