Sign-off pass
=============

This pass made the last RTL changes that the earlier runs called for, took
both levels to GDS again from that RTL, and ran the sign-off command whole on
each level with ``--record``.

RTL changes
-----------

The idle-power run had found 2,929 of 17,293 flops (16.9%) on free-running
clocks, most of them each partition's ring frame (208), status snapshot (207)
and event counters (99). Each now has its own clock gate: the frame is
clocked only while it shifts, loads or clears its flag, the snapshot only on
a copy, and each counter half only when it counts. The top's block staging
and strip buffer memory clocks now run during reset, as the partition's do,
so that the SRAM wrapper's pin registers start known; gate simulation from a
random start had failed on this. Two mutants of the new counter gating
survived the bench, so the counters run now idles across the idle counter's
carry and checks every counter after a core reset. Synthesis of the partition
went from 14,489 to 14,010 cells.

Partition
---------

The partition was rebuilt from synthesis (outline 1,264.8 by 846.72 um at
52.23%), with scan chains that now start on a ``core_clk`` flop and end on a
flop with a reset. The whole run,
``make signoff-search_partition SIGNOFF_RECORD=--record``, took 88 minutes
at four cores:

.. code-block:: text

   PASS  size         2 of 2 items passed
           cells 13193 cells (at most 48000), buffers and ties aside; 32000 planned
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  coverage     3 of 3 items passed
           lines 99.065 % (at least 90), branches 96.552 % (at least 90)
   PASS  ir           2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
           synth/test=workload passes from seed1, seed2, seed3, ones
   PASS  mutants      2 of 2 items passed
           all 86.667 % (at least 85), control 75 % (at least 70)
   PASS  drc          3 of 3 items passed
           deck ran 862 KLayout rules
   figures: setup_slack_ns=0.71519 hold_slack_ns=0.043958 power_mw=20.782
   SIGNOFF PASS search_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The global route ended with 2 overflowed tracks on 2 gcell edges, and the
detailed router with no violation. Static drop is 0.021% against the
partition's 1.5% share.

Top
---

The top was taken to GDS eleven times in this pass. Each row is a layout that
decided something, judged by ``signoff run --only slack,electrical,clocks,ir``
on the routed partition's views.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - global route overflow, tracks
     - setup, ns
     - hold, removal, ns
     - other misses
   * - 3
     - chains start on ``core_clk`` flops, port buffers kept, capacitance
       repaired after the global-route timing repair, the top's own layer
       adjustments
     - 195
     - -0.847 (reset into partition 0)
     - +0.015
     - 332 fF against 300
   * - 4
     - buffer tree for the synchronized core reset
     - 133
     - +0.116
     - -0.039 (shift removal)
     - none
   * - 5
     - south strip 125 um
     - 3
     - -0.066 (memory test compare)
     - -0.040 (shift)
     - ``bist_en`` to tready -1.19 in shift
   * - 6
     - shift setup, hold and removal repair, setup margin 0.15 ns, hold
       margin of 0.45 ns into registers that take partition outputs
     - 5
     - -1.74 (reset tree padded)
     - pass
     - recovery -0.40, 313 fF, about 2,500 hold buffers; margin dropped
   * - 7
     - smallest buffer barred from repair, reset tree kept from repair
     - 56
     - -1.37 (reset)
     - -0.092 (port)
     - recovery -0.61
   * - 8
     - boundary margin dropped, removal margin 0.3 ns
     - 43
     - -1.26 (weak inverter pairs)
     - -0.082 (port)
     - barring dropped
   * - 9
     - capacitance margin 45% at global route
     - 1
     - -0.909 (reset into partition 0)
     - -0.057 (shift)
     - removal -0.056
   * - 10
     - reset into the partitions bounded as the reset pin is, reset tree
       free again, shift hold margin 0.2 ns
     - 14
     - -0.108 (strip buffer to partition 1)
     - +0.014
     - none
   * - 11
     - ECO on the routed database, setup margin 0.4 ns on the flow's
       extraction (185 buffers, 39 resized, 528 nets routed again)
     - 14
     - +0.250
     - +0.014
     - none

Layout 11 passes slack in every mode and corner (setup +0.250 ns at the slow
corner, hold +0.014 ns at the fast corner, shift setup +1.18 ns),
electrical, clocks, routing and antennas, with a static drop of 0.150%
against the top's 1.0% share (an estimate, since the partitions' power
reaches the top through their Liberty only). The clock reaches the top's
registers at a mean of 4.41 ns at the slow corner.

Project checks on layout 11
---------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state outputs after reset (RTL, synthesis, layout netlists)
     - pass
   * - search end to record, all partitions active
     - 8 cycles for all 32 records (limit 8)
   * - scan shift through all 16 chains
     - pass, 1,078 to 1,082 flops (top 231 or 232, partition segment 847
       to 851), 0.4% apart
   * - March C- on all 16 SRAMs in netlist simulation
     - pass in 10,253 cycles; a planted stuck bit fails it
   * - SRAM path slack after BIST and scan
     - pass at both levels
   * - flat timing, register paths, every mode
     - setup +1.11 ns (func, slow); hold -0.157 ns (slow) and -0.112 ns
       (fast), at the partition boundary and at SRAM data and enable pins

Flat hold misses where the views see none. The partition's fast view gives
clock-to-output arcs about 0.2 ns later than flat timing of the routed
partition finds, and a boundary margin of that size in the top's flow
(layout 6) took 2,561 hold buffers and padded the reset tree, so it was
dropped. Flat timing stays open.

Top whole run
-------------

The first whole runs of the top stopped on items of the configuration: the
unread ``tlast`` inputs, a scan-only crossing from a ring-clock lockup latch
into a partition's scan input, the partitions' scan inputs rewired by the
stitching, and the partition's passing report, which LVS and the levels check
must be pointed at. Each is now listed with its reason. Gate simulation then
failed from random starts: a partition's event counters and output credits
kept their random start values, because their clock gates were closed while
the reset was held from time zero, so the simulator saw no edge. The bench
now opens the gates with ``test_mode`` for the first two ring cycles of the
power-on reset. The last whole run,
``make signoff-motion_search SIGNOFF_RECORD=--record`` at commit fa415e6's
bench and layout 11, took 41 minutes and gave:

.. code-block:: text

   PASS  size         2 of 2 items passed
           cells 7686 cells (at most 36000), buffers and ties aside; 24000 planned
   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    14 of 14 items passed
   PASS  coverage     3 of 3 items passed
           lines 99.046 % (at least 90), branches 97.021 % (at least 90)
   PASS  electrical   28 of 28 items passed
   PASS  slack        72 of 72 items passed
   PASS  clocks       21 of 21 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one
           line is wider than 2.5 um and the parallel run is more than 50.0 um is 5.0 um'
           at (1666.08, 981.17) in motion_search
   PASS  ir           2 of 2 items passed
           drop/VDD 0.17683 % (at most 1)
   PASS  lvs          12 of 12 items passed
           note: black boxes, not checked inside: search_partition (passed in
           build/search_partition/signoff/report.json)
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
           all 86.667 % (at least 85), control 75 % (at least 70)
   PASS  levels       1 of 1 items passed
   figures: setup_slack_ns=0.24974 hold_slack_ns=0.014241 power_mw=92.501 mb_cycles_at_32_columns=4249
   SIGNOFF FAIL motion_search (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

The DRC marker is a 2 um TopMetal2 strap that the grid generator added along
the channel between the partition rows, 4.34 um from the 6 um VSS strap at
y = 986.34 um, where the rule for wide lines asks 5.0 um. It stays open, with
flat timing, in ``signoff/pending``.
