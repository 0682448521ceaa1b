.. ============================================================================
.. interface.rst
.. Ports, registers, formats and behaviour of the segment fitter
.. ============================================================================

==============================================
Segment Fitter Interface Specification
==============================================

1. Overview
===========

The segment fitter receives drift-tube hits of one superlayer slice (4 layers
by 64 cells) on four links, stores them in eight group memories, cuts time into
16 ns slices and, at the close of each slice, fits every window of three
adjacent cells per layer that holds a hit of that slice. Four identical fitter
tiles fit the windows. The segments leave on one 80-bit port. A 129-bit readout
bus passes through the block with two register stages, and a byte-wide ring
carries the configuration.

Everything seen at the ports is defined here. The reference model
(``model/``) implements sections 4 to 9 bit for bit, and the testbench compares
every segment with it.

1.1 Clocks and units
--------------------

The block has two clocks. ``clk`` runs at 137.5 MHz (7.27 ns) and clocks
everything except the ring, which runs on ``ring_clk`` at 40 MHz. The two
clocks are asynchronous. All times in hit words are in nanoseconds.

The following units are used in the fit.

=================  ======================  =====================================
Symbol             Unit                    Use
=================  ======================  =====================================
L                  1/256 mm                internal lengths in the fit
output length      1/16 mm                 segment position
slope unit         2^-10                   segment slope
crossing unit      1/8 ns                  segment crossing time
ct unit            1/16 ns                 cell drift time
v unit             2^-15 (1/16 mm)/ns      drift velocity
=================  ======================  =====================================

1.2 Chamber geometry
--------------------

The geometry is fixed in the design. The table gives the values in L.

=========================  =============  =====================================
Quantity                   Value (L)      Note
=========================  =============  =====================================
Cell pitch                 10752          42 mm
Stagger of layers 1 and 3  5376           half a cell, towards higher cells
Layer pitch                3328           13 mm
Fit height unit            1664           6.5 mm, so layer l is at z = 2l - 3
=========================  =============  =====================================

Layer 0 is the lowest layer. The position of a segment is measured at the
middle of the superlayer (z = 0), from the wire of the window's middle cell
in layer 0.

2. Ports
========

2.1 Top level
-------------

The top level ``segment_fitter`` has the ports below. Inputs are sampled and
outputs driven at the rising edge of the clock given.

=======================  ===  =====  ==========  ==================================
Port                     Dir  Width  Clock       Function
=======================  ===  =====  ==========  ==================================
clk                      in   1                  core clock
rst_n                    in   1      async       core reset, active low
ring_clk                 in   1                  ring clock
ring_rst_n               in   1      async       ring reset, active low
hit_lN_data (N = 0..3)   in   32     clk         link word of layer N
hit_lN_valid             in   1      clk         link word valid
seg_data                 out  80     clk         segment word (section 8)
seg_valid                out  1      clk         segment valid
rdo_in_data              in   128    clk         readout bus in
rdo_in_valid             in   1      clk         readout bus valid in
rdo_out_data             out  128    clk         readout bus out
rdo_out_valid            out  1      clk         readout bus valid out
ring_in_data             in   8      ring_clk    ring byte in
ring_in_valid            in   1      ring_clk    ring byte valid
ring_in_update           in   1      ring_clk    apply the ring contents
ring_out_data            out  8      ring_clk    ring byte out
ring_out_valid           out  1      ring_clk    ring byte valid out
ring_out_update          out  1      ring_clk    update passed on
scan_en                  in   1                  scan shift enable
test_mode                in   1                  test mode
scan_in                  in   5      clk         scan chain inputs (4: ring_clk)
scan_out                 out  5      clk         scan chain outputs (4: ring_clk)
=======================  ===  =====  ==========  ==================================

No port has a ready signal. The segment port and the readout bus are never
stalled. ``scan_out`` is driven low in the RTL and connected to the chains when
scan is inserted. ``scan_en`` and ``test_mode`` must be low in functional use.

2.2 Fitter tile
---------------

The tile ``fitter_tile`` has the parameter ``FIT_UNITS`` (default 2, the
value in use) and the ports below, all on ``clk``.

=======================  ===  =====  ==================================================
Port                     Dir  Width  Function
=======================  ===  =====  ==================================================
clk, rst_n               in   1      clock and reset (reset driven by a top register)
scan_en, test_mode       in   1      scan controls
scan_in, scan_out        i/o  4      tile scan chains
load_valid               in   1      a load cycle
load_header              in   1      the load cycle is a window header
load_last                in   1      the load cycle ends the window load
load_enable              in   2      write enables of write ports a and b
load_address_a, _b       in   5      register-file addresses
load_data_a, _b          in   16     register-file entries or header fields
load_ready               out  1      the loading bank is free for a header
result_valid             out  1      a segment is offered
result_data              out  80     the segment word
result_ready             in   1      the segment is taken
cfg_drift_velocity       in   16     drift velocity (v unit)
cfg_cell_time            in   16     cell drift time (ct unit)
cfg_chi2_cut             in   16     chi-square cut
=======================  ===  =====  ==================================================

3. Link words and link time
===========================

3.1 Word format
---------------

Every link carries one 32-bit word per cycle at most. A word is a hit or a
time marker, as the table shows.

========  ==========  =============================================
Bits      Hit         Marker
========  ==========  =============================================
31        1           0
30:29     layer       0
28:23     cell        0
22:17     0           0
16:0      timestamp   current time of the link
========  ==========  =============================================

The link number gives the layer, so the layer field is not used. A link's
words are in timestamp order, modulo 2^17. The upstream sends a marker in
every cycle in which it has no hit, so a link's time advances in each cycle.

3.2 Corrected time and slices
-----------------------------

The receiver subtracts the layer's time offset (section 10) from each
timestamp, modulo 2^17. A link's corrected time is that of its last word.
A slice is 16 ns of corrected time, and the slice number of a time t is
t[16:4]. All comparisons of times and slice numbers are modulo 2^17 and 2^13,
with the difference taken as a signed number.

3.3 Silent links
----------------

A link that delivers no word for 16 cycles is silent. A silent link is left
out of the slice close (section 4.2) until it delivers a word again. While any
link is silent, the silent-link status bit of that link is set (section 10.3),
and every window that is pending at a slice close meanwhile gets its silent
bit set (section 5.2), so its next segments carry flag 2.

3.4 Words ignored
-----------------

Words are ignored while the core is in reset and until the configuration has
been reloaded after it (section 11). A hit whose slice has already closed is
dropped and counted (late hit). A hit that finds its link buffer full is
dropped and counted. Each link buffer holds 16 hits.

4. Hit storage and slice close
==============================

4.1 Group memories
------------------

Cells are grouped by eight: group g holds cells 8g to 8g+7 of all four
layers. Each group has one 256 x 32 single-port SRAM used as a ring of hit
records in arrival order, one record per word.

=======  ======================================
Bits     Record field
=======  ======================================
31:23    link of a spilled run (section 4.3)
22       0
21:20    layer
19:17    cell within the group
16:0     corrected time
=======  ======================================

A record write sets bits 31:22 to 0, and a link write (section 4.3)
changes bits 31:23 alone. A pass ignores the link field. The write pointer,
the oldest pointer, the open run and up to three held runs of each group
(section 4.3) are held in registers.

A hit is granted its write in the cycle in which it leaves the head of its
link buffer, and its record is written to the SRAM in the next cycle. When
several link heads of one group are eligible in a cycle, the head of the
oldest slice is granted, and of two heads of one slice the lower layer. A
hit that finds its group ring full (256 records) is dropped and counted,
and sets no bit in the hit maps (section 5.2). A hit whose slice is four or
more slices after the oldest open slice waits in its link buffer.

Each SRAM takes one access per cycle. A record write goes first, then a
pass read (section 5.3), then a link write, then a link read (section 4.3).

4.2 Slice close
---------------

Slices close one at a time, in order, at most one per cycle. Slice S, the
open slice, closes in cycle c when both conditions hold:

- in cycle c, the corrected time of every link that is not silent is at or
  after the end of slice S, and
- in cycle c - 1, a slice was already open and no hit of slice S or earlier
  was at the head of a link buffer.

A slice therefore closes no earlier than the cycle after the write of its
last hit, and the first close after a reset comes no earlier than
the second cycle with an open slice. After a close in cycle c - 1, the hits of
that cycle are compared against the newly opened slice S, so consecutive
slices can close in consecutive cycles.

After a reset the first slice to close is the slice before that of the first
word received.

4.3 Retention
-------------

Records leave a group ring in arrival order. A record lies before the span
of slice T (section 5.1) when its slice less T - 63, a 13-bit difference,
has bit 12 set, that is when it is negative (section 3.2). A record leaves
its ring in one of three ways: a pass removes it from the head of the ring
(head-of-ring removal, section 5.3), the held run that contains it leaves
while the dispatcher is idle, or the ring is emptied.

Each group cuts its ring into runs of consecutive records. The slice of a
run is the newest slice among its records. The open run is the last one,
up to the write pointer. The runs take each record in the cycle in which it
is written, one cycle after its grant (section 4.1). When a record is
written whose slice is newer than that of the open run, the open run closes
at that record, and the record starts a new open run of its own slice. The first record of a closed run
therefore holds the run's slice, and a record written behind a record of a
newer slice belongs to the run of the newer slice.

A group holds up to three closed runs in registers, the oldest first, each
with its end pointer and its slice. The frontier of a group is the end of
its last held run, or the oldest pointer when it holds none. The runs
change as below.

- Push. A run that closes while fewer than three runs are held and no run
  waits in the SRAM becomes the last held run.
- Spill. A run that closes while three runs are held, or while runs wait
  in the SRAM, is spilled. Its end is written as the link of its first word
  (bits 31:23) in the first cycle in which the SRAM has no record write and
  no pass read, and its slice is kept as the spill slice.
- Merge. A run that would spill while the link of the previous spill is
  not yet written does not close. The open run takes the newer slice and
  goes on, and it is then closed only by a push.
- Fetch. While runs wait in the SRAM and fewer than three are held, the
  group reads the link of the word at the frontier, with at most one read
  in flight and never from the word whose link write is pending. The link
  is taken two cycles after its read, and the run from the frontier to the
  link becomes the last held run, with the slice of that word's record. The
  next read follows in the same cycle from the link just taken, so one run
  is fetched every two cycles. The fetch ends when a link equals the start
  of the open run.
- Pop. In an idle cycle in which the first held run lies before the span of
  the threshold slice, the oldest pointer moves to the run's end at the end
  of the cycle, and the other held runs move up.
- Join. In a cycle without a pop in which the second held run lies before
  the span of the threshold slice, the first two held runs become one, with
  the end and slice of the second, and the runs behind them move up. The
  oldest pointer stays, so a pass of an earlier slice still reads them.
- Clear. A head-of-ring removal clears the held runs and ends the fetch.
  When runs were held or waited in the SRAM and its new oldest pointer lies
  before the start of the open run, the records up to that start become one
  held run with the slice of the open run. An emptying clears the held runs
  and ends the fetch, and a record granted in the close cycle, which is
  written in the decision cycle, starts the open run alone.

The dispatcher is idle in a cycle when, in the cycle before, the window
queue was empty at the start of that cycle, no selection was held, no pass
was reading, and no pass read had been granted in the three cycles before
that. No pass then reads or starts in an idle cycle, though the queue can
hold the entry of a close decided in the cycle before. The threshold slice
of a cycle is that of the cycle before: the closing slice when the cycle
before was a decision cycle (section 5.2), and the open slice of the cycle
before otherwise. So an entry in the queue during an idle cycle is never for
a slice before its threshold slice.

The runs never delay a record write or a pass, because their link writes
and link reads take only cycles in which the SRAM has neither. A pass of the
threshold slice starts behind the runs that lie before its span (section
5.3). Since the slice of a run is the newest of its records, a run that lies
before the span holds no record of the span.

At the decision of the close of slice S, a group whose last record granted
before the close cycle is more than 128 slices older than S is emptied. The
emptying removes every record granted before the close cycle, and the
records granted in the close cycle or the decision cycle stay. The oldest
pointer moves at the end of the decision cycle.

So no record is read when its 17-bit time could be ambiguous. A group that
keeps being written while the window queue drops slices can hold records
for more than 128 slices. Those are still compared correctly, because the
13-bit slice differences of section 3.2 hold up to 4,095 slices.

5. Windows and dispatch
=======================

5.1 Windows and spans
---------------------

Window w (0 to 61) covers cells w, w+1 and w+2 of every layer. The cell in
window of a hit is its cell minus w (0 to 2). The span of slice S is the
1,024 ns of corrected time [16(S-63), 16(S+1)). The tile time of a hit is its
corrected time minus 16(S-63), from 0 to 1023. A window is dispatched for one
slice S at a time, together with a value new_from of 0 to 63 (section 5.2).
A hit of the window is new in that dispatch when its tile time is
16 x new_from or more, that is when it lies in slice S - 63 + new_from or
later.

5.2 Pending and due windows
---------------------------

A window collects the hits of closed slices until it is due, so that the
candidates of one track are ranked together. Its pending state is the layer
set P_w (4 bits, bit l set when layer l holds a pending hit) and the first
pending slice F_w, which is kept as the age S - F_w of the pending state,
saturated at 63 (6 bits). At the close of slice S, every window that holds
a hit of slice S adds the layers of those hits to P_w, and sets F_w to S when
P_w was empty. For this the feeder gives the dispatcher one map per layer of
the cells that hold a hit of slice S. Only a hit that is written to its group
ring sets a map bit.

Each window also has a silent bit. It is set at the close of slice S when a
link is silent at that close and P_w is not empty after the hits of S have
been added, which includes the close at which the window is due. It is
cleared with the pending state, so it tells whether a link was silent at any
close while the hits of the dispatch were gathered.

The deferral limit K, in slices, is derived at each slice close from the cell
drift time ct (section 10.2, in 1/16 ns) in force in the cycle in which the
slice closes, or applied in that cycle (section 10.4):

  K = min(62, floor(ct / 256) + 1)

This is floor(T_cell / 16) + 1 for the cell drift time T_cell = ct / 16 in
ns, and 25 at the default drift velocity (ct = 6165). A configuration applied
at the close of S counts from the next close.

Each window also keeps a record of its newest hits. A hit keeps its layer
recent for K slices after its own slice, with the K of the close of that
slice. For each layer l the window holds a count R_w,l (6 bits for each
layer, 24 for each window). At the close of slice S, R_w,l is set to the K
of that close when a hit of slice S is added on layer l, and otherwise
counts down by one to at least 0. After a core reset every count is 0. The
record holds every hit that set a map bit, whether its pending state is
still pending, was dispatched or was dropped. Layer l of window w is recent
at the close of S when a hit of S is added on it or R_w,l is not 0 before
the close. So with the newest hit of layer l in slice T, the layer is
recent while S - T is at most the K of the close of T. K is at most 62, so
a recent hit lies in the span of S. While the cell drift time stays
unchanged, a layer is recent exactly when it holds a hit of slice S - K or
later.

Window w is due at the close of slice S when, after the hits of S have been
added, all of the following hold:

- P_w is not empty,
- w is not waiting in the window queue, and
- P_w holds all four layers, or S - F_w is K or more, or every layer of w
  is in P_w or recent.

A window that is not waiting in the queue is therefore due at the close of
slice F_w + K at the latest. The hits of slice F_w + K are the last that join
that dispatch, and a hit of slice F_w + K + 1 or later starts a new pending
state. For T_cell below 992 ns, where K is not limited, the end of slice
F_w + K lies more than T_cell after the first pending hit, so every hit up to
T_cell after it joins the same dispatch. A track with a hit on every layer is
due at the close of the slice that completes its four layers.

The third test, on recent layers, changes a decision only when a layer that
is not in P_w holds a recent hit, that is a hit that an earlier dispatch of
the window took or a dropped entry cleared. A window whose recent hits are
all pending is therefore due exactly as without the record, and so are
isolated tracks. The test serves a track whose window a noise hit completed
early. When a noise hit and the first hits of a track give P_w all four
layers before the track's last hit, the window is dispatched early with the
combinations that it holds. Its two segments are the best of them, which
usually contain the noise hit, since the four-hit fits with the noise hit
rank ahead of the track's three-hit fit. The last hit then starts a new
pending state, and every layer is pending or recent, so the window is due
again at the close of the slice of that last hit. A window that is still
waiting then is due at the first close after it stops waiting at which every
layer is still pending or recent, and at the close of F_w + K at the latest.
The new_from of that dispatch marks only the hits of the new pending state
as new, so it ranks the combinations that hold one of them, among them the
track's four-hit candidate, and no combination of the early dispatch. The
segments of the early dispatch stay sent, and each dispatch is ranked on its
own (section 8).

A combination of hits of a window is thus fitted at most once, in the
dispatch that holds its newest hit, as without the record. It is not fitted
when that dispatch is dropped or when one of its hits is not loaded (section
5.3). Every dispatch takes the hits of at least one close, so a window is
dispatched at most once for each slice that holds a hit of its cells. A
dispatch that the first two tests would not make (an extra dispatch) needs a
layer whose recent hit an earlier dispatch of the window took, or a dropped
entry cleared, and a hit of the window after it. Extra dispatches therefore
come only within K slices of another dispatch or drop of the same window, at
most one for each later slice that holds a hit of its cells. Each takes a
pass and a tile load and can send two segments, usually three-hit fits that
combine its new hit with hits that an earlier dispatch took. Noise in a
window that a track has just left, or a second track within K slices,
therefore gives more dispatches and segments than without the record, with
no more candidates. After due windows are dropped on a full queue, their
hits stay recent, so further hits in them make extra entries while the queue
is full.

At the close of slice S, the due windows of S form one entry of the window
queue, which holds four entries. For each due window w the dispatcher
records new_from_w = 63 - min(63, S - F_w) and the silent bit of w, and then
clears the pending state of w with its silent bit.
A close without a due window writes no entry. A window is waiting from the
close at which its entry is written up to and including the cycle in which a
pass takes it (section 5.3), or up to the close at which its entry is dropped.
It is therefore in at most one entry, and new_from and the recorded silent
bit are kept once per window.
The hits that a waiting window receives start a new pending state, which
becomes due at the first close after the window stopped waiting at which the
rule above holds. S - F_w exceeds 62 only for a window that was held back in
this way, and its hits before the span of S are then lost.

The decision for the close of slice S is taken in the decision cycle, the
cycle after the close. Everything that this section ties to the close of S
happens in that cycle: the hits of S are added, the due windows are found,
the pending state is updated and the queue entry of S is written, dropped on
a full queue or aged out. The waiting test reads the queue as it stands at
the start of the decision cycle, so a window that a pass takes in that cycle
still counts as waiting. K is taken from the cell drift time of the close
cycle. The map of S is read in the decision cycle and cleared at its
end. Closes in consecutive cycles are decided in consecutive cycles, in
order.

The due windows of a close that finds the queue full are dropped and counted
as one slice, and their pending state is cleared all the same. An entry whose
windows are still waiting 64 slices after its slice closed is dropped and
counted in the same way. Its windows stop waiting and keep the pending state
that they collected meanwhile. An entry that ages out in the decision cycle
frees its place for the due windows of that close, while an entry whose last
windows a pass takes in that cycle still counts.

5.3 Dispatch
------------

The dispatcher serves the queue in order, and the windows of each entry in
ascending order. For the lowest waiting window w0 of the head entry it reads
group g = w0 div 8 and group g+1 (group 7 alone when g is 7), and loads in the
same pass every waiting window of that entry up to 8g+13, one per free tile,
lowest window to lowest free tile. Each tile receives the new_from and the
recorded silent bit of its own window in its header.

The two groups of a pass are read side by side, each from its start pointer
to its write pointer as registered with the selection, so a record written
to the SRAM in the pass-start cycle or later is left for later passes. When
the slice S of the pass is the threshold slice of the selection cycle
(section 4.3), the start pointer of a group is taken from its runs as in
the selection cycle, by the first of the rules below that applies. A run
waiting in the SRAM is never newer than the last one spilled, so the spill
slice stands for all of them.

1. The write pointer, or the pointer of the record being written when there
   is one, since the runs do not yet hold it, when every held run and the
   open run lie before the span of S, and either no run waits in the SRAM or
   the spill slice lies before the span of S.
2. The start of the open run, when every held run and the spill slice lie
   before the span of S and runs wait in the SRAM.
3. The end of the newest held run that lies before the span of S.
4. The oldest pointer.

For a pass of an earlier slice the start pointer is the oldest pointer.
The words before the start pointer are not read. Each SRAM word is read once per pass. The k-th word of
group g and the k-th word of group g+1 form pair k and are read in the same
cycle. Pair k counts from the start pointers as registered with the
selection. A word that the pass removes from the head of its ring (section
4.3) still takes its pair. The removal moves the oldest pointer at the end
of the third cycle after the read of the word, so a pass that starts up to
four cycles after that read reads the word again, and there it takes its
pair as well. An emptying in that cycle goes first, and a removal whose new
oldest pointer does not lie from the oldest to the write pointer around the
ring is ignored, as it comes from a pass that began before an emptying. A write to an SRAM goes before a read, and a pair advances
only in a cycle in which both of its reads are granted, so a read whose
partner waits for a write is repeated with it. When one group has no more
words, the other continues alone.

A group from which an emptying (section 4.3) removes records in decision
cycle E also ends its side of a pass. A pass that started in cycle E + 1 or before reads no word
of that group from E + 1 on, so a pass that starts in E or E + 1 takes no
word of it. The words of that side read in E or before keep their pairs,
and the other side continues alone with the pairs not yet read. When the
ended side still had words to read and the other side has none left, the
reads end in E + 1 without a read, and the last cycle of the load (section
5.4) is E + 6.

Each record goes into every tile of the pass whose window holds its cell,
when its time lies in the span of slice S. The record of group g is written
on port a and that of group g+1 on port b, in the same cycle. Records of
later slices are left for later passes.

The selection of a pass is registered from the head entry, and the pass
starts in the next cycle, in which it assigns the tiles. This is the cycle in
which the pass takes its windows (section 5.2), so a window whose pass starts
in the decision cycle of a close is still waiting at that decision. A pass starts
only in a cycle in which all of the following hold:

- the selection holds a waiting window,
- at least 3 cycles have passed since the previous pass start and 2 since an
  age drop,
- the previous pass has read its last pair, and
- a tile is free, that is its ``load_ready`` was high in the previous cycle
  and at least 2 cycles have passed since its last cycle.

A decision cycle that meets a pass start drops no entry for its age. The head
entry is then dropped in the next decision cycle if it still holds a waiting
window. The link silence of a close is that of the close cycle.

Each layer of a window holds at most 8 hits. Only the records loaded into the
window are counted for slots. The records of a layer are counted from 0 in
pair order, within a pair the record of group g before that of group g+1, and
the i-th record goes into register-file slot i mod 8 of that layer. When more
than 8 records of one layer arrive, the last 8 records in pair order are
kept, and the segments of the window carry flag 0. For a given set of words
read by the pass, the order of the slots is therefore fixed by those words
alone and does not depend on when the reads are made. Two records of one pair
in the same layer take consecutive slots, so the two ports of one cycle never
write the same address.

5.4 Tile load sequence
----------------------

A tile takes a header only while ``load_ready`` is high, and then takes the
whole load without back pressure. A load is a header cycle, any number of
entry cycles, and a last cycle. Cycles with ``load_valid`` low may come in
between. The fields are given below. Bits that are not listed are 0 in the
header and the last cycle.

=========  ===================  ============================================
Cycle      Signal               Content
=========  ===================  ============================================
header     load_data_a[5:0]     window index w
header     load_data_a[11:6]    new_from of the window (0 to 63)
header     load_data_b[12:0]    slice number S
header     load_data_b[15]      silent bit of the window (section 5.2)
entry      load_enable[0]       port a writes a record of group g
entry      load_enable[1]       port b writes a record of group g+1
entry      load_address_k       layer x 8 + slot
entry      load_data_k          entry (below)
last       load_data_a[0]       a layer of the window had more than 8 hits
=========  ===================  ============================================

An entry cycle has one or both enables set. An entry holds, from bit 15
down: valid (1), layer (2 bits), cell in window (2 bits) and tile time (11
bits). The header clears the valid bits of the loading bank.

The tile copies ``cfg_drift_velocity``, ``cfg_cell_time`` and
``cfg_chi2_cut`` when it takes the header, and fits the window with that copy.
It keeps the header's new_from with the bank that it loads.

The cycles of a load are counted from the pass start P as given below, for
pairs read without waiting for a write. A pair that waits moves its entry and
every later cycle of the load by one cycle for each cycle that it waits.

=====================  ==================  ======================================
Cycle                  Load cycle          Step
=====================  ==================  ======================================
P                      none                selection taken, tiles assigned
P + 1                  header              pair 0 read at the SRAMs
P + 2                  none                SRAM data out
P + 3                  none                read data register
P + 4                  none                record register
P + 5 + k              entry               records of pair k, read in P + 1 + k
P + 5 + N              last                N = max(N_g, N_g+1) pairs
=====================  ==================  ======================================

A pass with no word to read has its last cycle at P + 5. The tile swaps
banks and starts the window at the earliest in the cycle after the last
cycle, and raises ``load_ready`` in the cycle after the swap.

6. Candidates
=============

6.1 Issue order
---------------

When a load has ended, the previous window of the tile has issued its last
candidate and the result buffer has room (section 8.1), the tile swaps banks
and issues the candidates of the new window. A window with hits on fewer than
three layers issues no candidate and takes one issue cycle.

Let the hits of layer l be the valid entries of that layer in slot order. The
candidates are issued in this order:

1. patterns in the order: layers {0,1,2,3}, {0,1,2}, {0,1,3}, {0,2,3},
   {1,2,3};
2. within a pattern, the hit tuples in lexicographic order of slots, with the
   lowest layer outermost, keeping only tuples that hold at least one new
   hit;
3. within a tuple, the laterality codes 0 to 2^k - 1 in ascending order, where
   bit j of the code is the laterality of the j-th hit in layer order (1: the
   track passes on the side of higher cells).

The candidate index counts the issued candidates of the window from 0. With
``FIT_UNITS`` = 2, candidates 2i and 2i+1 are issued in one cycle to fit units
0 and 1, and the next window starts in a new cycle. A window issues at most
256 candidates. When more exist, the rest are not issued and the segments of
the window carry flag 1.

A clean window, with one new hit on each layer, has 16 + 4 x 8 = 48
candidates and issues them in 24 cycles. Because new_from marks every pending
hit of a window as new, one dispatch ranks together every combination of the
span that holds a pending hit.

6.2 Uniform lateralities
------------------------

A candidate whose lateralities are all equal has no solution for the
crossing time. It is issued and counted, and marked as no fit, so it is never
accepted.

7. Fit arithmetic
=================

7.1 Rounding
------------

All divisions round to nearest with ties away from zero. For integers a and
b > 0, rha(a, b) = sign(a) x floor((2|a| + b) / (2b)). A saturation to n bits
clamps a signed value to [-2^(n-1), 2^(n-1) - 1]. ``isqrt`` is the integer
square root (floor).

7.2 Observations
----------------

For hit i of a candidate, with layer l, cell in window k, tile time t (ns),
laterality s = +1 or -1 (code bit 1 or 0) and drift velocity v:

- drift distance d = floor((t x v + 1024) / 2048), in L;
- wire position x = (k - 1) x 10752, plus 5376 when l is odd, in L;
- observation y = x + s x d, in L (at most 17 bits signed);
- height z = 2l - 3.

The track is y = p + m z + s u, where p is the position, m the slope per
height unit, and u the drift distance that corresponds to the crossing time.

7.3 Coefficient tables
----------------------

For a candidate of k hits, let A be the k x 3 matrix with rows (1, z_i, s_i),
M = A^T A, D = det(M) and N = adj(M) A^T, all exact integers, with D > 0
(negate N and D together otherwise). The coefficients are:

- Cp_i = rha(2^12 x N[0][i], D);
- Cm_i = rha(2^22 x N[1][i], 1664 x D);
- Cu_i = rha(2^12 x N[2][i], D).

They depend only on the layer pattern and the laterality code.

7.4 Results
-----------

The fit computes:

- position = saturate16(rha(sum Cp_i y_i, 2^16)), in 1/16 mm;
- slope = saturate14(rha(sum Cm_i y_i, 2^12)), in 2^-10;
- u = rha(sum Cu_i y_i, 2^12), in L;
- T = rha(u x ct x 24966, 2^28), the crossing time from the span start in
  1/8 ns, where ct is the cell drift time;
- crossing time = (128 x (S - 63) + T) mod 2^16, in 1/8 ns.

The fit is rejected when, for any hit, 16t - 2T < 0 or 16t - 2T > ct, that
is, when a drift time lies outside 0 to the cell drift time.

7.5 Chi-square
--------------

A three-hit fit has chi-square 0. For a four-hit fit, with the lateralities
s_i of layers 0 to 3:

- a = (1, -2, 1, 0), b = (0, 1, -2, 1), alpha = a.s, beta = b.s;
- n = beta a - alpha b, nn = n.n, Kq = floor((isqrt(floor(2^34 / nn)) + 1) / 2);
- q = sum n_i y_i, qs = rha(q x Kq, 2^16);
- chi-square = 65535 if abs(qs) >= 4096, else floor((qs^2 + 128) / 256).

This is the sum of squared residuals in (1/16 mm)^2, saturated to 16 bits.

7.6 Acceptance
--------------

A candidate is accepted when it is not marked no fit, is not rejected, and
is a three-hit fit or has a chi-square at or below ``chi2_cut``.

8. Ranking and segment word
===========================

8.1 Ranking
-----------

The tile keeps the best two accepted candidates of a window: four-hit before
three-hit, then lower chi-square, then lower candidate index. When the
window's last candidate has been fitted, it writes 0, 1 or 2 segments, rank 0
first, to its result buffer of four segments. A tile starts a window only
when the buffer has room for two more segments beyond those that windows
already in flight may write.

The cycles of the result buffer are given below, for a window whose last
issue cycle (section 6.1) is L and a segment that the merger takes from the
buffer in cycle X (section 8.3). The buffer offers its oldest segment on
``result_valid`` and ``result_data``.

=========  ====================================================================
Cycle      Event
=========  ====================================================================
L + 10     the window's segments are written at the end of the cycle
L + 11     the segments are in the buffer, and the room that the window leaves
           unused is free for a start
X          the segment is taken, ``result_valid`` and ``result_ready`` high
X + 1      its place in the buffer is free for a start
=========  ====================================================================

8.2 Segment word
----------------

The segment word has the fields below.

=======  =================  ===============================================
Bits     Field              Content
=======  =================  ===============================================
79:64    position           signed, 1/16 mm (section 7.4)
63:50    slope              signed, 2^-10
49:34    crossing time      unsigned, 1/8 ns, modulo 8,192 ns
33:18    chi-square         unsigned, (1/16 mm)^2, saturated
17:12    window             window index w
11:8     layer mask         bit l set when layer l is in the candidate
7:4      lateralities       bit l is the laterality of layer l, 0 if absent
3        rank               0 for the best segment of the window
2        flag 2             silent bit of the dispatch (section 5.2)
1        flag 1             the window reached the candidate limit
0        flag 0             a layer of the window had more than 8 hits
=======  =================  ===============================================

8.3 Merge
---------

A round-robin arbiter moves one segment per cycle from the four tiles to
``seg_data``, starting after the tile served last. The order between tiles is
free. The order within a tile is window order, then rank. Overlapping windows
that hold the same hits each report their own segments.

The merger holds two places for each tile. It takes a segment from a tile in
every cycle in which that tile's ``result_valid`` and ``result_ready`` are
both high, so it can take segments from several tiles in one cycle. Each
segment taken frees its room in the tile's result buffer (section 8.1).
``result_ready`` is a register. It is high in cycle Y + 1 when the segments
in the tile's places in cycle Y, less one granted in cycle Y, plus one when
``result_ready`` is high in cycle Y, are at most one. A tile that is granted
in every cycle therefore keeps ``result_ready`` high. A segment taken in
cycle X is in its place from cycle X + 1. In each cycle the arbiter grants
one tile whose places hold a segment, and the granted segment is on
``seg_data``, with ``seg_valid`` high, in the next cycle. A segment taken in
cycle X is therefore on ``seg_data`` in cycle X + 2 at the earliest.

9. Performance
==============

9.1 Throughput
--------------

Each tile issues ``FIT_UNITS`` candidates per cycle while it has a window
loaded, and loads its next window while it fits the current one, so clean
windows follow each other with no idle cycle. The figure ``fits_per_tile_cycle``
is the number of candidates issued, divided by four times the number of
cycles, over the interval in which every tile has a window waiting.

9.2 Latency
-----------

The latency of a clean track is counted from the cycle in which its last hit
is on the link ports to the cycle in which its last segment is on
``seg_data``, without contention. It is at most 64 cycles with time offsets
of 0 to 15 ns on the four layers. The figure ``latency_cycles`` is the
largest latency measured for an isolated clean track whose last hit falls in
each position of a slice and that is clean in three overlapping windows.

Contention is any record of the span in the track's groups other than the
track's own, and any other window that the dispatcher still reads or loads,
or that waits for the dispatcher or a tile, when the track's last hit is on
the link ports.
Records of the track's groups that lie before the span of its slice are
not contention and cost no cycle, however many slices they hold, in every
pass and on both sides of it. Their runs are joined or leave as they come
to lie before the span, and the pass of the threshold slice starts behind
them (sections 4.3 and 5.3).

A record before the span that was written behind a record of a newer slice
of the span belongs to that record's run, so a pass reads it and it takes
one pair. This needs a record of the span in its group, which is
contention. It also needs time offsets that differ between layers, or a hit
that waited in its link buffer behind another, since records reach a group
in slice order otherwise (section 4.1). Records before the span can also
lie in a merged open run (section 4.3) that the track's first record joins.
That needs runs that still wait in the SRAM while old records are written,
which happens when passes of other windows read the group then or runs of
the span fill the registers.

9.3 Tracks after an early dispatch
----------------------------------

A track whose window one noise hit completed before the track's last hit
(section 5.2) gives its four-hit segment in the dispatch of the first close
after that last hit at which the window is not waiting. Its latency is
counted like that of a clean track, from the cycle in which its last hit is
on the link ports to the cycle in which the last segment of that dispatch is
on ``seg_data``. With exactly one noise hit, on the layer of the track's
last hit, and no other hit in the span, it is at most 88 cycles: the clean
bound of 64 cycles and one clean window of 24 issue cycles, since the tiles
that took the early dispatch may still be issuing it, and the second
dispatch holds fewer candidates (40) than the early one (48). In general the
bound is 64 cycles, plus the issue cycles of the window's earlier dispatches
that may still be issuing, plus the issue cycles of the track's own dispatch
beyond 24. Two noise hits that each make a dispatch ahead of the track's own
give 120 cycles in the sequence of design review item R8-2.

Extra dispatches (section 5.2) are bounded by the hits of a window, not by a
fixed count. The reference model gives the dispatches and candidates of a
workload with and without the record of newest hits, and the testbench
checks the figures with the record against the segments on ``seg_data``.

10. Configuration ring
======================

10.1 Protocol
-------------

The ring is a chain of 8 byte registers, clocked by ``ring_clk``. In a cycle
with ``ring_in_valid`` high, every byte moves one position up, position 0
takes ``ring_in_data``, and the byte leaving position 7 appears on
``ring_out_data`` one cycle later with ``ring_out_valid`` high. In a cycle
with ``ring_in_update`` high, after any shift of the same cycle, positions 7
to 2 are copied to the configuration registers and the status (section 10.3)
is copied into positions 1 and 0. ``ring_out_update`` follows
``ring_in_update`` one cycle later. So the first byte of a burst of eight
ends in position 7.

10.2 Configuration registers
----------------------------

The configuration registers are listed below with their values after a ring
reset. After a ring reset, positions 7 to 2 hold the values below and
positions 1 and 0 hold 0.

=========  =================  =======  ==========================================
Position   Register           Reset    Content
=========  =================  =======  ==========================================
7, 6       drift_velocity     0x6F9E   v, high byte in position 7 (54.5 um/ns)
5          offset 0 and 1     0x00     layer 0 offset in bits 3:0, layer 1 in 7:4
4          offset 2 and 3     0x00     layer 2 offset in bits 3:0, layer 3 in 7:4
3, 2       chi2_cut           0x0400   chi-square cut, high byte in position 3
=========  =================  =======  ==========================================

Offsets are 0 to 15 ns. The cell drift time is derived from the drift
velocity in the core as ct = min(65535, rha(176160768, v)), or 65535 when v
is 0 (336 x 2^19 / v, the time to cross half a cell).

10.3 Status
-----------

The core keeps the counters and bits below. It takes a snapshot of them
only when it commits a transfer (section 10.4), the reload after a core reset
included, and the counters restart at the clk edge that takes the snapshot.

==========  ==========  ====================================================
Position    Bits        Content
==========  ==========  ====================================================
1           7:0         hits dropped (late, link buffer full, ring full),
                        saturating
0           7:4         slices dropped by the window queue, saturating
0           3:0         link l silent
==========  ==========  ====================================================

A transfer runs in a ring cycle when the ring's request or the acknowledge at
the output of its synchronizer is high. A ring update copies the last
snapshot into positions 1 and 0 unless a transfer runs in the ring cycle that
ends with the edge that samples the update or in the cycle before, or the
core asks for a reload (section 11). Those positions then keep their bytes.
An update that copies the snapshot also starts a transfer, so it returns the
snapshot of the previous commit, and the snapshot of its own transfer is
returned by a later update. The first update that can copy a new snapshot is
taken at the fourth rising ``ring_clk`` edge after the clk edge that ends the
commit cycle, or at the fifth when the acknowledge falls too close to the
first of those edges to be sampled there. An update taken while a transfer
runs starts the next transfer as soon as that one ends, and that transfer
holds positions 1 and 0 again.

10.4 Transfer to the core and update timing
-------------------------------------------

Each update starts a transfer of the configuration registers to the core by
a four-phase request and acknowledge. An update during a transfer is sent when
that transfer ends. The core commits a transfer in the cycle in which it sees
the ring's request fall, about five ring cycles after the edge that samples
the update. It then derives the cell drift time and applies the values at the
next slice close. The offsets, the cell drift time and the tiles' values
change at one clk edge, the end of the decision cycle of the close that
applies them (section 5.2). Hit words on the link ports from that decision
cycle on get the new offsets, a tile whose header comes after it fits with
the new values, and K changes from the next close. A window of an earlier
slice that is still waiting may therefore be fitted with the new values.

A ring reset alone starts no transfer, so the core keeps the configuration it
last applied. When a ring reset begins while the core is taking a transfer,
before the commit, the core keeps its previous configuration, and a ring
reset that begins later leaves the new one.

After a core reset the core asks the ring side for a transfer, and applies it
as soon as it arrives. A ring reset that begins before the reload is
committed ends it, and the core asks again and applies the values of section
10.2, or those of an update that the ring takes at the first or second rising
edge after its reset ends. A ring reset that begins later leaves the
configuration from before the ring reset. Hit words stay ignored until a
configuration is applied, so the 64 cycles of section 11 hold when no ring
reset meets the reload.

11. Resets
==========

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. The table gives the effect of each reset
alone and its minimum length.

===========  ===================  ========================================================
Reset        Minimum length       Effect
===========  ===================  ========================================================
rst_n        8 clk cycles         clears link buffers, slices, group rings (pointers and
                                  runs), the pending state of every
                                  window, the record of newest hits (every count 0), the
                                  window queue, the tiles, the merger and
                                  the status counters; segments in flight are lost;
                                  ``seg_valid`` and ``rdo_out_valid`` are low; the ring
                                  keeps its registers, and the status snapshot is kept
ring_rst_n   4 ring_clk cycles    returns the ring registers to the values of section
                                  10.2 and clears the status snapshot to 0;
                                  ``ring_out_valid`` and ``ring_out_update`` are low; the
                                  core keeps running with its status counters and the
                                  configuration it has applied since its own reset, and
                                  a reload not yet committed starts again (section 10.4)
===========  ===================  ========================================================

No port accepts a transfer while the logic behind it is in reset. Hit words
and readout words in the core reset, and ring bytes and updates in the ring
reset, are ignored. A reset ends at the second rising edge of its own clock
that samples its pin high. Readout words, and ring bytes and updates, are
taken from the next rising edge on. After the core reset ends, hit words are
ignored until the configuration has been reloaded, which takes at most 64
clk cycles when no ring reset meets the reload (section 10.4). A hit word 64
cycles after the end of the core reset is then accepted.

The core reset clears the status counters at once, and counting restarts
when the reset ends. The reload therefore commits a snapshot of the drops
counted from the end of the core reset to the commit, with the silent-link
bits of the commit cycle. While the core is in reset or reloading, an update
taken at the first or second rising ``ring_clk`` edge after ``rst_n`` falls
copies the last snapshot as in section 10.3, and so can an update at the
third edge when the first edge follows the fall too closely to sample the
core's reload request. Every later update until the reload has ended
(section 10.3) leaves positions 1 and 0 as they were, so a read of them
returns a whole snapshot. The ring reset clears the snapshot at the first
clk edge after ``ring_rst_n`` falls, while the ring registers are already
held in reset, so positions 1 and 0 hold 0 until an update copies the
snapshot of the next commit.

12. Readout bus
===============

``rdo_out_data`` and ``rdo_out_valid`` repeat ``rdo_in_data`` and
``rdo_in_valid`` exactly two ``clk`` cycles later. The data is undefined in
cycles in which ``rdo_out_valid`` is low.

13. Conflicts on shared resources
=================================

The cases in which two requests meet on one resource are listed below with
their outcome.

=====================================  =========================================================
Case                                   Outcome
=====================================  =========================================================
two links write one group SRAM         the older slice writes first, then the lower layer, and
                                       the other waits a cycle (section 4.1)
write and dispatcher read on one SRAM  the write goes first; both reads of the pair wait
old records before the span at a pass  their runs leave while the dispatcher is idle and are
                                       joined while it is busy, and a pass of the threshold
                                       slice starts behind them (sections 4.3 and 5.3)
record write, pass read and runs on    record write, then pass read, then link write, then
one SRAM                               link read (section 4.1)
group emptied while a pass reads it    the pass reads no word of that group from the cycle
                                       after the decision on, and the other group continues
                                       alone (section 5.3)
write granted in the close cycle or    the old records are emptied, and the new record stays
the decision cycle of an emptying
pending window and a hit of slice S    the hit joins the pending state, and a window that
                                       is not waiting is due at the close of F_w + K at the
                                       latest, so a hit of a later slice starts a new state
window due while waiting in the queue  it stays pending and gathers further hits, and is
                                       due at the first close after a pass takes it at
                                       which the due rule holds
cell drift time changed while pending  each close uses the K of the ct in force when it
                                       closes, and a window with S - F_w of the new K or
                                       more is due at that close, and a recent layer keeps
                                       the K of the close of its newest hit
noise hit completes a window before    the window is dispatched early, and is due again at
the last hit of a track                the close of the slice of the last hit, since every
                                       layer is pending or recent, and that dispatch ranks
                                       the combinations with a hit of its own pending state
hit of a window while every other      the window is due at that close unless it is
layer holds a hit of the last K        waiting, which gives one extra dispatch for each
slices                                 such slice
core reset with windows pending        every pending state and the queue are cleared, and
                                       every count of the record of newest hits is 0
due windows meet a full queue          they are dropped and counted as one slice, and
                                       their pending state is cleared
queue entry reaches an age of 64       it is dropped and counted, and its windows keep
                                       the pending state gathered while they waited
more windows waiting than free tiles   the rest wait for the next pass, in window order
two tiles offer a segment              round robin from the tile after the one served last
ring update during a transfer          sent when the transfer ends
ring shift and update in one cycle     the shift happens first, the update copies the result
ring reset during a transfer           the core keeps its previous configuration when the
                                       reset begins before the commit (section 10.4)
=====================================  =========================================================
