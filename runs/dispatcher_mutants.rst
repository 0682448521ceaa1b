.. ============================================================================
.. dispatcher_mutants.rst
.. Hand-made mutants of the record of newest hits
.. ============================================================================

=========================================
Mutants of the Record of Newest Hits
=========================================

1. Method
=========

The sign-off command draws its mutants over every module, so few of them
land in the record of newest hits and the due decision that reads it
(Interface Specification, section 5.2). Sixteen mutants of that logic alone
were therefore made by hand, in the kinds the sign-off command uses: a bit
of an operator, condition, constant or register inverted or stuck, or a
reset value changed. Each was applied to a copy of ``window_dispatcher.sv``
outside the repository, built with the Verilator command that
``signoff run --only bench`` writes to ``bench/build.log.cmd``, and run
with the bench's plusargs on a copy of the cases. A run failed when
``BENCH PASS`` was missing, ``BENCH FAIL`` or an error appeared, or it
exited non-zero within 120 s. The unmutated copy passed all 12 runs. The
scripts of this one-off study are not part of the repository, and the
sign-off command's own mutants check is not replaced by it.

The study ran first on the cases of commit e8d5cbf (v1), and then on the
noise case with the scenes that the survivors asked for (v3). M08, M11,
M14 and M15 were run on an intermediate noise case (v2) with all 12 runs
and were not run again on v3. M01, M02, M05, M06 and M16 were run on v3
with the run that holds the noise case only.

2. Results
==========

The table gives each mutant and the run that caught it.

=====  ==========================================  ===================  ==========================
Name   Change                                      v1                   v3
=====  ==========================================  ===================  ==========================
M01    count loads K - 1                           survived             caught, noise (window 32)
M02    count loads K + 1                           survived             caught, noise (window 48)
M03    count decrement stuck                       caught, 6 runs       \-
M04    zero test of the count inverted             caught, 6 runs       \-
M05    recent test on count bits 5 to 0            survived             caught, noise (window 48)
M06    recent test on count bits 5 to 2            survived             caught, noise (window 32)
M07    layer_recent[37][1] stuck at 0              caught, busy+noisy   \-
M08    layer_recent[5][2] stuck at 1               survived             survived (v2)
M09    recent OR dropped for layer 0               caught, 4 runs       \-
M10    non-empty term of the due test dropped      caught, 6 runs       \-
M11    K taken in the decision cycle               survived             survived (v2)
M12    count reset to 63                           caught, 2 runs       \-
M13    record clock gate enable stuck at 1         caught, 5 runs       \-
M14    layer_recent reset to 1                     survived             survived (v2)
M15    hit of the close dropped from the flag      survived             survived (v2)
M16    recent by the K of the current close        survived             caught, noise (window 38)
=====  ==========================================  ===================  ==========================

With the added scenes 12 of the 16 mutants are caught, 75%, below the
87% (26 of 30) that the sign-off command asks of its own draw. The noise
case gained a second clean track K and K + 1 slices after a first one in
cells 34 and 50 (M01, M02, M05, M06), and a change of the drift velocity
from K = 62 to K = 25 between a dispatch and a track's late hits in cell
40 (M16).

3. Survivors
============

- M08 changes window 5, layer 2 alone. A three-layer window there would be
  due at once instead of at F_w + K. No case has a deferred three-layer
  window in window 5, and no scene was added for it.
- M11 gives a new K to the hits of the slice that is decided when a
  configuration applies, which the RTL does only in a decision cycle. A
  case that shows it needs a hit in exactly that slice, and the reference
  model only estimates the transfer delay of a configuration, so its
  expected output would depend on that estimate, which the case generator
  rejects.
- M14 differs only at the first decision after a reset, whose slice lies
  before every link's first word. It was not proven equivalent, since an
  offset correction could move a first hit into that slice.
- M15 differs only at the decision right after a hit, where the window is
  usually still waiting. When it is not depends on the cycle of a pass
  start, which the case generator rejects.
