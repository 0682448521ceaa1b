.. ============================================================================
.. integration.rst
.. Notes for integrating the segment fitter into the chip
.. ============================================================================

==================================
Segment Fitter Integration Notes
==================================

1. Block
========

The segment fitter is delivered as one hard macro, ``segment_fitter``, that
contains four copies of the hardened tile ``fitter_tile`` and eight
single-port SRAMs of the kit. Ports, formats and behaviour are given in the
Segment Fitter Interface Specification. This note lists what the chip's
integration must provide and what it receives.

2. Pin sides and timing budgets
===============================

The pins are placed on the outline as below, and the chip must route each
interface to that side. The budgets are those of the interface at the chip
level, counted from the mean clock arrival at the block's port registers.

=========================  =====================  ==========================
Interface                  Side                   Budget in ``func``
=========================  =====================  ==========================
hit_l0\_ to hit_l3\_       north                  3.3 ns input delay
seg\_                      east, upper half       2.9 ns output delay
rdo_in\_                   west, lower part       3.6 ns input delay
rdo_out\_                  east, lower part       3.6 ns output delay
ring_in\_, ring_out\_      south                  10 ns on ``ring_clk``
clk, rst_n                 north centre
ring_clk, ring_rst_n       south
test and scan pins         south                  30% of the shift period
=========================  =====================  ==========================

Every input is driven as by ``sg13g2_buf_4`` and every output sees 15 fF in
the sign-off runs. The clock pins are driven as by ``sg13g2_buf_8``.

3. Clocks and resets
====================

``clk`` runs at 137.5 MHz and ``ring_clk`` at 40 MHz, asynchronous to it. In
scan shift both run at 25 MHz. Both resets may be asserted at any time,
asynchronously. ``rst_n`` must stay low for at least 8 ``clk`` cycles and
``ring_rst_n`` for at least 4 ``ring_clk`` cycles, with both clocks running.

After power-up both resets are applied. The ring is then programmed (section
4), and hit words are accepted 64 ``clk`` cycles after ``rst_n`` is released.
A later core reset alone needs no new programming, because the core reloads
its configuration from the ring.

4. Programming
==============

The configuration is written as a burst of eight bytes on ``ring_in_data``
with ``ring_in_valid`` high, drift velocity high byte first, followed by one
cycle of ``ring_in_update``. The chips of a ring are written in one burst of
eight bytes per chip, the furthest chip first. The status bytes of every chip
are read back by shifting the ring once more after an update. The new values
are applied by the core at the next slice close.

5. Readout bus and segment port
===============================

The 129-bit readout bus passes through with exactly two register stages and
no flow control, so the serializer sees each word two cycles after the TDC
block sends it. The segment port has no flow control either. One segment is
offered per cycle at most, and tiles that have segments waiting hold them
until the merger takes them.

6. Test
=======

In functional use ``scan_en`` and ``test_mode`` must be tied low. With
``test_mode`` high the synchronized resets are bypassed by ``rst_n`` and
``ring_rst_n``, so that the reset pins control every register during test.
The top has five scan chains. Chain k of 0 to 3 runs on ``clk`` from
``scan_in[k]`` through chain k of tiles 0 to 3 and then through a quarter of
the top's registers to ``scan_out[k]``. Chain 4 runs on ``ring_clk``
through the ring's registers. Every chain is shifted with ``scan_en`` and
``test_mode`` high at 25 MHz. The chain lengths are measured by the scan
shift simulation of the routed netlists and reported with it.

7. Views
========

The Makefile builds the hand-off views of both levels: GDS, LEF, Liberty for
the slow, typical and fast corners, the netlist, SPEF and SDC.

==============  ==========================================  ==========================================
Target          Tile files in ``build/fitter_tile``          Top files in ``build/segment_fitter``
==============  ==========================================  ==========================================
tile-handoff    ``fitter_tile.{gds,lef,v,spef,sdc}``,
                ``fitter_tile_{slow,typ,fast}.lib``
top-handoff                                                 ``handoff/segment_fitter.{gds,lef,v,``
                                                            ``spef,sdc}``, ``handoff/segment_fitter_``
                                                            ``{slow,typ,fast}.lib``
==============  ==========================================  ==========================================

Each Liberty view is written in an OpenROAD session with only its own corner
loaded, from extracted parasitics and propagated clocks, and without a
driving cell on the clock pin, so that no arc counts the driver. The top
uses the tile's LEF and Liberty as the views of its macro. Which views exist
at a given commit, and the runs they come from, is stated in the README.
