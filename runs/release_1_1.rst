Release 1.1
===========

Release 1.1 recovers part of the physical overhead that release 1.0.1
placed around the synthesized logic, with the RTL, the bench, the outlines
and every margin unchanged. Its figures come from one clean run,
``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of commit
c240473 with ``build/`` empty, and from ``make cell-classes``,
``make memory-clocks``, ``signoff run --release``, ``make handoff`` and
``make antenna-strict`` on the same build. The baseline of release 1.0.1 is
in `release_1_1_baseline.rst <release_1_1_baseline.rst>`__.

Cells by class
--------------

.. list-table:: Placed standard cells by class, release 1.0.1 (bd70a0d) and release 1.1 (c240473)
   :header-rows: 1

   * - class
     - top, 1.0.1
     - top, 1.1
     - partition, 1.0.1
     - partition, 1.1
     - all, 1.0.1
     - all, 1.1
   * - logic from synthesis
     - 7,227
     - 7,335
     - 13,157
     - 13,169
     - 59,855
     - 60,011
   * - repeaters and tree buffers
     - 4,047
     - 3,868
     - 2,176
     - 2,145
     - 12,751
     - 12,448
   * - hold delay cells and buffers
     - 3,519
     - 2,827
     - 1,016
     - 717
     - 7,583
     - 5,695
   * - clock tree
     - 1,280
     - 1,308
     - 664
     - 666
     - 3,936
     - 3,972
   * - antenna diodes
     - 1,198
     - 35
     - 216
     - 216
     - 2,062
     - 899
   * - tie cells
     - 856
     - 856
     - 423
     - 423
     - 2,548
     - 2,548
   * - port buffers
     - 428
     - 429
     - 288
     - 288
     - 1,580
     - 1,581
   * - cells remapped by the ECO
     - 583
     - 272
     - 16
     - 7
     - 647
     - 300
   * - lockup latches
     - 64
     - 64
     - 24
     - 24
     - 160
     - 160
   * - all standard cells
     - 19,202
     - 16,994
     - 17,980
     - 17,655
     - 91,122
     - 87,614

Placed cells fall by 3,508 (3.8%) to 87,614, against the release's target
of at most 84,000. The hold cells and the top's diodes account for most of
the fall.

Recovery by class
-----------------

Each attempt below was judged on the flow's routed layouts of both levels,
before sign-off, unless its text says otherwise. Those that were dropped or
not kept did not hold and are not in the release.

SRAM inputs
   In release 1.0.1 the memories were clocked with the registers around
   them, and each timed input took two or three delay cells (683 in a
   partition, 512 at the top). Placement's repair put the first of them in
   on ideal clocks. The memories' clock pins now leave the tree before it is
   built and are driven after it from the first tree level of their gated
   branch, placement's hold cells in front of the memories are taken out,
   and one ``sg13g2_dlygate4sd3_1`` goes on each memory input that still
   misses the hold margin ahead of the repair. Hold cells in chains that end
   on memories fell from 683 to 402 in a partition and from 512 to 98 at the
   top (117 with the chains that also reach a scan input).

.. list-table:: Memory clock ahead of the registers that drive its inputs, ns (make memory-clocks on the sign-off netlists and extraction of make signoff at c240473)
   :header-rows: 1

   * - memories
     - slow
     - fast
   * - partition, windows and current store
     - 0.33 to 0.41
     - 0.13 to 0.17
   * - top, strip buffers
     - 1.23 to 1.35
     - 0.47 to 0.51
   * - top, block stagings
     - 0.52 to 0.57
     - 0.21 to 0.22

.. list-table:: Attempts on the memory clocks
   :header-rows: 1

   * - attempt
     - result
     - kept
   * - a ``sg13g2_buf_16`` at each memory, fed from the clock gate's output
     - memories 0.32 to 0.39 ns behind the registers: the gate drove the
       long wires
     - no
   * - buffers beside the gate, on its output
     - 0.26 to 0.35 ns ahead, but the loaded gate made the whole memory
       branch 0.15 ns later and added 170 hold cells in front of the write
       data registers; partition 17,900 cells
     - no
   * - a ``sg13g2_buf_4`` beside the gate
     - memories 0.07 to 0.16 ns behind; partition 17,915 cells
     - no
   * - a ``sg13g2_buf_8`` on the first tree level below the gate
     - about 0.3 ns ahead at the slow corner, partition 17,658 cells
     - yes
   * - the gate's output for every memory, buffer beside the gate
     - more advance, but the branches came out later: partition +100 and
       top +190 cells
     - no
   * - the gate's output only where the first level gives no advance
       (block staging 1 at the top, 0.13 ns behind)
     - that memory 0.49 ns ahead; top 17,084 to 17,002 cells, the ECO's last
       setup slack from 0.00 to +0.17 ns
     - yes
   * - all of placement's hold cells taken out, not only those in front of
       memories
     - top +526 hold cells on flop D pins
     - no

The 128 capture flops of the window pair hang on one branch buffer.
Without the memories on that branch the tree builder copies the buffer
for each cluster of eight flops, so that 16 ``sg13g2_buf_16`` drive
them, and these take 0.433 mW of each partition's full-load power, against
0.305 mW for the branch of release 1.0.1 (see Power below). Smaller branch buffers were tried:

.. list-table:: Attempts on the capture flops' branch buffer
   :header-rows: 1

   * - branch buffer
     - cells, partition and top
     - full-load power, a partition and all standard cells, mW
     - sign-off
     - kept
   * - ``sg13g2_buf_16``
     - 17,655 and 16,994
     - 23.89 to 23.93 and 103.39
     - both levels pass (this release)
     - yes
   * - ``sg13g2_buf_4``
     - 17,743 and 16,948
     - 23.46 to 23.50 and 101.42
     - clean run of a320772: the partition passes, the top fails by one
       retiming register 0.505 ns behind the mean of the port registers
       (limit 0.5 ns) and by a 1.8 mm test-enable net into three clock gates
       at 2.562 ns of slew (limit 2.507 ns)
     - no
   * - ``sg13g2_buf_8``
     - 17,526 and 17,293
     - 23.99 to 24.04 and 103.55
     - the top's timing, clock and electrical checks pass, setup +0.018 ns
     - no
   * - ``sg13g2_buf_2``
     - 17,614 and 17,629
     - 23.97 to 24.02 and 104.71
     - not run; the capture flops come 0.17 ns late
     - no
   * - none
     - 17,833 and 17,409
     - not measured
     - not run
     - no

Each size gives the top a different layout through the partition's
views, so the top's cells, slack and clock skew move by several hundred
cells and tens of picoseconds from one to the next.

Scan inputs
   At the top 1,131 hold cells stand on scan data inputs, nearly one on each
   of 1,124 pins, and more in chains that also reach other pins. Of the
   1,404 scan data inputs at the end of a hold chain, 859 have their
   launching and capturing flops on one clock leaf buffer, so skew is not
   the cause. On release 1.0.1's
   sign-off netlist and extraction at the fast corner, in shift, the 1,342
   scan data inputs that carried a hold cell then had a median hold slack of
   0.183 ns without it (0.171 to 0.192 ns from the 10th to the 90th
   percentile), against the flow's shift hold margin of 0.2 ns, which stays.
   That was read in a timing session outside ``make``. Ordering the chains by
   clock leaf gains a few picoseconds inside a leaf and can gain on a hop
   between leaves only if the chain climbs back to a later leaf somewhere,
   which then takes a latch. It was not tried: at most a quarter of these
   cells could go, at the cost of that many latches. The aim of at most 200
   hold cells on the top's scan inputs is missed.

Antenna diodes
   The top's database keeps the placed partition's abstract, which carries
   no antenna values, so release 1.0.1 placed a diode at each of the 864
   partition input pins and beside each top gate that a partition drives
   (1,198). The routed partition's values are now copied onto the
   partition's pins before global routing, and antenna repair adds 35
   diodes at the top. Both sign-offs' antenna checks pass, and ``make
   antenna-strict`` on the merged GDS finds no marker.

Tie cells
   Of the partition's 423 tie cells, 320 hold one memory mask pin each, and
   the flop reset ties already serve up to eight pins each. A step after
   placement shared the ties of nearby loads, up to the library's fanout
   limit of 8, within 30, 15, 10 and 3 um. Each time the clock tree step's
   repair gave every tie on a memory pin a cell of its own again (RSZ-9912:
   a tie net into a block that switching neighbours could flip), 332 cells
   at 30 um, and at 3 um the partition kept 421 tie cells against 423. The
   step was dropped, and the tie cells are unchanged.

Repeaters and port registers
   Placing the partition's 270 bus port registers at their pins (fixed, the
   nearest free site to each pin) added 323 cells to a partition, 305 of
   them repeaters on the wires from the registers to their logic, and took
   0.15 ns of setup at global route, so it was dropped. The partition's bus
   input registers stand a median 548 um from their pins and its output
   registers 232 um, and 261 of the top's 1,080 retiming registers stand
   beyond 400 um from their partition pin. The partition budgets derive the
   port budget again from these wires. A power recovery of the partition at
   global route (``repair_timing -recover_power`` with 0.5 ns of setup kept)
   took out 403 buffers and added 175, and hold repair then added 199, so it
   gained 32 cells and was dropped. The flow's own ``RECOVER_POWER`` stops
   with several corners loaded.

Global-route overflow
   The top's global route of make signoff at c240473 ends with 27
   overflowed tracks, 24 after the stage's repairs, against 12 in release
   1.0.1. They lie in the broadcast lane beside the strip buffers' data pins
   (x 317 to 396 um, y 518 to 576 and 1,238 to 1,339 um), where the
   ``VDD`` and ``VSS`` TopMetal1 straps at 338.7 and 384.3 um drop a via
   stack to every row, and at the south mouth of the channel between
   partitions 2 and 3 (x 1,656 to 1,663 um), where the ``VSS`` strap at
   1,661.1 um crosses the south strip's rows. Every edge has free tracks,
   and detailed routing leaves no violation. Each attempt below ran the
   top alone from its floorplan to global route on the partition of the
   same run, and none holds the overflow at 0. The figures move by tens of
   tracks with the repairs' buffers, so the whole route of the final
   netlist is given too, from a session outside ``make`` with the flow's
   layer settings.

.. list-table:: Overflowed tracks at the top's global route, release 1.1
   :header-rows: 1

   * - change
     - route
     - end of stage
     - whole route of the final netlist
     - kept
   * - none (make signoff at c240473)
     - 27
     - 24
     - 36
     - 
   * - placement density limit of 70% over the lane, from 50 um beside the
       strip buffers
     - 484
     - not read
     - not run
     - no
   * - lane 90 to 105 um
     - 15
     - 32
     - 45
     - no
   * - one-cut supply via stacks from Metal1 to TopMetal1
     - 9
     - 66
     - 9, all at the south mouth
     - no
   * - both of the above
     - 31
     - 13
     - 8
     - no
   * - one-cut via stacks and the final netlist routed whole in the flow
     - 9
     - 31
     - 31
     - no
   * - the same, straps 4.2 um further east, off the partition's edge
     - 12
     - 8
     - 8
     - no

One-cut via stacks take the lane's overflow away in a whole route, but
leave the south mouth, and the repairs' incremental routes then add up to
60 tracks again. At the end of the stage the flow read a worst setup
slack of -0.10 ns at c240473 and -0.04 to -1.19 ns in these layouts, and
three of them also missed hold by up to 0.15 ns. None was carried to a
routed layout, so the release keeps the two-cut via stacks and the lane
of 90 um.

Power
-----

Typical corner, the workload's load and idle windows on the final netlists
and sign-off extraction (``make idle-power`` in make signoff at c240473,
and at bd70a0d for release 1.0.1). The memories are counted apart.

.. list-table:: Power by level, mW
   :header-rows: 1

   * - level
     - load, 1.0.1
     - load, 1.1
     - idle, 1.0.1
     - idle, 1.1
   * - top, own standard cells
     - 8.024
     - 7.718
     - 6.999
     - 6.701
   * - each partition, standard cells
     - 23.50 to 23.55
     - 23.89 to 23.93
     - 1.302 to 1.303
     - 1.327 to 1.328
   * - all standard cells
     - 102.154
     - 103.390
     - 12.210
     - 12.012

The top's own cells draw 4% less at full load and in idle, with fewer hold
cells and diodes. Each partition draws 1.7% more at full load and 1.9% more
in idle, so the power target is met at the top and missed at the partition,
and the design as a whole draws 1.2% more at full load and 1.6% less in
idle. Idle standard-cell power is 11.6% of full load, against the limit of
15%.

A timing session outside ``make`` split the power of ``u_partition0`` by
its cells, on the sign-off netlists, typical extraction and activity of
both releases' runs (make signoff at bd70a0d was run again from a clean
clone for it, and gave the same 102.154 and 12.210 mW). A clock buffer
counts as free-running where its idle power is more than 30% of its load
power.

.. list-table:: Power of ``u_partition0`` by part, mW (load, then idle)
   :header-rows: 1

   * - part
     - cells, 1.0.1
     - 1.0.1
     - cells, 1.1
     - 1.1
   * - capture flops' branch buffers
     - 26
     - 0.305, 0.000
     - 16
     - 0.433, 0.000
   * - memory clock buffers
     - 
     - 
     - 3
     - 0.049, 0.000
   * - clock tree below the clock gates
     - 472
     - 5.104, 0.000
     - 478
     - 5.305, 0.000
   * - free-running clock tree
     - 166
     - 0.538, 0.563
     - 169
     - 0.556, 0.586
   * - clock gates
     - 19
     - 0.052, 0.029
     - 19
     - 0.054, 0.030
   * - flops
     - 3,399
     - 15.347, 0.692
     - 3,399
     - 15.354, 0.693
   * - other cells and the memories
     - 13,901
     - 4.039, 0.019
     - 13,574
     - 4.018, 0.019

At full load the partition's rise of 0.39 mW lies in its clock tree: 0.20 mW
in the gated tree below the clock gates, which was built again without the
memories, 0.13 mW in the capture flops' branch buffers, which the tree
builder now copies as ``sg13g2_buf_16`` for each cluster of eight flops,
and 0.05 mW in the new memory clock buffers. In idle the free-running tree
above the gates takes 0.023 mW more, with three more buffers. With a
``sg13g2_buf_4`` branch buffer (a320772) the partitions drew 23.46 to
23.50 mW at full load, but the top failed its sign-off, as the table of
branch buffers above records.

Sign-off
--------

The run ended ``signoff: 4835 s, passed``. The record check had nothing to
compare in a clean clone, and ``--record`` wrote runs/signoff.csv. A first
run of the same commit, cut off by a restart of the machine during its
timing checks, had recorded the same figures.

::

   SIGNOFF PASS search_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS motion_search: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Main figures of the whole sign-off runs, release 1.1 (1.0.1 in brackets)
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack, slow, func
     - +0.750 ns (+0.715)
     - +0.056 ns (+0.107)
   * - hold slack, fast, func
     - +0.094 ns (+0.044)
     - +0.088 ns (+0.084)
   * - shift setup (slow) and hold (worst corner)
     - +9.939 and +0.108 ns, fast (+9.823 and +0.118)
     - +2.130 and +0.075 ns, fast (+0.934 and +0.077, slow)
   * - DRC, LVS
     - 0 (with the kit's extra rules), clean
     - 0 (main rules), clean
   * - static IR drop
     - 0.024% (0.288 mV)
     - 0.245% (2.94 mV), partitions by Liberty (estimate)
   * - placed cells, cell area
     - 17,655, 348,338 um2 (17,980, 353,583)
     - 16,994, 365,404 um2 (19,202, 385,346)
   * - lines and branches covered
     - 99.7% and 99.0%
     - 99.5% and 98.3%
   * - mutants caught, all and control
     - 90% and 75%
     - 97% and 90%
   * - gate simulation
     - 24 of 24
     - 24 of 24
   * - power on the workload, typical
     - 21.08 mW (20.76)
     - 91.90 mW (90.92), 84.39 of it in the partitions and SRAMs by
       Liberty

The bench, the model and the RTL are those of release 1.0.1, so coverage,
mutants and the bench's figures are unchanged.

.. list-table:: Project checks in make signoff at c240473
   :header-rows: 1

   * - check
     - result
   * - ``make xprop``
     - pass on RTL, synthesis and layout netlists
   * - ``make record-latency``
     - pass: 8 cycles with one partition searching and with all four; 9, 10
       and 11 when records of two, three and four partitions meet at a copy
       of the merger (bound 11)
   * - ``make scan-shift``
     - pass: 256 bits through each of 16 chains, 1,078 to 1,082 flops
   * - ``make bist-netlist``
     - pass in 10,253 cycles; the planted stuck bit fails it
   * - ``make sram-slack``
     - pass: 1.420 ns at the partition, 1.604 ns at the top (at least 0.714;
       1.110 and 1.073 ns in release 1.0.1)
   * - ``make flat-timing``
     - pass in every mode at both corners: func and bist +0.056 / +0.232 ns
       (slow setup / hold), +2.207 / +0.088 ns (fast); shift +15.880 /
       +0.364 and +18.341 / +0.124 ns
   * - ``make delivered-clock``
     - pass at both corners
   * - ``make view-correlation``
     - pass: worst 0.027 ns (slow output hold at ``out_data[33]``), inputs
       within 0.011 ns (``scan_in[0]``), tolerance 0.05 ns
   * - ``make idle-power``
     - pass: 11.6% of full load (12.0 of 103.4 mW); 873 of 17,293 flops
       (5.0%) on free-running branches
   * - ``make ir-split``
     - pass: 0.024% + 0.245% = 0.269% of the 2.5%

After the run, on the same build:

* ``signoff run --release`` on each level in a folder of its own:
  ``SIGNOFF PASS search_partition: 30 passed`` and ``SIGNOFF PASS
  motion_search: 31 passed``.
* ``make handoff``: 59 files with their SHA-256 in the manifest.
* ``make antenna-strict`` on the top's final GDS: ``antenna: 0 markers,
  worst ratio 0.0, 0 at or under 220, 0 over``.
* ``make cell-classes`` and ``make memory-clocks``: the tables above.
* CI (``.ci/run`` in a fresh clone of c240473, empty ``HOME``): ``ci: 592 s,
  passed``.

Open
----

Each of these targets was missed by the attempts above, which are the
release's best figures.

* Placed cells 87,614 against the release's 84,000. The remaining
  overhead is hold cells on short connections that the flow's margins
  require (scan inputs at the top, port and retiming registers), a tie
  cell on every memory mask pin, and repair repeaters.
* Power of each partition 1.7% above release 1.0.1 at full load and 1.9%
  in idle, all of it in the partition's clock tree.
* The top's global-route overflow: 27 tracks, 24 after the stage's
  repairs.
* Scan-input hold cells at the top: 1,131 against the aim of 200.
