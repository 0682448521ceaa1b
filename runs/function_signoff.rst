.. ============================================================================
.. function_signoff.rst
.. Testbench and mutant runs of the sign-off command
.. ============================================================================

==============================
Testbench and Mutant Runs
==============================

1. Testbench
============

``signoff run signoff/segment_fitter.toml --only lock,design,bench`` was run
on commit 791ad01 and again on the working tree after the dispatcher change
to group-ordered reads (19:20 UTC). Both passed.

==============  ==========================  ============================
Check           791ad01                     tree 19:20
==============  ==========================  ============================
lock            PASS, 2 of 2                PASS, 2 of 2
design          PASS, 14 of 14              PASS, 14 of 14
bench           PASS, 16 of 16, 22 s        PASS, 16 of 16, 29 s
fits per tile   2                           2
cycle
latency cycles  58                          57
==============  ==========================  ============================

Before the top integration wired the links' slice-close flags, no slice
closed and every run failed (212 hits dropped, no segment). A later
snapshot swapped rank 0 and rank 1 in windows fed by two groups, which led
to the slot-order rule of interface section 5.3.

2. Mutants
==========

``signoff run signoff/segment_fitter.toml --only mutants -j 4`` was run on
commit 791ad01 (654 s). The check passed.

=========  ======  ========  ==========  =====
Draw       Caught  Survived  Equivalent  Bar
=========  ======  ========  ==========  =====
all        26      4         0           26 of 30
control    15      5         2           14 of 20
=========  ======  ========  ==========  =====

The survivors were a register-file read or write of one rarely used entry in
one tile (three mutants), the feeder's pending flag that holds a slice
close, the fourth entry of the window queue, the silent timer of links 1
and 3 before the reload, and two digits of the fit unit's chi-square
scaling. The all-draw result sits at the bar, so each survivor gets a
directed test.

3. Mutants after the directed cases
===================================

The cases ``edges``, ``silent`` and ``update`` were extended for each
survivor above, and the mutant check was run again on the working tree of
20:42 UTC (the area-reduced fit unit, before commit of the cases).

=========  ======  ========  ==========  =====
Draw       Caught  Survived  Equivalent  Bar
=========  ======  ========  ==========  =====
all        28      2         1           26 of 30
control    20      0         2           14 of 20
=========  ======  ========  ==========  =====

Two survivors remain, both in the fit unit. One changes a Booth digit of the
drift scale in positions where the scale's digit is 0 only when the drift
factor is 0 as well; it looks equivalent, but that was not proved. The other
forces one carry bit of the low sum of an observation product, which moves an
observation by 1/256 mm only near a carry boundary; no test aimed at it was
written.

4. Mutants after the hit-path area cut
======================================

The hit path was reworked for area (commit bad521e), so the mutant check was
run again on that commit (563 s). It passed.

=========  ======  ========  ==========  =====
Draw       Caught  Survived  Equivalent  Bar
=========  ======  ========  ==========  =====
all        27      3         1           26 of 30
control    18      2         0           14 of 20
=========  ======  ========  ==========  =====

The two fit-unit survivors of section 3 remain. The new ones are in the
feeder: one map byte set for any slice number of a staged hit, the ring-full
test of link 3 reading the wrong group for cells 16 to 31, and the "8 or more
slices ahead" test of link 3 stuck at false. They are open and need directed
cases (a full ring in a group that link 3 writes while another group is
not full, and link 3 running far ahead).

5. Mutants on commit f1800db
============================

After the feeder cases, the registered link head and SRAM request and the
seven-stage fit unit, the mutant check was run on commit f1800db (470 s).
It passed. The bench on the same commit gives latency_cycles = 59.

=========  ======  ========  ==========  =====
Draw       Caught  Survived  Equivalent  Bar
=========  ======  ========  ==========  =====
all        29      1         2           26 of 30
control    20      0         1           14 of 20
=========  ======  ========  ==========  =====

The one survivor forces a carry bit of the dropped low sum of an
observation product in one fit unit (section 3); no test aimed at it has
been written yet.

6. Mutants of the fitter tile on commit 4466ea6
===============================================

After the fit unit was split into ten stages, ``signoff run --only
lock,design,bench,mutants signoff/fitter_tile.toml -j 4`` was run on commit
4466ea6 (239 s for the mutants). The tile is tested where it stands in the
top's testbench, so its mutants are judged by the cases of section 3. The
check passed.

=========  ======  ========  ==========  =====
Draw       Caught  Survived  Equivalent  Bar
=========  ======  ========  ==========  =====
all        27      3         3           26 of 30
control    16      4         0           14 of 20
=========  ======  ========  ==========  =====

Survivor 18 drops the carry of bit 10 in the first 3:2 counter of the second
level of the crossing product's carry-save rows in the first fit unit. Its
carry row is the second row of the third level, which the note names. It
moves T by one only when u ct 24966 lies less than 2^12 past one half of
2^28 and bit 10 of the counter's first and third rows is set while that of
its second row is clear. No case reached this, and in the model the near-tie
windows of the tile testbench reach the first counter of the third level
instead. The update case now ends with three copies of a track at drift
velocity 0x7E4C that reaches it. The mutants were run again with that case
on the working tree (220 s), and test=update caught survivor 18, which gives
28 of 30 in the all draw and 16 of 20 in the control draw. Survivors 21, 91
and 105 need a write on port b of the register file, which the dispatcher
never enables. Survivor 101 (100 in the second run) needs port a idle at
address 4 while bank 1 loads, 98 a four-hit fit with lateralities 3 and a
nonzero chi-square in the second fit unit, and 27 a segment held in result
buffer entry 3 while the next window's position differs in its high byte.
None of these six was proved equivalent.

7. Mutants of the fitter tile with the tile testbench
=====================================================

The six survivors of section 6 need loads that the dispatcher never makes,
so the tile testbench was given three directed runs on the tile's own ports
and added to the tile's mutant check as an extra bench. The mutated tile is a
flat netlist, so that build checks the result port alone against the
reference model. The tile bench script also builds it with probes that check
every issued candidate. The vectors are written from the reference model by
the tile bench's vector script and committed with it. The runs are listed
below.

=======  ===================================================  ===============
Run      Loads                                                Survivors
=======  ===================================================  ===============
ports    four one-track windows, each loaded into both         21, 91, 101,
         banks, port b writing layer 0 slot 0, layer 1 slot   105
         5 and layer 3 slot 0 last, port a idle at address
         4 holding a copy of the layer 0 entry, then six
         random windows
lateral  16 windows whose rank 0 is a four-hit fit with       98
         lateralities 0011 (candidate 3, second fit unit),
         chi-square 20 to 3213 at a cut of 0xFFFF
buffer   six pairs of two-segment windows with result_ready   27
         low, so that rank 1 of the first window waits in
         buffer entry 3 while the second window, whose
         position high bytes differ, is fitted
=======  ===================================================  ===============

``signoff run signoff/fitter_tile.toml --only bench,mutants -j 4`` was run on
commit 5b29e30 with the tile testbench files of the working tree and this
entry in the configuration (194 s for the mutants). The check passed.

.. code-block:: toml

   [[extra_bench]]
   top      = "fitter_tile_tb"
   files    = ["tests/fitter_tile/fitter_tile_tb.sv"]
   plusargs = ["+vectors=tests/fitter_tile/vectors/ports", "+vectors=tests/fitter_tile/vectors/lateral",
               "+vectors=tests/fitter_tile/vectors/buffer"]

=========  ======  ========  ==========  =====
Draw       Caught  Survived  Equivalent  Bar
=========  ======  ========  ==========  =====
all        30      0         3           26 of 30
control    19      1         0           14 of 20
=========  ======  ========  ==========  =====

The run vectors=ports caught 21, 105 and the port a mutant (numbered 100 in
this draw), vectors=buffer caught 27, and vectors=lateral caught 91 first,
since its random pairing also writes address 0 of bank 0 on port b. Each
directed run fails when one expected segment is flipped in one bit (flag 0
of a rank-1 segment in ports, a chi-square bit in lateral, bit 72 of the held
segment in buffer).

Survivor 98 remains, and no input at the tile's ports can expose it. The
mutant report names the line of chi class 5 (lateralities 0011 and 1100),
which opens the source of the chi-row select, but the inverted bit is bit 1 of
the select's default input. That bit drives bits 1, 20, 33, 40 and 60 of
chi_row, which only class 3 sets, and the mutant sets them in the second fit
unit for chi class 0 alone. The table gives class 0 to patterns of three
layers and to the uniform lateralities 0000 and 1111. A three-layer fit
reports a chi-square of 0 whatever its rows hold, and a uniform four-hit fit
is rejected, so its chi-square reaches only ranker items that are never valid
and never written to the result buffer. The reading of this survivor in
section 6 and the lateral run's target were therefore wrong, and no vector
set was added for it.

``signoff run signoff/fitter_tile.toml --only lock,design,bench,mutants -j 4``
was run on commit cea1140 with all four runs of the extra bench (244 s for the
mutants). It caught 30 of 30 in the all draw and 19 of 20 in the control
draw, with 98 the only survivor. The bit was then set by hand in a scratch
copy of the RTL, in the second fit unit's scale table only, and the tile bench
script was run with its probe build watching that unit. The results are given
below.

==========  ==========================  ===============================
RTL         Uniform four-hit fits of    Tile bench runs (five vector
            unit 1, nonzero chi-square  sets, probe and port builds)
==========  ==========================  ===============================
as built    0 of 1217                   10 passed
bit set     1217 of 1217                10 passed
==========  ==========================  ===============================

No equivalence proof deeper than the mutant check's own was run, and that one
stopped at 8 time frames, short of the fit unit's latency of 10 cycles. Note
that an extra bench does not count at a release, where the tile's mutants are
judged by the top's testbench alone (93.3% and 80.0% in the draw of commit
5b29e30, 93.3% and 90.0% on commit cea1140, as the runs printed).

The threshold run of the tile testbench loads windows with new_from 0, 57, 62
and 63 and is checked against the model's register file with that threshold.
It failed on the RTL of commit 5b29e30, which took tile times of 1008 or more
as new, and passes on the RTL that reads new_from, so it joined the extra
bench's runs with that RTL. The mutant check on commit cea1140 above includes it.

8. Mutants of the top with the feeder's group slices
=====================================================

The top's sign-off run top-signoff-6, on the RTL with ``ring_group``, drew
its mutants from the new file too. Five survived::

  survivor 3 (all): rtl/ring_group.sv:175: u_feeder.g_ring[6].u_ring.update_pointer[8] stuck at 1
  survivor 4 (all): rtl/hit_register_file.sv:129: u_tile1.register_file.entry_new[58] stuck at 0
  survivor 13 (all): rtl/fit_coefficient_table.sv:117: u_tile3.g_fit[1].fit.reduced_mask[0] stuck at 1
  survivor 102 (control): rtl/ring_group.sv:204: u_feeder.g_ring[2].u_ring.stage_valid stuck at 0
  survivor 103 (control): rtl/hit_register_file.sv:89: u_tile2.generator.fitting_bank stuck at 1

Survivor 102 leaves out the hit-map bit of a layer-3 hit of group 2 in
every fourth slice. The window then waits for its age limit instead of
being due, and its segments come out late but equal, which the bench did
not check: it printed the latency of the latency case but held no track to
the bound. The bench now fails a track of the latency or maps case whose
last segment leaves more than 64 cycles after its last hit, and a new case,
``maps``, has 128 clean tracks whose last hit covers every group, layer and
map slice (9,153 cycles, 768 segments). It runs after the latency case in
the same run, since the configuration allows 12 runs. On a copy of the RTL
with survivor 102 made by hand the run failed, with tracks up to 111 cycles
late and 10 segments missing, and it passes on the RTL (largest latency 61
cycles). The other four survivors have no test that catches them yet, and
no mutant run was made after the change.

9. Directed case for survivors 3, 4, 13 and 103
================================================

Each of the four remaining survivors of top-signoff-6 changes an output only
in a state that no run reached. The causes are given below.

=========  =========================================  ==========================================
Survivor   Effect of the mutant                       Input that shows it
=========  =========================================  ==========================================
3          Group 6 ignores every oldest-pointer       More than 256 records written to group 6
           update below record 256, so its ring       before its ring is emptied by age, with
           fills at record 256 and drops hits         passes that retire the older records
4          Tile 1 loses the new mark of bank 1,       A window whose only new hit is in layer
           entry 26 (layer 3, slot 2)                 3, slot 2, fitted from bank 1
13         Tile 3, fit unit 1 reads scale row 0 for   A segment of that candidate, which is
           layers 1 to 3 with lateralities 1, 1, 0    candidate 3 with one hit per layer
103        Tile 2 also writes bank 0, entry 15 on     A port b load into layer 1, slot 7 while
           port b while bank 0 is being fitted        bank 0 still has to issue its slot 7 tuple
=========  =========================================  ==========================================

Those inputs form the scenes of the corners case (3,284 cycles, 54
segments), which runs after the sparse case in the same run
(``+test=sparse +then=corners``) in both the top and the tile
configuration. The generator checks each scene against the model, and each
check was seen to fail once with its scene changed (one slice of layer 1 to
3 tracks, no lone hit between the slot 2 scenes, the cell 40 scene six
slices after cell 12, and noise every three cycles or only 250 hits).

Each survivor was then set by hand in a scratch copy of the RTL, limited to
its own instance, and the testbench was built with Verilator as the
sign-off command builds it (with ``+verilator+rand+reset+1`` for the
mutant runs). Every run of design.json was made with each copy, with the
results below.

=========  ======================================================  ==============
RTL        Run ``test=sparse,then=corners``                        Other 11 runs
=========  ======================================================  ==============
as built   BENCH PASS                                              11 passed
3          34 hits and 14 slices dropped, expected 0               11 passed
4          rank 0 and rank 1 of window 19 missing                  11 passed
13         rank 1 of window 11 missing twice (lateralities 0110)   11 passed
103        window 12 rank 0 with chi-square 3 instead of 0         11 passed
=========  ======================================================  ==============

The sparse run alone passes with each of the four copies. All 12 runs of the
top and of the tile configuration pass on the RTL as built. The run times
below were measured on a loaded machine, so the totals vary by a few
seconds between repeats.

=======================  ====================  ====================
Runs                     Before                After
=======================  ====================  ====================
sparse run               0.22 to 0.44 s        0.57 to 0.97 s
12 runs of the top       9.8 to 11.7 s         10.1 to 14.4 s
12 runs of the tile      15.7 to 15.9 s        13.5 to 16.5 s
=======================  ====================  ====================

The mutant check of the sign-off command was not run after this change, so
the four survivors are caught on the hand-made copies only, and the gate
simulations of the new run were not made. The case file test of the model
does not list the corners case.
