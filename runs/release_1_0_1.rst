Release 1.0.1 run
=================

``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of commit
bd70a0d with ``build/`` empty, and ended ``signoff: 4616 s, passed``. The
design, its constraints and its layout scripts are those of 9142747. Since
then the bench has two more runs (``+test=bist_fault`` and
``+test=test_mode_reset``), the 256x32 SRAM has a bench model in both
sign-off configurations, ``make handoff`` writes a full manifest, and the
documents changed. The record check had nothing to compare in a clean clone,
and ``--record`` wrote runs/signoff.csv again with no change to it.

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
   * - setup slack, slow, func
     - +0.715 ns
     - +0.107 ns
   * - hold slack, fast, func
     - +0.044 ns
     - +0.084 ns
   * - shift setup (slow) and hold (worst corner)
     - +9.823 and +0.118 ns (fast)
     - +0.934 and +0.077 ns (slow)
   * - DRC, LVS
     - 0 (with the kit's extra rules), clean
     - 0 (main rules), clean
   * - static IR drop
     - 0.021% (0.249 mV)
     - 0.248% (2.97 mV), partitions by Liberty (estimate)
   * - placed cells, cell area
     - 17,980, 353,583 um2
     - 19,202, 385,346 um2
   * - lines and branches covered
     - 99.7% and 99.0% (99.5% and 97.6% before)
     - 99.5% and 98.3% (99.3% and 97.4% before)
   * - mutants caught, all and control
     - 90% and 75%, unchanged
     - 97% and 90% (93% and 85% before)
   * - gate simulation
     - 24 of 24
     - 24 of 24
   * - power on the workload, typical
     - 20.76 mW
     - 90.92 mW, 83.11 of it in the partitions and SRAMs by Liberty

The two new runs kill the top's mutants 2 (a March C- element that writes
where it should read) and 99 (the top synchronizer's test bypass stuck off).
Each was seen to fail on a copy of the RTL with its mutation, and to pass on
the RTL. The top's survivors are now 5, 90 and 101, and the partition's 7,
13, 21, 91, 94, 97, 104 and 107, with the analysis of first_closing_run.rst.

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
     - pass: 256 bits through each of 16 chains, 1,078 to 1,082 flops
   * - ``make bist-netlist``
     - pass in 10,253 cycles; the planted stuck bit fails it
   * - ``make sram-slack``
     - pass: 1.110 ns at the partition, 1.073 ns at the top (at least 0.714)
   * - ``make flat-timing``
     - pass in every mode at both corners: func and bist +0.107 / +0.205 ns
       (slow setup / hold), +2.219 / +0.044 ns (fast); shift +16.171 /
       +0.378 and +18.481 / +0.121 ns
   * - ``make view-correlation``
     - pass: worst 0.022 ns (slow output hold at ``out_data[37]``), inputs
       within 0.014 ns (``bc_data[67]``), tolerance 0.05 ns
   * - ``make idle-power``
     - pass: 12.0% of full load (12.2 of 102.2 mW); 873 of 17,293 flops
       (5.0%) on free-running branches
   * - ``make ir-split``
     - pass: 0.021% + 0.248% = 0.268% of the 2.5%

After the run, on the same build
--------------------------------

* ``signoff run --release`` on each level in a folder of its own:
  ``SIGNOFF PASS search_partition: 30 passed`` and ``SIGNOFF PASS
  motion_search: 31 passed``.
* ``make handoff``: 59 files with their SHA-256 in the manifest. The
  flat-timed design's run script gives the paths of ``make flat-timing``
  with the same slack in every mode and corner; its reports differ only in
  the file names of their first line and in the timer's warnings about the
  unrelated clock periods.
* ``make antenna-strict`` on the top's final GDS: ``antenna: 0 markers,
  worst ratio 0.0, 0 at or under 220, 0 over``.
* CI (``.ci/run`` in a fresh clone of bd70a0d, empty ``HOME``): ``ci: 627 s,
  passed``.

Hand-off notes
--------------

The figures of doc/budgets.rst, doc/integration.rst, doc/test.rst and
doc/handoff.rst were first read from a clean ``make signoff`` of 6171a96,
whose inputs differ from bd70a0d only in the bench and the documents. That
run and this one wrote the same final DEF, netlists, partition views and
timing check reports at both levels, the same GDS by KLayout's layout
comparison, and SPEF that differ only in their date lines. The notes
therefore name this run, as ``make signoff at bd70a0d``. A clean
``make signoff`` of 4e3e920, which has the new bench, gave the same verdicts
and left runs/signoff.csv unchanged too.

Open after the run
------------------

* Global-route overflow at the top: 12 tracks, in the south strip beside the
  channel mouth between partitions 2 and 3 (closure.rst); detailed routing
  leaves no violation.
* 11 surviving mutants, argued in first_closing_run.rst.
* Record latency 8 cycles against the limit of 8, with no margin.
* Placed cells 91,122 (4 x 17,980 + 19,202) against the requirements' about
  76,000.
* The port registers and retiming registers stand farther from their pins
  than the timing budget assumes (budgets.rst); timing closes with the
  measured wires.
