Runs
====

Each row is one run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.2 ns setup uncertainty. Before the
clock tree the clocks are ideal and the wires are estimated, so placed
figures are estimates of the routed ones. Figures that rest on the SRAM
Liberty alone are estimates. A dash means that the stage did not reach the
figure. Hold is at the fast corner where it is the worse one.

``signoff.csv`` in this folder is written by the sign-off command's
``--record`` option (``make signoff-LEVEL SIGNOFF_RECORD=--record``) and
holds the main figures of the last whole run of each level, against which the
next whole run's record check compares.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS, ns
     - TNS, ns
     - hold, ns
     - overflow
     - DRC
     - cell area, um2
   * - `first synthesis <first_synthesis.rst>`__, 32 columns
     - partition
     - 1d49d5a
     - synthesis
     - -0.54
     - -7.0
     - -
     - -
     - -
     - 361,000
   * - first synthesis, 16 columns
     - partition
     - 1d49d5a
     - synthesis
     - -0.57
     - -4.7
     - -
     - -
     - -
     - 268,698
   * - `first placement <first_placement.rst>`__, 32 columns
     - partition
     - 486a761
     - detailed placement
     - +0.03 (flow), +0.96 (func)
     - 0
     - -
     - 0, peak 85%
     - -
     - 463,135
   * - first placement
     - top
     - 486a761
     - detailed placement
     - -6.66 (flow), -0.90 (func)
     - -2,798 (flow), -3.1 (func)
     - -
     - 0, peak 105%
     - -
     - 327,251
   * - `second placement <second_placement.rst>`__, 16 columns
     - partition
     - d10df61
     - detailed placement, scan stitched
     - +1.18
     - 0
     - -
     - 0
     - -
     - 337,330
   * - second placement
     - top
     - d10df61
     - detailed placement, scan stitched
     - +0.48
     - 0
     - -
     - 0
     - -
     - 322,640
   * - `partition routed <partition_routed.rst>`__
     - partition
     - b8f4b0e
     - GDS
     - +0.71
     - 0
     - +0.08 (fast)
     - 0
     - 0 router
     - 358,186
   * - `top routed <top_routed.rst>`__, run 7
     - top
     - 537d257
     - GDS merged
     - -2.15 (func)
     - -2.15
     - +0.044
     - 9,306
     - 0 router, drc not run
     - 366,456
   * - `partition sign-off <partition_signoff.rst>`__
     - partition
     - 537d257
     - whole sign-off, FAIL on gatesim, structure, record
     - +0.645
     - 0
     - +0.049
     - 0
     - 0
     - 359,367
   * - `sign-off pass <signoff_pass.rst>`__
     - partition
     - 865da66
     - whole sign-off, SIGNOFF PASS
     - +0.715
     - 0
     - +0.044
     - 2
     - 0
     - 353,583
   * - sign-off pass, layout 11
     - top
     - a0a36d4
     - GDS merged, ECO
     - +0.250
     - 0
     - +0.014
     - 14
     - 0 router
     - 384,479
   * - sign-off pass, top whole run
     - top
     - fa415e6
     - whole sign-off, FAIL on DRC only (one TM2.bR marker)
     - +0.250
     - 0
     - +0.014
     - 14
     - 1 (TM2.bR)
     - 384,479
   * - `closure <closure.rst>`__, paired straps, lane 90 um, two-cut vias
     - top
     - a9b8905
     - GDS merged, ECO
     - -0.75 (recovery, reset)
     - -8.7
     - +0.09
     - 2 (3 after repairs)
     - 0 router
     - -
   * - closure, trees along the ring, wires per corner
     - top
     - 40ed48f
     - GDS merged, ECO; quick sign-off of slack, electrical, clocks
     - +0.133
     - 0
     - +0.060
     - 5 (20 after repairs)
     - 0 router
     - 379,516
   * - `first closing run <first_closing_run.rst>`__
     - partition
     - 17d782e
     - clean make signoff, SIGNOFF PASS
     - +0.715
     - 0
     - +0.044
     - 0
     - 0 (with extra rules)
     - 353,583
   * - first closing run
     - top
     - 17d782e
     - clean make signoff, SIGNOFF PASS; project checks pass but view-correlation
     - +0.133
     - 0
     - +0.060
     - 5 (20 after repairs)
     - 0 (main rules)
     - 379,516
   * - `views from sign-off's extraction <closure.rst>`__
     - top
     - 69c704e
     - rebuilt from the clock tree on the new views; timing and electrical
       sign-off fail in shift and on one load
     - +0.094 (flat)
     - 0
     - -0.137 (shift removal)
     - 12
     - -
     - -
   * - `routed shift ECO <closure.rst>`__
     - top
     - 02d19a1
     - sign-off of timing and layout without DRC and LVS
     - +0.107
     - 0
     - +0.077 (shift slow)
     - 12
     - -
     - -
   * - `closing run <closing_run.rst>`__
     - partition
     - 9142747
     - clean make signoff, SIGNOFF PASS; release run SIGNOFF PASS
     - +0.715
     - 0
     - +0.044
     - 0
     - 0 (with extra rules)
     - 353,583
   * - `closing run <closing_run.rst>`__
     - top
     - 9142747
     - clean make signoff, SIGNOFF PASS, every project check passes; release
       run SIGNOFF PASS
     - +0.107
     - 0
     - +0.077 (shift slow)
     - 12
     - 0 (main rules)
     - 385,346
   * - `release 1.0.1 run <release_1_0_1.rst>`__
     - partition
     - bd70a0d
     - clean make signoff, SIGNOFF PASS; release run SIGNOFF PASS
     - +0.715
     - 0
     - +0.044
     - 0
     - 0 (with extra rules)
     - 353,583
   * - `release 1.0.1 run <release_1_0_1.rst>`__
     - top
     - bd70a0d
     - clean make signoff, SIGNOFF PASS, every project check passes; release
       run SIGNOFF PASS; hand-off and stricter antenna deck
     - +0.107
     - 0
     - +0.077 (shift slow)
     - 12
     - 0 (main rules)
     - 385,346
   * - `release 1.1 candidate <release_1_1.rst>`__, capture branch on a
       ``sg13g2_buf_4``
     - both
     - a320772
     - clean make signoff: partition SIGNOFF PASS, top SIGNOFF FAIL (port
       register skew 0.505 ns, slew 2.562 ns)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - `release 1.1 run <release_1_1.rst>`__
     - partition
     - c240473
     - clean make signoff, SIGNOFF PASS; release run SIGNOFF PASS
     - +0.750
     - 0
     - +0.094
     - 0
     - 0 (with extra rules)
     - 348,338
   * - `release 1.1 run <release_1_1.rst>`__
     - top
     - c240473
     - clean make signoff, SIGNOFF PASS, every project check passes; release
       run SIGNOFF PASS; hand-off and stricter antenna deck
     - +0.056
     - 0
     - +0.075 (shift fast)
     - 27
     - 0 (main rules)
     - 365,404
   * - `overflow attempts <release_1_1.rst>`__ (wider lane, one-cut via
       stacks, whole route, straps moved), on the partition of c240473
     - top
     - c240473 with each change
     - global route
     - -0.04 to -1.19 (flow; -0.10 at c240473)
     - -0.08 to -29.4 (flow; -0.47 at c240473)
     - +0.10 to -0.15 (flow)
     - 8 to 66
     - -
     - -
   * - `release 1.0.1 run again <release_1_1.rst>`__, for the power split
     - both
     - bd70a0d
     - clean make signoff, SIGNOFF PASS at both levels, record check passing,
       every project check passes
     - +0.715 and +0.107
     - 0
     - +0.044 and +0.077
     - not read
     - 0
     - 353,583 and 385,346
   * - `release 1.2 run <release_1_2.rst>`__, the zero-vector bias as an ECO
     - both
     - 35e851b
     - clean make signoff: release 1.1 again and both ECO configurations,
       SIGNOFF PASS at every level, every project check passes on the ECO'd
       design
     - +0.650 (partition), +0.056 (top)
     - 0
     - +0.094 and +0.075 (shift fast)
     - 27 (top, unchanged)
     - 0
     - 351,810 and 365,404
   * - `release 2.0 first synthesis <release_2_0_first_pass.rst>`__, 32 columns
     - partition
     - b55c5fe
     - synthesis
     - -0.59
     - -6.7
     - -
     - -
     - -
     - 595,306 with macros
   * - release 2.0 first placement
     - both
     - b55c5fe
     - placement, ideal clocks
     - +1.034 and +0.467
     - 0
     - -
     - -
     - -
     - 440,097 and 319,258
   * - `release 2.0 first full pass <release_2_0_first_pass.rst>`__
     - both
     - dc65e78 (built), 247111c (signed off)
     - GDS, SIGNOFF PASS at both levels with --record, every project check passes
     - +0.679 and +0.035
     - 0
     - +0.069 and +0.021
     - top 5 at the first route
     - 0
     - 468,850 and 373,605
   * - `release 2.0, port and crossing faults mended <release_2_0_mended.rst>`__
     - both
     - a32f5d1
     - GDS, SIGNOFF PASS at both levels with --record from one make signoff, every project check but view-correlation passes
     - +0.612 and +0.060
     - 0
     - +0.050 and +0.019
     - top 13 at the first route
     - 0
     - 474,348 and 380,144
   * - `release 2.0, bist_en sampled by timed registers, flat reading mended <release_2_0_bist_en.rst>`__
     - both
     - c54e3b1
     - GDS, SIGNOFF PASS at both levels with --record from one make signoff, every project check passes
     - +0.748 and +0.069
     - 0
     - +0.044 and +0.005
     - top 4 at the first route
     - 0
     - 468,364 and 360,278
   * - `release 2.0, a beat taken as bist_en rises kept through a BIST run <release_2_0_bist_beat.rst>`__
     - both
     - c12bbcc
     - GDS, SIGNOFF PASS at both levels with --record from one make signoff, every project check passes; the partition's layout that of c54e3b1
     - +0.748 and 0 (a lockup latch borrowing 0.026 ns)
     - 0
     - +0.044 and +0.031
     - top 3 at the first route
     - 0
     - 468,364 and 371,542
