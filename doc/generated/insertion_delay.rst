.. written by scripts/doc_tables.py from the build with make doc-tables, not to be edited by hand

.. list-table:: Insertion delay and port register skew, ns (clocks check of each level's whole sign-off in make signoff at bd70a0d)
   :header-rows: 1

   * - level
     - clock, modes
     - slow, 1.08 V 125 C
     - typical, 1.20 V 25 C
     - fast, 1.32 V -40 C
     - skew at slow, typical, fast
   * - top
     - ``core_clk``, func and bist
     - 3.548
     - 2.285
     - 1.588
     - 0.220, 0.140, 0.123
   * - top
     - ``ring_clk``, func and bist
     - 4.108
     - 2.532
     - 1.657
     - 0.008, 0.007, 0.011
   * - top
     - ``scan_clk``, shift
     - 3.558
     - 2.290
     - 1.589
     - 0.558, 0.250, 0.124
   * - partition
     - ``core_clk``, func and bist
     - 1.443
     - 0.900
     - 0.601
     - 0.074, 0.035, 0.026
   * - partition
     - ``ring_clk``, func and bist
     - 1.424
     - 0.898
     - 0.612
     - 0.014, 0.013, 0.013
   * - partition
     - ``scan_clk``, shift
     - 1.442
     - 0.900
     - 0.602
     - 0.076, 0.045, 0.032
