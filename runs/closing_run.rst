Closing run
===========

``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of commit
9142747 with ``build/`` empty, and ended ``signoff: 4450 s, passed``: both
levels from the RTL to GDS, the partition's whole sign-off with the
simulation checks beside it, the top's whole sign-off, then the timing
checks. The partition's views were written one corner a session from the
sign-off command's own extraction of the routed partition. runs/signoff.csv
holds the figures that it recorded. It replaces the first closing run
(first_closing_run.rst), whose one miss was the views' correlation.

Sign-off
--------

::

   SIGNOFF PASS search_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS motion_search: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Main figures of the whole sign-off runs
   :header-rows: 1

   * - figure
     - partition
     - top
     - top, first closing run
   * - setup slack, slow, func
     - +0.715 ns
     - +0.107 ns
     - +0.133 ns
   * - hold slack, fast, func
     - +0.044 ns
     - +0.084 ns
     - +0.060 ns
   * - shift setup (slow) and hold (worst corner)
     - +9.823 and +0.118 ns
     - +0.934 and +0.077 ns (slow)
     - +1.470 and +0.076 ns
   * - DRC
     - 0, 862 rules (with the kit's extra rules)
     - 0, 590 rules (main rules; the command leaves the extra rules out
       above 10,000 cells)
     - 0
   * - LVS
     - clean
     - clean
     - clean
   * - static IR drop
     - 0.021% (0.249 mV)
     - 0.248% (2.97 mV), partitions by Liberty (estimate)
     - 0.236%
   * - placed cells, cell area
     - 17,980, 353,583 um2
     - 19,202, 385,346 um2
     - 18,412
   * - lines and branches covered
     - 99.5% and 97.6%
     - 99.3% and 97.4%
     - the same
   * - mutants caught, all and control
     - 90% and 75%
     - 93% and 85%
     - 90% and 80%
   * - gate simulation
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - power on the workload, typical
     - 20.76 mW
     - 90.92 mW, 83.11 of it in the partitions and SRAMs by Liberty
     - 91.21 mW

The partition's figures equal the first closing run's. The top was rebuilt
from its clock tree on the views from sign-off's extraction, with the routed
shift ECO and the capacitance and slew ECO (closure.rst), so its setup slack
is 0.026 ns lower and it has 790 more cells, most of them hold cells on the
corrected views.

Project checks
--------------

.. list-table::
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
     - pass: 256 bits through each of 16 chains
   * - ``make bist-netlist``
     - pass in 10,253 cycles; the planted stuck bit fails it
   * - ``make sram-slack``
     - pass: 1.110 ns at the partition, 1.073 ns at the top (at least 0.714)
   * - ``make flat-timing``
     - pass in every mode at both corners: func and bist +0.107 / +0.205 ns
       (slow setup / hold), +2.219 / +0.044 ns (fast), across the boundary
       +0.388 / +0.648 and +2.227 / +0.203 ns; shift +16.171 / +0.378 and
       +18.481 / +0.121 ns
   * - ``make view-correlation``
     - pass: worst 0.022 ns (slow output hold at ``out_data[37]``), inputs
       within 0.014 ns (``bc_data[67]``), tolerance 0.05 ns
   * - ``make idle-power``
     - pass: 12.0% of full load (12.2 of 102.2 mW); 873 of 17,293 flops
       (5.0%) on free-running branches
   * - ``make ir-split``
     - pass: 0.021% + 0.248% = 0.268% of the 2.5%

::

   corner port    check    ports optimism_ns  worst
   slow   output  hold        77      0.022  out_data[37]
   slow   input   setup      208      0.014  bc_data[67]
   fast   output  hold        77      0.008  out_data[37]
   fast   input   setup      208      0.012  bc_data[67]
   view-correlation: PASS

After the run, on the same build:

* ``make antenna-strict`` on the top's final GDS: ``antenna: 0 markers,
  worst ratio 0.0, 0 at or under 220, 0 over``.
* ``signoff run --release`` in folders of their own: ``SIGNOFF PASS
  search_partition: 30 passed`` and ``SIGNOFF PASS motion_search: 31
  passed``, each record check within the figures that the closing run wrote.
* ``make handoff``: 48 files with their SHA-256; the flat-timed design's run
  script gives exactly the figures of ``make flat-timing`` above.

Open after the run
------------------

* Global-route overflow at the top: 12 tracks, in the south strip beside the
  channel mouth between partitions 2 and 3 (closure.rst); detailed routing
  leaves no violation.
* 13 surviving mutants, 8 at the partition and 5 at the top, with the
  analysis of first_closing_run.rst. A test-mode run that could show the
  reset synchronizer's test bypass (top 99) was worked out but not written
  or run. Top 2 (a March C- element that writes zeros where it should read
  them) leaves memory contents, run length and result flags unchanged on a
  fault-free memory, by reading the RTL; that was not simulated.
* Placed cells 91,122 (4 x 17,980 + 19,202) against the requirements' about
  76,000.
* The figures in doc/budgets.rst, doc/integration.rst and doc/test.rst were
  not read again from this run. They come from the partition steps of an
  interrupted run at 02d19a1, with the same partition layout, and from
  earlier runs of the top.
