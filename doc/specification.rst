.. ============================================================================
.. specification.rst
.. Architecture, floorplan and clocking of the segment fitter
.. ============================================================================

=====================================
Segment Fitter Design Specification
=====================================

1. Design
=========

The segment fitter is the trigger path of a chamber-mounted chip that reads
one superlayer slice of 4 layers by 64 drift cells. Hits from four links are
sorted by time into eight group memories, windows of three adjacent cells per
layer are formed at the close of each 16 ns slice, and four identical fitter
tiles fit every three-hit and four-hit candidate of a window with a
closed-form least-squares solution and keep the best two. The top level
merges the segments onto one 80-bit port. A 129-bit readout bus from the
neighbouring TDC block passes through with two register stages, and a
byte-wide ring carries the configuration.

Ports, formats and behaviour are given in the Segment Fitter Interface
Specification. This document gives the structure, the floorplan and the
clocking, and derives the main sizes.

The block is built as two levels, named below as in the sign-off
configuration.

============  ===================  =========================================  ==============
Level         Module               Instances                                  Planned cells
============  ===================  =========================================  ==============
Tile          ``fitter_tile``      4, hardened once                           18,000
Top           ``segment_fitter``   1, with 4 tiles and 8 SRAMs                13,000
============  ===================  =========================================  ==============

The tile parameter ``FIT_UNITS`` is 2. One fit unit misses both the
throughput and the latency bound (48 issue cycles for a clean window), and
three would need a 12-port register file of about 183,000 um2 that does not
fit in 40% of the tile.

2. Clocks, resets and modes
===========================

The block has two clock domains and two modes. The clock names are the port
names and the SDC clock names.

============  =======================  =================  ==================================
Clock         Mode ``func``            Mode ``shift``     Domain
============  =======================  =================  ==================================
clk           7.27 ns (137.5 MHz)      40 ns (25 MHz)     everything except the ring
ring_clk      25 ns, asynchronous      40 ns              ring registers
============  =======================  =================  ==================================

Uncertainty is 0.22 ns for setup and 0.05 ns for hold in both modes. Setup is
closed at the slow corner (1.08 V, 125 C) with 5% on-chip variation, and hold
at the slow and fast corners. In ``shift`` the pins ``scan_en`` and
``test_mode`` are held at 1, and in ``func`` at 0.

Each domain has an active-low reset that is asserted asynchronously and
released through a two-stage synchronizer (``reset_sync``). The tiles take
the synchronized core reset through one register stage per tile, so that the
reset tree meets recovery at 7.27 ns. In test mode the raw reset replaces
each synchronized reset after its last register, at the synchronizer output
and in front of each tile's reset pin, so that no shifting scan register
drives a reset.

The only signals that cross between the domains are the configuration
transfer (a four-phase request and acknowledge through ``sync_cell``, with the
configuration and the status snapshot held stable while they are sampled),
the core's reload request, and the ring reset seen from the core. The ring
reset sets a flag in ``clk`` that is released through two stages of its own.
The flag is the only ``clk`` register that the ring reset reaches. While the
flag is set, it clears the status snapshot at each ``clk`` edge and blocks
every commit. The snapshot therefore holds 0 from the first ``clk`` edge of
a ring reset, when the ring's own registers are already held in reset, to
the second ``clk`` edge after ``ring_rst_n`` rises. It otherwise changes
only at a commit, while the ring holds positions 1 and 0. In ``shift``,
``scan_en`` holds the ring reset off the core's flag (section 7).

3. Data flow
============

Hits travel north to south. The links enter on the north edge, the memory hub
stores them, and the dispatcher loads the tile row below it. Segments return
to the merger at the east end of the hub and leave on the east edge.

===================  ==========================================================
Unit                 Function
===================  ==========================================================
link_receiver (x4)   input register, offset correction, link time, silent
                     timer, 16-hit buffer
hit_feeder           link head classification, write grants, drop counting,
                     read grants, slice-close hold
ring_group (x8)      write select, stage registers, ring pointers and age,
                     head runs, SRAM port and per-slice hit maps of one
                     group
hit_memory (x8)      wrapper of the 256 x 32 single-port SRAM, with a write
                     mask for the link field
window_dispatcher    slice close, pending windows, window queue, paired
                     group reads, tile loading
segment_merger       round-robin merge onto the segment port
config_ring          ring chain and configuration registers (ring_clk)
config_sync          transfer into the core, status snapshot
drift_time_divider   cell drift time from the drift velocity
readout_pipe         two 129-bit register stages
hit_register_file    tile: double-buffered 2-write, 8-read register file
candidate_generator  tile: bank control, candidate enumeration, read addresses
fit_control          tile: stage valid, layer mask and cell time shared by
                     the fit units
fit_unit (x2)        tile: least-squares fit, chi-square, drift-time check
segment_ranker       tile: best two per window, result buffer
clock_gate           wrapper of the kit's integrated clock gate
reset_sync           reset synchronizer with test-mode bypass
sync_cell            two-stage synchronizer
===================  ==========================================================

A window is not sent to a tile at every slice that brings it a hit. The
dispatcher keeps the pending layers and the first pending slice of each
window, and queues the window once its pending hits cover all four layers or
the first of them is K slices old, where K follows from the cell drift time.
A tile then ranks every candidate of a track in one dispatch. Each dispatch
pass reads the two SRAMs of its group pair in lock step and loads two records
per cycle, that of group g on tile write port a and that of group g+1 on
port b.

The feeder keeps the state of each group in a group slice beside its SRAM.
The slice of group g takes the four link heads, writes the hit of the
eligible link of the oldest slice whose cell lies in the group, the lowest
such link on a tie, and keeps the group's ring pointers, head runs, ring
age, SRAM port select and the hit maps of its eight cells. It reports only its full and write flags to the feeder, so the link
heads cross the logic band once.

4. Latency budget
=================

The latency bound is 64 cycles from the last hit of a clean track at the link
ports to its last segment at the output, without contention. The latency is
counted from the cycle in which the last hit word is on the link ports
(cycle 0) to the cycle in which the last segment is on ``seg_data``.

The bound is met. The worst case of the reference model is 62 cycles, for a
track whose four hits are in one cell and reach the link ports in the same
cycle, three of them in the slice before the due slice. The table below
gives its steps. Rows 1 to 12 follow the cycle-accurate part of the
reference model, and the rows from the fit pipeline on give the cycles of
the result buffer and the merger (Interface Specification, sections 8.1 and
8.3).

======================================================  =========  =========
Step                                                    Cycles     Ends at
======================================================  =========  =========
Link register and offset correction                     1          1
Link buffer                                             1          2
Write stage, three records of the slice before          3          5
Close of the slice before, with the due slice's write   1          6
Close of the due slice                                  1          7
Decision cycle                                          1          8
Window queue and selection registers                    2          10
Header                                                  1          11
SRAM access, read register and record register          3          14
Four entry cycles                                       4          18
Last cycle and bank swap                                2          20
Candidate issue, 48 at two per cycle                    24         44
Register-file read and fit pipeline                     10         54
Ranker and result buffer                                1          55
Merger and output register, first segment               2          57
Five further segments at one per cycle                  5          62
Total                                                   62
======================================================  =========  =========

The feeder writes one record per group and cycle, the oldest slice first,
so the four hits of one cell that arrive together take four write cycles,
and the record of the due slice is written last. The close hold register
holds the close of a slice while a hit of it waits at a buffer head, so the
slice before closes in the cycle after the grant of its last record, while
the due slice's record is written. The write stage does not hold the close,
because the map of a slice is read in the cycle after its close. The due
slice then closes in the next cycle, because its link time has passed
meanwhile. A hit that arrives alone takes one write cycle, and the close
of its slice then waits on link time instead. Every link must show a
corrected time past the end of the slice, which is up to 31 ns after the
last hit (position 0 of its slice, offset 0 on its own link and 15 ns on
another). The two waits overlap, and the later of them sets the close.

The sweep of the reference model behind these figures placed isolated clean
tracks of twelve drift patterns in one cell, from nearly equal drift times to
362 ns apart, and stepped the crossing time over 128 consecutive ns, so that
the last hit took every position 0 to 15 of its slice and every arrival phase
within the clock period. Each track was run with the layer offsets of all 16
corners of 0 and 15 ns, the offsets 0, 15, 7 and 3 and eight random
assignments, with the three windows in one group and across a group
boundary. The four hits fell in one to four slices. Further tracks in four
slices had their last three hits reach the link ports within 8 ns, so that
three records of one group are written one after another and each holds the
close of its own slice. The sweep took the fit depth of the RTL, 10 cycles
for the register-file read and the nine fit stages, in place of the model's
default estimate of 11. The largest latencies are given below.

=============================================  =========
Tracks                                         Cycles
=============================================  =========
Four hits in one slice                         62
Four hits in two or three slices               62
Four hits in four slices                       62
=============================================  =========

The group position changes no maximum. The reference model takes the delays
of the tile and the merger as parameters, so the same tracks were also run at
the timing corners below. The first row holds the cycles of the RTL. The
other rows were run on the model of commit 1cdaeec, whose runs took each
record at its grant rather than at its write. The runs do not act on
isolated tracks, and the first row gave the same figures on both models.

===========  ==========  ========  ==========  ==========  =========
Fit depth    Ranker      Merger    Pass delay  Worst case  Margin
===========  ==========  ========  ==========  ==========  =========
10           1           2         0           62          2
5            0           1         0           56          8
12           3           4         0           68          -4
10           2           2         0           63          1
11           1           2         1           64          0
===========  ==========  ========  ==========  ==========  =========

The latency run of the testbench measures 61 cycles, because its tracks do
not meet the worst arrival pattern.

A track whose window one noise hit completed early gives its four-hit
segment in the dispatch after its last hit (Interface Specification,
section 9.3), within 88 cycles. The sweep of the reference model
(``latency_sweep.py --early`` at the RTL's fit depth of 10) placed the noise
hit on the layer of the track's last hit, in the track's cell or the one
before it, up to three slices ahead of the other hits, for eight track
shapes per cell whose last hit comes two to six slices after the others,
four sets of offsets and crossing times stepped by 8 ns over 128 ns. Of
its runs, 3,104 made an early dispatch, and the largest latency was 75
cycles. In the
sequence of review item R3-1 (the first sequence of the ``noise`` case) the
model and the testbench both give 70 cycles, where the rule without the
record ranked the four-hit segment 25 slices later, 110 cycles after the
last hit in the model. With two noise hits, as in review item R8-2, the
``noise`` case gives 110 cycles against its bound of 120. Its largest
latency is 215 cycles against 224, for a second track K slices after a
first one in the same cells, whose dispatch also issues every combination
with the first track's hits.

A pass that reads N_g words of group g and N_g+1 words of group g+1 loads its
tiles in max(N_g, N_g+1) + 5 cycles from the header to the last cycle, when no
write meets its reads. The five cycles are the header, the SRAM access, the
read register, the record register and the last cycle. Read one word per
cycle, the same pass took N_g + N_g+1 + 5 cycles, so a window across a group
boundary gains min(N_g, N_g+1) cycles. The clean track of the budget has its
four records in one group and gains nothing.

Every word that a pass reads takes a pair, whether its record lies in the
span or not. A record that the pass reads before the track's records
therefore costs it one read cycle, unless the other group of the pass has
at least as many words. Records of the span written before the selection
are read, as they must be. Records before the span are not read
(Interface Specification, sections 4.3 and 5.3). Each group ring is cut
into runs at every record of a newer slice, so the first record of a run
holds the run's slice. Three runs are held in registers, and the ends of
further runs are written as links into the SRAM and fetched back as the
registers free up, one run every two cycles, in cycles in which the SRAM
has no record write and no pass read. A run whose slice lies before the
span of the threshold slice leaves while the dispatcher is idle, and a
pass of the threshold slice starts behind every such run, behind the runs
kept as links when the last one spilled lies before the span, and behind
the open run too when it and everything ahead of it lie before the span.

A record of slice s-64 lies in the span of every slice up to s-1, so it
lies before the span of the threshold only from the cycle in which the
track's pass is selected, one cycle before the pass starts. The track's
first write closes its run, which is then held or spilled, so the pass
starts behind it. Records of many slices that come to lie before the span
a few cycles apart leave as whole runs while the dispatcher is idle. While
it is busy, the held runs before the span are joined, so the fetch finds a
free register. Runs that still wait as links when the track's pass is
selected, because passes of another window held the SRAM, are skipped with
them. Old records of a group that is emptied in the decision cycle or
earlier cost nothing either, because the selection is registered after the
emptying. The older slice is written first when two hits reach one group
in one cycle, so with equal offsets a record before the span never lies in
the run of a record of the span.

A record before the span is still read, and costs its cycle, in the cases
below. The first three involve contention as the Interface Specification,
section 9.2, defines it, and the last was not seen without it in the busy
sweep below.

- The track's pass is not of the threshold slice, because a later slice
  closed before its selection while the dispatcher was busy.
- Runs of the span fill the registers.
- The record was written behind a record of a newer slice of the span,
  which needs offsets that differ between layers or a hit held back in a
  link buffer.
- The record lies in a merged open run that the track's first record
  joins, which needs runs that still wait as links when the track's first
  record is written and passes of another window that read the group while
  the old records were written.

The sweep of the reference model
(``latency_sweep.py --behind --fit-depth 10``) put records in one to seven
of the slices s-70 to s-64 ahead of the worst-case arrival of the budget,
in three arrival phases: 2, 4 or 8 records a slice in one to four slices
(11,970 runs) and 2 or 8 in five to seven slices (3,744 runs). The largest
latencies are given below, with those that the same sweep gave on the
model of commit 7be396c (two head runs and a sweep) and on release 1.3's
rings.

==========================  ==========  ============  ==================
Slices with old records     Runs        Two runs and  Release 1.3's
                                        a sweep       rings
==========================  ==========  ============  ==================
One                         62          63            71
Two                         62          63            78
Three                       62          76            \-
Four                        62          82            \-
Five to seven               62          \-            \-
==========================  ==========  ============  ==================

The busy sweep of the reference model (``latency_sweep.py --busy
--fit-depth 10``) put one or two records in each of 4 to 20 slices before
the span ahead of the worst-case arrival in group 1, and 29 hits one a
slice in cell 0, 5, 7, 17 or 63, ending 22 to 48 slices before the track's,
whose passes keep the dispatcher busy and read group 1 as well from cells
0 to 17. Each of its 560 scenes was run with the old records, with the
other hits and with both. In 423 scenes the dispatcher was busy as the
track's last hit arrived, or the other hits alone took the track above 64
cycles, which is contention. In the other 137 the old records cost the
track no cycle. The same sweep on the model without the skip of the runs
kept as links found a cost of 7 cycles (69 in all, behind one record in
each of 20 slices with hits of cell 0 up to s-42).

The boundary case of the testbench holds 40 clean tracks behind records
before their span. Thirty lie behind records of one slice 64 to 67 slices
before their own, and seven repeat the worst-case arrival behind records
of 3 to 20 slices (eight in each of s-67 to s-64, the densest) and behind
records of s-64 and s-63 that reach one group in one cycle. In the last
three, records of 8 to 20 slices come to lie before the span while passes
of another window keep the dispatcher busy, and in the last of them those
passes read the track's group as well. Every track takes the cycles
it takes alone, 59 to 63 against the bound of 64. The RTL of commit
7be396c (two head runs and a sweep) gave the ten tracks of the
worst-case arrival behind old records 63 to 85 cycles, and the model with
release 1.3's rings gives the track of cell 17 67 cycles.

The behind case of the testbench holds thirteen clean tracks whose groups
hold older records. In three of them the records lie 66 or 100 slices
before the track, in two the group is emptied at the close in whose close
or decision cycle the track's first hit is granted, and in eight, one for
each group, 16 records become removable 9 to 29 cycles before the track's
close. Their latencies are 61 to 63 cycles against the bound of 64. The
largest is that of the track granted in the decision cycle of the
emptying, whose pass finds a tile still held by the pass that the emptying
ended. With release 1.3's rings the first five tracks took 69, 69, 74, 145
and 75 cycles.

A track that never gets a fourth layer is due at the close of slice F_w + K,
where F_w is the slice of its first hit and K the deferral limit (section
8.1). Its last segment leaves at most the number of cycles below after its
first hit is on the link ports, 96 cycles at the default drift velocity
(K = 25). The track is again clean in three overlapping windows, each with
one hit on each of three layers. The close is set by link time, so the rows
follow the table above with three records and eight candidates.

======================================================  ========================
Step                                                    Cycles
======================================================  ========================
Link time past slice F_w + K: 16(K+1) ns plus 15 ns     ceil((16K + 31) / 7.27)
Link register, link time and close                      2
Decision cycle                                          1
Window queue and selection registers                    2
Header                                                  1
SRAM access, read register and record register          3
Three entry cycles                                      3
Last cycle and bank swap                                2
Candidate issue, 8 at two per cycle                     4
Register-file read and fit pipeline                     10
Ranker and result buffer                                1
Merger and output register, first segment               2
Five further segments at one per cycle                  5
Total                                                   36 + ceil((16K + 31) / 7.27)
======================================================  ========================

5. Memories and register file
=============================

The hub holds eight ``RM_IHPSG13_1P_256x32_c2_bm_bist`` SRAMs (416.64 x
118.78 um), one per group of eight cells, behind ``hit_memory``, which ties
the BIST inputs off and ``A_DLY`` to 1. Each word holds one hit record with
its full 17-bit corrected time, so a record can never be taken for a newer
one when the time wraps. Bits 31:23 hold the link of a spilled head run,
which is written through the SRAM's bit mask without touching the record. At the planned hit rates a group holds far fewer
than its 256 records within the 1,024 ns span. Clock to data out is 5.19 ns
at the slow corner, so ``A_DOUT`` goes straight to a register.

Each tile holds a register file of 2 banks x 32 entries in flip-flops, with
two write ports into the loading bank and eight read ports on the fitting
bank. An entry is addressed by layer x 8 + slot, so its layer field equals
its address and is not stored, which leaves 14 bits and 896 flops. A
candidate holds at most one hit per layer, so read port p serves layer
p mod 4 and selects one of that layer's 8 entries by its slot. Each entry is
clock gated per byte, so that no gated clock net drives more than 8 flops.

6. Floorplan
============

6.1 Outline
-----------

The outline is the 2:1 die fixed at RTL freeze, 3,906 x 1,953 um
(7,628,418 um2, against at most 7,640,000 um2). The core is 3,885.60 x
1,931.58 um (511 rows). The four tiles stand as a 2 x 2 cluster around a
central column that holds the memory hub, and a south band runs under the
whole core. The tile's outline is landscape. Its height is what the core
leaves after the south band and the channel between the tile rows, and its
width follows from its scan netlist's cell area at 54%.

The main sizes are listed below. Section 8.6 derives them.

=============================================  ==================================
Item                                           Value
=============================================  ==================================
Core                                           3,885.60 x 1,931.58 um
South band                                     64.26 um (17 rows)
Tile outline                                   1,387.2 x 922.32 um (244 rows),
                                               1,279,442 um2
Channel between the tile rows                  22.68 um, plain
Central column                                 1,111.2 um wide
Top's own area (core less four tiles)          2,387,579 um2
Top utilization of own area                    54.4% at the floorplan, 61.6%
                                               after the clock tree
=============================================  ==================================

6.2 Cluster
-----------

The tiles are placed as follows. Every tile's pins stand on its east edge
within 330 um of its south-east corner, and the south tiles are mirrored
about the horizontal axis, so the pins of all four tiles face the column
next to the channel between the tile rows.

=========  ===========  ===========  ========================================
Tile       Corner       Orientation  Position
=========  ===========  ===========  ========================================
u_tile0    north-west   R0           west core edge, north core edge
u_tile1    north-east   MY           east core edge, north core edge
u_tile2    south-west   MX           west core edge, on the south band
u_tile3    south-east   R180         east core edge, on the south band
=========  ===========  ===========  ========================================

The plan had the south tiles in R0 and MY and the pins at the middle of the
tile's edge. The tile nets then made 259 of the 1,295 nets across the
column beside SRAM stack A, and global routing overflowed on 7,451 edges
(top-route-43 and 44). With the pins at the corner it overflowed on 3,540
(top-route-47).

The channel between the tile rows is 22.68 um (6 rows). Its rows are cut
over the tiles' width, so no cell is placed in it beside a tile, and it
carries only the ``seg_`` wires from the merger to the east edge. It is the
only channel between tiles.

6.3 Central column
------------------

The column is 1,111.2 um wide. Both SRAM stacks stand against its east
side, with a lane of 30 um between them and the east tiles' halo, so that
the SRAMs span 2,051.52 to 2,468.16 um from the die's west edge. The link
receivers, the eight feeder slices (``ring_group``) and the SRAM output
registers stand west of the stacks, each slice beside the SRAM of its
group, so no wire from a link head or a slice to its SRAM crosses a stack.
Each slice's region is sized for its cells at 70% of its rows.
From north to south the column holds the items below.

=================================  ==========================================
Item                               Content
=================================  ==========================================
Link band, 5 rows                  ``hit_`` pins and their buffers, west of
                                   stack A
SRAM stack A                       groups 0 to 3, R0, pins facing south,
                                   1,334.34 to 1,924.02 um
Configuration crossing             ``u_config_sync`` and its drift-time
                                   divider, under stack A
Dispatcher                         ``u_dispatcher``, across the channel
                                   between the tile rows, with the root of
                                   the ``clk`` tree
Merger                             ``u_merger`` and the ``seg_`` output
                                   registers, at the channel's east mouth
SRAM stack B                       groups 4 to 7, MX, pins facing north,
                                   75.60 to 665.28 um, on the south band
=================================  ==========================================

Each SRAM stands on a slot of 32 rows with 7 rows at its pin edge, and all
of its nets leave that gap on its west side. A stack is 4 x 39 rows
(589.68 um), and the stacks leave 669.06 um between them. The SRAMs keep a
halo of 10 um at their sides and 4 um at their ends, which removes the row
next to each SRAM, so five of the seven rows between two SRAMs hold the
``A_DOUT`` registers, pin buffers and ties, and no standard cell's n-well
comes within 4.2 um of an SRAM. The sign-off deck reads each SRAM as a
black box, and with cells 0.7 um from it, it read the SRAMs' n-wells
without their taps as wells of other nets. The end halo rests on rule NW.b1
of the SG13G2 Layout Rules (Rev. 0.4, section 5.1), which requires 1.80 um
of p-well between n-wells of different nets. The SRAM's n-well reaches
0.225 um past its pin edge and up to its other edge, and a standard cell's
n-well reaches 0.39 um past its row, so the rule is met from 2.415 um at
the pin edge and 2.19 um at the other end, and the 4 um halo leaves
1.585 um beyond that. On top-route-62's layout, measured with KLayout, the
nearest standard cell n-well stands 4.26 um from an SRAM's n-well. Wires
longer than 500 um get repeaters, except the ``seg_`` port nets, whose
channel has no rows.

6.4 South band
--------------

The south band holds the first ``readout_pipe`` stage at its west end by the
``rdo_in_`` pins, the second stage at its east end by the ``rdo_out_`` pins,
and the ring, the ring reset synchronizer and the ``ring_`` and test pins
under the column. The readout bus crosses the die once, between the stages,
on Metal3 and Metal5 in the band.

6.5 Pins
--------

The pin order table (``flow/pin_order.csv``, written by
``scripts/pin_order.py``) fixes every pin of both levels, and both
floorplans read it. The top's pins stand on the edges below. Positions are
from the die's south-west corner.

==================================  ========  =================================
Pins                                Edge      Place
==================================  ========  =================================
``hit_l0_`` to ``hit_l3_``          north     1,630.56 to 1,915.20 um, west of
                                              stack A
``clk``, ``rst_n``                  north     1,952.16 and 1,954.08 um
``seg_``                            east      1,000.86 to 1,017.66 um, in the
                                              channel's mouth
``rdo_in_``                         west      16.38 to 70.14 um, south band
``rdo_out_``                        east      16.38 to 70.14 um, south band
``ring_``, ``ring_clk``,            south     under the column
``ring_rst_n``, test
==================================  ========  =================================

The 129 ``rdo_out_`` pins stand two tracks apart on each of Metal3 and
Metal5, which sets the south band's height. The channel's mouth has 54
tracks on each of Metal3 and Metal5, fewer than the 81 ``seg_`` pins two
tracks apart need, so the ``seg_`` pins stand in pairs on Metal3 and
Metal5, one track apart on each layer (17.2 um), inside the mouth.

6.6 Tile
--------

Every signal pin of the tile and ``clk`` stand on its east edge on Metal3,
at a pitch of 1.26 um within 330 um of the south-east corner: the
``result_`` pins nearest the corner, then ``clk`` and ``rst_n``, then the
load, test and ``cfg_`` pins. Fit unit 0 occupies a band along the north
of the tile, the register file with its read trees a fence in the west of
the middle band (15.2% of the core, at most 40%), and fit unit 1 a band
along the south. The candidate generator, the fit control and the ranker
sit in the east of the middle band, toward the pins.

6.7 Routing layers and power grid
---------------------------------

Tiles route signals on Metal1 to Metal4. Their grid is the Metal1 rails,
Metal4 straps that join them, and horizontal Metal5 straps that carry the
tile's supply pins. The top's vertical TopMetal1 straps cross them in
every orientation of the tile. The top routes signals up to Metal5, with Metal5 straps over the SRAMs to reach
their Metal4 supply pins, and puts its grid on TopMetal1 (vertical, joining
the tiles' Metal5 straps) and TopMetal2. The static IR drop limit of 3% per
rail is shared as 1.0% inside the tile and 2.0% in the top, because the
drops of the two levels add.

7. Clock tree and scan
======================

The ``clk`` pin is at the north edge over the column. A trunk runs down the
column to the root of the tree at the dispatcher, between the tile rows,
and taps drive the four tile clock pins next to the channel. The tree drives the
four tile clock pins, the eight SRAMs and the top registers, and delays the
top registers to match the tiles' insertion delay, which each tile's Liberty
gives. Each SRAM clock pin has a buffer of its own beside the pin, which
keeps its edge within the 150 ps of the registers at the typical corner.
The tile clock pins stand 569 to 594 um from the root. The south
band's registers, the readout stages among them, hang on two legs of equal
length (1,767.5 um, four ``sg13g2_buf_16`` stages each) from the column's
foot to the band's ends. The ``ring_clk`` tree is local to the south band.

The top has five scan chains. Chain k of 0 to 3 enters tile 0 from
``scan_in[k]``, runs through chain k of tiles 0 to 3 in turn and then
through a quarter of the top's ``clk`` registers to ``scan_out[k]``. Chain 4
holds the ``ring_clk`` registers. Each tile has four chains, and a lockup
latch, open while ``clk`` is low, ends each of them. That latch also guards
the step from one tile to the next and from tile 3 onto the top's tree. A
rising-edge register of the top drives every scan output, and no chain ends
on a synchronizer's first stage.

Every flop is a scan flop, and every scan enable pin is driven from
``scan_en`` through a buffer tree. ``scan_en`` opens every clock gate, and in
the tiles ``test_mode`` does too, so in the top's capture the gates follow
their enables. ``test_mode`` passes ``rst_n`` and ``ring_rst_n`` around the
reset synchronizers and the tile reset registers, so that each pin drives the
registers of its own clock directly. The ring reset also reaches the core's
ring reset flag in ``clk``. ``scan_en`` holds it off the flag in ``shift``,
so that no reset path crosses between the clocks while the chains shift.

8. Derivation of the main sizes and margins
===========================================

8.1 Time scales
---------------

The cell drift time at the default drift velocity (0x6F9E, 54.5 um/ns) is
ct = rha(176160768, 28574) = 6165 in units of 1/16 ns, or 385 ns, the time
to cross half of the 42 mm cell. Every hit of a track lies within one drift
time of its crossing time, so a window needs at least 385 ns plus one slice
of history. The span of 1,024 ns gives room for drift velocities down to
about 40% of the default and fits the 11-bit tile time (0 to 1,023 ns) with
one bit to spare for the drift-time test. A slice of 16 ns is two to three
clock cycles, so the wait for a slice to close costs at most 5 cycles with
the 15 ns offset spread.

A window waits for the rest of a track for at most K = min(62, floor(ct /
256) + 1) slices after its first pending hit, which is floor(T_cell / 16) + 1
for the cell drift time T_cell in ns. The first hit t1 lies in slice F_w, so
t1 + T_cell is at most 16 F_w + 15 + T_cell, which lies before the end of
slice F_w + K because 16(K + 1) > 15 + T_cell while K is not limited. When
the first hit of a track opens the pending state, every hit of the track
therefore joins its dispatch. At the default drift velocity K is 25 slices
(400 ns). The limit of 62 keeps every pending hit inside the span of the
dispatch, with new_from of 1 or more. It applies from T_cell = 992 ns, a
drift velocity of about 21 um/ns, which lies below the range that the span
covers.

8.2 Memories and buffers
------------------------

A group of eight cells holds 32 drift cells across the four layers. Its 256
records cover eight hits per drift cell within the span and the 64 slices
that a window may wait in the queue (2,048 ns in all), which is a rate of
about 4 MHz per cell and far above the rate expected on the chamber. The
link buffers hold 16 hits, which absorbs a burst in which all four links
write the same group for 16 cycles at one SRAM write per cycle.

The pending state needs a map of the cells with a hit per layer. The links
advance together, one word per cycle, and their offsets differ by at most
15 ns, so a hit is rarely more than two slices ahead of the oldest open
slice. The feeder therefore keeps maps for four slices, 4 slices x 4 layers
x 64 cells = 1,024 map bits, and a hit four or more slices ahead waits in its
link buffer. The dispatcher holds 4 bits of layers, a 6-bit age, 6 bits of
new_from, the held age test and two silent bits for each of the 62 windows
(19 flops), and the slot of the queue entry that a waiting window is in and
its waiting bit (3 flops per window), 1,364 flops in all. The record of
newest hits adds a 6-bit count and a held recent test for each window and
layer (28 flops per window), 1,736 flops, and the K of the closing slice
(6 flops). The four queue entries hold only their slices.

8.3 Throughput
--------------

A clean window has 16 four-hit and 32 three-hit candidates, which two fit
units issue in 24 cycles. Four tiles then need one clean window every 6
cycles from the dispatcher. A dispatch pass reads the two SRAMs of its group
pair side by side, each word once, and loads up to four of the 14 windows
that the pair covers, one into each free tile, so it serves that rate as
long as fewer than 24 pairs are read per pass.
An isolated track is dispatched once per window, and not once for each
slice that holds one of its hits. A noise hit that completes a window early
adds one dispatch, and so does a further hit in a window while all of its
layers hold a recent hit.

8.4 Timing margins
------------------

Of the 7.27 ns period, 0.22 ns is uncertainty and 5% of the data path is
on-chip variation, so a path from clock to data of 6.7 ns closes. The
SRAM's clock to data out of 5.19 ns at the slow corner leaves about 1.5 ns,
so its output goes straight to a register. The fit unit's sums and squarer
are cut into stages of at most 4.7 ns after synthesis with ideal wires,
because the routed tile added 2.5 to 3 ns of wire and buffer delay to the
projection stage (tile-signoff-1). That stage now leaves its six dot
products as sum and carry rows in a register of their own, and the final
adders follow in the next stage. The observations and the drift-time
product are split in the same way, each with a stage of its own for the
final adders. The chi-square sum and the square are also registered as sum
and carry rows, and their final adders move into the stage that follows.

The crossing time takes u x ct x 12483, and 12483 is 3 x 4161, so the
drift-time product is p = u x 3ct, in radix-8 digits of u with 3ct and 9ct
formed a stage ahead, and the crossing product 4161 p is three shifted rows.
That product, its final adder and the range test share the last stage. Each
bound of the range test is one more row in a sum of the upper bits beside T,
whose sign bit is the test, so no comparator follows the final adder. The
pipeline has 9 stages.

8.5 Latency
-----------

The budget of section 4 totals 62 cycles against the bound of 64, so the
margin is 2 cycles. The largest items are the candidate issue (24 cycles,
fixed by the number of fit units) and the fit pipeline.

8.6 Floorplan sizes
-------------------

The core is 511 rows high. Its height is shared by the south band, two tile
rows and the channel between them.

=============================================  ==============================
Height                                         um
=============================================  ==============================
South band, 17 rows                            64.26
South tile row, 244 rows                       922.32
Channel between the tile rows, 6 rows          22.68
North tile row, 244 rows                       922.32
Core, 511 rows                                 1,931.58
=============================================  ==============================

The south band is the fewest whole rows that hold the 129 ``rdo_out_`` pins
two tracks (0.84 um) apart on each of two layers, 54.2 um, with clearance.
The tile is the fewest rows that leave the channel at most 30 um.

The tile's core is 914.76 um high, so a scan netlist of A um2 at 54% needs a
core A / (0.54 x 914.76) um wide, and the die adds 9.6 um. The table gives
the outline, the column and the top's own area for the tile of release 1.1
and for the recovered tile of release 1.2.

================================  ===================  ===================
Quantity                          Tile of release 1.1  Tile of release 1.2
================================  ===================  ===================
Tile scan netlist area            759,049 um2          680,543 um2
Tile outline                      1,546.1 x 922.3 um   1,387.2 x 922.3 um
Tile outline area                 1,425,981 um2        1,279,442 um2
Column width                      793.4 um             1,111.2 um
Top's own area                    1,801,423 um2        2,387,579 um2
================================  ===================  ===================

With release 1.1's top (775,556 um2 of cells at the floorplan and 395,908
um2 of SRAMs), the old tile leaves the top's own area used at 65.0%, where
no placement of the row floorplan was ever legal. Each um2 of tile cell
area saved gives the top about 7.4 um2 of own area, room for 3.8 um2 of
cells at 52%, so the tile was reduced
first (Tile Area Recovery record) and the top's own logic with it (Top Area
Recovery record). With both, the top's own cells are 709,790 um2 at the
floorplan, and its own area was used at 46.3% there in release 1.2, below
the 52% at which the outline was frozen (52.1% on the frozen RTL,
top-place-12). The record of newest hits of release 1.3 (Interface
Specification, section 5.2) adds 168,847 um2 at synthesis, so the own area
is used at 54.4% at the floorplan and 61.6% after the clock tree
(top-route-67), above the 52%. The head runs of the group rings (Interface
Specification, section 4.3) brought the top to 54,889 cells at synthesis and
its own area to 59.2% at the floorplan in their first form (top-route-75),
and bring it to 59,011 cells and 61.7% with three runs in registers and
further runs as links in the SRAM (main's build, on tile views made from a
placed tile). The die is kept at the frozen outline.

In the column, stack B spans 75.60 to 665.28 um and stack A 1,334.34 to
1,924.02 um above the die's south edge, and the 669.06 um between them hold
the crossing, the dispatcher and the merger. The channel lies at 997.92 to
1,020.60 um. No signal track crosses an SRAM, so the nets between the two
halves of the column run west of the stacks, where 1,736 vertical tracks
carried at most 881 nets in top-route-53.

9. Status
=========

RTL was frozen at commit 3044aa7. The last change before the freeze carries
the scan chains into and between the tiles, as the layout stitches them,
because the top's sign-off compared the tiles' scan inputs and found them
tied low in the RTL (top-signoff-1). Each change after the freeze has a
reason from a report, a review or a failing test, as below.

=====================================  ======================================
Change after freeze                    Reason
=====================================  ======================================
Deferred windows, new_from in the      Review item R2-4: the three-hit fits
tile header, hit maps per layer for    of a track spread over several slices
four slices                            never competed with its four-hit fit
Pair reads of both group SRAMs onto    The requirement's two write ports: port
the tile's two write ports             b was never written, so its logic
                                       served no function
Per-window silent bit, slot order in   Review items R3-2 to R3-5 of the
pair order, map bits of written hits   deferral
Slice close in the cycle after the     The latency bound: the worst case of
last write, no longer held by the      the model was 65 cycles with the
write stage                            decision cycle, and is now 64
Feeder state in one slice per group,   Global routing of the top: 1,218 nets
under the SRAM of the group            crossed the middle of the logic band,
                                       203 of them from the feeder
                                       (top-route-20)
Window ranks of a dispatch pass        Setup of the top: the running count
counted by a prefix tree of counts     of the pass's windows was a chain of
that saturate at four                  14 adders on the worst path, -1.062 ns
                                       (top-signoff-6)
Queue slot per window instead of       Die area: the top's own logic did not
window masks per entry, new_from read  fit the frozen outline (section 9.2)
at the pass start, link buffer head
holding the oldest of its 16 hits
Fit pipeline of nine stages, narrower  Cluster floorplan (section 6): the
stage registers, one fit control for   tile's cell area sets the column's
both fit units                         width. The tile went from 736,085 to
                                       666,293 um2 at synthesis, and its
                                       scan netlist from 759,049 to 680,543
                                       um2 (tile-area-place-4)
Record of newest hits in the           Review item R3-1: a noise hit that
dispatcher, a window also due when     completed a window early left a
every layer is pending or recent       track's four-hit segment to a
                                       dispatch K slices after its last hit
                                       (release 1.3)
Head runs of the group rings, three    Requirement 7: a clean track behind
in registers and further ones as       records that lay before its span took
links in the SRAM, and the older       up to 71 cycles (commit d5a92fd), and
slice written first                    up to 85 with two runs and a sweep
                                       (commit 7be396c)
=====================================  ======================================

The first synthesis gave the sizes below. They replace the estimates of
section 6.1, and the corrected plan of 54,000 cells for a tile and 26,000
for the top's own logic sets the cell ceilings at twice those figures. The
measured figures are those of the RTL with deferred windows and paired reads
(tile-route-13 and top-place-14), before the window state was split by
group.

=============================  ===================  =======================
Item                           Plan                 Measured
=============================  ===================  =======================
Tile cells at synthesis        54,000 (first        56,015
                               estimate 18,000)
Tile cell area, placed         about 375,000 um2    800,346 um2
Tile outline                   about 720 x 970 um   943.7 x 1,512.0 um
Top own cells at synthesis     26,000 (first        38,656 (25,371 before
                               estimate 13,000)     the changes above)
Die                            2.95 x 1.47 mm       3.906 x 1.953 mm
Top utilization of own area    52%                  64.7% (52.1% before
                                                    the changes above)
=============================  ===================  =======================

The fit units are the cause of the tile's size: they hold most of its cells,
because the kit has no full-adder cell and every product of the fit has a
coefficient that is selected per candidate. The top grew after the freeze
with the deferral of windows, whose state for 62 windows and per-layer hit
maps added 1,913 flops and about 225,000 um2 of placed cells (the
dispatcher from 91,930 to 252,619 um2 and the feeder from 125,504 to
199,419 um2).

9.1 Outline derivation
----------------------

The outline was fixed at RTL freeze from the frozen RTL's scan netlist. The
tile's core holds its cell area at 54%, and the top is the 2:1 die whose own
area (core less the four tile outlines) holds the top's cells and SRAMs at
52%. Four tiles, three channels and the edge halos fill the width of that
die, which sets the tile's width, and its height follows from its area.

====================================  ==========================================
Quantity                              Value
====================================  ==========================================
Tile scan netlist cell area           761,578 um2 (759,049 um2 on tile-route-13)
Tile outline at most                  1,430,000 um2
Tile die                              943.68 x 1,512.0 um, 1,426,844 um2
Tile core                             934.08 x 1,504.4 um, 54.0% utilized
Register-file fence                   13.7% of the tile's core
Top own area (frozen RTL)             540,700 + 395,908 = 936,608 um2
Top outline at most                   7,640,000 um2
Tile row                              4 x 943.68 + 3 x 30 + 2 x 10 = 3,884.7 um
Die                                   3,906 x 1,953 um, 7,628,418 um2
Bands from south to north             south band 56.7 um, tile row 1,512 um,
                                      logic band 223.0 um, SRAM row 118.8 um,
                                      link band 21.1 um
Top utilization of own area           52.1% on the frozen RTL (top-place-12),
                                      64.7% with deferred windows (top-place-14)
====================================  ==========================================

The south band is set by the 129 readout pins on each side, which stand two
tracks apart on each of Metal3 and Metal5 (54 um). It holds the readout
stages at its ends, and the ring, its crossing and the ``cfg_`` registers
between them, about 55,000 um2 in all. The tile channels are 30 um wide, so
that the halo of 15 um on each side leaves no rows in them.

9.2 Open timing and the die
---------------------------

The flow reads sign-off's RC corners (capacitance 1.12 of nominal at slow
and 0.88 at fast) and fits the Metal5 wire load to extraction, and with it
the tile meets setup and hold at every corner in sign-off. The top with
deferred windows does not fit the frozen outline. There the band holds the
top's cells at about 83% of its rows, and no placement of it was legal
(top-route-13, 21 and 23). In a die of 4,220 x 2,110 um about 1,200 nets
crossed the middle of the logic band against about 1,080 tracks, 659 of
them from the dispatcher's window state (top-route-20). The window state
split by group halved the dispatcher's share of the crossings only to 587,
and its queue and pass paths then crossed the band two or three times in
one cycle and missed setup by more than 3 ns, so that split was withdrawn.
The feeder's group slices stay.

Release 1.1 was therefore built in a die of 4,400 x 2,200 um (9,680,000 um2),
the smallest of the dies tried in which global routing ends with almost no
overflow (8 edges on top-route-34). It misses the outline of 7,640,000 um2
by 27%, and its own area is used at 30.6% against the 52% target. Both
misses stand in ``signoff/pending``. The bands of that die are, from south
to north, a south band of 98.28 um, the tile row of 1,512 um, a logic band
of 427 um, the SRAM row and the link band.

With the window ranks counted by a prefix tree, setup on the routed top is
-0.105 ns on one endpoint (top-signoff-7): the queue's drop decision, from
a feeder slice under its SRAM to the dispatcher in the middle of the band.
The ECO stage balances the south band's clock on the extracted wires. One
delay for the whole band left the first readout stage, at the west edge,
0.519 ns after the mean of the top's registers, against 0.5 ns, because the
two readout stages are clocked about 0.7 ns apart within the band.

Release 1.2 returns to the frozen outline with the cluster floorplan of
section 6, on the tile and top of the area recovery. Its trials are
recorded in the top route record, section 20 onward.
