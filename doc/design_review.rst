.. ============================================================================
.. design_review.rst
.. Faults found in the plan, their fixes and their tests
.. ============================================================================

=======================
Design Review Record
=======================

1. Scope
========

The plan of the segment fitter was reviewed against the requirements before
design work began. Each finding below was shown with a concrete failing case.
A second review of the plan added findings R2-1 to R2-6, and the change of the
group record format, of the register-file read ports, of the scan chain
order, of the fit pipeline and of the floorplan during design added
DR-14 to DR-18. A review of the deferred windows, the paired group reads
and the four-slice hit maps added R3-1 to R3-6, and a review of the window
state split by group added R4-1 to R4-6. The dispatcher's part of that
split was withdrawn after its placement runs, so R4-1 to R4-4 no longer
apply to the design. The cluster floorplan of release 1.2 was reviewed
twice: findings R5-1 to R5-7 on its plan, and R6-1 to R6-6 on the
specification's floorplan. The second of those reviews was reported three
minutes after the first trial, top-route-43, had started, so its fixes went
into the trials that followed. A smaller outline for release 1.3 gave R7-1
to R7-3 and was withdrawn. The plan of the dispatch rule for a track whose
window a noise hit completed early gave R8-1 to R8-5. The rule as written
in the Interface Specification, section 5.2, was then read by a reviewer
with no part in it, before the RTL change was committed, and gave R9-1 to
R9-10. The head runs of the group rings (Interface Specification, sections
4.3 and 5.3) were reviewed in the same way, from the requirements and the
two specifications with the reference model, after the RTL change had been
committed, and gave R10-1 to R10-7. The runs that replaced the sweep,
cut at each write with three held in registers and further ones kept as
links in the SRAM, were reviewed the same way before the RTL change was
committed, and gave R11-1 to R11-5. Test names refer to the
testbench runs (``test=NAME``) and to the reference model's test suite.

2. Findings
===========

The table lists each finding with its severity, the fix now in the
Segment Fitter Interface Specification, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With 1,024 ns frames closed by markers, a track 450 ns into a frame
       waits 79 cycles for the close, about 135 cycles in all.
     - high
     - 16 ns slices, closed by the corrected time of every link, with a
       marker on every idle link cycle.
     - ``test=latency``, figure ``latency_cycles``
   * - DR-2
     - A track clean in windows 8, 9 and 10 made three serial reads of one
       SRAM, and the third window took 67 cycles.
     - high
     - One dispatch pass reads each word once and loads every window of the
       group pair that holds the record.
     - ``test=latency`` (three windows per track)
   * - DR-3
     - Uniform lateralities make the normal matrix singular; three-hit fits
       have no degree of freedom; observations lacked the wire position.
     - high
     - Observation is wire position plus signed drift distance; uniform
       lateralities are no fit; three-hit chi-square is 0; drift times
       outside the cell time reject the fit.
     - model tests of every pattern and laterality; every run compares each
       segment with the model
   * - DR-4
     - With a 16 ns offset on layer 2, a hit just after a raw-time marker was
       corrected into a closed frame and lost.
     - medium
     - Slices close on each link's corrected time.
     - ``test=edges``
   * - DR-5
     - The crossing time had no defined base.
     - low
     - Crossing time is corrected time modulo 8,192 ns; the position is
       measured from the layer-0 wire of the window's middle cell.
     - model tests; every run
   * - DR-6
     - Busy windows had no hit or candidate bound, and writes could overwrite
       records still in use.
     - high
     - At most 8 hits per layer (newest kept, flag 0) and 256 candidates
       (flag 1); a full ring refuses the write and counts the drop.
     - ``test=busy``
   * - DR-7
     - A window with no valid candidate never ended, so the tile hung.
     - high
     - Only windows with a hit of the closing slice are loaded; a window with
       fewer than three layers ends at once.
     - ``test=sparse``, bench watchdog
   * - DR-8
     - An update after a drain corrected stored and new hits differently; a
       hit right after a core reset used reset offsets.
     - medium
     - Updates apply at a slice close; tiles copy fit values at the header;
       hits are ignored until the reload after a core reset.
     - ``test=update``, reset runs
   * - DR-9
     - The per-tile reset register sat after the test-mode bypass, so shift
       data reset the tiles.
     - medium
     - The bypass sits after the last register, at each synchronizer output
       and in front of each tile's reset pin.
     - scan shift simulation (with scan insertion)
   * - DR-10
     - One fit unit needs 48 issue cycles, 80 in all, and gives one fit per
       tile cycle.
     - high
     - Two fit units; the latency budget counts every access and segment.
     - ``test=latency``, ``test=workload``
   * - DR-11
     - Per-cell occupancy counters needed 3,072 flops.
     - medium
     - Group rings with two pointers per group.
     - cell count at synthesis
   * - DR-12
     - The register file was 66% of a region planned at 40% of a smaller
       tile.
     - medium
     - The tile is sized from the register file.
     - region check of the floorplan script
   * - DR-13
     - One clock gate per 16-bit entry drove 16 flops, over the fanout limit
       of 8.
     - low
     - One gate per byte.
     - electrical check of sign-off
   * - DR-14
     - With 11-bit times in 16-bit records, a record kept for more than
       2,048 ns in a quiet group reads back as a new hit (see R2-3).
     - high
     - One record per 32-bit word with the full 17-bit corrected time, and a
       group whose last write is 128 slices old is emptied.
     - model tests of span edges; ``test=sparse``
   * - DR-15
     - A read port of 32 ways per operand loaded every register-file bit
       with eight read trees and set the tile's wiring and area, although a
       candidate reads one entry of each layer.
     - low
     - Each read port serves one layer and selects one of its 8 entries by
       slot; the layer field is not stored. Ports, banks and entries are
       unchanged, and the results are the same.
     - tile unit bench; every bench run
   * - DR-16
     - With the top's segment ahead of the tiles, tile 3's lockup latch
       drove ``scan_out[0]`` to ``scan_out[3]``. It opens at the falling
       edge, so in functional mode those outputs missed the 30% output
       budget by 0.64 ns after the clock tree (run top-cts-1).
     - low
     - Each chain enters tile 0 from its scan input and ends in the top's
       registers, so a rising-edge register drives every scan output. The
       tiles' own lockup latches guard each step between trees.
     - scan shift simulation; sign-off timing of both modes
   * - DR-17
     - The routed tile missed setup by 0.68 ns in the fit unit's projection
       stage, which formed 3y, selected Booth rows and summed six dot
       products with their final adders in one cycle (tile-signoff-1).
       With that stage split, sign-off setup missed by 0.537 ns in the
       stage that summed the drift-time product u x ct with its final
       adder, with smaller misses in the observation stage and the
       chi-square sum (tile-signoff-2).
     - medium
     - A digit of 3 becomes rows of 4y and -y, the stage registers each dot
       product as sum and carry rows, and the final adders follow in a new
       stage. The observations and u x ct are registered the same way, each
       with a new stage for its final adders. The chi-square sum, the square
       and the crossing product leave their final adders to the stage that
       follows. The fit pipeline has 10 stages and the latency budget 62
       cycles.
     - fit unit bench; ``test=latency`` (62 cycles); sign-off timing of the
       tile
   * - DR-18
     - With the tile grown to 1.47 mm2, the 2:1 die at 52% of the top's own
       area is about 1,970 um high, and the tile row with the two stacked
       SRAM rows and their bands needs 2,180 um. The stacked rows also put
       SRAM row B over the north pins of tiles 1 and 2, where global routing
       overflowed (top-route-3 to 6). A trial of one SRAM row over a 70 um
       south band overflowed on 3,354 edges, 74 readout and ring wires
       crossing the tiles, and a logic band sized to the die would hold its
       465,000 um2 of cells at 64 to 79%.
     - medium
     - The eight SRAMs stand in one row under the north edge, pins facing a
       logic band of 230 um sized from its own cells, over a south band of
       100 um. The tile's width makes its row and the band stack give the
       same 2:1 die, and the top's own area is used at 45% (open against
       52%). The configuration wires to the link receivers cross the tile
       row in the channels, which hold no cells.
     - floorplan check; global route overflow and setup in the top runs
   * - R2-1
     - Sixteen hits for group 0 queue behind one SRAM while the markers close
       the slice, so a track of group 3 in the same slice is never fitted.
     - high
     - A slice closes only when no hit of it or an earlier slice is still in
       a link buffer. A granted hit is written in the next cycle, before the
       slice map is read in the decision cycle, so the write stage no longer
       holds the close.
     - ``test=busy``
   * - R2-2
     - A window queued behind 256-cycle windows loses its records to the
       moving span.
     - high
     - Each queued slice keeps its own span; records are removed only when
       older than the span of the oldest queued slice; a slice still queued
       after 64 slices is dropped and counted.
     - ``test=busy``
   * - R2-3
     - An old record in a quiet group aliases into a later span when the
       11-bit time wraps.
     - high
     - See DR-14.
     - model tests; ``test=sparse``
   * - R2-4
     - A clean track whose hits fall in different slices is ranked in
       separate dispatches, so its early three-hit fits never compete with
       its four-hit fit.
     - medium
     - A window collects the hits of closed slices as pending layers and
       is dispatched once they cover four layers or K slices after its
       first pending hit, K = floor(T_cell / 16) + 1 and at most 62. The
       header carries new_from, so one dispatch ranks every combination
       that holds a pending hit. A noise hit can still complete a window's
       four layers early (R3-1).
     - model tests of class ``DeferralTest``; bench runs ``test=edges`` and
       ``test=latency``
   * - R2-5
     - A ring reset in the cycle in which the core samples a transfer gives a
       mix of old, default and unknown bits.
     - medium
     - The core captures into a shadow and commits it only if the
       synchronized ring reset stayed inactive.
     - reset runs (ring reset in each cycle of a transfer)
   * - R2-6
     - A 40 ns offset on one layer delays the close by 8 cycles, 66 in all.
     - medium
     - Offsets are limited to 0 to 15 ns, and the latency bound is measured
       with offsets spread over that range.
     - ``test=latency``
   * - R3-1
     - A noise hit on layer 0 of cell 10 in slice 200 opens the pending
       state of windows 8 to 10. A track in cell 10 has hits on layers 1 to
       3 in slices 200 and 201 and on layer 0 in slice 203. At the close of
       201 the four layers are pending, so the windows are dispatched with
       the track's three-hit fit. The layer-0 hit of 203 opens a new state
       that is due only at the close of 228 (K = 25), so the four-hit
       segment is ranked apart, and the 25 slices alone take 55 cycles.
     - medium
     - fixed in release 1.3. Each window keeps a record of its newest hits,
       a count for each layer that is set to K at a hit and counts down at
       every close, and a window is also due when every layer is pending or
       holds a recent hit. Windows 8 to 10 are due again at the close of
       203, and that dispatch ranks the four-hit candidate with every other
       combination that holds the hit of 203 (Interface Specification,
       section 5.2). The record takes 1,736 flops.
     - model tests of class ``EarlyDispatchTest``; bench case ``noise``
       (repaired track latency) and ``noisy`` (dispatch and candidate
       counts)
   * - R3-2
     - Window 7, layer 0. Group 1 holds eight records of cell 8 (tile times
       950 to 1020) as words 0 to 7, and group 0 holds one record of cell 7
       (tile time 900) as word 8. In pair order the cell-7 record is the
       ninth and goes into slot 0 over the record of time 950. The rule
       that the newest 8 are kept would keep 950 and drop 900, so the two
       sentences of the dispatch section give different loads.
     - medium
     - fixed. The last 8 records in pair order are kept, as the slot rule
       gives (Interface Specification, section 5.3).
     - model test ``test_pair_order_and_overflow``
   * - R3-3
     - Window 7, slice S. Group 0 holds a record of cell 3 before the span
       as word 0 and a layer-2 record of cell 7 as word 1. Group 1 holds a
       layer-2 record of cell 8 as word 0 and one record each on layers 0
       and 3 in cell 8. If
       the removed word takes pair 0, cell 8 goes into slot 0 of layer 2
       and cell 7 into slot 1, and if removal comes first the order is
       reversed. Both three-hit fits of pattern {0,2,3} have chi-square 0,
       so the candidate index alone picks rank 0 and the two orders give
       different segments.
     - medium
     - fixed. Pair k counts from the oldest pointers as they stand at the
       header of the pass, a word removed in the pass still takes its pair,
       and only records loaded into the window are counted for slots
       (Interface Specification, section 5.3).
     - model test ``test_removed_word_keeps_its_pair``
   * - R3-4
     - Link 2 is silent from slice 100 to 105 and loses the layer-2 hit of
       a track whose other hits fall in slices 101 to 103. The window is due
       at the close of 126, when every link delivers words, so its
       three-hit segments carry no flag 2.
     - low
     - fixed. Each window has a silent bit, set at every close with a
       silent link while the window is pending, the due close included, and
       cleared with the pending state. The header sends it as the silent
       flag (Interface Specification, sections 5.2 and 5.4).
     - model test ``test_silent_while_pending_sets_flag``
   * - R3-5
     - The ring of group 2 is full when a layer-3 hit of cell 17 arrives in
       slice S, and window 16 holds pending hits on layers 0 to 2. It is
       not stated whether the dropped hit sets its bit in the hit map. If
       it does, the window is due at S with three stored layers, and
       otherwise at F_w + K, so the slice, the span and the crossing time
       of its segments differ.
     - low
     - fixed. The maps hold only hits that are written to a group ring
       (Interface Specification, sections 4.1 and 5.2). The model already
       set map bits only at the ring write.
     - no model test yet
   * - R3-6
     - A clean track with its four records in group 1 gives a pass of
       header, SRAM access, read register, record register, four entry
       cycles and the last cycle, 9 cycles, before the bank swap. The
       latency budget gives 4 cycles to load and swap, and 9 cycles from
       window selection to the swap, so it is at least one cycle short and
       the margin is 1 cycle or less.
     - low
     - fixed. The load rows of the latency budget follow the pass sequence
       (selection 1, header to record register 4, four entries and the last
       cycle 5, bank swap 1). The clean track totals 64 cycles in one slice
       and in four slices, a margin of 0 (Specification, sections 4 and
       8.5).
     - latency budget of the Specification
   * - R4-1
     - The text claimed the slices behave cycle for cycle as one shared state
       but named none of the signals between the slices and the dispatcher,
       so the claim could not be checked.
     - medium
     - withdrawn with the dispatcher's group slices, which missed
       setup by 4.6 ns after placement (runs, top route, section 15).
     - \-
   * - R4-2
     - Head group 7 was described with eight windows and a partner group 8,
       and the pass fields with no group waiting were not defined.
     - low
     - withdrawn with the dispatcher's group slices, which missed
       setup by 4.6 ns after placement (runs, top route, section 15).
     - \-
   * - R4-3
     - A pass that clears the last waiting windows of group h + 1 meets a
       head select that still sees them, since group_waiting is taken before
       the clear of the same cycle. If a pass could start on it, it would be
       empty or load a window twice.
     - low
     - withdrawn with the dispatcher's group slices, which missed
       setup by 4.6 ns after placement (runs, top route, section 15).
     - \-
   * - R4-4
     - The round trip from group_waiting through the head select to the
       pass registers crosses the band twice in one cycle, about 5 mm of
       wire from the die centre, with no budget. A register on it would add
       a cycle, and the latency bound would fail by one.
     - medium
     - withdrawn with the dispatcher's group slices, which missed
       setup by 4.6 ns after placement (runs, top route, section 15).
     - \-
   * - R4-5
     - The feeder's per-group logic was named in the floorplan but not in
       the unit table, and with a central feeder each western slice would
       still draw 40 map bits across the band.
     - medium
     - fixed with the feeder's group slices (section 3).
     - top placement runs
   * - R4-6
     - Sections 6.2, 8.2, 8.3 and 9 held stale figures: a logic band of
       230 um against 223 um, channels of 20 um against 30 um, 1,116 flops
       of window state without the queue bits, a pass of up to three
       windows against up to four, and measured figures attributed to
       top-place-13.
     - low
     - fixed in each section.
     - document
   * - R5-1
     - Eight SRAMs stacked in one column need 8 x 138.8 = 1,110 um with the
       row cuts, and two side by side need 833 um of a column of about
       785 um, so with one stack the dispatcher fell at least 176 um below
       the channel between the tile rows, and the gaps at the SRAM pins
       held no rows for the A_DOUT registers and pin buffers.
     - high
     - fixed. Two stacks of four, groups 0 to 3 north of the dispatcher with
       pins facing south and groups 4 to 7 south of it with pins facing
       north, rows kept in front of every SRAM's pins, and the free width
       beside a stack counted (Specification, sections 6.3 and 8.6).
     - floorplan check of the SRAM stacks and their pin rows; column cut counts of top-route-43 to 49
   * - R5-2
     - The configuration crossing in the south band reached the dispatcher's
       age test 3.0 ns late (top-route-29) and the link receivers' time
       offsets 3.3 ns late. In the cluster the band is about 965 um from the
       dispatcher and 1,870 um from the link receivers.
     - high
     - fixed. The crossing and its drift-time divider stand in the column
       between SRAM stack A and the dispatcher, and only the ring_clk
       registers stay in the south band.
     - crossing setup in the stage reports of top-route-43 to 49, and the top's sign-off
   * - R5-3
     - At 64.7% of its own area the column would hold its rows at about 70
       to 76%, and the row floorplan's logic band never placed legally at
       about 83%, so a trial at today's tile would measure density, and a
       later tile recovery would build both levels twice.
     - high
     - fixed. Area was recovered at synthesis first (runs, tile area and top
       area), the trial used the outline that the recovered tile gives at
       54%, and the tile is hardened once.
     - Tile Area Recovery and Top Area Recovery records; own-area utilization at the floorplan
   * - R5-4
     - With rows cut 10 um from each tile, two rows stayed along each
       channel of 1,540 um, and the placer filled such a strip in
       top-place-12 (DPL-0034).
     - medium
     - fixed. The rows are cut in the channel between the tile rows over
       the tiles' width, so it holds no row.
     - floorplan check: no row in the channel between the tile rows
   * - R5-5
     - With tiles 925 um high the south band was 51.7 um, less than the
       62 um that 129 readout pins two tracks apart need.
     - medium
     - fixed. The south band is 17 rows (64.26 um).
     - floorplan check of the south band and the pin spans
   * - R5-6
     - The plan's scan order put the top's segment ahead of the tiles, which
       missed the scan_out budget by 0.64 ns.
     - low
     - fixed. The specification states the order as built, tiles first and
       the top's registers last (section 7).
     - scan shift simulation
   * - R5-7
     - The plan's latency total was 61 cycles, where the design as built has
       64 with no margin.
     - low
     - fixed. The specification gives 64 cycles (section 8.5), and the
       floorplan adds no register stage.
     - latency run, model sweep
   * - R6-1
     - The landscape tile routes horizontally on Metal3 alone, and its core
       falls from 1,504 to 915 um high, so a net across a fixed share of the
       tile takes up to 1.65 times its share of Metal3 (46% use in
       tile-route-3 becomes up to 76%, where tile-route-2 overflowed on 754
       edges), and the pins on Metal3 at mid height would cover the register
       file's band. No landscape tile had been routed.
     - high
     - fixed. The tile was built in the landscape outline before the top
       was changed: release 1.1's RTL at 1,546 um (tile-route-16) and the
       recovered RTL at 1,387 um (tile-route-17) route globally without
       overflow, with Metal3 at 57% in tile-route-16. The pins stand within
       330 um of the south-east corner, away from the register file.
     - tile-route-16 and 17, and the tile's sign-off
   * - R6-2
     - The flow cut rows with one halo for every macro. A 10 um halo leaves
       two rows in the channel between the tile rows, and a 15 um halo,
       which the channel needs, removes every row in the 20 um gap at each
       SRAM's pins, so about 77 nets an end would leave each gap sideways
       against 47 tracks on each of Metal3 and Metal5.
     - medium
     - fixed. Each SRAM keeps 10 um at its sides and 1 um at its ends on a
       slot of 32 rows with 5 rows at its pins, and the channel's rows are
       cut over the tiles' width (Specification, sections 6.2 and 6.3).
     - floorplan check: a row along every SRAM's pins and none in the
       channel
   * - R6-3
     - With the north tiles at the core's north edge the channel is
       31.66 um, and snapping the north row to the row grid gives 30.24 um,
       both over the 30 um limit.
     - medium
     - fixed. Every height is whole rows: the south band 17, each tile 244
       and the channel 6 (22.68 um).
     - floorplan check of the channel on the placed tile boxes
   * - R6-4
     - The floorplan met 52% only with a tile of at most 699,000 um2 that
       did not exist. With the tile of release 1.1 the column is 781 um
       wide and the top's own area is used at 64.8%, where no placement was
       legal.
     - medium
     - fixed. The tile was reduced at synthesis first, to 680,543 um2 at
       the floorplan, and the trials read its real outline (Specification,
       section 8.6).
     - Tile Area Recovery record; the floorplan report of each trial
   * - R6-5
     - The clock root is at least 698 um in a straight line from every tile
       clock pin, against the 500 um stated, the load ports 987 um from the
       dispatcher, and the readout stages at the south band's ends are the
       farthest clock sinks, about 2,900 um from the root, with no branch
       of their own.
     - low
     - fixed. The tile pins now stand next to the channel, 569 to 594 um
       from the root, and the south band hangs on two legs of equal length
       from the column's foot, whose mean arrivals at the band's ends were
       2.801 and 2.812 ns against 2.756 ns in the column (top-route-53).
       The specification states the tree as built (section 7).
     - clock tree report of the tree stage; clock tree check and port skew
       at sign-off
   * - R6-6
     - The ``hit_`` and ``clk`` pins at the north centre stood over SRAM
       stack A, so 132 hit wires had to turn in the 21 um link band, and the
       ``rdo_`` pin fields ended 13 um above the south band.
     - low
     - fixed. The ``hit_`` pins stand west and east of stack A, and the
       ``rdo_`` pins from 16.38 to 70.14 um, inside the band (Specification,
       section 6.5).
     - floorplan check of the pin edges and spans
   * - R7-1
     - A smaller 2:1 die moves the outline after RTL freeze: every ``seg_``
       pin moves 18.9 um and every ``hit_``, ``clk`` and ``rst_n`` pin
       37.8 um, and the integration notes' macro size no longer holds,
       while the die-area goal passes both dies.
     - high
     - withdrawn with the smaller die. The outline stays as it was frozen.
     - floorplan check of the outline and pins
   * - R7-2
     - In the smaller die the rows beside SRAM stack A reach about 66% at
       legal placement and 73% routed, and both of release 1.2's worst
       paths start there.
     - medium
     - none needed, since the outline stays. A later outline change gives
       the use of each zone of the column.
     - column cut report of each trial
   * - R7-3
     - The gap between the stacks was misstated for the smaller die: it
       falls by 37.8 um, not 19 um.
     - low
     - withdrawn with the plan.
     - none
   * - R8-1
     - A record of the last dispatch keeps an old noise hit live: a lone
       layer-3 hit of slice 170, due by age at 195, then completes a
       track's layers 0 to 2 at 201 and splits it again.
     - high
     - fixed. A layer counts only while its newest hit is recent.
     - model test of the sequence; bench case ``noise``, dispatched once at
       203
   * - R8-2
     - A record of the last dispatch forgets earlier layers: noise on
       layers 0 and 1 in slice 200 beside a track's layers 2 and 3, then
       the track's layers 0 and 1 in 202 and 203, leaves the four-hit
       candidate to 228.
     - high
     - fixed. The record keeps every layer's newest hit.
     - model test of the sequence; bench case ``noise``, ranked after the
       close of 203
   * - R8-3
     - No dispatch count can stay as in release 1.2: a clean track at 200
       and noise in its cell on layer 0 in 205 and layer 2 in 210 give one
       dispatch at 230 without the record and two with it.
     - medium
     - fixed in the requirement. Each combination is fitted at most once,
       in the dispatch that holds its newest hit, and extra dispatches are
       bounded (Interface Specification, section 5.2).
     - model test of the sequence; bench case ``noisy``, counts against the
       rule without the record
   * - R8-4
     - The per-layer record does not fit under 52%: it rises to about
       53.6% at the floorplan.
     - medium
     - fixed. The floorplan check reports the figure against 52%
       (Specification, section 9).
     - floorplan check
   * - R8-5
     - The repaired track still leaves late, since the tiles that took the
       early dispatch may still be busy.
     - low
     - fixed. The bound after an early dispatch is 88 cycles (Interface
       Specification, section 9.3).
     - bench case ``noise``, repaired track latency
   * - R9-1
     - The new row of the conflicts table started one column early, so
       the whole table failed to build.
     - medium
     - fixed. The table was rewritten and the document builds.
     - document build
   * - R9-2
     - Extra dispatches cost more than a count of dispatches: each takes
       a pass, a tile load and up to two segments. Noise after a clean
       track gives three dispatches of its window instead of two, a second
       track within K slices in a shared window four instead of one, and
       windows dropped on a full queue make extra entries while it is full.
     - medium
     - stated in the Interface Specification, section 5.2, and in the
       Specification, section 8.3. Dropped states stay in the record, so
       that the four-hit candidate of a track whose early state was
       dropped is still ranked after its last hit.
     - bench case ``noisy``, dispatches and candidates with and without
       the record
   * - R9-3
     - The record's cost was written nowhere, and R3-1 still read open.
     - medium
     - fixed. R3-1 gives the fix, and the Specification, section 8.2,
       counts the record's flops.
     - first synthesis of release 1.3
   * - R9-4
     - A window that is still waiting when the last hit closes misses the
       recent test when it waits past the K slices of the early hits, and
       is then due only at F_w + K.
     - low
     - stated in the Interface Specification, sections 5.2 and 9.3.
     - model tests of class ``EarlyDispatchTest``
   * - R9-5
     - The early dispatch rarely sends the track's three-hit fit, since
       the four-hit fits with the noise hit rank ahead of it.
     - low
     - stated in the Interface Specification, section 5.2.
     - bench case ``noise``
   * - R9-6
     - "Each combination is fitted once" fails for dropped states and for
       hits that are not loaded.
     - low
     - fixed. The text says at most once, in the dispatch that holds the
       newest hit.
     - none
   * - R9-7
     - The conflicts row on a hit after a dispatch gave the time since the
       dispatch as the condition, where the age of each layer's newest hit
       counts.
     - low
     - fixed in the conflicts table.
     - none
   * - R9-8
     - The latency figures after an early dispatch and the case ``noisy``
       were referred to before they existed, and the counts were described
       twice.
     - low
     - fixed. The counts are described once (Interface Specification,
       section 9.3), and the figures are given with their runs.
     - bench cases ``noise`` and ``noisy``
   * - R9-9
     - The 88-cycle bound holds for one noise hit, but its scope was not
       stated. With two noise hits the four-hit candidate is in a third
       dispatch of 72 candidates, about 110 cycles after the last hit.
     - low
     - fixed. The bound is stated for exactly one noise hit on the layer of
       the last hit, with the growth for further noise hits.
     - reference model sweep; bench case ``noise``
   * - R9-10
     - The core reset row did not name the window state and the record.
     - low
     - fixed in the reset table.
     - none
   * - R10-1
     - The miss behind records before the span reaches beyond the slices
       just before it, and the 64-cycle bound was stated without
       exception. Eight records in each of the slices s-77 to s-70 give
       the budget's worst-case arrival 85 cycles, and four in each of s-71
       to s-64 give 76.
     - high
     - fixed. A run is cut at every record of a newer slice, three runs
       are held, and further runs are kept as links in the SRAM and
       fetched back as registers free up (Interface Specification, section
       4.3). The track takes 62 cycles in the model and the RTL.
     - bench case ``boundary``, tracks 30 to 35; model test
       ``test_worst_case_arrival_behind_records_of_eight_slices``
   * - R10-2
     - A record of slice s-64 written in the same cycle as, and behind, a
       record of s-63 of a lower layer joins a run in the span, and the
       pass reads it: 65 cycles.
     - medium
     - fixed. Of two hits that meet on one group, the older slice is
       written first (Interface Specification, section 4.1). The track
       takes 63 cycles in the model and the RTL.
     - bench case ``boundary``, track 36; model test
       ``test_worst_case_arrival_behind_an_old_record_written_late``
   * - R10-3
     - A head-of-ring removal that lands after an emptying would move the
       oldest pointer back over records more than 128 slices old, as the
       text read.
     - medium
     - fixed in the text (section 5.3). The RTL and the model already
       ignore a removal outside the ring's fill, and an emptying goes
       first.
     - none
   * - R10-4
     - The text did not say where the sweep starts again after a stop.
     - medium
     - withdrawn with the sweep, which the cut of runs at each write
       replaced (section 4.3).
     - none
   * - R10-5
     - The Specification put the threshold's move to slice s in the
       decision cycle, one cycle early.
     - low
     - fixed. It moves in the cycle in which the track's pass is
       selected.
     - none
   * - R10-6
     - The sweep state and the head runs were not named among the group
       metadata or in the core reset.
     - low
     - fixed in sections 4.1 and 11.
     - none
   * - R10-7
     - An emptying was said to end a pass side in every case, where the
       RTL and the model end it only when records leave.
     - low
     - fixed in the text (section 5.3).
     - none
   * - R11-1
     - Records before the span that came to lie before it while passes of
       another window kept the dispatcher busy stayed as links in the
       SRAM, since the held runs could not pop and the fetch found no free
       register. The pass read each of them: the worst-case arrival behind
       two records in each of s-71 to s-64, with hits of cell 63 keeping
       window 61 busy, took 72 cycles, and behind three in each of 16
       slices 101.
     - high
     - fixed. While the dispatcher is busy, the first two held runs are
       joined once both lie before the span, and the oldest pointer stays
       (section 4.3). The track takes 62 cycles in the model and the RTL.
     - bench case ``boundary``, track 37; model tests
       ``test_worst_case_arrival_behind_records_joined_while_busy`` and
       ``test_runs_before_the_span_join_while_busy``
   * - R11-2
     - The definition of contention left out a pass of another window that
       is still reading when the track arrives. Hits of cell 63, one in
       each of the slices s-58 to s-30, make window 61 due seven cycles
       before the track's hits reach the ports, and its pass reads group 7
       until the cycle before the track's pass starts: 74 cycles, as with
       release 1.3's rings.
     - medium
     - fixed in the text (section 9.2). A window that the dispatcher still
       reads or loads when the track's last hit arrives is contention.
     - model test
       ``test_worst_case_arrival_behind_a_pass_in_flight``
   * - R11-3
     - A run that should spill while the previous link write waited was
       merged into the open run, which stayed merged while the registers
       were full, took the track's records and so could not be skipped:
       80 cycles behind two records in each of s-75 to s-64 with window 61
       busy.
     - medium
     - fixed by the join of R11-1, which frees a register before the
       track's writes, so the merged run is pushed at the track's first
       write. The case that remains needs contention and is stated in
       section 9.2.
     - bench case ``boundary``, track 38; model test
       ``test_worst_case_arrival_behind_records_joined_while_busy``
   * - R11-4
     - A comment in the dispatcher still named the withdrawn sweepers.
     - low
     - fixed.
     - none
   * - R11-5
     - The guarantee that no record is read when its time could be
       ambiguous rests on the emptying of quiet groups. With the window
       queue dropping slices, records were read up to 413 slices after
       their own.
     - low
     - stated in section 4.3. The 13-bit slice differences hold up to
       4,095 slices, so those reads were correct. No test reaches that
       limit.
     - none
