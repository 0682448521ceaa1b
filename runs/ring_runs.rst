.. ============================================================================
.. ring_runs.rst
.. Bench and model runs of the group ring runs
.. ============================================================================

==================================
Runs of the Group Ring Head Runs
==================================

1. Cause
========

Commit 7be396c kept two head runs per group ring, filled by a sweep that
read one word in each idle cycle without a write and stopped at a record of
a third slice. A clean track in the worst-case arrival of the latency budget
took up to 85 cycles behind records before its span: records of three or
more slices could not be sorted in time, and a record of s-64 written in
the same cycle as, and behind, one of s-63 joined a run that lay in the
span. Both are misses of the 64 cycles of the Interface Specification,
section 9.2.

2. Fix
======

The sweep was replaced by a cut of the runs at each write, with three runs
in registers and the ends of further runs kept as links in bits 31:23 of
the SRAM (Interface Specification, sections 4.1, 4.3 and 5.3). The changes
below followed from the bench and model runs, in this order:

- the older slice is written first when two hits meet on one group, which
  mends the record of s-64 written behind one of s-63;
- with two runs in registers, hits with differing layer offsets still cost
  up to 4 cycles, because the fetch of links lost the SRAM to the track's
  own writes, so three runs are held;
- a run that closes in the cycle of a pass update is pushed rather than
  spilled, since the update can lie inside it and a chain would then start
  in its middle;
- while the dispatcher is busy, the first two held runs are joined once
  both lie before the span, so the fetch finds a free register (review item
  R11-1 and R11-3);
- a pass of the threshold slice skips the runs kept as links when the last
  one spilled lies before the span, for links that passes of another window
  held up in the SRAM;
- the runs take each record at the write stage, a cycle after its grant,
  since the placement trial top-route-81 missed setup by 3.8 ns on the
  grant path through the run boundary (runs/top_route.rst, section 29).

3. Results
==========

The boundary case of the testbench was run with Verilator on each RTL
below, every RTL but the last being a copy outside the repository. The
table gives the latency of tracks 30 to 39 (tests/cases/README.rst) in
cycles, against the bound of 64.

==============================  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
RTL                             30  31  32  33  34  35  36  37  38  39
==============================  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
Commit 7be396c                  82  76  65  85  63  82  65  74  83  77
Runs cut at each write, no      62  62  62  62  62  62  63  72  80  \-
join
Join, no skip of links          62  62  62  62  62  62  63  62  62  68
Main                            62  62  62  62  62  62  63  62  62  62
==============================  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

Tracks 37 and 38 were added with the join and track 39 with the skip of
links, so the second row has no figure for track 39. On the RTL of commit
7be396c the case also fails on its status (6 hits dropped against 2),
because the sweep's RTL writes slower. Every other bench run passed on the
last three RTLs.

The sign-off command's mutants of the top, run on the RTL of the last row
before the retention case existed, caught 30 of 30 and 19 of 20 control
mutants. The survivor held ``read_third`` at 1 in the dispatcher, so that
it is never idle and no run leaves its ring, which the join and the skips
of the start pointer hide from every latency. The retention case was
written for it: it passes on the RTL and fails on a copy with that
mutation, with 24 hits dropped at a full ring against 0.

On the RTL with the runs at the write stage the command drew other
mutants and caught 29 of 30 and 20 of 20 control mutants. The survivor
sets ``spill_valid`` of group 4 at reset. It adds one link write to the
SRAM after each reset, at a word and with a value left from before the
reset, and the next record write of that word clears its link. A link is
read only by the fetch of a spilled run, whose own spill writes the link
first, and a pass ignores bits 31:23, so the mutant changes nothing at
the block's ports. No test was written for it.

The reference model follows the RTL, and its sweeps at the RTL's fit depth
gave the figures below (Design Specification, section 4).

==============================================  ===============  =========
Sweep                                           Runs             Largest
==============================================  ===============  =========
Isolated clean tracks                           77,488           62
Worst-case arrival behind 1 to 4 slices         11,970           62
Worst-case arrival behind 5 to 7 slices         3,744            62
Busy sweep, without contention at the arrival   137 of 560       62, no cost
==============================================  ===============  =========

4. Not checked
==============

No layout of the RTL was finished. Its placement trial top-route-82 missed
setup by 1.199 ns after the clock tree and overflowed on 1,880 edges at
global routing (runs/top_route.rst, section 29.1), and no sign-off was
run. The random probes with
differing layer offsets that chose three held runs were run outside the
repository and are not kept. The merged open run that takes old records
and the track's first record (Design Specification, section 4) was not
seen in any run, and no test holds it.
