Closure of both levels
======================

These runs took the design from the first whole sign-off (the partition
passing, the top failing one DRC marker, flat timing missing hold) to the
closing run. Each layout was rebuilt from the committed scripts. Figures
marked "flow" are the flow's own timing after the top's ECO; "sign-off" means
the sign-off command's slack check on the same database.

Top DRC
-------

The only DRC marker of the top was TM2.bR (5.0 um between wide TopMetal2
lines) at (1666.08, 981.17). The grid generator had fed the rows in the
channel between the partition rows, which no TopMetal2 strap crossed, with a
2 um strap of its own at y = 978, 4.34 um from the 6 um VSS strap at
y = 986.34 (DEF: ``NEW TopMetal2 2000 + SHAPE STRIPE ( 344680 978000 )
( 2987480 978000 )``). VDD and VSS straps now run in pairs 12 um apart at a
60 um pitch, and the pair's offset is taken from the channel, so both nets
cross it and no strap is added. The floorplan check fails on straps of more
than one width on a layer, and its planted narrow strap is caught. The
partition's grid has one width a layer (TopMetal1 4 um, Metal5 2 um) and
no added strap.

A DRC-only sign-off run of the top with paired straps passed every rule
(21 min; the kit's main rules, since the sign-off command leaves the extra
rules out above 10,000 cells).

Flat timing
-----------

The flat check loaded both corners in one session. Its slow report then took
the fast corner's clock tree delays and hold times: the capture clock of
``g_partition[0].u_retiming.out_valid_out`` arrived at 3.425 ns against
4.509 ns with the slow corner alone, and the library hold time read
-0.231 ns against -0.486 ns. On the same netlists and parasitics:

.. list-table:: Flat timing of the last whole sign-off's layouts, func
   :header-rows: 1

   * - session
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - both corners
     - +1.110
     - -0.157
     - +2.525
     - -0.112
   * - one corner each
     - -1.206
     - +0.205
     - +2.056
     - +0.044

With one corner loaded, two misses of another kind showed. Slow setup missed
by 1.206 ns on the synchronized core reset into each partition's reset
synchronizer: the top bounds it to the partition's ``core_rst_n`` and the
partition from it, one core period each, but flat those pins are module
pins and neither bound applies. ``constraints/motion_search/flat.sdc``
restates the bound through the pins as the sum of both (14.28 ns). In shift,
hold missed by up to 0.117 ns (fast) at the D pins of 278 ring frame flops,
on the functional paths from the ring port's snapshot, because the tester
clock reaches a partition's ``ring_clk`` up to 0.3 ns after its ``core_clk``
and each level times its partitions' two clock pins on one arrival. Shift
holds every SCE at 1, so D is not sampled; flat.sdc cuts hold at D only
where the timer finds SCE at 1. The scan-shift check shifts every chain
through every scan flop with ``scan_en`` high, which would fail if a flop
took D. Capture cycles, which this block's modes do not time, should pulse
one clock port at a time.

After both, the check passed every mode at both corners on those layouts
(func slow +0.399 / +0.205 ns setup / hold; shift fast hold +0.121 ns).

Timing views
------------

``make view-correlation`` times each port of partition 0 where the top's
wiring meets it, through the timing view and flat. The views had been
written one corner a session from the start, without the port drivers, from
the signed-off database. They were written from the flow's one extraction,
which sign-off's extraction read up to 0.17 ns slower at slow (see below):

.. list-table:: Worst optimism of the views against flat timing, ns
   :header-rows: 1

   * - corner, check
     - unscaled extraction
     - scaled extraction
   * - slow, outputs hold
     - 0.01
     - 0.011 (``out_data[22]``)
   * - slow, outputs setup
     - 0.127 (``bist_fail``)
     - -0.004
   * - slow, inputs setup
     - 0.172 (``cmd_valid``)
     - 0.014 (``bc_data[67]``)
   * - fast, outputs hold
     - 0.01
     - 0.004
   * - fast, inputs hold
     - 0.043 (``scan_in[2]``)
     - 0.001
   * - fast, inputs setup
     - 0.043 (``bc_data[14]``)
     - 0.012

Causes ruled out: another corner's libraries (each view is written in a
session of its own, and the flat check was the session that mixed them),
the clock port's driver (the views are written without
``set_driving_cell``), derates on early arcs (the top's derates apply to the
view arcs, and the fast hold rows agree within 0.004 ns) and a different
database (views and sign-off read the same ``6_final.odb``). The cause was
the extraction: the views now take the flow's extraction with the kit's via
resistance, scaled to their corner. ``core_rst_n`` and ``scan_in[3]`` are
not compared, since their paths are bounded only by maximum delays. The
right-hand column compared with the flow's extraction of the partition on
both sides; in the closing run, whose flat side reads sign-off's extraction,
the worst port read 0.051 ns (first_closing_run.rst), over the check's 0.05 ns.

The remaining difference was the two extractions' (0.020 ns in the
partition's clock tree to the port register and 0.022 ns in the delay cell
behind ``bc_data[64]``). The partition is now extracted by the sign-off
command alone (``--only parasitics``, about two minutes) ahead of the views,
and each corner's view is written from that corner's extraction (commit
69c704e). On the closing run's layouts, and again after the top was rebuilt
from its clock tree on the new views (sign-off's extraction of both levels,
``make view-correlation`` and ``make flat-timing``):

.. list-table:: Worst optimism of the views against flat timing, ns
   :header-rows: 1

   * - corner, check
     - closing run, views from the flow's extraction
     - closing layouts, views from sign-off's
     - top rebuilt on the new views
   * - slow, outputs hold
     - 0.044 (``out_data[37]``)
     - 0.023 (``out_data[37]``)
     - 0.022 (``out_data[37]``)
   * - slow, outputs setup
     - -0.017
     - -0.001
     - -0.001
   * - slow, inputs hold
     - 0.007
     - 0.000
     - 0.000
   * - slow, inputs setup
     - 0.051 (``bc_data[64]``)
     - 0.014 (``bc_data[67]``)
     - 0.014 (``bc_data[67]``)
   * - fast, outputs hold
     - 0.015
     - 0.008
     - 0.008
   * - fast, inputs setup
     - 0.028 (``bc_data[64]``)
     - 0.012
     - 0.012

On the rebuilt top, flat timing passed every mode at both corners (func slow
+0.094 / +0.205 ns setup / hold, fast +2.218 / +0.044 ns; shift slow
+16.171 / +0.378 ns, fast +18.481 / +0.121 ns), and the flow's ECO ended at
+0.13 / +0.08 ns. Its global route left 12 overflowed tracks, all in the
south strip beside the mouth of the channel between partitions 2 and 3
(x 1,613 to 1,663 um, y 22 to 122 um), against 5 in the closing run.

Shift on the routed top
-----------------------

The top's sign-off of that rebuilt layout failed two checks:

::

   fail removal/shift/slow_1p08V_125C: -0.13697 ns (at least 0), ring_rst_n to u_ring_node.frame[20]$_DFFE_PN0P_/RESET_B; 6 of 635 endpoints miss
   fail hold/shift/slow_1p08V_125C: -0.073397 ns (at least 0), ring_si to u_ring_node.frame[31]$_DFFE_PN0P_/D; 6 of 8329 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew9044/X 318.4 fF (at most 300)

In shift the tester's ports are timed from the mean arrival of the tester
clock, which lies on the core tree (3.38 ns at slow), while the ring node's
flops are clocked at 4.32 ns, behind the ring tree along the strips and the
node's clock gate. The closing run had the ring node at 3.76 ns and 0.65 ns
of removal slack there; the new views moved the tree's balance. Shift hold
and removal were repaired only after the clock tree, on placement wires, and
the flow's routed extraction read the same path at -0.103 ns, so the miss
was the flow's and not an extraction difference. The repeater's load came
from a detour that global route, with its 45% capacitance margin, did not
see.

The fix is a shift ECO on the routed database ahead of the functional one
(shift constraints, the flow's extraction at each corner, hold repair and
delay cells at reset pins to 0.1 ns, incremental routing of the changed
nets), and capacitance and slew repair with a 10% margin in the functional
ECO (commit 02d19a1). Asked for 0.1 ns, the hold repair first padded ends
that already met the margin and added 647 buffers; limited to the ends that
missed, it added 7.

.. list-table:: Top, rebuilt on the new views
   :header-rows: 1

   * - figure
     - before the shift ECO
     - after
   * - flow, shift hold and removal (worst)
     - -0.22
     - +0.10
   * - sign-off, removal shift slow
     - -0.137
     - +0.417
   * - sign-off, hold shift slow / fast
     - -0.073 / passed
     - +0.077 / +0.125
   * - sign-off, setup func slow / hold func fast
     - +0.094 (flat) / +0.044 (flat)
     - +0.107 / +0.084
   * - sign-off, capacitance
     - 318.4 fF (limit 300)
     - no pin over
   * - ``make flat-timing``, func slow setup / fast hold
     - +0.094 / +0.044
     - +0.107 / +0.044
   * - ``make view-correlation``, worst
     - 0.022
     - 0.022

The sign-off figures after the fix come from ``--only timing,layout`` on the
top (DRC and LVS were left to the closing run). That run passed every
timing and electrical item.

Extraction and the ECO margin
-----------------------------

runs/extraction_correlation.rst has the tables: the flow's extraction read the
top's worst setup path 0.67 ns better than sign-off's (a tenth of the kit's
via resistance, and no corner scaling). With both fixed, the flow's 20 worst
paths of each level read within 0.06 ns, and the ECO's setup margin is
0.1 ns. On the next layout the ECO ended at +0.12 ns and sign-off's slack
check read +0.133 ns, hold +0.060 and +0.059 ns.

Reset tree of the top
---------------------

With the corrected extraction the top missed recovery by 0.75 to 1.08 ns on
the synchronized core reset, which the ECO could not mend. Its path ran from
the synchronizer at (514, 64) um east along the south strip, up the east
column and back along the north strip, 9 mm, to registers in the west column
1.4 mm from it. The tree of median cuts grouped loads from both sides of the
partitions, so its upper buffers stood across the ring. The top's trees now
take their loads in two arcs away from the driver, in runs of neighbours,
each buffer at the load nearest its run's centre. Placement, the tree and
global route estimated wires with one RC at every corner and a tenth of the
via resistance; at the top they now take sign-off's scaling and the LEF's via
resistance, so that their repairs see the long nets.

.. list-table:: The top after the ECO, flow
   :header-rows: 1

   * - layout
     - before the ECO
     - after the ECO
   * - corrected extraction
     - -0.81
     - -0.75 (recovery, reset)
   * - trees along the ring
     - -0.96
     - +0.08
   * - thinned span 60 um (dropped)
     - -1.08
     - -1.08
   * - wires estimated per corner
     - -0.19
     - +0.12 (sign-off +0.133)

Global route of the top
-----------------------

Overflow is counted against the global router's adjusted capacity, after the
global route and after that stage's repairs; every edge had free tracks.

.. list-table:: Overflowed tracks at the top's global route
   :header-rows: 1

   * - change
     - route
     - after repairs
     - where
   * - first whole pass, redone
     - 57
     - 186
     - broadcast lane, vertical, beside the strip buffers
   * - lane 70 to 90 um
     - 8
     - 44
     - lane, at the strip buffers' address pins
   * - lane 110 um (dropped)
     - 479
     - 483
     - ingress lane and east column
   * - cells thinned beside the address pins
     - 10
     - 28
     - lane, gcells under TopMetal1 straps (capacity 9 of 23)
   * - two-cut supply via stacks
     - 2
     - 3
     - south strip at the channel mouth, lane
   * - trees along the ring
     - 3
     - 2
     - lane, south strip
   * - wires estimated per corner
     - 5
     - 20
     - lane at the address pins, south strip at the channel mouth
   * - hold margins halved (dropped: hold -0.04 ns)
     - 7
     - 36
     - lane

The remaining edges lie where the repairs put hold delay cells in front of
the strip buffers' inputs (95 within 100 by 170 um of the background buffer's
address pins) and at the south mouth of the channel between partitions 2 and
3. Detailed routing left no violation on every layout above.

Cells
-----

Placed cells of the final layouts, counted from their DEF by instance name
and master, without fill and decap cells; the partition is counted once.
Repeaters are the buffers of electrical and timing repair and of the fanout
trees on the long nets of the strips; the top's diodes stand beside every
partition input and every top gate that a partition drives.

.. list-table:: Placed cells by kind
   :header-rows: 1

   * - kind
     - top
     - partition
   * - logic from synthesis
     - 7,236
     - 12,741
   * - repeaters and tree buffers
     - 3,814
     - 2,634
   * - hold delay cells and buffers
     - 3,182
     - 1,016
   * - clock tree, with the ring tree's balancing delay
     - 1,294
     - 662
   * - antenna diodes
     - 1,198
     - 216
   * - tie cells
     - 851
     - 383
   * - port buffers
     - 427
     - 288
   * - cells resized or remapped by the ECO and repair
     - 346
     - 16
   * - lockup latches
     - 64
     - 24
   * - macros (partitions and SRAMs)
     - 8
     - 3
   * - all standard cells
     - 18,412
     - 17,980

The four partitions and the top place 4 x 17,980 + 18,412 = 90,332 standard
cells, against about 76,000 in the requirements; synthesis gave 14,010 a
partition and 7,948 at the top (63,988 in all). The top's 3,182 hold cells,
traced each to the pin at the end of its chain, stand in front of scan
inputs (SCD, 1,311, held in shift with a 0.2 ns margin), flop D pins (983),
SRAM inputs (550, which need up to 1.11 ns of hold at the slow corner) and
other gates (338). Halving
the top's hold margins (0.05 ns in the functional modes, 0.1 ns in shift)
took the hold cells from 3,182 to 1,666, but left hold at -0.04 ns after
the ECO and 36 overflowed tracks at global route, so it was dropped.

Boundary antennas
-----------------

``make antenna-strict`` ran the kit's antenna deck, made stricter as the
sign-off command's closing notes give it for a hardened block's boundary
on this kit, on the top's merged GDS (162 million polygons, 26 min). It gave
no marker: no net reached the rule's ratio of 200, so none needed the 220
that may stand. ``make test-antenna-strict`` sees the same deck fail on an
inverter whose input takes a 100 by 100 um plate (ratio 41,360).
