.. ============================================================================
.. README.rst
.. Table of implementation and sign-off runs
.. ============================================================================

=========
Run Table
=========

Each run that decided something is listed below, failed ones too, with its
record. Timing is at the slow corner (1.08 V, 125 C) with 0.22 ns setup
uncertainty and 5% derates, on ideal clocks and placement parasitics, unless
the record says otherwise. Hold is the worst of the slow and fast corners on
ideal clocks, until the clock tree, and propagated clocks after it. Overflow
is the global router's count of overflowing edges, and DRC the sign-off
markers of the router's checker and KLayout's deck (a dash where not run).

The RTL of a run is named by its commit, or by the time of the working tree
when the run used RTL between commits.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - tile-synth-1
     - tile
     - tree 17:58
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 79,056
     - 945,489
   * - tile-place-1
     - tile
     - tree 18:48
     - detailed placement
     - -1.487
     - -47.18
     - +0.099
     - \-
     - \-
     - 81,922
     - 954,422
   * - tile-place-2
     - tile
     - tree 19:05
     - detailed placement
     - +0.047
     - 0
     - +0.115
     - \-
     - \-
     - 75,591
     - 893,042
   * - tile-place-3
     - tile
     - tree 19:21
     - detailed placement
     - -3.225
     - -334.1
     - +0.110
     - \-
     - \-
     - 74,885
     - 840,608
   * - tile-place-4
     - tile
     - 55567e0
     - detailed placement
     - -1.210
     - -130.7
     - +0.110
     - \-
     - \-
     - 46,812
     - 620,365
   * - tile-place-5
     - tile
     - f1800db
     - detailed placement
     - -0.084
     - -0.084
     - +0.107
     - \-
     - \-
     - 50,741
     - 677,121
   * - top-place-1
     - top
     - tree 19:21, stand-in tile view
     - detailed placement
     - -0.174
     - -4.43
     - -0.584
     - \-
     - \-
     - 31,168 (synthesis)
     - 495,010 own cells
   * - top-place-3
     - top
     - bad521e, tile views of tile-place-4
     - detailed placement
     - -0.991
     - -176.8
     - -0.657
     - \-
     - \-
     - 24,055 (synthesis)
     - 436,441 own cells
   * - top-place-4
     - top
     - 89ee90a, tile views of tile-place-4
     - detailed placement
     - -0.167
     - -0.167
     - -0.657
     - \-
     - \-
     - 25,378 (synthesis)
     - 450,379 own cells
   * - top-place-5
     - top
     - f1800db, tile views of tile-place-5
     - detailed placement
     - +0.004
     - 0
     - -0.657
     - \-
     - \-
     - 25,378 (synthesis)
     - 450,379 own cells

   * - tile-route-3
     - tile
     - f1800db
     - GDS
     - -0.863 (global route)
     - -60.36
     - +0.107
     - 0
     - 0
     - 53,492 placed
     - 762,288
   * - tile-signoff-1
     - tile
     - f1800db, layout of tile-route-3
     - sign-off, FAIL
     - -0.679
     - -15.8
     - +0.027
     - \-
     - 0
     - 53,492 placed
     - 762,288
   * - tile-route-8
     - tile
     - ee17b8d
     - GDS
     - -0.561 (global route)
     - -25.16
     - +0.072
     - 0
     - 0
     - 56,544 placed
     - 818,169
   * - tile-signoff-2
     - tile
     - ee17b8d, layout of tile-route-8
     - sign-off, FAIL
     - -0.537
     - -2.80
     - +0.034
     - \-
     - 0
     - 56,544 placed
     - 818,169
   * - top-cts-3
     - top
     - 92a1ba9, tile views of tile-route-3's tree
     - clock tree
     - -0.695
     - -4.77
     - +0.067
     - \-
     - \-
     - 34,909 instances
     - \-
   * - top-route-2
     - top
     - 50b93b8, tile views of tile-route-3
     - global route
     - -0.003 (clock tree)
     - -0.003
     - +0.074
     - 2,901
     - \-
     - 34,423 instances
     - \-
   * - top-route-3
     - top
     - a68648c, tile views of tile-route-3
     - global route
     - -0.242 (clock tree)
     - -5.03
     - +0.079
     - 5,848
     - \-
     - \-
     - \-
   * - top-route-4
     - top
     - bc03f08, tile views of tile-route-3
     - global route
     - -0.835 (clock tree)
     - -48.9
     - +0.112
     - 4,803
     - \-
     - \-
     - \-
   * - top-route-5
     - top
     - bc03f08, tile views of tile-route-8
     - global route
     - -0.312 (clock tree)
     - -1.74
     - +0.057
     - 3,487
     - \-
     - 33,534 instances
     - \-
   * - top-route-6
     - top
     - 81814cc, tile views of tile-route-8
     - detailed route, stopped before it ended
     - -3.487 (global route)
     - -1191
     - -1.284
     - 4,211
     - 2,461 (router, 9 passes)
     - 33,595 instances
     - \-
   * - top-fp-1
     - top
     - 278e039, stand-in views of a 912 um tile
     - global route
     - -2.436 (clock tree)
     - -181.0
     - +0.072
     - 3,368
     - \-
     - 35,589 instances
     - \-
   * - top-fp-2
     - top
     - 4466ea6, stand-in views of a 969.6 um tile
     - global route, no clock tree
     - -0.983 (global placement)
     - -21.94
     - \-
     - 552
     - \-
     - 28,737 instances
     - \-
   * - tile-route-9
     - tile
     - 4466ea6
     - GDS
     - -0.023 (global route)
     - -0.027
     - +0.048
     - 0
     - 0 (router)
     - 58,827 at synthesis
     - 779,983 (scan netlist)
   * - tile-route-10
     - tile
     - 4294715
     - GDS
     - -0.133 (global route)
     - -0.506
     - +0.060
     - 0
     - 0 (router)
     - 56,200 at synthesis
     - 761,578 (scan netlist)
   * - tile-signoff-3
     - tile
     - 4294715, layout tile-route-10
     - sign-off (SIGNOFF FAIL)
     - -0.441
     - -4.569
     - +0.042
     - \-
     - 0
     - \-
     - \-
   * - tile-signoff-5
     - tile
     - 4294715, layout tile-route-10
     - sign-off (SIGNOFF OPEN)
     - -0.190
     - -0.190
     - +0.042
     - \-
     - 0
     - \-
     - \-
   * - top-route-7
     - top
     - 4294715, tile views of tile-route-10
     - GDS
     - -0.313 (global route)
     - -2.312
     - -0.109
     - 92
     - 0 (router)
     - 34,788 instances
     - \-
   * - top-signoff-1
     - top
     - 4294715, layout top-route-7
     - sign-off, stopped during DRC
     - -1.254
     - -153.6
     - -0.0004
     - \-
     - see top_route.rst
     - \-
     - \-
   * - tile-route-11
     - tile
     - 3044aa7
     - GDS
     - +0.256 (flow extraction at the sign-off corners)
     - 0
     - +0.047
     - 0
     - 0 (router)
     - 56,200 at synthesis
     - 801,831 (placed)
   * - tile-signoff-6
     - tile
     - 3044aa7, layout tile-route-11
     - sign-off (SIGNOFF FAIL on a stale pending row)
     - +0.254
     - 0
     - +0.057
     - \-
     - 0
     - \-
     - \-
   * - tile-signoff-7
     - tile
     - 3044aa7, layout tile-route-11
     - sign-off (SIGNOFF PASS)
     - +0.254
     - 0
     - +0.057
     - \-
     - 0
     - \-
     - 898,863
   * - top-route-8
     - top
     - 3044aa7, tile views of tile-route-11
     - detailed route
     - -0.250 (global route)
     - -2.335
     - +0.016
     - 134
     - see top_route.rst
     - 35,140 instances
     - \-
   * - top-signoff-2
     - top
     - 3044aa7, layout top-route-8
     - sign-off without DRC, LVS, bench, coverage, mutants and gatesim
     - -0.801
     - -14.27
     - -0.299
     - \-
     - \-
     - \-
     - 737,170
   * - top-signoff-3
     - top
     - 3044aa7, layout top-route-8
     - whole sign-off (SIGNOFF FAIL on a stale pending row and no record row)
     - -0.801
     - -14.27
     - -0.299
     - \-
     - 0 (862 rules)
     - \-
     - 737,170
   * - top-route-9
     - top
     - 3044aa7, tile views of tile-route-11
     - GDS, after two ECO rounds
     - -0.135 (flow extraction after the ECO)
     - -0.851
     - +0.031
     - 93
     - 0 (router)
     - 36,090 instances at global route
     - \-
   * - top-signoff-4
     - top
     - 3044aa7, layout top-route-9
     - whole sign-off, recorded (SIGNOFF OPEN)
     - -0.135
     - -0.851
     - pass (removal -0.123 in shift)
     - \-
     - 0 (862 rules)
     - \-
     - 749,100
   * - top-route-10
     - top
     - 3044aa7, tile views of tile-route-11
     - GDS; top-route-9 with its macros kept fixed by the ECO stage
     - -0.135 (flow extraction after the ECO)
     - -0.851
     - +0.031
     - 93
     - 0 (router)
     - \-
     - \-
   * - top-signoff-5
     - top
     - 3044aa7, layout top-route-10
     - sign-off without DRC, bench, coverage, mutants and gatesim
     - -0.135
     - -0.851
     - pass (removal -0.123 in shift)
     - \-
     - \-
     - \-
     - 749,100
   * - tile-route-12
     - tile
     - 3044aa7
     - GDS; frozen outline 943.7 x 1512.0 um
     - +0.175 (flow)
     - 0
     - +0.028
     - 0
     - 0 (router)
     - 57,120
     - 801,671
   * - tile-route-13
     - tile
     - f7943c7
     - GDS; frozen outline, ECO stage (no change)
     - +0.205 (flow)
     - 0
     - +0.036
     - 0
     - 0 (router)
     - 60,409
     - 897,402
   * - tile-signoff-8
     - tile
     - working tree, layout tile-route-13
     - whole sign-off while the RTL and cases changed: FAIL on mutants and record
     - +0.220
     - 0
     - +0.033
     - \-
     - 0
     - 60,409
     - 897,402
   * - tile-signoff-9
     - tile
     - f7943c7, layout tile-route-13
     - whole sign-off: SIGNOFF PASS, recorded
     - +0.220
     - 0
     - +0.033
     - \-
     - 0
     - 60,409
     - 897,402
   * - top-place-12
     - top
     - 3044aa7, tile views of tile-route-13
     - clock tree; frozen outline 3906 x 1953 um, merger region
     - -0.400 (tree)
     - -212.9
     - +0.069
     - \-
     - \-
     - \-
     - 52.1% of own area
   * - top-route-12
     - top
     - 3044aa7, tile views of tile-route-13
     - global route, three attempts (section 12)
     - -0.801 (tree)
     - \-
     - \-
     - 17,037 (best)
     - \-
     - \-
     - 52.1% of own area
   * - top-place-13
     - top
     - 2570fcb
     - detailed placement
     - -9.584
     - \-
     - \-
     - \-
     - \-
     - 38,656 (synthesis)
     - 64.6% of own area
   * - top-place-14
     - top
     - f7943c7
     - detailed placement
     - -8.381
     - -1069.6
     - \-
     - \-
     - \-
     - 38,533 (synthesis)
     - 64.7% of own area
   * - top-route-13
     - top
     - f7943c7 with c8876d9's record select
     - clock tree stopped (DPL-0036, 785 cells); frozen outline 3906 x 1953
       um; global route of the placement
     - -8.603 (placement)
     - -4058.4
     - \-
     - 313,735
     - \-
     - 38,693 (synthesis)
     - 64.7% of own area
   * - top-route-14
     - top
     - f7943c7 with c8876d9's record select
     - global route; trial die 4016 x 2008 um
     - -9.787 (tree)
     - -2818.8
     - \-
     - 279,953
     - \-
     - 38,693 (synthesis)
     - 52.4% of own area
   * - top-route-15
     - top
     - f7943c7 with c8876d9's record select
     - global route; trial die 4220 x 2110 um
     - -3.617 (tree)
     - -1885.7
     - -0.968 (tree, fast)
     - 19,305
     - \-
     - 38,693 (synthesis)
     - 38.1% of own area
   * - top-route-16
     - top
     - 3044aa7 (frozen RTL)
     - global route; trial die 4220 x 2110 um
     - -1.999 (tree)
     - -97.5
     - +0.078 (tree, fast)
     - 36
     - \-
     - \-
     - 30.7% of own area
   * - top-route-17
     - top
     - fb94390 (AND-OR pass select)
     - global route; trial die 4220 x 2110 um, placement without timing weights
     - -3.196 (tree)
     - \-
     - \-
     - 43,510
     - \-
     - \-
     - 38.1% of own area
   * - top-route-18
     - top
     - fb94390 (AND-OR pass select)
     - global route; as top-route-17 with group regions
     - -10.455 (tree)
     - \-
     - \-
     - 166,178
     - \-
     - \-
     - 38.1% of own area
   * - top-route-19
     - top
     - 69438da
     - global route; trial die 4220 x 2110 um, placement without timing weights
     - -4.301 (tree)
     - \-
     - \-
     - 82,079
     - \-
     - \-
     - 38.1% of own area
   * - top-route-20
     - top
     - fb94390 (AND-OR pass select)
     - global route; trial die 4220 x 2110 um, timing-driven placement
     - -3.111 (tree)
     - \-
     - \-
     - 25,573
     - \-
     - \-
     - 38.1% of own area
   * - top-route-21
     - top
     - b657bc9 (dispatcher group slices)
     - global placement; frozen outline, group regions; GPL-0301 (115.9%)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 64.6% of own area
   * - top-route-22
     - top
     - b657bc9 (dispatcher group slices)
     - global route of the placement; trial die 4220 x 2110 um
     - -3.913 (placement)
     - \-
     - \-
     - 11,686
     - \-
     - \-
     - 38.1% of own area
   * - top-route-23
     - top
     - b49951a (feeder and dispatcher group slices)
     - detailed placement; frozen outline, region density 0.85; DPL-0036
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 64.7% of own area
   * - top-route-24
     - top
     - 48727fa (pass chains)
     - global route; trial die 4220 x 2110 um
     - -4.862 (tree)
     - -1828.5
     - +0.074
     - 29,933
     - \-
     - \-
     - \-
   * - top-route-25
     - top
     - 48727fa (pass chains)
     - global placement; trial die 4016 x 2008 um; GPL-0301 (106.4%)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - top-route-26
     - top
     - 48727fa (pass chains)
     - global route; trial die 4400 x 2200 um
     - -3.238 (tree)
     - \-
     - +0.078
     - 897
     - \-
     - \-
     - \-
   * - top-route-27
     - top
     - 80abdca RTL (central window state)
     - global route; trial die 4220 x 2110 um
     - -2.897 (tree)
     - \-
     - -0.482
     - 20,623
     - \-
     - \-
     - \-
   * - top-route-28
     - top
     - 80abdca RTL
     - global route; trial die 4400 x 2200 um, crossing at the band's middle
     - -0.640 (tree)
     - \-
     - +0.077
     - 2,133
     - \-
     - \-
     - \-
   * - top-route-29
     - top
     - 80abdca RTL
     - detailed placement; as top-route-28, crossing in the south band
     - -2.972 (placement)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - top-route-30
     - top
     - 80abdca RTL
     - detailed placement; as top-route-28, crossing left to the placer
     - -5.064 (placement)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - top-route-31
     - top
     - 1423670 RTL, flow of 7cab532
     - ECO and GDS; die 4400 x 2200 um
     - -1.062 (ECO; -1.072 after the tree)
     - -11.95
     - +0.030
     - 50
     - 0
     - 38,611 (synthesis)
     - 30.3% of own area
   * - top-signoff-6
     - top
     - 8bd6006 RTL, layout top-route-31
     - whole sign-off; no verdict: two DRC decks never ended
     - -1.062
     - -11.9
     - pass
     - \-
     - 0 markers in 7 of 9 decks
     - 51,623 placed
     - 9,680,000
   * - tile-signoff-10
     - tile
     - 76ac9f5 RTL and bench, layout tile-route-13
     - whole sign-off with the corners case: SIGNOFF PASS
     - +0.220
     - 0
     - +0.033
     - \-
     - 0
     - 60,409
     - 897,402
   * - top-route-32
     - top
     - c383551 flow, on top-route-31's detailed route
     - ECO trial; stopped at its end, no database
     - -0.394 (ECO)
     - -3.97
     - +0.037
     - 50
     - \-
     - \-
     - \-
   * - top-route-33
     - top
     - c383551 RTL (prefix tree)
     - ECO; stopped by DRT-0352, then -0.613 ns with delay cells buffered
     - -0.613 (ECO)
     - -1.30
     - +0.054
     - 8
     - 0
     - 39,802 (synthesis)
     - 30.6% of own area
   * - top-route-34
     - top
     - c383551 RTL, flow of 8814be9
     - ECO and GDS; die 4400 x 2200 um
     - -0.105 (ECO)
     - -0.105
     - +0.054
     - 8
     - 0
     - 39,802 (synthesis)
     - 30.6% of own area
   * - top-signoff-7
     - top
     - 8814be9, layout top-route-34
     - whole sign-off; no verdict: two DRC decks had not ended
     - -0.105
     - -0.105
     - pass
     - \-
     - 0 markers in 7 of 9 decks
     - 52,200 placed
     - 9,680,000
   * - top-route-36
     - top
     - trial ECO steps on top-route-34's detailed route, 4 threads
     - ECO; partial sign-off: port skew 0.255 ns and capacitance pass
     - -0.003 (ECO)
     - -0.003
     - +0.049
     - 8
     - 0
     - 39,802 (synthesis)
     - 30.6% of own area
   * - tile-route-14
     - tile
     - e4d2103, make signoff in a clean clone
     - GDS and views; repeats tile-route-13
     - +0.220 (sign-off)
     - 0
     - +0.033
     - \-
     - 0
     - 56,015 (synthesis)
     - 1,426,844
   * - tile-signoff-11
     - tile
     - e4d2103, layout tile-route-14, by make signoff
     - SIGNOFF PASS (lock not applicable in the clone)
     - +0.220
     - 0
     - +0.033
     - \-
     - 0
     - 60,409 placed
     - 1,426,844
   * - tile-signoff-12
     - tile
     - e4d2103, layout tile-route-14, --release
     - SIGNOFF PASS; extra DRC rules left out (release)
     - +0.220
     - 0
     - +0.033
     - \-
     - 0
     - 60,409 placed
     - 1,426,844
   * - top-route-37
     - top
     - e4d2103, make signoff in a clean clone
     - ECO and GDS; die 4400 x 2200 um
     - +0.021 (ECO)
     - 0
     - +0.052
     - 8
     - 0
     - 39,802 (synthesis)
     - 30.6% of own area
   * - top-signoff-8
     - top
     - e4d2103, layout top-route-37, by make signoff
     - setup, port skew, capacitance pass; stale pending rows; ended by
       the out-of-memory killer before mutants, DRC and LVS
     - +0.016
     - 0
     - +0.052
     - \-
     - not run
     - 52,664 placed
     - 9,680,000
   * - top-signoff-9
     - top
     - e4d2103, layout top-route-37, --record with the figure checks
     - runs/signoff.csv written
     - +0.016
     - 0
     - +0.052
     - \-
     - \-
     - \-
     - 9,680,000
   * - top-drc-1
     - top
     - 8814be9, layout top-route-34, DRC with the extra rules
     - stopped at 2 h 28 min; 0 markers in 7 of 9 decks, extra decks 0
       and 4 unfinished
     - \-
     - \-
     - \-
     - \-
     - no verdict
     - \-
     - \-
   * - top-signoff-10
     - top
     - f210c90, layout top-route-37, --release
     - SIGNOFF FAIL on the die area alone (goals); 30 checks pass, extra
       DRC rules left out (release)
     - +0.016
     - 0
     - +0.052
     - \-
     - 0
     - 52,664 placed
     - 9,680,000
   * - top-route-38
     - top
     - trial: trim step on paths within 0.2 ns, on top-route-37's detailed
       route, 4 threads
     - ECO and partial sign-off; flat timing -0.016 ns (was -0.132)
     - +0.027
     - 0
     - +0.053
     - 8
     - \-
     - 39,802 (synthesis)
     - 30.6% of own area
   * - top-route-39
     - top
     - trial: measured trim of delay cells within 0.2 ns, on top-route-37's
       detailed route, 8 threads
     - ECO and partial sign-off: port skew 0.643 ns (fail), flat timing
       -0.047 ns on rdo_in_data[15]
     - +0.021
     - 0
     - +0.054
     - 8
     - \-
     - 39,802 (synthesis)
     - 30.6% of own area
   * - top-route-40
     - top
     - trial: clock delay buffers on free row gaps within 40 um
     - stopped in the ECO's first step: no free place within 40 um of a
       south band driver
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - top-route-41
     - top
     - trial: trim within 0.4 ns, delay buffers on free row gaps within
       150 um (18957cc), on top-route-37's detailed route
     - ECO and partial sign-off: port skew 0.168 ns; flat timing passes
       (+0.024 ns setup, +0.041 ns hold)
     - +0.024
     - 0
     - +0.054
     - 8
     - \-
     - 39,802 (synthesis)
     - 30.6% of own area
   * - tile-route-15
     - tile
     - 18957cc, make signoff in a clean clone
     - GDS and views; same GDS as tile-route-14
     - +0.220 (sign-off)
     - 0
     - +0.033
     - \-
     - 0
     - 56,015 (synthesis)
     - 1,426,844
   * - tile-signoff-13
     - tile
     - 18957cc, layout tile-route-15, by make signoff
     - SIGNOFF PASS (lock not applicable in the clone); mutants 30 of 30,
       19 of 20 with the extra bench
     - +0.220
     - 0
     - +0.033
     - \-
     - 0
     - 60,409 placed
     - 1,426,844
   * - top-route-42
     - top
     - 18957cc, make signoff in a clean clone
     - ECO and GDS; repeats top-route-41
     - +0.024 (ECO)
     - 0
     - +0.054
     - 8
     - 0
     - 39,802 (synthesis)
     - 30.6% of own area
   * - top-signoff-11
     - top
     - 18957cc, layout top-route-42, by make signoff, alone on the
       machine
     - SIGNOFF OPEN on the die area alone; every own check passes
     - +0.024
     - 0
     - +0.054
     - \-
     - 0
     - 52,718 placed
     - 9,680,000
   * - tile-signoff-14
     - tile
     - 18957cc, layout tile-route-15, --release
     - SIGNOFF PASS; mutants 29 of 30, 18 of 20 (extra bench not counted)
     - +0.220
     - 0
     - +0.033
     - \-
     - 0
     - 60,409 placed
     - 1,426,844
   * - top-signoff-12
     - top
     - 18957cc, layout top-route-42, --release
     - SIGNOFF FAIL on the die area alone (goals); 30 checks pass, extra
       DRC rules left out (release)
     - +0.024
     - 0
     - +0.054
     - \-
     - 0
     - 52,718 placed
     - 9,680,000
   * - tile-signoff-15
     - tile
     - 18957cc, layout tile-route-15, --record with the figure checks
     - runs/signoff.csv written
     - +0.220
     - 0
     - +0.033
     - \-
     - \-
     - \-
     - 1,426,844
   * - top-signoff-13
     - top
     - 18957cc, layout top-route-42, --record with the figure checks
     - runs/signoff.csv written
     - +0.024
     - 0
     - +0.054
     - \-
     - \-
     - \-
     - 9,680,000
   * - tile-place-6
     - tile
     - d0103eb RTL, landscape outline, bands along the long side
     - global placement
     - -2.749
     - -480.4
     - +0.093
     - \-
     - \-
     - 56,785
     - 1,425,981
   * - tile-place-7
     - tile
     - d0103eb RTL, trial outline (TILE_DIE_WIDTH=1423.68), bands along the long side
     - global placement
     - -1.981
     - -233.8
     - +0.095
     - \-
     - \-
     - 56,778
     - 1,313,089
   * - tile-place-8
     - tile
     - d0103eb RTL, trial outline, turned bands
     - global placement
     - -1.619
     - -36.3
     - +0.107
     - \-
     - \-
     - 56,794
     - 1,313,089
   * - tile-place-9
     - tile
     - d0103eb RTL, landscape outline, turned bands (9c21ec9)
     - global placement
     - -1.726
     - -38.1
     - +0.109
     - \-
     - \-
     - 56,810
     - 1,425,981
   * - tile-route-16
     - tile
     - release 1.1 RTL, landscape outline 1,546.1 x 922.3 um, bands along
       the long side (f8643f1)
     - detailed route 0 violations; antenna reroute stopped by hand
     - -0.012 (global route; +0.606 after placement)
     - -0.012
     - +0.078
     - 0
     - \-
     - 60,455
     - 1,425,981
   * - tile-place-10
     - tile
     - e0b6de1 RTL, landscape outline 1,387.2 x 922.3 um, bands along the
       long side
     - global placement failed (GPL-0307)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,279,442
   * - tile-place-11
     - tile
     - as tile-place-10, turned bands, pins at the corner
     - global placement failed (GPL-0307)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,279,442
   * - tile-place-12
     - tile
     - as tile-place-11, global placement step limit 1.03
     - legalization (HPWL +120%), stopped in setup repair
     - -12.269 (before repair)
     - -3,463
     - \-
     - \-
     - \-
     - 50,731
     - 1,279,442
   * - tile-route-17
     - tile
     - e0b6de1 RTL, bands along the long side, pins at the corner, step
       limit 1.03 (8b9c170)
     - GDS (+0.378 after the tree, +0.044 at global route)
     - +0.018 (flow)
     - 0
     - +0.036
     - 0
     - \-
     - 54,166
     - 1,279,442
   * - tile-signoff-16
     - tile
     - layout tile-route-17
     - SIGNOFF FAIL: electrical (6 slew pins, 2.68 ns against 2.507 ns) and
       record (figures of release 1.1); every other check passes
     - +0.020
     - 0
     - +0.036
     - \-
     - 0
     - 50,054 (synthesis)
     - 1,279,442
   * - tile-route-18
     - tile
     - c9653b8 (slew and capacitance margins at global route)
     - GDS (+0.041 at global route)
     - +0.098 (flow)
     - 0
     - +0.024
     - 0
     - \-
     - 54,153
     - 1,279,442
   * - tile-signoff-17
     - tile
     - layout tile-route-18
     - SIGNOFF FAIL on the record alone (figures of release 1.1); every
       other check passes
     - +0.096
     - 0
     - +0.024
     - \-
     - 0
     - 50,054 (synthesis)
     - 1,279,442
   * - tile-signoff-18
     - tile
     - layout tile-route-18, which the tile flow of main rebuilds at eight
       threads stage by stage the same
     - SIGNOFF PASS with the figures recorded (``--record``)
     - +0.096
     - 0
     - +0.024
     - \-
     - 0
     - 50,054 (synthesis)
     - 1,279,442
   * - tile-signoff-19
     - tile
     - layout of a clean ``make signoff`` of 6d0a1b3, equal to tile-route-18
     - SIGNOFF PASS, the record check included
     - +0.096
     - 0
     - +0.024
     - \-
     - 0
     - 50,054 (synthesis)
     - 1,279,442
   * - tile-signoff-20
     - tile
     - 0531b43 (release 1.2), layout of its clean ``make signoff``, equal to
       tile-route-18
     - SIGNOFF PASS, the record check included; mutants 30 of 30, 19 of 20
     - +0.096
     - 0
     - +0.024
     - \-
     - 0
     - 50,054 (synthesis), 54,197 placed
     - 1,279,442
   * - tile-signoff-21
     - tile
     - 0531b43 (release 1.2), layout of tile-signoff-20, ``--release``
     - SIGNOFF PASS; mutants 29 of 30, 18 of 20 (extra bench not counted)
     - +0.096
     - 0
     - +0.024
     - \-
     - 0
     - 50,054 (synthesis), 54,197 placed
     - 1,279,442
   * - top-route-43
     - top
     - d0103eb RTL, cluster floorplan, trial tile abstract, released tile Liberty (estimate)
     - global route; tile pins mid-edge, SRAM registers free
     - -1.281 (after the tree; -1.899 after placement)
     - -13.31
     - +0.080
     - 7,451
     - \-
     - 49,181
     - 7,628,418
   * - top-route-44
     - top
     - as top-route-43, 10 rows at each SRAM's pins
     - global route; stopped after the congestion report
     - -2.227 (after the tree; -2.740 after placement)
     - -93.02
     - +0.080
     - 11,345
     - \-
     - 49,098
     - 7,628,418
   * - top-route-45
     - top
     - as top-route-43, SRAM registers and feeder held
     - global route; stopped after the congestion report
     - -2.021 (after the tree; -2.510 after placement)
     - -79.86
     - +0.080
     - 7,687
     - \-
     - 48,970
     - 7,628,418
   * - top-route-46
     - top
     - tile pins next to the channel, south tiles mirrored, 15 um tile halos
     - clock tree stage failed (DPL-0036, 25 cells in the south band)
     - -2.201 (after placement)
     - -406.6
     - \-
     - \-
     - \-
     - \-
     - 7,628,418
   * - top-route-47
     - top
     - as top-route-46, channel rows cut to the column (bd7a5a2)
     - global route; timing repair there not run
     - -2.270 (after the tree; -2.406 after placement)
     - -100.9
     - +0.054
     - 3,540
     - \-
     - 49,146
     - 7,628,418
   * - top-route-48
     - top
     - as top-route-47, SRAM registers at the gap's end at the group density
     - global placement failed (GPL-0305)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,628,418
   * - top-route-49
     - top
     - as top-route-48, those regions at 40%
     - global route; its timing repair stopped (GRT-0232)
     - -1.738 (after the tree; -2.172 after placement)
     - -39.42
     - +0.079
     - 3,550
     - \-
     - 49,107
     - 7,628,418
   * - top-route-50
     - top
     - 8b9c170, stacks against the column's east side, 1,387.2 um tile, abstract with Metal5 blocked whole, released tile Liberty (estimate)
     - global route
     - +0.050 (after the tree; -0.047 after placement)
     - 0.000
     - +0.079
     - 4,081
     - \-
     - 46,467
     - 7,628,418
   * - top-route-51
     - top
     - as top-route-50, the tile flow's abstract, south band clock legs
     - global route
     - +0.050 (after the tree; -0.047 after placement)
     - 0.000
     - +0.080
     - 3,078
     - \-
     - 46,416
     - 7,628,418
   * - top-route-52
     - top
     - as top-route-51, seg\_ pins paired within the channel mouth
     - global route and its timing repair
     - +0.007 (at global routing; +0.056 after the tree)
     - 0.000
     - +0.080
     - 3,077
     - \-
     - 46,770
     - 7,628,418
   * - top-route-53
     - top
     - as top-route-52, seg\_ wires without repeaters
     - detailed route; routed timing on the extraction, own OpenSTA session
     - +0.178 (routed; -0.049 at global routing, +0.056 after the tree)
     - 0.000
     - +0.057
     - 1
     - 0 (router)
     - 46,499
     - 7,628,418
   * - top-route-54
     - top
     - as top-route-53, views of the routed tile of tile-route-17
     - global route and its timing repair
     - -0.276 (at global routing; +0.054 after the tree)
     - -0.596
     - +0.043
     - 963
     - \-
     - 46,538
     - 7,628,418
   * - top-route-55
     - top
     - as top-route-54, no share of Metal5 kept free in global routing
     - global route and its timing repair
     - -0.034 (at global routing; +0.054 after the tree)
     - -0.159
     - +0.012
     - 0
     - \-
     - 46,308
     - 7,628,418
   * - top-route-56
     - top
     - 4a99c5f, views of tile-route-18, eight threads
     - legal placement: ODB-1200 at the core reset synchronizer's delay cell
     - -0.642 (after global placement)
     - -10.86
     - \-
     - \-
     - \-
     - \-
     - 7,628,418
   * - top-route-57
     - top
     - 9096493, a delay cell on each rst_n branch
     - GDS (-0.365 at global routing; +0.039 after the tree)
     - +0.046 (flow, after the ECO)
     - 0
     - +0.054
     - 0
     - \-
     - 47,253
     - 7,628,418
   * - top-signoff-13
     - top
     - layout top-route-57, figures recorded (``--record``)
     - SIGNOFF FAIL on drc (132 NW.b1 markers over the SRAMs) and goals
       (the die-area row in the pending list, whose goal is met)
     - +0.046
     - 0
     - +0.054
     - \-
     - 132
     - 35,510 (synthesis), 47,253 placed
     - 7,628,418
   * - top-route-58
     - top
     - 7685132, SRAM end halos of 4 um
     - GDS (-1.001 at global routing; +0.025 after the tree)
     - -0.014 (sign-off timing, --only)
     - -0.014
     - +0.060
     - 1
     - 0
     - \-
     - 7,628,418
   * - top-route-59
     - top
     - as top-route-58, halos of 8.5 um, four threads
     - stopped in detailed routing (-0.734 at global routing)
     - \-
     - \-
     - \-
     - 2
     - \-
     - \-
     - 7,628,418
   * - top-route-60
     - top
     - f155f22, buffers beside single-size gates at global routing
     - stopped in detailed routing (-0.338 at global routing)
     - \-
     - \-
     - \-
     - 1
     - \-
     - \-
     - 7,628,418
   * - top-route-61
     - top
     - 4ce049c, a buffer at each SRAM clock pin
     - GDS (-0.242 at global routing)
     - +0.077 (flow, after the ECO)
     - 0
     - +0.070
     - 1
     - \-
     - \-
     - 7,628,418
   * - top-route-62
     - top
     - a89b4d1 (main 2c66290), capture clock delay below 0.1 ns in the ECO
     - GDS (the detailed route of top-route-61)
     - +0.119 (flow, after the ECO)
     - 0
     - +0.070
     - 1
     - \-
     - \-
     - 7,628,418
   * - top-signoff-14
     - top
     - layout top-route-62, figures recorded (``--record``)
     - SIGNOFF PASS
     - +0.119
     - 0
     - +0.070
     - \-
     - 0
     - 35,510 (synthesis), 47,034 placed
     - 7,628,418
   * - top-signoff-15
     - top
     - 0531b43 (release 1.2), layout of its clean ``make signoff``, equal to
       top-route-62
     - SIGNOFF PASS, the record check included; every own check passes
     - +0.119
     - 0
     - +0.070
     - 1 (flow)
     - 0
     - 35,510 (synthesis), 47,034 placed
     - 7,628,418
   * - top-signoff-16
     - top
     - 0531b43 (release 1.2), layout of top-signoff-15, ``--release``
     - SIGNOFF PASS; extra DRC rules left out (release)
     - +0.119
     - 0
     - +0.070
     - \-
     - 0
     - 35,510 (synthesis), 47,034 placed
     - 7,628,418
   * - top-route-67
     - top
     - 3d786eb (release 1.3 RTL), flow of 780269c
     - final layout, after the ECO (trials 63 to 66 in top_route.rst,
       section 24)
     - +0.103
     - 0
     - +0.062
     - 193
     - 0 (router)
     - 46,434 (synthesis)
     - 7,628,418
   * - tile-signoff-22
     - tile
     - 84718f8 (release 1.3), clean clone
     - SIGNOFF PASS, record included
     - +0.096
     - 0
     - +0.024
     - \-
     - 0
     - 50,054 (synthesis), 54,197 placed
     - 1,279,442
   * - tile-signoff-23
     - tile
     - 84718f8 (release 1.3), layout of tile-signoff-22, ``--release``
     - SIGNOFF PASS
     - +0.096
     - 0
     - +0.024
     - \-
     - 0
     - 50,054 (synthesis), 54,197 placed
     - 1,279,442
   * - top-signoff-18
     - top
     - 84718f8 (release 1.3), clean clone, layout equal to top-route-67
     - SIGNOFF PASS, record and levels included
     - +0.103
     - 0
     - +0.062
     - \-
     - 0
     - 46,434 (synthesis), 59,644 placed
     - 7,628,418
   * - top-signoff-19
     - top
     - 84718f8 (release 1.3), layout of top-signoff-18, ``--release``
     - SIGNOFF PASS; extra DRC rules left out (release)
     - +0.103
     - 0
     - +0.062
     - \-
     - 0
     - 46,434 (synthesis), 59,644 placed
     - 7,628,418
   * - top-signoff-17
     - top
     - 3d786eb, layout top-route-67
     - SIGNOFF FAIL: lvs and levels (the tile stream had been streamed
       again after its run), record (before runs/signoff.csv held the new
       top); LVS passed on the released tile's stream
     - +0.103
     - 0
     - +0.062
     - \-
     - 0
     - 46,434 (synthesis), 59,644 placed
     - 7,628,418
   * - top-route-68
     - top
     - d582f36
     - legal placement; stopped (idle signal from the due decision)
     - -4.078
     - \-
     - \-
     - \-
     - \-
     - 49,330 (synthesis)
     - 7,628,418
   * - top-route-69
     - top
     - 4325abe
     - global routing; stopped (queue count launched the sweepers)
     - -0.758 (tree)
     - \-
     - +0.080
     - \-
     - \-
     - 49,330 (synthesis)
     - 7,628,418
   * - top-route-70
     - top
     - ca2c36a
     - legal placement; stopped for the next commit
     - -3.879
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,628,418
   * - top-route-71
     - top
     - 6fd811a
     - global routing repair; placed without timing weights after RSZ-2008
     - -5.782
     - -67.166
     - +0.016
     - 1,192
     - \-
     - 49,704 (synthesis)
     - 7,628,418
   * - top-route-72
     - top
     - 84718f8 (release 1.3), in a clone, as a reference
     - global routing repair
     - -0.274
     - \-
     - +0.053
     - 193
     - \-
     - 46,434 (synthesis)
     - 7,628,418
   * - top-route-73
     - top
     - 6fd811a, flow of 61ed8af
     - final layout, after the ECO (top_route.rst, section 25)
     - +0.103
     - 0
     - +0.051
     - 1,351
     - 0 (router)
     - 49,704 (synthesis)
     - 7,628,418
   * - tile-signoff-24
     - tile
     - 80b5426, main's build, layout equal in figures to tile-route-18
     - SIGNOFF PASS
     - +0.096
     - 0
     - +0.024
     - \-
     - 0
     - 50,054 (synthesis)
     - 1,279,442
   * - top-signoff-20
     - top
     - 80b5426, main's build, layout top-route-73
     - SIGNOFF FAIL: crossings (status snapshot cleared by ring_rst_n
       without a synchronizer), electrical (two pins at fanout 10)
     - +0.103
     - 0
     - +0.066
     - \-
     - 0
     - 49,704 (synthesis)
     - 7,628,418
   * - top-route-74
     - top
     - 79b65e1, flow of 05ab053, ECO of 632a0a1
     - final layout, after the ECO (top_route.rst, section 26)
     - +0.056
     - 0
     - +0.038
     - 33
     - 0 (router)
     - 49,352 (synthesis)
     - 7,628,418
   * - tile-signoff-25
     - tile
     - 05ab053, clean clone, layout equal in files to tile-route-18
     - SIGNOFF PASS
     - +0.096
     - 0
     - +0.024
     - \-
     - 0
     - 50,054 (synthesis)
     - 1,279,442
   * - top-signoff-21
     - top
     - 79b65e1, main's build, layout top-route-74 after its first ECO
     - SIGNOFF FAIL: electrical (ten scan_en buffer inputs over the slew
       limit at slow)
     - +0.065
     - 0
     - +0.051
     - \-
     - 0
     - 49,352 (synthesis)
     - 7,628,418
   * - top-signoff-22
     - top
     - 79b65e1, main's build, layout top-route-74 after the ECO of 632a0a1
     - SIGNOFF PASS
     - +0.056
     - 0
     - +0.052
     - \-
     - 0
     - 49,352 (synthesis)
     - 7,628,418
   * - tile-signoff-26
     - tile
     - 632a0a1, clean make signoff, layout equal in files to tile-route-18
     - SIGNOFF PASS
     - +0.096
     - 0
     - +0.024
     - \-
     - 0
     - 50,054 (synthesis)
     - 1,279,442
   * - top-signoff-23
     - top
     - 632a0a1, clean make signoff (records of e7bb9cc), layout equal in
       files to top-route-74
     - SIGNOFF PASS
     - +0.056
     - 0
     - +0.052
     - \-
     - 0
     - 49,352 (synthesis)
     - 7,628,418
   * - top-drc-74
     - top
     - 632a0a1, main's build, layout top-route-74, DRC with the extra rules
     - DRC only, 862 rules in 3,587 s
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - 7,628,418
   * - tile-signoff-27
     - tile
     - d5a92fd, clean make signoff, layout equal in files to tile-route-18
     - SIGNOFF PASS
     - +0.096
     - 0
     - +0.024
     - \-
     - 0
     - 50,054 (synthesis)
     - 1,279,442
   * - top-signoff-24
     - top
     - d5a92fd, clean make signoff, layout equal in files to top-route-74;
       all eleven own checks pass
     - SIGNOFF PASS
     - +0.056
     - 0
     - +0.052
     - \-
     - 0
     - 49,352 (synthesis)
     - 7,628,418
   * - tile-signoff-28
     - tile
     - e5f3538, clean make signoff, layout equal in files to tile-route-18
     - SIGNOFF PASS
     - +0.096
     - 0
     - +0.024
     - \-
     - 0
     - 50,054 (synthesis)
     - 1,279,442
   * - top-route-75
     - top
     - e5f3538, clean make signoff (head runs)
     - detailed routing, not converged (top_route.rst, section 27)
     - -0.778 (global route repair)
     - -41.93
     - -0.111 (fast)
     - 858
     - 2,317 at iteration 67 (router)
     - 54,889 (synthesis)
     - 7,628,418
   * - top-route-76
     - top
     - variant of e5f3538 with one start pointer per group, not on main
     - global route repair, stopped with GRT-0232 (top_route.rst,
       section 27.4)
     - -3.098 (first global route)
     - -918.8
     - -0.734 (fast)
     - 544 (first global route)
     - \-
     - 54,674 (synthesis)
     - 7,628,418
   * - top-route-77
     - top
     - c9fdf7b, own build on stand-in tile views from the tile's global placement, four threads
     - clock tree and a first global route of the placement (top_route.rst, section 28.1)
     - -1.180 (tree)
     - \-
     - \-
     - 432 (first global route of the placement)
     - \-
     - 54,889 (synthesis)
     - 7,628,418
   * - top-route-78
     - top
     - c9fdf7b with the group slices at 70%, own build on stand-in tile views
     - global route repair (top_route.rst, section 28.1)
     - -1.784 (global route repair)
     - -27.77
     - +0.038 (fast)
     - 247 (34 at the first global route of the placement)
     - \-
     - 54,889 (synthesis)
     - 7,628,418
   * - top-route-79
     - top
     - 825e2f2, main's build
     - global placement, diverged with GPL-0307 (top_route.rst, section 28.2)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 54,889 (synthesis)
     - 7,628,418
   * - tile-signoff-29
     - tile
     - 2f7398f, main's build from an empty folder, layout equal in files to tile-route-18
     - SIGNOFF PASS
     - +0.096
     - 0
     - +0.024
     - \-
     - 0
     - 50,054 (synthesis)
     - 1,279,442
   * - top-route-80
     - top
     - 2f7398f, main's build, ECO and final layout by the flow of 845e1a9
     - final layout and hand-off views, detailed route not converged (top_route.rst, sections 28.3 and 28.4)
     - -0.839 (ECO)
     - -4.269
     - -0.016 (fast, ECO)
     - 372
     - 1,677 after detailed routing, 1,403 after the ECO (router)
     - 54,889 (synthesis)
     - 7,628,418
   * - tile-signoff-30
     - tile
     - 2f7398f, main's build, the same layout with its stream written again
     - SIGNOFF PASS
     - +0.096
     - 0
     - +0.024
     - \-
     - 0
     - 50,054 (synthesis)
     - 1,279,442
   * - top-signoff-26
     - top
     - 2f7398f, top-route-80's detailed route finished without the ECO, in a build folder of its own
     - SIGNOFF FAIL: routing, drc, lvs, slack, clocks, levels, record (top_route.rst, section 28.5)
     - -0.865
     - -15.18
     - +0.019
     - \-
     - 766 (router), 63 (deck)
     - 54,889 (synthesis)
     - 7,628,418
   * - top-signoff-27
     - top
     - 2f7398f with the flow of 845e1a9, main's build, layout top-route-80 after the ECO, ``--record``
     - SIGNOFF FAIL: routing, drc, lvs, slack, listed in signoff/pending (top_route.rst, section 28.5)
     - -0.839
     - -4.27
     - -0.016 (fast)
     - \-
     - 717 (router), 57 (deck)
     - 54,889 (synthesis)
     - 7,628,418
   * - top-route-81
     - top
     - 1cdaeec, main's build on stand-in tile views from the tile's global placement
     - global route repair, stopped with GRT-0232 (top_route.rst, section 29)
     - -3.340 (clock tree)
     - -2,768
     - +0.080 (fast)
     - 3,158
     - \-
     - 59,381 (synthesis)
     - 7,628,418
   * - top-route-82
     - top
     - e674908 (runs at the write stage), main's build on stand-in tile views
     - global route repair, ended by hand after the first global route (top_route.rst, section 29.1)
     - -1.199 (clock tree)
     - -15.85
     - +0.079 (fast)
     - 1,880
     - \-
     - 59,011 (synthesis)
     - 7,628,418

Records:

- ``tile_synthesis.rst``: first synthesis, cell count and the size of
  ``FIT_UNITS``
- ``tile_area.rst`` and ``top_area.rst``: the area recovery of release 1.2
  at synthesis, by unit and commit
- ``tile_placement.rst``: placement of the tile on three RTL snapshots
- ``top_placement.rst``: first placement of the top
- ``function_signoff.rst``: testbench and mutant runs of the sign-off
  command
- ``tile_route.rst``: clock tree, routing and sign-off of the tile
- ``top_route.rst``: scan chains, clock trees, routing and sign-off of the
  top, the release runs of release 1.2 (section 23), the trials of
  release 1.3 (section 24) and of main after it (sections 25 and 26,
  with the clean ``make signoff`` of commit d5a92fd in section 26.8), and
  the head runs' layouts top-route-75 and 76 (section 27), and main's
  layout top-route-80 with its trials and sign-off runs (section 28), and
  the placement trials top-route-81 and 82 of the ring runs (section 29)
- ``dispatcher_mutants.rst``: hand-made mutants of the record of newest
  hits of release 1.3
- ``ring_runs.rst``: bench and model runs of the group ring runs that
  replaced the sweep
- ``signoff.csv``: the figures of the last recorded sign-off run of each
  level, written by ``signoff run --record``
